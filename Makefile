# ============================================================================
# Makefile : build, test and sign-off targets of ste
# ============================================================================

SIGNOFF      = signoff run signoff/ste1024.toml -D flow=$(FLOW_WORK)
PLACED_DB    = $(FLOW_RESULTS)/3_3_place_gp.odb
FINAL_DB     = $(ECO_RESULTS)/6_final.odb
CHAIN_PLAN   = $(FLOW_RESULTS)/ste_scan_chains.json

# the own checks and reports read the same flow folder
SCAN_DB      = $(FINAL_DB)
SCAN_CHAINS  = $(CHAIN_PLAN)
CASE_RESULTS = $(FLOW_RESULTS)
CASE_WORK    = $(FLOW_WORK)
MACRO_DB     = $(PLACED_DB)
PATHS_DB     = $(FINAL_DB)
SIGNOFF_OUT  = build/signoff/ste
VIEWS_SIGNOFF = build/signoff/views-input

.DEFAULT_GOAL := test
.PHONY: test model-test bench mutants early signoff own-checks run-report flow-vars final-check \
        bumps-check bumps-check-bad power-compare clean

include flow/flow.mk
include flow/scan_sim.mk
include flow/check_cases.mk
include tb/reset_x.mk
include flow/macro_cones.mk
include flow/report.mk
include flow/views.mk
include flow/mbist.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The README names this target as the project's test command.
# The bench, coverage and mutants run beside the flow, on the cores that it
# leaves free.
test: model-test
	mkdir -p build
	taskset -c 4-14 $(MAKE) --no-print-directory bench > build/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory early; flow_status=$$?; \
	wait $$bench; bench_status=$$?; \
	cat build/bench.log; \
	echo "flow and early sign-off: exit $$flow_status; bench, coverage and mutants: exit $$bench_status"; \
	test $$flow_status -eq 0 -a $$bench_status -eq 0

model-test:
	python3 -m unittest discover -s model

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: flow-global-place flow-check
	$(SIGNOFF) --early $(PLACED_DB) --out build/signoff/early

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every result is rebuilt from the checkout, the ECO stage included, and
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. The
# project's own checks run beside the sign-off command, and the target fails
# if either failed. The hand-off views are built first, from a sign-off run
# of the final database's parasitics alone, since sign-off's rebuilt check
# compares the committed views with them.
signoff: flow-eco
	mkdir -p build/signoff
	$(SIGNOFF) --only parasitics --out $(VIEWS_SIGNOFF) > build/signoff/views-input.log 2>&1 \
	  || { tail -20 build/signoff/views-input.log; exit 1; }
	$(MAKE) --no-print-directory views SIGNOFF_OUT=$(VIEWS_SIGNOFF)
	$(MAKE) --no-print-directory -k own-checks > build/signoff/own-checks.log 2>&1 & own_checks=$$!; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); signoff_status=$$?; \
	wait $$own_checks; own_status=$$?; cat build/signoff/own-checks.log; \
	$(MAKE) --no-print-directory -k run-report; report_status=$$?; \
	echo "own checks: exit $$own_status; signoff: exit $$signoff_status; run report: exit $$report_status"; \
	test $$own_status -eq 0 -a $$signoff_status -eq 0 -a $$report_status -eq 0

own-checks: bumps-check bumps-check-bad final-check macro-cones macro-cones-cases scan-sim scan-sim-bad \
            scan-capture scan-capture-bad scan-stil scan-replay scan-replay-bad \
            mbist-replay mbist-replay-faults mbist-svf-bad reset-x-gates reset-x-gates-bad check-cases \
            check-liberty-model check-liberty-model-bad

# The Liberty check runs beside sign-off, so it reads the parasitics that the
# views were built from.
check-liberty-model check-liberty-model-bad: SIGNOFF_OUT = $(VIEWS_SIGNOFF)

# worst paths from sign-off's parasitics, and the placed-design picture
run-report: worst-paths picture-placed picture-ir picture-routed

# macro-cones reads the Liberty list of the flow's variables
macro-cones: flow-vars

flow-vars:
	$(ORFS) vars

# chains, SLVT share, utilization, pins and macros of the routed database
final-check:
	$(ORFS) vars
	. $(FLOW_OBJECTS)/vars.sh && taskset -c $(FLOW_CPUS) python3 flow/check_floorplan.py \
	  --db $(FINAL_DB) --work $(FLOW_WORK) --chains $(CHAIN_PLAN)

# The committed bump list must be the one that the grid of this build gives.
bumps-check:
	mkdir -p build/signoff
	python3 flow/bump_sources.py --db $(FLOW_RESULTS)/2_floorplan.odb --out build/signoff/ste1024.bumps.toml
	diff signoff/ste1024.bumps.toml build/signoff/ste1024.bumps.toml

# A bump list with one bump moved must differ from the one the grid gives.
bumps-check-bad: bumps-check
	mkdir -p build/signoff/cases
	python3 tests/cases/bumps_move.py --bumps signoff/ste1024.bumps.toml --out build/signoff/cases/ste1024.bumps.toml
	if diff -q build/signoff/cases/ste1024.bumps.toml build/signoff/ste1024.bumps.toml; then \
	  echo "bumps-check-bad: ERROR the moved bump was not seen"; exit 1; \
	else \
	  echo "bumps-check-bad: the moved bump was seen"; \
	fi

# Power of the MBIST run (the sign-off workload) and of the sustained cascade
power-compare:
	mkdir -p build/signoff
	sed -e 's/^workload = .*/workload = "test=workload"/' -e 's/^from_ns  = .*/from_ns  = "cascade_start_ns"/' \
	    -e 's/^to_ns    = .*/to_ns    = "cascade_end_ns"/' signoff/ste1024.toml > build/signoff/ste_cascade.toml
	signoff run build/signoff/ste_cascade.toml --only power --out build/signoff/power-cascade
	$(SIGNOFF) --only power --out build/signoff/power-mbist

clean: flow-clean
	rm -rf build/signoff
