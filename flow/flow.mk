# ============================================================================
# flow.mk : ORFS stages of ste through placement
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Release 1.0, the start of the patch
# ----------------------------------------------------------------------------
# Release 1.1 changes metal and via layers only, so its layout starts from
# release 1.0's final database, which is rebuilt here from that commit's own
# files by its own Makefile. The stamp holds the commit, so the stage is redone
# when the commit changes, whatever the dates of the files.
BASE_COMMIT = 05ebd82183623a412244e00aeb0dddf03b427a51
BASE_ROOT   = build/release-1.0
BASE_SOURCE = $(BASE_ROOT)/source
FLOW_WORK  ?= $(BASE_SOURCE)/build/flow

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
BASE_MAKE    = $(MAKE) --no-print-directory -C $(BASE_SOURCE) FLOW_CPUS=$(FLOW_CPUS)
BASE_FINAL   = $(FLOW_WORK)/results/asap7/ste/eco

.PHONY: base-source base-global-place base-final flow-synth flow-patch flow-check flow-clean

base-source:
	@if [ "$$(cat $(BASE_ROOT)/source.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  git cat-file -e $(BASE_COMMIT)^{commit} \
	    || { echo "flow: ERROR commit $(BASE_COMMIT) of release 1.0 is not in this clone"; exit 1; }; \
	  rm -rf $(BASE_ROOT) && mkdir -p $(BASE_SOURCE) \
	    && git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE) \
	    && echo $(BASE_COMMIT) > $(BASE_ROOT)/source.commit \
	    && echo "flow: release 1.0 source extracted from $(BASE_COMMIT)"; \
	fi

base-global-place: base-source
	$(BASE_MAKE) flow-global-place

base-final: base-source
	@if [ "$$(cat $(BASE_ROOT)/final.commit 2>/dev/null)" = "$(BASE_COMMIT)" ] \
	    && [ -r $(BASE_FINAL)/6_final.odb ]; then \
	  echo "flow: release 1.0 final database of $(BASE_COMMIT) is built"; \
	else \
	  $(BASE_MAKE) flow-eco && echo $(BASE_COMMIT) > $(BASE_ROOT)/final.commit; \
	fi

# ----------------------------------------------------------------------------
# Release 1.1 synthesis
# ----------------------------------------------------------------------------
# The new RTL is synthesized by the same scripts, for sign-off's equiv check,
# which compares the patched layout with it.
SYNTH_WORK    = build/synth
SYNTH_RESULTS = $(SYNTH_WORK)/results/asap7/ste/base
ORFS_SYNTH    = TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=flow/config.mk WORK_HOME=$(abspath $(SYNTH_WORK)) NUM_CORES=$(FLOW_THREADS)

flow-synth:
	$(ORFS_SYNTH) synth

# ----------------------------------------------------------------------------
# Patch on spare cells
# ----------------------------------------------------------------------------
# flow/patch_cones.py lists the registers whose next state the new RTL
# changes, flow/patch.tcl joins the spare cells on release 1.0's routed
# database and routes the touched nets, and ORFS writes the variant's final
# report and GDS.
PATCH_VARIANT = patch
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/ste/$(PATCH_VARIANT)
PATCH_OBJECTS = $(FLOW_WORK)/objects/asap7/ste/$(PATCH_VARIANT)
PATCH_LOGS    = $(FLOW_WORK)/logs/asap7/ste/$(PATCH_VARIANT)
PATCH_REPORTS = $(FLOW_WORK)/reports/asap7/ste/$(PATCH_VARIANT)

# The stage is redone when the content of its inputs changes.
PATCH_INPUTS = $(BASE_ROOT)/final.commit $(sort $(wildcard rtl/*.sv)) flow/patch.tcl flow/patch_cones.py \
               flow/config.mk flow/flow.mk
PATCH_STAMP  = $(BASE_ROOT)/patch.sha1

flow-patch: base-final
	@stamp=$$(cat $(PATCH_INPUTS) | sha1sum | cut -c1-40); \
	if [ "$$(cat $(PATCH_STAMP) 2>/dev/null)" = "$$stamp" ] && [ -r $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "flow: patch of these inputs is built ($$stamp)"; \
	else \
	  rm -f $(PATCH_STAMP) && $(MAKE) --no-print-directory patch-stage && echo $$stamp > $(PATCH_STAMP); \
	fi

.PHONY: patch-stage
patch-stage:
	mkdir -p $(PATCH_LOGS) $(PATCH_REPORTS)
	taskset -c $(FLOW_CPUS) python3 flow/patch_cones.py --old $(BASE_SOURCE)/rtl --new rtl \
	  --work $(PATCH_OBJECTS)/cones --out $(PATCH_REPORTS)/6_patch_cones.txt
	$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) vars
	. $(PATCH_OBJECTS)/vars.sh && STE_PATCH_INPUT=$(BASE_FINAL) STE_PATCH_CONES=$(PATCH_REPORTS)/6_patch_cones.txt \
	  taskset -c $(FLOW_CPUS) openroad -no_splash -threads $(FLOW_THREADS) -exit flow/patch.tcl \
	  > $(PATCH_LOGS)/6_patch.log 2>&1 || { tail -40 $(PATCH_LOGS)/6_patch.log; exit 1; }
	cat $(PATCH_REPORTS)/6_patch.rpt
	cp $(BASE_FINAL)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) do-6_report do-gds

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
	rm -rf $(BASE_ROOT) $(SYNTH_WORK)
