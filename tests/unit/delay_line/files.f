tests/models/icg_model.sv
sim/fakeram_256x128.sv
rtl/clock_gate.sv
rtl/ram_256x128.sv
rtl/delay_line.sv
tests/unit/delay_line/tb.sv
