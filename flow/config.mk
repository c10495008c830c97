# ==========================================================================
#  config.mk : flow settings of snipefly
# ==========================================================================

export DESIGN_NAME     = snipefly
export DESIGN_NICKNAME = snipefly
export PLATFORM        = ihp-sg13g2

SRAM     = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# --------------------------------------------------------------------------
#  Netlist, constraints and libraries
# --------------------------------------------------------------------------

# SYNTH_NETLIST_FILES and PROJECT_DIR come from flow.mk.
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC_FILE      = $(SDC_FILE)
export SDC_TEST_PINS_FREE = 1

# The SRAM views come from the kit itself, because the platform's copy of
# the Liberty gives A_DOUT a capacitance limit in farads (6.4e-14) that no
# load can meet.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# --------------------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(DESIGN_DIR)/floorplan.tcl
export MAKE_TRACKS         = $(DESIGN_DIR)/tracks.tcl
export FOOTPRINT_TCL       = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export TAPCELL_TCL         = $(DESIGN_DIR)/rows.tcl
export POST_TAPCELL_TCL    = $(DESIGN_DIR)/anchors.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export FASTROUTE_TCL       = $(DESIGN_DIR)/fastroute.tcl

# The pins come from pins.tcl, so the platform's pad files stay out.
export LOAD_ADDITIONAL_FILES = 0

# rows.tcl makes the keep-outs round the macros, so the macro placer adds
# no soft blockages of its own.
export MACRO_PLACE_HALO = 0 0

# Synthesis buffers are taken out and rebuilt by placement.
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# --------------------------------------------------------------------------
#  Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# --------------------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------------------

# Liberty limits every net to a fanout of 8, clock nets too.
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/cts.tcl
export HOLD_SLACK_MARGIN      = 0.1
