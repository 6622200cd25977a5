# ============================================================================
# mbist.mk : MBIST SVF program and its gate-level replay
# ============================================================================

MBIST_RESULTS ?= $(ECO_RESULTS)
MBIST_NETLIST ?= $(wildcard $(MBIST_RESULTS)/6_final.v)
MBIST_DB      ?= $(firstword $(wildcard $(MBIST_RESULTS)/6_final.odb $(MBIST_RESULTS)/6_1_fill.odb) \
                   $(MBIST_RESULTS)/6_final.odb)
MBIST_WORK    ?= build/mbist
MBIST_CPU     ?= 14
MBIST_SVF      = $(MBIST_WORK)/ste_mbist.svf
MBIST_SOURCE   = $(if $(MBIST_NETLIST),--netlist $(MBIST_NETLIST),--db $(MBIST_DB))
MBIST_REPLAY   = taskset -c $(MBIST_CPU) python3 flow/mbist/svf_replay.py $(MBIST_SOURCE) --cpu $(MBIST_CPU)
MBIST_FAULTS  ?= u_engine.u_buy_table[3].u_sram.u_macro u_engine.u_sell_table[3].u_sram.u_macro
MBIST_BAD_CODE ?= 0x5

# The status length of the program follows the macros that the netlist holds,
# and a database alone is written out as a netlist first.
MBIST_TRACE    = $(if $(MBIST_NETLIST),$(MBIST_NETLIST),$(MBIST_WORK)/netlist.v)

.PHONY: mbist-svf mbist-replay mbist-replay-faults mbist-svf-bad

$(MBIST_WORK)/netlist.v: $(MBIST_DB)
	mkdir -p $(MBIST_WORK)
	SCAN_DB=$(MBIST_DB) SCAN_NETLIST=$@ taskset -c $(MBIST_CPU) openroad -no_splash -threads 1 -exit \
	  flow/scan_sim/scan_netlist.tcl > $(MBIST_WORK)/netlist.log 2>&1 || { tail -20 $(MBIST_WORK)/netlist.log; exit 1; }

mbist-svf: $(MBIST_TRACE)
	python3 flow/mbist/svf_write.py --netlist $(MBIST_TRACE) --output $(MBIST_SVF)

mbist-replay: mbist-svf
	$(MBIST_REPLAY) --svf $(MBIST_SVF) --work $(MBIST_WORK)/replay

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Data bit 5 is held at 1 in the model of every macro in MBIST_FAULTS through
# the models' +macro_fault. The target passes only if exactly those macros
# fail, so a tool error (exit 2) does not count.
mbist-replay-faults: mbist-svf
	mkdir -p $(MBIST_WORK)/faults
	$(MBIST_REPLAY) --svf $(MBIST_SVF) --work $(MBIST_WORK)/faults/run \
	  $(foreach macro,$(MBIST_FAULTS),--fault '$(macro)') > $(MBIST_WORK)/faults/svf_replay.log; \
	status=$$?; cat $(MBIST_WORK)/faults/svf_replay.log; \
	failed=$$(awk '$$1 ~ /^u_engine\./ && $$NF == "FAIL" { print $$1 }' $(MBIST_WORK)/faults/svf_replay.log | sort); \
	planted=$$(printf '%s\n' $(foreach macro,$(MBIST_FAULTS),'$(macro)') | sort); \
	if [ $$status -eq 1 ] && [ -n "$$failed" ] && [ "$$failed" = "$$planted" ]; then \
	  echo "mbist-replay-faults: exactly the planted macros failed"; \
	else \
	  echo "mbist-replay-faults: ERROR failed macros differ from the planted ones (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Wrong instruction code
# ----------------------------------------------------------------------------
# MBIST_RUN is written as MBIST_BAD_CODE, which selects BYPASS, so no run
# starts. The target passes only if the replay fails (exit 1).
mbist-svf-bad: $(MBIST_TRACE)
	mkdir -p $(MBIST_WORK)/bad
	python3 tests/cases/svf_bad_code.py --netlist $(MBIST_TRACE) --instruction MBIST_RUN --code $(MBIST_BAD_CODE) \
	  --output $(MBIST_WORK)/bad/ste_mbist_bad.svf
	$(MBIST_REPLAY) --svf $(MBIST_WORK)/bad/ste_mbist_bad.svf --work $(MBIST_WORK)/bad/run \
	  > $(MBIST_WORK)/bad/svf_replay.log; \
	status=$$?; cat $(MBIST_WORK)/bad/svf_replay.log; \
	if [ $$status -eq 1 ] && grep -q MISMATCH $(MBIST_WORK)/bad/svf_replay.log; then \
	  echo "mbist-svf-bad: the replay failed on the wrong code as intended"; \
	else \
	  echo "mbist-svf-bad: ERROR the replay did not fail on the wrong code (exit $$status)"; exit 1; \
	fi
