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

.PHONY: reset-x reset-x-bad reset-x-gates reset-x-gates-bad

reset-x:
	$(RESET_X_RUN) $(RESET_X_FLAG) $(RESET_X_OUT)/$(RESET_X_VIEW)_idle
	$(RESET_X_RUN) $(RESET_X_FLAG) $(RESET_X_OUT)/$(RESET_X_VIEW)_stale_write \
	  $(RESET_X_ROOT)/tb/reset_x/reset_x_stale_write.args

# Every bad case must fail, and an empty list fails too.
reset-x-bad:
	test -n "$(RESET_X_BAD)"
	$(foreach case,$(RESET_X_BAD),$(RESET_X_RUN) $(RESET_X_FLAG) --expect-fail $(RESET_X_OUT)/$(RESET_X_VIEW)_$(basename $(notdir $(case))) $(case) &&) true

# Icarus Verilog 13 stops while elaborating the RTL view: a variable-indexed
# part-select of a packed two-dimensional port inside a loop (rtl/ste_walk.sv,
# lines 132 to 135) is taken for a constant expression, and reset-x ends with
# exit 6. The full sign-off therefore runs the synthesized netlist, with the
# same testbench and the same bad cases. reset-x on the RTL stays a listed
# miss in the README.
reset-x-gates:
	$(MAKE) --no-print-directory reset-x RESET_X_VIEW=gates

reset-x-gates-bad:
	$(MAKE) --no-print-directory reset-x-bad RESET_X_VIEW=gates
