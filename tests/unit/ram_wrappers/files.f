rtl/ram_256x256.sv
rtl/ram_256x128.sv
sim/fakeram7_256x256.sv
sim/fakeram_256x128.sv
tests/unit/ram_wrappers/tb.sv
