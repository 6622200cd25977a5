# ============================================================================
# Makefile : build, test and sign-off targets of ste
# ============================================================================

SIGNOFF      = signoff run signoff/ste.toml
PLACED_DB    = build/flow/results/asap7/ste/base/3_3_place_gp.odb

.PHONY: test model-test bench mutants early signoff clean

include flow/flow.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The README names this target as the project's test command.
# The bench and mutants run beside the flow, on the cores that it leaves free.
test: model-test
	mkdir -p build
	taskset -c 4-14 $(MAKE) --no-print-directory bench > build/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory early; flow_status=$$?; \
	wait $$bench; bench_status=$$?; \
	cat build/bench.log; \
	echo "flow and early sign-off: exit $$flow_status; bench and mutants: exit $$bench_status"; \
	test $$flow_status -eq 0 -a $$bench_status -eq 0

model-test:
	python3 -m unittest discover -s model

bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/bench

early: flow-global-place flow-check
	$(SIGNOFF) --early $(PLACED_DB) --out build/signoff/early

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
signoff:
	$(SIGNOFF) --out build/signoff/ste

clean: flow-clean
	rm -rf build/signoff
