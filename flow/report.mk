# ============================================================================
# report.mk : worst-path report and placed-design picture
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK        ?= build/flow
SIGNOFF_OUT      ?= build/signoff/ste
REPORT_WORK      ?= build/report
REPORT_CPUS      ?= 12,13
REPORT_THREADS   := $(shell taskset -c $(REPORT_CPUS) nproc 2>/dev/null)
ifeq ($(REPORT_THREADS),)
  $(error REPORT_CPUS=$(REPORT_CPUS) is no CPU list that taskset accepts)
endif

REPORT_RESULTS = $(FLOW_WORK)/results/asap7/ste/base

.PHONY: worst-paths picture-placed picture-ir picture-routed

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# A section is MODE_CORNER_CHECK, each timed in a session of its own because
# several corners in one session mix their clock latencies.
PATHS_DB        ?= $(REPORT_RESULTS)/6_final.odb
PATHS_COUNT     ?= 5
PATHS_TEST_HOLD ?= 1
PATHS_SECTIONS   = func_SS_setup capture_SS_setup func_FF_hold shift_FF_hold capture_FF_hold mbist_FF_hold
PATHS_REPORT     = $(REPORT_WORK)/worst_paths.txt
PATHS_PARTS      = $(foreach section,$(PATHS_SECTIONS),$(REPORT_WORK)/paths/$(section).txt)

paths_word  = $(word $(2),$(subst _, ,$(1)))
paths_count = $(if $(filter func_FF_hold,$(1))$(filter %_setup,$(1)),$(PATHS_COUNT),$(PATHS_TEST_HOLD))

worst-paths:
	@for input in $(PATHS_DB) $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/FF.spef; do \
	  test -r $$input || { echo "worst-paths: ERROR missing input $$input"; exit 1; }; \
	done
	mkdir -p $(REPORT_WORK)/paths
	rm -f $(PATHS_PARTS) $(PATHS_REPORT)
	$(MAKE) --no-print-directory -f flow/report.mk -j $(REPORT_THREADS) PATHS_DB=$(PATHS_DB) \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) REPORT_WORK=$(REPORT_WORK) $(PATHS_PARTS)
	{ echo "worst paths of $(PATHS_DB)"; \
	  echo "parasitics and sign-off figures from $(SIGNOFF_OUT)"; \
	  echo "times in ps; launch and capture are clock arrivals at the registers"; \
	  echo; cat $(PATHS_PARTS); } > $(PATHS_REPORT)
	cat $(PATHS_REPORT)

$(REPORT_WORK)/paths/%.txt:
	STE_DB=$(PATHS_DB) STE_SIGNOFF=$(abspath $(SIGNOFF_OUT)) STE_REPORT=$@ \
	STE_MODE=$(call paths_word,$*,1) STE_CORNER=$(call paths_word,$*,2) STE_CHECK=$(call paths_word,$*,3) \
	STE_PATHS=$(call paths_count,$*) \
	  taskset -c $(REPORT_CPUS) openroad -no_splash -no_init -threads 1 -exit flow/worst_paths.tcl \
	  > $(REPORT_WORK)/paths/$*.log 2>&1 || { tail -5 $(REPORT_WORK)/paths/$*.log; rm -f $@; exit 1; }
	test -s $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
PICTURE_DB  ?= $(REPORT_RESULTS)/3_place.odb
PICTURE_PNG ?= $(REPORT_WORK)/ste_placed.png

picture-placed:
	test -r $(PICTURE_DB) || { echo "picture-placed: ERROR missing input $(PICTURE_DB)"; exit 1; }
	mkdir -p $(dir $(PICTURE_PNG))
	STE_DB=$(PICTURE_DB) STE_PICTURE=$(PICTURE_PNG) \
	  taskset -c $(REPORT_CPUS) openroad -no_splash -no_init -threads 1 -exit -python flow/picture_placed.py
	test -s $(PICTURE_PNG)

# ----------------------------------------------------------------------------
# Static drop maps
# ----------------------------------------------------------------------------
# Each map has its colour scale in mV, from no drop to the rail's worst.
IR_BUMPS ?= signoff/ste1024.bumps.toml

picture-ir:
	@for input in $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(IR_BUMPS); do \
	  test -r $$input || { echo "picture-ir: ERROR missing input $$input"; exit 1; }; \
	done
	mkdir -p $(REPORT_WORK)
	set -e; die=$$(python3 -c "import json; f = json.load(open('$(SIGNOFF_OUT)/report.json'))['figures']; \
	  print(f['die_width_um'], f['die_height_um'])"); \
	set -- $$die; test $$# -eq 2 || { echo "picture-ir: ERROR no die size in $(SIGNOFF_OUT)/report.json"; exit 1; }; \
	for net in VDD VSS; do \
	  picture=$(REPORT_WORK)/ste_$$(echo $$net | tr A-Z a-z)_drop.png; \
	  rm -f $$picture; \
	  taskset -c $(REPORT_CPUS) python3 flow/picture_ir.py --voltage $(SIGNOFF_OUT)/ir/$$net.voltage.csv \
	    --bumps $(IR_BUMPS) --net $$net --width $$1 --height $$2 --out $$picture; \
	  test -s $$picture; \
	done

# ----------------------------------------------------------------------------
# Routed picture
# ----------------------------------------------------------------------------
ROUTED_GDS ?= $(FLOW_WORK)/results/asap7/ste/eco/6_final.gds

picture-routed:
	test -r $(ROUTED_GDS) || { echo "picture-routed: ERROR missing input $(ROUTED_GDS)"; exit 1; }
	mkdir -p $(REPORT_WORK)
	STE_GDS=$(ROUTED_GDS) STE_PICTURE=$(REPORT_WORK)/ste_routed.png \
	  taskset -c $(REPORT_CPUS) openroad -no_splash -no_init -threads 1 -exit -python flow/picture_gds.py
	test -s $(REPORT_WORK)/ste_routed.png
