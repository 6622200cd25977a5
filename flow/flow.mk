# ============================================================================
# flow.mk : ORFS stages of ste through placement
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow

# CPU list of every flow step, and one thread for each CPU in it
FLOW_CPUS    ?= 0-3
FLOW_THREADS := $(shell taskset -c $(FLOW_CPUS) nproc 2>/dev/null)
ifeq ($(FLOW_THREADS),)
  $(error FLOW_CPUS=$(FLOW_CPUS) is no CPU list that taskset accepts)
endif

ORFS         = TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(FLOW_THREADS) $(ORFS_ARGS)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ste/base
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/ste/base
FLOW_SDCS    = flow/ste_flow.sdc constraints/ste_func.sdc constraints/ste_shift.sdc \
               constraints/ste_capture.sdc constraints/ste_mbist.sdc

.PHONY: flow-inputs flow-synth flow-floorplan flow-global-place flow-place flow-cts flow-route flow-final \
        flow-check flow-clean

# ----------------------------------------------------------------------------
# Stages built from the same inputs
# ----------------------------------------------------------------------------
# ORFS redoes a stage whose inputs are newer than its results, and a fresh
# checkout makes every input new. The content of the inputs is hashed after
# each stage, and while it matches, every result is given one time stamp, so
# that ORFS keeps them. A changed input leaves ORFS to its dates.
FLOW_INPUTS = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard constraints/*)) design.json \
              flow/config.mk flow/flow.mk flow/ste_flow.sdc flow/floorplan.py flow/macro_query.tcl \
              flow/scan_replace.tcl flow/pdn.tcl flow/check_grid.tcl flow/layer_rc.tcl \
              flow/global_place_post.tcl flow/scan_stitch.tcl flow/spares.tcl flow/check_placed.tcl \
              flow/report_placed.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/eco.tcl
FLOW_STAMP  = $(FLOW_WORK)/inputs.sha1
flow_hash   = $$(cat $(FLOW_INPUTS) | sha1sum | cut -c1-40)
record_inputs = echo $(flow_hash) > $(FLOW_STAMP)

flow-inputs:
	@if [ -r $(FLOW_STAMP) ] && [ "$$(cat $(FLOW_STAMP))" = "$(flow_hash)" ]; then \
	  now=$$(date +%s) && find $(FLOW_WORK) -type f -exec touch -d @$$now {} + \
	    && echo "flow: results of inputs $$(cat $(FLOW_STAMP)) kept"; \
	else \
	  rm -f $(FLOW_STAMP); \
	fi

flow-synth: flow-inputs
	$(ORFS) synth
	$(record_inputs)

# The outline is sized from the synthesis report, so it follows synthesis.
flow-floorplan: flow-synth
	taskset -c $(FLOW_CPUS) python3 flow/floorplan.py --work $(FLOW_WORK)
	$(ORFS) floorplan
	$(record_inputs)

flow-global-place: flow-floorplan
	$(ORFS) 3_3_place_gp
	$(record_inputs)

flow-place: flow-floorplan
	$(ORFS) place
	$(record_inputs)

flow-cts: flow-place
	$(ORFS) cts
	$(record_inputs)

flow-route: flow-cts
	$(ORFS) route
	$(record_inputs)

flow-final: flow-route
	$(ORFS) finish
	$(record_inputs)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Sign-off extracts the routed layout, and flow/eco.tcl repairs it with those
# parasitics into the ORFS variant eco, whose final report and GDS ORFS then
# writes. The sign-off configuration reads the variant's final database, so
# the extraction runs from a copy whose [files] point at the base variant.
ECO_VARIANT    = eco
ECO_RESULTS    = $(FLOW_WORK)/results/asap7/ste/$(ECO_VARIANT)
ECO_OBJECTS    = $(FLOW_WORK)/objects/asap7/ste/$(ECO_VARIANT)
ECO_LOGS       = $(FLOW_WORK)/logs/asap7/ste/$(ECO_VARIANT)
ECO_CONFIG     = $(FLOW_WORK)/eco_input/ste1024.toml
ECO_SIGNOFF   ?= build/signoff/$(notdir $(FLOW_WORK))-eco-input

ECO_STAMP      = $(FLOW_WORK)/eco.sha1

.PHONY: flow-eco eco-stage

# The ECO stage is kept while its stamp matches the flow's inputs.
flow-eco: flow-final
	@if [ "$$(cat $(ECO_STAMP) 2>/dev/null)" = "$(flow_hash)" ] && [ -r $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "flow: ECO stage of inputs $$(cat $(ECO_STAMP)) kept"; \
	else \
	  rm -f $(ECO_STAMP) && $(MAKE) --no-print-directory eco-stage && echo $(flow_hash) > $(ECO_STAMP); \
	fi

eco-stage:
	mkdir -p $(dir $(ECO_CONFIG)) $(ECO_LOGS)
	sed -e '/^\[files\]/,/^\[/ s|/ste/$(ECO_VARIANT)/|/ste/base/|' signoff/ste1024.toml > $(ECO_CONFIG)
	taskset -c $(FLOW_CPUS) signoff run $(ECO_CONFIG) -D flow=$(FLOW_WORK) -j $(FLOW_THREADS) \
	  --only parasitics --out $(ECO_SIGNOFF)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) vars
	. $(ECO_OBJECTS)/vars.sh && STE_ECO_INPUT=$(FLOW_RESULTS) STE_ECO_PARASITICS=$(ECO_SIGNOFF)/parasitics \
	  taskset -c $(FLOW_CPUS) openroad -no_splash -threads $(FLOW_THREADS) -exit flow/eco.tcl \
	  > $(ECO_LOGS)/6_eco.log 2>&1 || { tail -40 $(ECO_LOGS)/6_eco.log; exit 1; }
	cat $(FLOW_WORK)/reports/asap7/ste/$(ECO_VARIANT)/6_eco.rpt
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# CHECK_STAGE is 3_3_place_gp in CI, 3_place after detailed placement. The
# checks run side by side on the flow's CPUs, each with its output kept whole.
CHECK_STAGE ?= 3_3_place_gp
CHECK_DB     = $(FLOW_RESULTS)/$(CHECK_STAGE).odb
CHECK_SDC    = $(addprefix check-sdc/,$(FLOW_SDCS))

.PHONY: $(CHECK_SDC) check-floorplan

flow-check:
	$(ORFS) vars
	$(MAKE) --no-print-directory -k -j $(FLOW_THREADS) --output-sync=target $(CHECK_SDC) check-floorplan

$(CHECK_SDC): check-sdc/%:
	. $(FLOW_OBJECTS)/vars.sh && STE_SDC=$* STE_DB=$(CHECK_DB) \
	  taskset -c $(FLOW_CPUS) openroad -no_splash -threads 1 -exit flow/check_sdc.tcl

check-floorplan:
	taskset -c $(FLOW_CPUS) python3 flow/check_floorplan.py --db $(CHECK_DB) --work $(FLOW_WORK) \
	  --chains $(FLOW_RESULTS)/ste_scan_chains.json

flow-clean:
	rm -rf $(FLOW_WORK)
