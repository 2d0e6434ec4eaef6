rtl/willet_pkg.sv
rtl/clock_gate.sv
tests/models/icg_model.sv
rtl/chien_evaluator.sv
rtl/gf11_divider.sv
rtl/key_equation_solver.sv
rtl/chien_forney.sv
tests/unit/outer_core/tb.sv
