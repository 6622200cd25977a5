# ============================================================================
# scan_sim.mk : gate-level scan shift and capture simulation targets
# ============================================================================

SCAN_DB          ?= build/flow/results/asap7/ste/base/6_final.odb
SCAN_CHAINS      ?= build/flow/results/asap7/ste/base/ste_scan_chains.json
SCAN_WORK        ?= build/scansim
SCAN_CPUS        ?= 11,12
SCAN_BAD_CHAIN   ?= 5
SCAN_BAD_MODE    ?= skip
SCAN_BAD_WRAPPER ?= u_engine.u_sell_table[3].u_sram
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

# ----------------------------------------------------------------------------
# STIL patterns
# ----------------------------------------------------------------------------
STIL_WORK       ?= build/stil
STIL_CPU        ?= 13
STIL_FILE       ?= $(STIL_WORK)/ste_scan.stil
STIL_RECORD_SIM ?= icarus
STIL_REPLAY_SIM ?= verilator
STIL_BAD        ?= swap
STIL_BAD_CHAIN  ?= 4

.PHONY: scan-stil scan-replay scan-replay-bad

# The unload after the capture cannot be derived from the chain plan, so the
# patterns are written twice: first with that unload masked, then with the
# values a gate-level replay of the masked file records on the same netlist.
scan-stil:
	mkdir -p $(STIL_WORK)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(STIL_WORK)/netlist.v \
	  taskset -c $(STIL_CPU) openroad -no_splash -exit flow/scan_sim/scan_netlist.tcl > $(STIL_WORK)/netlist.log 2>&1
	taskset -c $(STIL_CPU) python3 flow/scan_sim/stil_write.py --chains $(SCAN_CHAINS) \
	  --netlist $(STIL_WORK)/netlist.v --output $(STIL_WORK)/ste_scan_masked.stil
	taskset -c $(STIL_CPU) python3 flow/scan_sim/stil_replay.py --stil $(STIL_WORK)/ste_scan_masked.stil \
	  --netlist $(STIL_WORK)/netlist.v --work $(STIL_WORK)/record --cpu $(STIL_CPU) \
	  --simulator $(STIL_RECORD_SIM) --record $(STIL_WORK)/capture_values.json
	taskset -c $(STIL_CPU) python3 flow/scan_sim/stil_write.py --chains $(SCAN_CHAINS) \
	  --netlist $(STIL_WORK)/netlist.v --capture-values $(STIL_WORK)/capture_values.json --output $(STIL_FILE)

scan-replay:
	taskset -c $(STIL_CPU) python3 flow/scan_sim/stil_replay.py --stil $(STIL_FILE) --db $(SCAN_DB) \
	  --work $(STIL_WORK)/replay --cpu $(STIL_CPU) --simulator $(STIL_REPLAY_SIM)

# STIL_BAD=swap writes the patterns from a plan copy with two cells of chain
# STIL_BAD_CHAIN swapped. STIL_BAD=netlist replays STIL_FILE on a netlist copy
# in which that chain skips one flop. STIL_BAD=expect replays a copy of
# STIL_FILE with one expected bit of that chain flipped, so it is the only
# case that reaches the simulation. The target passes only if the replay fails
# on that chain, so a tool error (exit 2) does not count.
scan-replay-bad:
	mkdir -p $(STIL_WORK)/bad
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(STIL_WORK)/bad/netlist.v \
	  taskset -c $(STIL_CPU) openroad -no_splash -exit flow/scan_sim/scan_netlist.tcl > $(STIL_WORK)/bad/netlist.log 2>&1
ifeq ($(STIL_BAD),swap)
	python3 tests/cases/stil_swap_cells.py --chains $(SCAN_CHAINS) --chain $(STIL_BAD_CHAIN) \
	  --output $(STIL_WORK)/bad/swapped_chains.json
	taskset -c $(STIL_CPU) python3 flow/scan_sim/stil_write.py --chains $(STIL_WORK)/bad/swapped_chains.json \
	  --netlist $(STIL_WORK)/bad/netlist.v --output $(STIL_WORK)/bad/ste_scan.stil
	cp $(STIL_WORK)/bad/netlist.v $(STIL_WORK)/bad/replayed.v
else ifeq ($(STIL_BAD),expect)
	python3 tests/cases/stil_flip_expect.py --stil $(STIL_FILE) --chain $(STIL_BAD_CHAIN) \
	  --output $(STIL_WORK)/bad/ste_scan.stil
	cp $(STIL_WORK)/bad/netlist.v $(STIL_WORK)/bad/replayed.v
else
	python3 tests/cases/scan_break_chain.py --netlist $(STIL_WORK)/bad/netlist.v --chains $(SCAN_CHAINS) \
	  --chain $(STIL_BAD_CHAIN) --mode skip --output $(STIL_WORK)/bad/replayed.v
	cp $(STIL_FILE) $(STIL_WORK)/bad/ste_scan.stil
endif
	taskset -c $(STIL_CPU) python3 flow/scan_sim/stil_replay.py --stil $(STIL_WORK)/bad/ste_scan.stil \
	  --netlist $(STIL_WORK)/bad/replayed.v --work $(STIL_WORK)/bad/run --cpu $(STIL_CPU) \
	  --simulator $(STIL_REPLAY_SIM) > $(STIL_WORK)/bad/stil_replay.log; \
	status=$$?; cat $(STIL_WORK)/bad/stil_replay.log; \
	if [ $$status -eq 1 ] && grep -Eq '^ +$(STIL_BAD_CHAIN) .* FAIL( |$$)' $(STIL_WORK)/bad/stil_replay.log; then \
	  echo "scan-replay-bad: the replay failed on chain $(STIL_BAD_CHAIN) as intended"; \
	else \
	  echo "scan-replay-bad: ERROR the replay did not fail on chain $(STIL_BAD_CHAIN) (exit $$status)"; exit 1; \
	fi
