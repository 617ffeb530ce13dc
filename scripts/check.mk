CHECK_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(DESIGN_CONFIG)

.PHONY: check
check:
	openroad -no_init -exit $(CHECK_DIR)check_floorplan.tcl
