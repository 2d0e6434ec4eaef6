# ---------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for willet_fec
# ---------------------------------------------------------------------------
# flow.mk passes PROJECT_DIR, RTL_DIR and PLATFORM_DIR (the seven-layer kit copy).

# ===========================================================================
# Design
# ===========================================================================
export DESIGN_NAME        = willet_fec
export DESIGN_NICKNAME    = willet_fec
export PLATFORM           = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE           = $(PROJECT_DIR)/flow/constraints/func.sdc

# ===========================================================================
# Macros
# ===========================================================================
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ===========================================================================
# Libraries and corners
# ===========================================================================
# RVT comes first because the flops, ties and the ports' driver BUFx2_ASAP7_75t_R are RVT.
export ASAP7_USE_VT       = RVT LVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ===========================================================================
# Synthesis
# ===========================================================================
# The stock adder map (FAx1, HAxp5) and Yosys's own early ABC pass give slow arithmetic on ASAP7.
# -nordff keeps registers out of memory read ports: merged into the constant table that
# u_output_stage indexes by intake_codeword, that register came out as 19 unnamed registers behind the
# table. -nofsm keeps each state register in the RTL's encoding: recoded one-hot, the key-equation
# solver's state[1:0] came out as state[3:0], and the bits that kept the RTL's names no longer meant
# what they mean there. The rtl check of sign-off could pair neither (41 registers, run R10).
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc -nordff -nofsm
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/1_canonicalize.tcl
