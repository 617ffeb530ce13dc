export DESIGN_NAME = sched_channel
export DESIGN_NICKNAME = sched_channel
export PLATFORM = ihp-sg13g2

export PROJECT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(PROJECT_FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist

# synthesis
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/bafoussam_pkg.sv \
  $(filter-out %/bafoussam_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sched_channel/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# libraries and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS ?= slow fast

# floorplan
# near square, so that each copy's select loop spans half the block and not its height; 1.02e6 um2 of cells
# and sram fill 51.6% of the core. the width plus the top's 30 um channel is 35 pitches of the top's straps
export DIE_AREA = 0 0 1422.5 1527.12
export CORE_AREA = 0.96 3.78 1421.54 1523.34
export MAKE_TRACKS = $(PROJECT_FLOW_DIR)/common/tracks.tcl
# vertical wiring binds in the middle of the logic bands, and Metal4 reaches no cell pin: 14% more of its tracks
export METAL4_X_PITCH = 0.42
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/sched_channel/macros.tcl
export MACRO_PLACE_HALO = 12 24
export POST_MACRO_PLACE_TCL = $(PROJECT_FLOW_DIR)/sched_channel/fences.tcl
export TAPCELL_TCL = $(PROJECT_FLOW_DIR)/common/rows.tcl
export PDN_TCL = $(PROJECT_FLOW_DIR)/sched_channel/pdn.tcl

# copy stripes
export COPY_REGEXP = ^u_(?:copy|dfi)_([abc])/
export GROUP_REGEXP = ^u_copy_[abc]/bank[_\[]([0-9]+)
export SOUTH_REGEXP = ^u_dfi_[abc]/
# the copy state goes to the triplets in the order of a trial placement; dealt out by name, it left 35,417
# violations after the router's pass 3 against 22,642
export STATE_ORDER = placement

# one bank group a triplet, with gaps wide enough to take the copies' logic beside their flops
export STRIPE_WIDTH = 30.24
export STRIPE_GAP = 29.76
# below PLACE_DENSITY, or gpl cannot spread a stripe and diverges (GPL-0305)
export STRIPE_FILL = 0.55
# two triplets a bank, so that each bank's flops stay in one block of rows and its logic beside them
export GROUP_TRIPLETS = 2

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW_DIR)/common/place_checks.tcl
# the same gate at global placement, where CI stops
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/common/global_place_checks.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/sched_channel/pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export SCAN_CHAINS = 4
export SYNC_FIRST_STAGE_REGEXP = stage1_q
export PLACE_DENSITY = 0.62
# timing-driven placement stops in rsz (wire step options empty) on the fenced reset nets
export GPL_TIMING_DRIVEN = 0
# the routability pass reverted to its first snapshot and then diverged (GPL-0307), congestion is judged at global route
export GPL_ROUTABILITY_DRIVEN = 0
# a second placement with the pins starts from fresh fillers and diverges in the fenced stripes (GPL-0307),
# so it keeps the converged placement made without them
export GLOBAL_PLACEMENT_ARGS = $(if $(filter %3_3_place_gp,$(MAKECMDGOALS)),-incremental)
# the kit's slew limit of 2.5 ns let repair_design leave buf_1 fanout trees with 1.6 ns edges on nets of
# several hundred um, so it fixes slews down to 30% of that limit (0.75 ns)
export SLEW_MARGIN = 70
# wire loads at each corner as sign-off scales them
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW_DIR)/common/parasitics.tcl
export HOLD_SLACK_MARGIN = 0.05
export SKIP_REPORT_METRICS = 1

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# setup repair after the tree works on the worst 10% of endpoints, so that it ends in minutes at 75,000 cells
export TNS_END_PERCENT = 10
export SETUP_REPAIR_PASSES = 40
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/common/cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/common/route.tcl
# Setup is repaired once more on the global routes, whose detours the placement estimate does not see. An ECO
# after the detailed route can only size: on the first route of the repaired RTL it sized 3,074 cells and the
# route it reopened held 141,848 violations after one pass.
export SKIP_INCREMENTAL_REPAIR = 0
# Vertical wiring binds in this block, and the detailed router's violations are mostly Metal2 shorts and spacing
# at pin access. With Metal4 at 0.42 um, Metal2 held back by 0.4 clears global routing's overflow (0.45 with
# Metal3 at 0.2 left about 1,000 gcells over by a track on the 0.48 um Metal4 grid). Metal3 held back by 0.25
# rather than 0.1 moves horizontal wiring up to Metal5 (Metal5 29.5% to 36.4% of its tracks) and leaves Metal3
# room for the Metal2 pins' escapes: from the same clock tree database, the router's passes 0 to 4 left 65,475,
# 36,632, 36,874, 7,441 and 3,029 violations against 79,920, 49,127, 48,037, 12,786 and 5,570 at 0.1, with no
# overflow in either.
export METAL2_ADJUSTMENT = 0.4
export METAL3_ADJUSTMENT = 0.25
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
# the router reached 8 violations after pass 45 on this block, in a few stubborn tiles where each further
# pass of the full area took 10 to 23 minutes; it stops after pass 48 and what is left is repaired on the routed
# database or listed
export DETAILED_ROUTE_END_ITERATION = 48
# the routes at the route's end (antenna rounds and the rerouting of the nets in violation) stop before pass 17,
# which rips up every net in its windows; the passes before it work only where a marker is
export ROUTE_FINISH_END_ITER = 16

# finishing
# decap cells stay out of the fill, which is placed after detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
