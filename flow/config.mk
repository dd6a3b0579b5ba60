# ============================================================================
# config.mk    ORFS settings of the dabchick_enc macro
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dabchick_enc
export DESIGN_NICKNAME = dabchick_enc

ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef),)
  $(error PDK_ROOT does not hold the ihp-sg13g2 SRAM views)
endif
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The RTL list is the one that sign-off reads from design.json.
ifeq ($(origin VERILOG_FILES),undefined)
  ifeq ($(wildcard $(PROJECT_DIR)/design.json),)
    $(error design.json is missing, so the RTL file list is unknown)
  endif
  export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_DIR)/design.json))
endif

# The flow times both modes at once from flow.sdc, and sign-off takes
# func.sdc and shift.sdc one mode at a time.
export PROJECT_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SDC_FILE         = $(PROJECT_SDC_FILE)

# ----------------------------------------------------------------------------
# Memories and corners
# ----------------------------------------------------------------------------

SRAM_MASTERS = RM_IHPSG13_1P_1024x64_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Synthesis maps against the slow corner, where the design has to close.
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flat synthesis names every register after its RTL signal, which scan,
# gate-level simulation and ECO scripts rely on. No retiming is run.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_HIER_SEPARATOR   = .
export SYNTH_REPEATABLE_BUILD = 1

# The SDC sets its period through a variable, which the platform's scan of
# the SDC cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 9433

# The stock ABC scripts buffer and size against the Liberty's wire-load
# model, which left 49,000 buffers on nets of fanout one to three.
# abc.script maps the same way on pin loads alone.
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl

# The coefficient buffers' mask pin registers are kept one per pin.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# Clock gates come from clock_gate.sv alone. No clock gating pass is added
# to synthesis, and OPENROAD_CLKGATE stays undefined.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen with the two-lane RTL. The routed standard cells take
# 1.167 mm2 and the seven macros 1.338 mm2, so 53% utilization needs a
# core of (1.167 + 1.338) / 0.53 = 4.727 mm2. 454 rows of 3.78 um and
# 5,729 sites of 0.48 um give a core of 2749.92 x 1716.12 um (4.719 mm2,
# 53.1%), and margins of 21 sites and 2 rows a die of 2770.08 x 1731.24 um,
# aspect 1.60006. Three 784.48 um macros then stand side by side with
# 198.24 um between them.
export DIE_AREA  = 0 0 2770.08 1731.24
export CORE_AREA = 10.08 7.56 2760.00 1723.68

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

export MAKE_TRACKS          = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/keepout.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pin_place.tcl

export MACRO_PLACE_HALO     = 5 5
export REMOVE_ABC_BUFFERS   = 0
export SETUP_SLACK_MARGIN   = 0
export HOLD_SLACK_MARGIN    = 0.05

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Density follows the cell area, a tenth of the way from the least that
# the core allows towards full.
export PLACE_DENSITY_LB_ADDON = 0.10

# Placement stays wirelength-driven while the flow inserts scan, and setup
# is repaired after it. The routability mode overflowed on flat blocks with
# several SRAMs, where the channel blockages serve instead.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0

# The SRAM pin registers are fixed beside their pins ahead of placement.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/sram_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl

# Chains are stitched on the globally placed cells, ahead of the repair
# that buffers the scan enable and the long chain legs.
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clock_tree.tcl places the root and the trunk and hands the tree builder
# the trunk, the gated nets and cfg_clk. The kit's fanout limit of 8 holds
# on the tree as well. Buffers every 300 um gave the least spread between
# free, gated and falling-edge registers on the first placement (0.54 ns,
# against 1.05 ns at 100 um and 0.62 ns at 400 um).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL      = $(FLOW_DIR)/clock_tree.tcl

# Port budgets follow the built tree, so timing is repaired only after
# clock_repair.tcl has read the SDC again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Antennas are repaired after global routing, and again after detailed
# routing only if some remain.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap cells go into every other row before detailed routing
# (decap.tcl), for the kit's Activ density. Placed after routing they break
# M1.b, so the fill after routing uses plain fill cells only.
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DECAP_GAP_CELLS = sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
