export DESIGN_NAME = bafoussam_sched
export DESIGN_NICKNAME = bafoussam_sched
export PLATFORM = ihp-sg13g2

export PROJECT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(PROJECT_FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
# the partition's views from its ECO (make LEVEL=sched_channel eco, then its abstract in flow variant eco) once
# they exist, and from its base flow before that: its clock stage's abstract for a first top layout
PARTITION_RESULTS = $(PROJECT_DIR)/build/sched_channel/results/ihp-sg13g2/sched_channel
PARTITION_DIR = $(if $(wildcard $(PARTITION_RESULTS)/eco/sched_channel.lef),$(PARTITION_RESULTS)/eco,$(PARTITION_RESULTS)/base)

# synthesis
# the partition is read as a macro from its abstract
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/bafoussam_pkg.sv \
  $(filter-out %/bafoussam_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bafoussam_sched/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES = sched_channel
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# libraries and corners
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_DIR)/sched_channel.lef
# The partition's own GDS is merged once it is routed. Until then its cell stays empty in the top's GDS, and the
# pattern is set with override because the platform sets its own after this file.
PARTITION_GDS = $(wildcard $(PARTITION_DIR)/6_final.gds)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(PARTITION_GDS)
ifeq ($(PARTITION_GDS),)
override export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|sched_channel
endif
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
# slang elaborates the blackboxed partition's body too, so synthesis also needs its sram as a cell. The level's own
# views (make abstract, which sets ABSTRACT_SOURCE) also read the partition's typical view, without which the
# top's typical Liberty had no arcs through the partitions
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS) $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
  $(if $(ABSTRACT_SOURCE),$(PARTITION_DIR)/sched_channel_typ.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(PARTITION_DIR)/sched_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(PARTITION_DIR)/sched_channel_fast.lib
export CORNERS ?= slow fast

# floorplan
# south leg: four partitions 10 um from the south edge with 30 um channels, notch east of them,
# north arm above for the request fifos and the front end
PARTITION_DIE := $(shell sed -n 's/^export DIE_AREA = //p' $(PROJECT_FLOW_DIR)/sched_channel/config.mk)
export PARTITION_WIDTH := $(word 3,$(PARTITION_DIE))
export PARTITION_HEIGHT := $(word 4,$(PARTITION_DIE))
export PARTITION_MARGIN = 10
export PARTITION_CHANNEL = 30
# The arm holds the 274 um stacks and a strip on each side. Under a stack the read side, the timing-set bus, the
# status counters, the ring and the tags run side by side in the lower strip, up to 550 nets, and Metal3 and
# Metal5 give about 3.7 tracks a micron there, so the lower strip is 190 um tall and the upper one keeps 136 um.
export NORTH_ARM = 600
export LOWER_STRIP = 190
export NOTCH_WIDTH = 700
LEG_WIDTH := $(shell echo "2 * $(PARTITION_MARGIN) + 4 * $(PARTITION_WIDTH) + 3 * $(PARTITION_CHANNEL)" | bc)
LEG_HEIGHT := $(shell echo "$(PARTITION_MARGIN) + $(PARTITION_HEIGHT)" | bc)
DIE_WIDTH := $(shell echo "$(LEG_WIDTH) + $(NOTCH_WIDTH)" | bc)
DIE_HEIGHT := $(shell echo "$(LEG_HEIGHT) + $(NORTH_ARM)" | bc)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0.96 0 $(shell echo "$(DIE_WIDTH) - 0.96" | bc) $(shell echo "$(DIE_HEIGHT) - 3.78" | bc)
export NOTCH_AREA = $(LEG_WIDTH) 0 $(DIE_WIDTH) $(LEG_HEIGHT)
export MAKE_TRACKS = $(PROJECT_FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/macros.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/fences.tcl
export TAPCELL_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/rows.tcl
export PDN_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/pdn.tcl
export POST_PDN_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/partition_power.tcl

# copy regions
export COPY_REGEXP = (?:^|/)u_(?:[a-z_]+_)?([abc])/
export COPY_GAP = 24
export COPY_FILL = 0.5
export COPY_HEIGHT = 80

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW_DIR)/common/place_checks.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3 Metal5
export SCAN_CHAINS = 8
export SYNC_FIRST_STAGE_REGEXP = stage1_q
# Sign-off's electrical check wants a buffer at each port that switches. The flow's own port buffering is off,
# and a hook fixes a buffer under each dfi partition pin in the port buffer rows, then buffers every other port.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/ports.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# a second placement with the pins starts from fresh fillers and diverges in the fenced regions (GPL-0307),
# so it keeps the converged placement made without them
# With the default phi coefficient the first placement saw divergence at iteration 200, with 70% overflow
# outside the regions, and reverted to that snapshot. Detailed placement then moved cells 102 um on average
# (482 um at most), which spread the FIFO logic over the arm. A smaller step converges to 10% instead.
export GLOBAL_PLACEMENT_ARGS = -max_phi_coef 1.02 -disable_revert_if_diverge \
  $(if $(filter %3_3_place_gp,$(MAKECMDGOALS)),-incremental)
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.05
# The extracted routes of the long nets (mc_rst_n to the four partitions, the voted SRAM addresses, scan links)
# came out up to 92% over the slew limit after repair against placement and global-route estimates, so every
# repair overfixes slew and capacitance.
export SLEW_MARGIN = 50
export CAP_MARGIN = 30
export SKIP_REPORT_METRICS = 1

# clock tree
# own trunks for the controller clock, sys_clk and ring_clk, their leaves from the tree builder and the padding
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/clock.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_REPAIR_PASSES = 40
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/common/cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/bafoussam_sched/antenna.tcl
# decap cells placed as fill after detailed routing break the Metal1 spacing rule (M1.b), so the fill is plain
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# check_setup counts the partitions' rst_n as unconstrained, although report_checks times each against the
# partition's clk under the bound from mc_rst_n in the level's constraints, and it counts mc_clk_out, which
# carries the forwarded clock and is the source of its own generated clock, not a data output
export UNCONSTRAINED_EXEMPT = mc_clk_out u_channel0/rst_n u_channel1/rst_n u_channel2/rst_n u_channel3/rst_n
