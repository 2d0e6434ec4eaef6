tests/models/icg_model.sv
rtl/willet_pkg.sv
rtl/clock_gate.sv
rtl/rs_front_end.sv
tests/unit/rs_front_end/tb.sv
