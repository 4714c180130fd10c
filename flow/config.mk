# Samarinda-MAR flow settings

export DESIGN_NAME = smar
export DESIGN_NICKNAME = smar
export PLATFORM = ihp-sg13g2

SMAR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Run-to-run repeatability
export NUM_CORES = 8
export OR_SEED = 1
export SYNTH_REPEATABLE_BUILD = 1

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(SMAR_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SMAR_ROOT)/design.json))
export SDC_FILE = $(SMAR_ROOT)/constraints/smar_func.sdc
export SMAR_CONSTRAINTS = $(SMAR_ROOT)/constraints
export SMAR_FLOW = 1

# Macros
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1

# Keep every register under its RTL name and encoding, so that the final
# netlist can be compared with the RTL register by register. The hook maps
# unpacked arrays to flip-flops an element at a time, and -nofsm leaves the
# state machines as written. synth.tcl adds -flatten itself.
export SYNTH_CANONICALIZE_TCL = $(SMAR_ROOT)/flow/synth_canonicalize.tcl
export SYNTH_ARGS = -nofsm

# The SDC sets its periods through variables, which the platform's search
# for the clock period does not read.
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS = 1

# Every flip-flop is mapped to the one type that scan replacement knows, and
# the platform's dont-use list is repeated because this one replaces it.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
                        sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2

# Floorplan
# The outline is fixed at RTL freeze (doc/specification.rst, Outline): a die
# of 2,268.0 by 1,417.5 um (1.6:1) around a core of 4645 sites by 365 rows,
# with margins of 40 sites and 5 rows.
export DIE_AREA = 0 0 2268.0 1417.5
export CORE_AREA = 19.2 18.9 2248.8 1398.6
export MAKE_TRACKS = $(SMAR_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(SMAR_ROOT)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(SMAR_ROOT)/flow/floorplan.tcl
export PRE_PDN_TCL = $(SMAR_ROOT)/flow/scan.tcl
export PDN_TCL = $(SMAR_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60

# Wire parasitics of the estimates, fitted to sign-off's extraction
# (runs/parasitics-correlation.rst). The platform's figures read the worst
# routed paths 0.3 ns better than sign-off, mainly because the platform's
# Metal5 capacitance is less than half the extracted one; its vias' tenth
# of the extraction's resistance adds about 0.03 ns.
export LAYER_PARASITICS_FILE = $(SMAR_ROOT)/flow/layer_rc.tcl

# Repair slew and capacitance with margin. The estimates before routing
# read the long nets at the macro pins well below the extracted figures
# (bank read data at 92 fF against the 64 fF limit), so every repair aims
# 40% under the capacitance limit and 30% under the slew limit.
export CAP_MARGIN = 40
export SLEW_MARGIN = 30

# Share the tie cells once global placement has put them beside their loads
export POST_GLOBAL_PLACE_TCL = $(SMAR_ROOT)/flow/tie_cells.tcl

# Release the channel limits and stitch the eight chains by location once
# global placement has settled, so that detailed placement legalizes the
# lockup latches and gates
export PRE_DETAIL_PLACE_TCL = $(SMAR_ROOT)/flow/detail_place.tcl

# Clock tree
# Leaf clusters of 8 and buffers 100 um apart keep every tree net within
# the Liberty fanout limit of 8. Macro clock pins are clustered within
# 100 um, about one bank's pin group, because the default clusters reach
# across the die and left bank 7 about 0.35 ns late. Timing is repaired
# in the hook, once the constraints have been read again against the built
# tree and the root delay.
# The builder picks sg13g2_buf_16 for every stage when left to choose. On
# this tree that was 144,000 um2, and up to 60% of the cell area in the
# packed bins over the current buffer, whose 48 gated beat clocks each get
# a subtree. Leaves of sg13g2_buf_4 and a tree of sg13g2_buf_4 and _8 take
# 79,000 um2 at the same insertion and skew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
                 -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                 -macro_clustering_size 4 -macro_clustering_max_diameter 100 \
                 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
                 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SMAR_ROOT)/flow/clock_tree.tcl
export HOLD_SLACK_MARGIN = 0.08

# Repair setup with 0.15 ns to spare, above the global-route estimate's
# largest optimistic error of 0.13 ns over the 20 worst paths with the
# fitted parasitics (runs/parasitics-correlation.rst). The last setup
# repair before routing reads global-route estimates.
export SETUP_SLACK_MARGIN = 0.15

# Leave out the flow's metrics reports between stages, to save time
export SKIP_REPORT_METRICS = 1

# Routing and finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
