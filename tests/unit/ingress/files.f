rtl/clock_gate.sv
rtl/ingress.sv
tests/models/icg_model.sv
tests/unit/ingress/tb.sv
