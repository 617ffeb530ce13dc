STA_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
STA_KEYS = flat_timing clock_tree ir_drop
SIGNOFF_SCRIPT_KEYS += $(STA_KEYS)

.PHONY: $(addprefix signoff-,$(STA_KEYS)) $(addprefix signoff-placed-,$(STA_KEYS)) \
  $(addprefix signoff-selftest-,$(STA_KEYS)) signoff-sta signoff-selftest-sta

# after a sign-off run at both levels, from its layout, parasitics, power and drop
$(addprefix signoff-,$(STA_KEYS)): signoff-%:
	python3 $(STA_SCRIPTS)/$*.py

signoff-sta: $(addprefix signoff-,$(STA_KEYS))

# placed databases, with netlists written from them and parasitics estimated from placement
PLACED_DIR = $(CURDIR)/build/signoff_scripts/placed
PLACED_TOP_ODB ?= $(CURDIR)/build/bafoussam_sched/results/$(PLATFORM)/bafoussam_sched/base/3_place.odb
PLACED_PARTITION_ODB ?= $(CURDIR)/build/sched_channel/results/$(PLATFORM)/sched_channel/base/4_cts.odb
PLACED_PARTITION_LIB ?= $(CURDIR)/build/sched_channel/results/$(PLATFORM)/sched_channel/base/sched_channel_slow.lib
PLACED = ESTIMATE_PARASITICS=1 TOP_ODB=$(PLACED_TOP_ODB) PARTITION_ODB=$(PLACED_PARTITION_ODB) \
  PARTITION_LIB=$(PLACED_PARTITION_LIB) TOP_SIGNOFF=$(PLACED_DIR)/none PARTITION_SIGNOFF=$(PLACED_DIR)/none

$(addprefix signoff-placed-,$(STA_KEYS)): signoff-placed-%:
	env $(PLACED) WORK=$(PLACED_DIR)/$* REPORT=$(PLACED_DIR)/$*.rpt python3 $(STA_SCRIPTS)/$*.py

# Each self-test feeds its script bad inputs and passes only when the script fails for that reason: a sign-off
# folder without the netlists, then a bad figure on the placed databases, so that they need no sign-off run.
SELFTEST_DIR = $(CURDIR)/build/signoff_scripts/selftest
SELFTEST = env $(PLACED) THREADS=1
SELFTEST_MISSING = env -u ESTIMATE_PARASITICS TOP_SIGNOFF=$(SELFTEST_DIR)/none PARTITION_SIGNOFF=$(SELFTEST_DIR)/none \
  TOP_ODB=$(SELFTEST_DIR)/none.odb PARTITION_ODB=$(SELFTEST_DIR)/none.odb

# a setup uncertainty of 10 ns in shift
signoff-selftest-flat_timing:
	mkdir -p $(SELFTEST_DIR)
	! $(SELFTEST_MISSING) REPORT=$(SELFTEST_DIR)/flat_timing.rpt python3 $(STA_SCRIPTS)/flat_timing.py
	tail -n 1 $(SELFTEST_DIR)/flat_timing.rpt | grep -q '^flat_timing: FAIL bafoussam_sched netlist missing'
	echo 'set_clock_uncertainty -setup 10.0 [all_clocks]' > $(SELFTEST_DIR)/uncertainty.sdc
	! $(SELFTEST) JOBS=shift:fast EXTRA_SDC=$(SELFTEST_DIR)/uncertainty.sdc WORK=$(SELFTEST_DIR)/flat_timing \
	  REPORT=$(SELFTEST_DIR)/flat_timing.rpt python3 $(STA_SCRIPTS)/flat_timing.py
	tail -n 1 $(SELFTEST_DIR)/flat_timing.rpt | grep -q '^flat_timing: FAIL .*shift/fast_1p32V_m40C setup WNS'

# a clock-path slew limit of 1 ps, read in shift
signoff-selftest-clock_tree:
	mkdir -p $(SELFTEST_DIR)
	! $(SELFTEST_MISSING) REPORT=$(SELFTEST_DIR)/clock_tree.rpt python3 $(STA_SCRIPTS)/clock_tree.py
	tail -n 1 $(SELFTEST_DIR)/clock_tree.rpt | grep -q '^clock_tree: FAIL bafoussam_sched netlist missing'
	echo 'set_max_transition -clock_path 0.001 [all_clocks]' > $(SELFTEST_DIR)/clock_slew.sdc
	! $(SELFTEST) JOBS=shift:fast EXTRA_SDC=$(SELFTEST_DIR)/clock_slew.sdc WORK=$(SELFTEST_DIR)/clock_tree \
	  REPORT=$(SELFTEST_DIR)/clock_tree.rpt python3 $(STA_SCRIPTS)/clock_tree.py
	tail -n 1 $(SELFTEST_DIR)/clock_tree.rpt | grep -q '^clock_tree: FAIL .*over the 0.001 ns slew limit'

# every input toggling 40 times a period of mc_fast
signoff-selftest-ir_drop:
	mkdir -p $(SELFTEST_DIR)
	! $(SELFTEST_MISSING) REPORT=$(SELFTEST_DIR)/ir_drop.rpt python3 $(STA_SCRIPTS)/ir_drop.py
	tail -n 1 $(SELFTEST_DIR)/ir_drop.rpt | grep -q '^ir_drop: FAIL sched_channel database missing'
	! $(SELFTEST) ACTIVITY=40 WORK=$(SELFTEST_DIR)/ir_drop REPORT=$(SELFTEST_DIR)/ir_drop.rpt \
	  python3 $(STA_SCRIPTS)/ir_drop.py
	tail -n 1 $(SELFTEST_DIR)/ir_drop.rpt | grep -q '^ir_drop: FAIL .*over 3.0%'

signoff-selftest-sta: $(addprefix signoff-selftest-,$(STA_KEYS))
