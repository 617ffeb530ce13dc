SIMS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIMS_KEYS = scan_shift four_state
SIGNOFF_SCRIPT_KEYS += $(SIMS_KEYS)

.PHONY: $(addprefix signoff-,$(SIMS_KEYS)) $(addprefix signoff-selftest-,$(SIMS_KEYS)) signoff-sims \
  signoff-selftest-sims

# final netlists of both levels by default; SCAN_SHIFT_CHANNEL, SCAN_SHIFT_TOP, FOUR_STATE_CHANNEL and
# FOUR_STATE_TOP take another netlist or a database (.odb), which is written out as a netlist first
$(addprefix signoff-,$(SIMS_KEYS)): signoff-%:
	python3 $(SIMS_DIR)/$*.py

signoff-sims: $(addprefix signoff-,$(SIMS_KEYS))

# Each self-test passes only when its check fails for the expected cause: a missing netlist, then a bad
# copy of the partition's netlist. They write their own reports, <key>_selftest_<case>.rpt.
signoff-selftest-scan_shift:
	SCAN_SHIFT_SELFTEST=missing python3 $(SIMS_DIR)/scan_shift.py
	SCAN_SHIFT_SELFTEST=scan_data python3 $(SIMS_DIR)/scan_shift.py
	SCAN_SHIFT_SELFTEST=scan_enable python3 $(SIMS_DIR)/scan_shift.py

signoff-selftest-four_state:
	FOUR_STATE_SELFTEST=missing python3 $(SIMS_DIR)/four_state.py
	FOUR_STATE_SELFTEST=uninitialised python3 $(SIMS_DIR)/four_state.py

signoff-selftest-sims: $(addprefix signoff-selftest-,$(SIMS_KEYS))
