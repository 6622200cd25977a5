# ============================================================================
# scan_sim.mk : gate-level scan shift and capture simulation targets
# ============================================================================

SCAN_DB          ?= build/flow/results/asap7/ste/base/6_final.odb
SCAN_CHAINS      ?= build/flow/results/asap7/ste/base/ste_scan_chains.json
SCAN_WORK        ?= build/scansim
SCAN_CPUS        ?= 11,12
SCAN_BAD_CHAIN   ?= 5
SCAN_BAD_MODE    ?= skip
SCAN_BAD_WRAPPER ?= u_engine.u_sell_table[1].u_sram
SCAN_BAD_BIT     ?= 5

.PHONY: scan-sim scan-sim-bad scan-capture scan-capture-bad

scan-sim:
	python3 flow/scan_sim/scan_shift.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) \
	  --work $(SCAN_WORK)/run --cpus $(SCAN_CPUS)

# ----------------------------------------------------------------------------
# Broken chain
# ----------------------------------------------------------------------------
# One SI connection of chain SCAN_BAD_CHAIN is moved or cut in a copy of the
# netlist. The target passes only if the check fails on that chain, so a tool
# error (exit 2) does not count.
scan-sim-bad:
	mkdir -p $(SCAN_WORK)/bad
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_WORK)/bad/stitched.v \
	  taskset -c $(SCAN_CPUS) openroad -no_splash -exit flow/scan_sim/scan_netlist.tcl > $(SCAN_WORK)/bad/netlist.log 2>&1
	python3 tests/cases/scan_break_chain.py --netlist $(SCAN_WORK)/bad/stitched.v --chains $(SCAN_CHAINS) \
	  --chain $(SCAN_BAD_CHAIN) --mode $(SCAN_BAD_MODE) --output $(SCAN_WORK)/bad/broken.v
	python3 flow/scan_sim/scan_shift.py --netlist $(SCAN_WORK)/bad/broken.v --chains $(SCAN_CHAINS) \
	  --work $(SCAN_WORK)/bad/run --cpus $(SCAN_CPUS) > $(SCAN_WORK)/bad/scan_shift.log; \
	status=$$?; cat $(SCAN_WORK)/bad/scan_shift.log; \
	if [ $$status -eq 1 ] && grep -Eq '^ +$(SCAN_BAD_CHAIN) .* FAIL ' $(SCAN_WORK)/bad/scan_shift.log; then \
	  echo "scan-sim-bad: the check failed on chain $(SCAN_BAD_CHAIN) as intended"; \
	else \
	  echo "scan-sim-bad: ERROR the check did not fail on chain $(SCAN_BAD_CHAIN) (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------
scan-capture:
	python3 flow/scan_sim/scan_capture.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) \
	  --work $(SCAN_WORK)/capture --cpus $(SCAN_CPUS)

# The D pin of observe bit SCAN_BAD_BIT of SCAN_BAD_WRAPPER is fed through an
# added inverter in a copy of the netlist. The target passes only if the check
# fails on that wrapper, so a tool error (exit 2) does not count.
scan-capture-bad:
	mkdir -p $(SCAN_WORK)/capture_bad
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_WORK)/capture_bad/stitched.v \
	  taskset -c $(SCAN_CPUS) openroad -no_splash -exit flow/scan_sim/scan_netlist.tcl > $(SCAN_WORK)/capture_bad/netlist.log 2>&1
	python3 tests/cases/scan_capture_break_observe.py --netlist $(SCAN_WORK)/capture_bad/stitched.v \
	  --wrapper '$(SCAN_BAD_WRAPPER)' --bit $(SCAN_BAD_BIT) --output $(SCAN_WORK)/capture_bad/broken.v
	python3 flow/scan_sim/scan_capture.py --netlist $(SCAN_WORK)/capture_bad/broken.v --chains $(SCAN_CHAINS) \
	  --work $(SCAN_WORK)/capture_bad/run --cpus $(SCAN_CPUS) > $(SCAN_WORK)/capture_bad/scan_capture.log; \
	status=$$?; cat $(SCAN_WORK)/capture_bad/scan_capture.log; \
	if [ $$status -eq 1 ] && awk -v wrapper='$(SCAN_BAD_WRAPPER)' '$$1 == wrapper && / FAIL /' \
	     $(SCAN_WORK)/capture_bad/scan_capture.log | grep -q .; then \
	  echo "scan-capture-bad: the check failed on $(SCAN_BAD_WRAPPER) as intended"; \
	else \
	  echo "scan-capture-bad: ERROR the check did not fail on $(SCAN_BAD_WRAPPER) (exit $$status)"; exit 1; \
	fi
