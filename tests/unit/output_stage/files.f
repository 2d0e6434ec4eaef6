tests/models/icg_model.sv
sim/fakeram_256x128.sv
rtl/willet_pkg.sv
rtl/clock_gate.sv
rtl/ram_256x128.sv
rtl/delay_line.sv
rtl/output_stage.sv
tests/unit/output_stage/tb.sv
