# ---------------------------------------------------------------------------
# flow.sdc : functional constraints with scan_enable free, for repair
# ---------------------------------------------------------------------------
# The scan flops' SI paths are then timed beside their D paths, so hold repair covers scan shift, whose
# clock tree is the functional one. Sign-off reads func.sdc and shift.sdc.
set scan_enable_free 1
source flow/constraints/func.sdc
