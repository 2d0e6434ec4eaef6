tests/models/icg_model.sv
rtl/clock_gate.sv
rtl/register_file.sv
tests/unit/register_file/tb.sv
