rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
tests/models/icg_model.sv
tests/unit/clocking/tb.sv
