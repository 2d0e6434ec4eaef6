tests/models/icg_model.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/register_file.sv
rtl/register_port.sv
tests/unit/register_port/tb.sv
