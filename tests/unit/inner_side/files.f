rtl/willet_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/ram_256x256.sv
rtl/ingress.sv
rtl/block_writer.sv
rtl/block_memory.sv
rtl/bank_sequencer.sv
rtl/column_decoder.sv
rtl/row_decoder.sv
rtl/flip_counter.sv
rtl/iteration_engine.sv
rtl/drain.sv
sim/fakeram7_256x256.sv
tests/models/icg_model.sv
tests/unit/inner_side/tb.sv
