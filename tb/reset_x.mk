# ============================================================================
# reset_x.mk : reset-x check of the ste outputs
# ============================================================================

RESET_X_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RESET_X_OUT  ?= $(RESET_X_ROOT)/build/resetx
RESET_X_RUN  := bash $(RESET_X_ROOT)/tb/reset_x/run_reset_x.sh
RESET_X_BAD  := $(wildcard $(RESET_X_ROOT)/tests/cases/reset_x_*.args)

# RESET_X_VIEW=gates runs the synthesized netlist instead of the RTL.
RESET_X_VIEW ?= rtl
RESET_X_FLAG := $(if $(filter gates,$(RESET_X_VIEW)),--gates)

.PHONY: reset-x reset-x-bad

reset-x:
	$(RESET_X_RUN) $(RESET_X_FLAG) $(RESET_X_OUT)/$(RESET_X_VIEW)_idle

# Every bad case must fail, and an empty list fails too.
reset-x-bad:
	test -n "$(RESET_X_BAD)"
	$(foreach case,$(RESET_X_BAD),$(RESET_X_RUN) $(RESET_X_FLAG) --expect-fail $(RESET_X_OUT)/$(RESET_X_VIEW)_$(basename $(notdir $(case))) $(case) &&) true
