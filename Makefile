LEVEL ?= sched_channel
NUM_CORES = 8
PLATFORM = ihp-sg13g2

BUILD_DIR = $(CURDIR)/build/$(LEVEL)
RESULTS_DIR = $(BUILD_DIR)/results/$(PLATFORM)/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts global-route route route-chunks route-finish route-stop final global-place abstract check-floorplan ci clean-level synth-netlist \
  model unit signoff picture eco

synth:
	$(ORFS) $@

# every later stage goes through the floorplan target, so that a stage rebuilt from scratch still gets the
# level's own constraints in place of the ones that scan_replace leaves
place cts route final: floorplan
	$(ORFS) $@

# detailed routing in chunks, each resumed from the last one's saved database at the router's next pass, so that
# a stopped route loses one chunk at most. The last chunk, or the first that ends clean, repairs antennas and
# writes the stage's database, after which route and final go on as usual.
ROUTE_CHUNK_ENDS ?= 6 9 12 16 20 24 28 32 36 40 44 48
ROUTE_CHUNK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_chunk.tcl
# global routing alone, which the chunks start from
global-route: floorplan
	$(ORFS) $(RESULTS_DIR)/5_1_grt.odb

route-chunks: global-route
	@input=5_1_grt.odb; count=0; start=0; last=$(words $(ROUTE_CHUNK_ENDS)); \
	for end in $(ROUTE_CHUNK_ENDS); do \
	  count=$$((count + 1)); output=5_2_route_chunk$$count.odb; \
	  if [ $(RESULTS_DIR)/5_2_route.odb -nt $(RESULTS_DIR)/5_1_grt.odb ]; then break; fi; \
	  if [ ! $(RESULTS_DIR)/$$output -nt $(RESULTS_DIR)/$$input ]; then \
	    $(ROUTE_CHUNK) RUN_LOG_NAME_STEM=5_2_route_chunk$$count ROUTE_CHUNK_IN=$$input ROUTE_CHUNK_OUT=$$output \
	      ROUTE_CHUNK_START=$$start ROUTE_CHUNK_END=$$end \
	      ROUTE_CHUNK_LAST=$$([ $$count = $$last ] && echo 1 || echo 0) || exit 1; \
	  fi; \
	  input=$$output; start=$$((end + 1)); \
	done; \
	[ $(RESULTS_DIR)/5_2_route.odb -nt $(RESULTS_DIR)/5_1_grt.odb ]

# ends the route at the newest saved chunk as its last chunk would end it, with no further pass of the schedule:
# antennas are repaired, the nets in the router's violations get new wires, and the stage's database is written.
# For a route whose count has stopped falling.
route-finish:
	@chunk=$$(cd $(RESULTS_DIR) && ls -t 5_2_route_chunk*.odb | head -1); [ -n "$$chunk" ] || exit 1; \
	echo "route-finish: from $$chunk"; \
	$(ROUTE_CHUNK) RUN_LOG_NAME_STEM=5_2_route_finish ROUTE_CHUNK_IN=$$chunk ROUTE_CHUNK_OUT=5_2_route_finish.odb \
	  ROUTE_CHUNK_START=1 ROUTE_CHUNK_END=0 ROUTE_CHUNK_LAST=1

# ends the route at the newest saved chunk: the schedule's three first passes, which leave routed nets alone, then
# the stage's database with the violations that are left and without antenna repair (see route_chunk.tcl). For a
# first pass to gds and sign-off before the route has converged; route and final then go on as usual.
route-stop:
	@chunk=$$(cd $(RESULTS_DIR) && ls -t 5_2_route_chunk*.odb | head -1); [ -n "$$chunk" ] || exit 1; \
	echo "route-stop: from $$chunk"; \
	$(ROUTE_CHUNK) RUN_LOG_NAME_STEM=5_2_route_stop ROUTE_CHUNK_IN=$$chunk ROUTE_CHUNK_OUT=5_2_route_stop.odb \
	  ROUTE_CHUNK_START=0 ROUTE_CHUNK_END=2 ROUTE_CHUNK_SKIP_ANTENNAS=1 ROUTE_CHUNK_LAST=1

# the synthesized netlist alone, which the top's early sign-off run reads before any partition view exists
synth-netlist:
	$(ORFS) $(RESULTS_DIR)/1_2_yosys.v

# scan_replace in the floorplan hook swaps every flop, which drops the exceptions that name flop pins from the
# constraints that the floorplan writes; later stages read the level's own constraints again instead
FLOW_SDC = $(CURDIR)/constraints/$(LEVEL)/flow.sdc
floorplan:
	$(ORFS) floorplan
	for sdc in 2_1_floorplan.sdc 2_floorplan.sdc; do \
	  cp $(FLOW_SDC) $(RESULTS_DIR)/$$sdc.new && touch -r $(RESULTS_DIR)/$$sdc $(RESULTS_DIR)/$$sdc.new && \
	  mv $(RESULTS_DIR)/$$sdc.new $(RESULTS_DIR)/$$sdc || exit 1; \
	done

# the top reads the partition as a macro: its views from its ECO once they exist (flow/bafoussam_sched/config.mk),
# before that from its base flow
PARTITION_RESULTS = $(CURDIR)/build/sched_channel/results/$(PLATFORM)/sched_channel
PARTITION_BASE_LEF = $(PARTITION_RESULTS)/base/sched_channel.lef
PARTITION_LEF = $(firstword $(wildcard $(PARTITION_RESULTS)/eco/sched_channel.lef) $(PARTITION_BASE_LEF))
ifeq ($(LEVEL),bafoussam_sched)
floorplan place cts route final global-place global-route: $(PARTITION_LEF)
endif
# the top's clock stage reads the partition's tree latency from its views, so they come from its tree or later
$(PARTITION_BASE_LEF):
	$(MAKE) LEVEL=sched_channel cts abstract ABSTRACT_SOURCE=4_cts

global-place: floorplan
	$(ORFS) 3_3_place_gp

# one session a corner, so each view keeps its own clock-to-output
ABSTRACT_SOURCE ?= 3_place
VIEWS = ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) PLATFORM_TCL=$(CURDIR)/flow/common/views.tcl
abstract:
	$(ORFS) $(VIEWS) CORNERS=slow do-generate_abstract
	$(ORFS) $(VIEWS) CORNERS=typ do-generate_abstract
	$(ORFS) $(VIEWS) CORNERS=fast do-generate_abstract

CHECK_STAGE ?= 3_place
check-floorplan:
	LEVEL=$(LEVEL) DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk ODB=$(RESULTS_DIR)/$(CHECK_STAGE).odb \
	  $(MAKE) --no-print-directory -s -f $(CURDIR)/scripts/check.mk check

ci:
	bash scripts/ci.sh

do-%:
	$(ORFS) $@

clean-level:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects

# protocol models, outside CI (Debian package rumur)
model:
	bash model/murphi/run.sh

unit:
	bash tests/unit/top/run.sh
	bash tests/unit/channel/run.sh

# the sign-off command at both levels, partition first, then the project's own scripts; every step runs and
# the target fails at the end if any did
signoff:
	bash scripts/signoff.sh

# the project's own sign-off scripts, each ending in "<key>: PASS" or "<key>: FAIL ..."
include $(wildcard scripts/signoff/*.mk)
.PHONY: signoff-scripts signoff-selftests views
signoff-scripts:
	@failed=0; \
	for key in $(SIGNOFF_SCRIPT_KEYS); do $(MAKE) --no-print-directory signoff-$$key || failed=1; done; \
	for level in sched_channel bafoussam_sched; do \
	  $(MAKE) --no-print-directory LEVEL=$$level CHECK_STAGE=3_place check-floorplan || failed=1; \
	done; \
	exit $$failed

signoff-selftests:
	@failed=0; \
	for key in $(SIGNOFF_SCRIPT_KEYS); do $(MAKE) --no-print-directory signoff-selftest-$$key || failed=1; done; \
	exit $$failed

# hand-off views of both levels from their final databases: gds, lef, liberty by corner, netlist, spef and
# constraints by mode, in build/views
views:
	$(MAKE) LEVEL=sched_channel route-chunks
	$(MAKE) LEVEL=sched_channel final
	$(MAKE) LEVEL=sched_channel eco
	$(MAKE) LEVEL=sched_channel abstract ABSTRACT_SOURCE=6_final FLOW_VARIANT=eco
	$(MAKE) LEVEL=bafoussam_sched final
	$(MAKE) LEVEL=bafoussam_sched eco
	$(MAKE) LEVEL=bafoussam_sched abstract ABSTRACT_SOURCE=6_final FLOW_VARIANT=eco
	bash scripts/collect_views.sh

# small layout picture of a stage's database, for the run records; MARKERS names a detailed-route report whose
# violations are drawn over it
STAGE ?= 3_place
picture:
	ODB=$(RESULTS_DIR)/$(STAGE).odb BOXES=$(BUILD_DIR)/$(STAGE).boxes openroad -no_init -exit scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD_DIR)/$(STAGE).boxes -rd image=$(BUILD_DIR)/$(STAGE).png \
	  -rd width=$(if $(filter sched_channel,$(LEVEL)),320,640) $(if $(MARKERS),-rd markers=$(MARKERS))

# hold eco on a level's routed database, as flow variant eco: a round with the flow's constraints, then one with
# mode shift's, each on parasitics extracted from its own input, and the variant's final report and gds.
# Each round sizes setup paths under 0.1 ns after its hold repair and repairs hold again.
# At both levels two rounds first repair slew, capacitance and the worst setup paths on the extracted wires (the
# second takes the nets that the first one's buffers and reroute left near a limit, such as a voter at 2.95 ns
# behind its new buffers). At the top a clock round then pads the controller clock's port registers that its wide gate
# leaves early and the ring clock's status gate, and splits clock leaves near the clock slew limit. The clock round goes ahead of the hold rounds:
# padding moves the register from which mode shift counts its port budgets, and run after them it had left a tag
# input 11 ps short of hold in that mode.
# Mode shift's round runs twice, the second time with the fast corner alone: its constraints count every port
# budget from the register nearest the mean arrival of scan_clk, which the sign-off command picks one corner at a
# time. With both corners loaded the round found 4 of the 33 tag inputs that sign-off then read 0.196 ns short of
# hold at the fast corner; the fast round on its output found 31 and left hold met in every mode and corner.
# A last round with mode fast's constraints sizes the setup paths that the shift rounds' hold buffers slowed, which
# those rounds do not see, since they time mode shift alone (a tag input read 15 ps short at sign-off). It keeps
# the electrical round's margin of 0.3 ns and sizes cells up without pin swaps: swaps on a skid counter's voter, better in the flow's
# extraction, left the partition's request word 6 ps short at sign-off. Scan enable is held there, so its hold
# repair leaves the scan ports alone (a round with the flow's constraints here put hold buffers on scan_in[2]).
# At the top the partitions' supply pins then become top supply pins as well (supply_pins.tcl).
# On a route stopped before it converged, ECO_ROUTE_END_ITER and ECO_SKIP_ANTENNAS shorten each round's routing
# (flow/common/eco_common.tcl).
ECO_RESULTS = $(BUILD_DIR)/results/$(PLATFORM)/$(LEVEL)/eco
ECO_ROUND = $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl
ELECTRICAL_ECO = $(CURDIR)/flow/common/electrical_eco.tcl
CLOCK_ECO = $(wildcard $(CURDIR)/flow/$(LEVEL)/clock_eco.tcl)
SUPPLY_PINS = $(wildcard $(CURDIR)/flow/$(LEVEL)/supply_pins.tcl)
FLOW_ECO_IN = $(ECO_RESULTS)/6_2_eco_$(if $(CLOCK_ECO),clock,electrical)
SHIFT_SDC = $(CURDIR)/constraints/$(LEVEL)/shift.sdc $(CURDIR)/constraints/$(LEVEL)/flow.sdc
FAST_SDC = $(CURDIR)/constraints/$(LEVEL)/fast.sdc $(CURDIR)/constraints/$(LEVEL)/flow.sdc
eco:
	mkdir -p $(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ELECTRICAL_ECO) RUN_LOG_NAME_STEM=6_2_eco_electrical1 \
	  ECO_ODB=$(RESULTS_DIR)/6_final.odb ECO_SPEF=$(RESULTS_DIR)/6_final.spef ECO_SDC=$(RESULTS_DIR)/6_final.sdc \
	  ECO_OUT=$(ECO_RESULTS)/6_2_eco_electrical1.odb
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ELECTRICAL_ECO) RUN_LOG_NAME_STEM=6_2_eco_electrical \
	  ECO_ODB=$(ECO_RESULTS)/6_2_eco_electrical1.odb ECO_SPEF=$(ECO_RESULTS)/6_2_eco_electrical1.spef \
	  ECO_SDC=$(RESULTS_DIR)/6_final.sdc ECO_OUT=$(ECO_RESULTS)/6_2_eco_electrical.odb
ifneq ($(CLOCK_ECO),)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CLOCK_ECO) RUN_LOG_NAME_STEM=6_2_eco_clock \
	  ECO_ODB=$(ECO_RESULTS)/6_2_eco_electrical.odb ECO_SPEF=$(ECO_RESULTS)/6_2_eco_electrical.spef ECO_SDC=$(FLOW_SDC) \
	  ECO_OUT=$(ECO_RESULTS)/6_2_eco_clock.odb
endif
	$(ECO_ROUND) RUN_LOG_NAME_STEM=6_2_eco_flow ECO_ODB=$(FLOW_ECO_IN).odb ECO_SPEF=$(FLOW_ECO_IN).spef \
	  ECO_SDC="$(RESULTS_DIR)/6_final.sdc" ECO_OUT=$(ECO_RESULTS)/6_2_eco_flow.odb
	$(ECO_ROUND) RUN_LOG_NAME_STEM=6_2_eco_shift ECO_ODB=$(ECO_RESULTS)/6_2_eco_flow.odb \
	  ECO_SPEF=$(ECO_RESULTS)/6_2_eco_flow.spef ECO_SDC="$(SHIFT_SDC)" ECO_OUT=$(ECO_RESULTS)/6_2_eco_shift.odb
	$(ECO_ROUND) RUN_LOG_NAME_STEM=6_2_eco_shift_fast CORNERS=fast ECO_ODB=$(ECO_RESULTS)/6_2_eco_shift.odb \
	  ECO_SPEF=$(ECO_RESULTS)/6_2_eco_shift.spef ECO_SDC="$(SHIFT_SDC)" ECO_OUT=$(ECO_RESULTS)/6_2_eco_shift_fast.odb
	$(ECO_ROUND) RUN_LOG_NAME_STEM=6_2_eco_fast ECO_SETUP_MARGIN=0.3 ECO_SETUP_SEQUENCE=sizeup \
	  ECO_ODB=$(ECO_RESULTS)/6_2_eco_shift_fast.odb ECO_SPEF=$(ECO_RESULTS)/6_2_eco_shift_fast.spef \
	  ECO_SDC="$(FAST_SDC)" ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb
ifneq ($(SUPPLY_PINS),)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(SUPPLY_PINS) RUN_LOG_NAME_STEM=6_2_eco_supply_pins \
	  ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb
endif
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
