# ============================================================================
# views.mk : hand-off views of the ste block
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK   ?= build/flow
FINAL_DB    ?= $(FLOW_WORK)/results/asap7/ste/eco/6_final.odb
FINAL_GDS   ?= $(dir $(FINAL_DB))6_final.gds
SIGNOFF_OUT ?= build/signoff/ste
PIN_PLAN    ?= $(FLOW_WORK)/floorplan/ste_pins.tcl
VIEWS       ?= build/views
VIEWS_CPUS  ?= 7
COMMITTED   ?= views

OPENROAD = taskset -c $(VIEWS_CPUS) openroad -no_splash -no_init -threads 1 -exit
STA      = taskset -c $(VIEWS_CPUS) sta -no_splash -exit
MODES    = func shift capture mbist
CORNERS  = SS TT FF
lower    = $(shell echo $(1) | tr A-Z a-z)

# small text views, committed under views/
TEXT_VIEWS = ste.lef $(foreach corner,$(CORNERS),ste_func_$(call lower,$(corner)).lib) \
             $(foreach mode,$(MODES),ste_$(mode).sdc)

.PHONY: views views-inputs views-physical views-models views-sdc views-copies views-commit-copy \
        check-lef check-lef-bad check-liberty-model

views: views-inputs views-physical views-copies views-models views-sdc
	cd $(VIEWS) && ls -l ste.gds ste.v ste_lvs.v ste_ss.spef ste_ff.spef $(TEXT_VIEWS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Each header names the last commit that changed the design, its constraints
# or the flow, so that views rebuilt at a later commit with only documents or
# checks changed still equal the committed ones.
VIEWS_SOURCES = rtl constraints design.json flow/config.mk flow/flow.mk flow/ste_flow.sdc \
                flow/floorplan.py flow/bump_sources.py flow/*.tcl flow/views.mk
views-inputs:
	@for input in $(FINAL_DB) $(FINAL_GDS) $(SIGNOFF_OUT)/parasitics/SS.spef \
	              $(SIGNOFF_OUT)/parasitics/FF.spef $(PIN_PLAN); do \
	  test -r $$input || { echo "views: ERROR missing input $$input"; exit 1; }; \
	done
	mkdir -p $(VIEWS)/logs $(VIEWS)/model
	commit=$$(git log -1 --format=%h --abbrev=12 -- $(VIEWS_SOURCES)); \
	test -n "$$commit" || { echo "views: ERROR no commit found for the flow's sources"; exit 1; }; \
	git diff --quiet HEAD -- $(VIEWS_SOURCES) || commit=$$commit-modified; \
	echo $$commit > $(VIEWS)/commit.txt
	echo "$(FINAL_DB)" > $(VIEWS)/source.txt

# ----------------------------------------------------------------------------
# Layout, netlists and LEF
# ----------------------------------------------------------------------------
views-physical: views-inputs
	STE_DB=$(FINAL_DB) STE_VIEWS=$(VIEWS) STE_OBS_TOP=M7 \
	  $(OPENROAD) flow/views_physical.tcl > $(VIEWS)/logs/physical.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/physical.log; exit 1; }
	tail -2 $(VIEWS)/logs/physical.log
	{ echo "# ste.lef by flow/views.mk from $$(cat $(VIEWS)/source.txt) of commit $$(cat $(VIEWS)/commit.txt)"; \
	  cat $(VIEWS)/ste.lef; } > $(VIEWS)/ste.lef.headed
	mv $(VIEWS)/ste.lef.headed $(VIEWS)/ste.lef

# Sign-off's extraction is kept over a new one from extract_parasitics.
views-copies: views-inputs
	cp $(FINAL_GDS) $(VIEWS)/ste.gds
	cp $(SIGNOFF_OUT)/parasitics/SS.spef $(VIEWS)/ste_ss.spef
	cp $(SIGNOFF_OUT)/parasitics/FF.spef $(VIEWS)/ste_ff.spef

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# write_timing_model counts the clock port's driving cell into every arc,
# so the models come from copies of the func SDC and its common part with
# set_driving_cell taken out. One session for each corner.
MODEL_SDC    = $(VIEWS)/model/ste_func.sdc
MODEL_COMMON = $(VIEWS)/model/ste_common.tcl

views-models: views-inputs
	grep -q '^set_driving_cell' constraints/ste_common.tcl
	sed '/^set_driving_cell/d' constraints/ste_common.tcl > $(MODEL_COMMON)
	sed 's|^source constraints/ste_common.tcl$$|source $(MODEL_COMMON)|' constraints/ste_func.sdc > $(MODEL_SDC)
	grep -q '^source $(MODEL_COMMON)$$' $(MODEL_SDC)
	! grep -q 'set_driving_cell' $(MODEL_SDC) $(MODEL_COMMON)
	set -e; commit=$$(cat $(VIEWS)/commit.txt); for corner in $(CORNERS); do \
	  lib=$(VIEWS)/ste_func_$$(echo $$corner | tr A-Z a-z).lib; \
	  STE_DB=$(FINAL_DB) STE_SIGNOFF=$(abspath $(SIGNOFF_OUT)) STE_CORNER=$$corner \
	  STE_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef STE_SDC=$(MODEL_SDC) STE_WRITE=model \
	  STE_OUT=$$lib.raw $(OPENROAD) flow/views_timing.tcl > $(VIEWS)/logs/model_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/model_$$corner.log; exit 1; }; \
	  { echo "/* write_timing_model by flow/views.mk (flow/views_timing.tcl) at commit $$commit," \
	         "$$corner corner, func mode from $(MODEL_SDC) */"; cat $$lib.raw; } > $$lib; \
	  rm $$lib.raw; \
	done

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode is read against the routed tree at the slow corner and written
# back with its budgets and reference pins resolved.
views-sdc: views-inputs
	set -e; for mode in $(MODES); do \
	  STE_DB=$(FINAL_DB) STE_SIGNOFF=$(abspath $(SIGNOFF_OUT)) STE_CORNER=SS \
	  STE_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef STE_SDC=constraints/ste_$$mode.sdc STE_WRITE=sdc \
	  STE_OUT=$(VIEWS)/ste_$$mode.sdc.raw $(OPENROAD) flow/views_timing.tcl > $(VIEWS)/logs/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/sdc_$$mode.log; exit 1; }; \
	  { echo "# ste_$$mode.sdc by flow/views.mk from constraints/ste_$$mode.sdc on $$(cat $(VIEWS)/source.txt)" \
	         "of commit $$(cat $(VIEWS)/commit.txt), slow corner"; \
	    cat $(VIEWS)/ste_$$mode.sdc.raw; } > $(VIEWS)/ste_$$mode.sdc; \
	  rm $(VIEWS)/ste_$$mode.sdc.raw; \
	done

# ----------------------------------------------------------------------------
# Committed copies
# ----------------------------------------------------------------------------
# Every text view carries its header from the build.
views-commit-copy:
	@for view in $(TEXT_VIEWS); do \
	  test -s $(VIEWS)/$$view || { echo "views-commit-copy: ERROR missing $(VIEWS)/$$view"; exit 1; }; \
	done
	mkdir -p $(COMMITTED)
	cp $(addprefix $(VIEWS)/,$(TEXT_VIEWS)) $(COMMITTED)/
	ls -l $(COMMITTED)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-lef:
	python3 flow/check_lef.py --lef $(VIEWS)/ste.lef --pins $(PIN_PLAN)

check-lef-bad:
	mkdir -p $(VIEWS)/cases
	python3 tests/cases/lef_swap_pins.py --lef $(VIEWS)/ste.lef --out $(VIEWS)/cases/ste_swapped.lef
	python3 flow/check_lef.py --lef $(VIEWS)/cases/ste_swapped.lef --pins $(PIN_PLAN); status=$$?; \
	test $$status -eq 1 && echo "check-lef-bad: the swapped pins were caught" \
	  || { echo "check-lef-bad: ERROR check_lef.py gave exit $$status, not 1"; exit 1; }

# The model's scalar arcs see an ideal clock edge at the port, while flat
# timing sees the port's driver into the extracted clock net. That leaves
# 6 to 11 ps on R05, so the limit is 12 ps.
LIBERTY_TOLERANCE ?= 12

check-liberty-model:
	STE_PART=flat STE_CORNER=SS STE_NETLIST=$(VIEWS)/ste.v STE_SPEF=$(VIEWS)/ste_ss.spef \
	STE_SIGNOFF=$(abspath $(SIGNOFF_OUT)) STE_WORK=$(VIEWS)/check STE_TOLERANCE=$(LIBERTY_TOLERANCE) \
	  $(STA) flow/check_liberty_model.tcl > $(VIEWS)/logs/check_flat.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/check_flat.log; exit 1; }
	STE_PART=model STE_CORNER=SS STE_NETLIST=$(VIEWS)/ste.v STE_MODEL=$(VIEWS)/ste_func_ss.lib \
	STE_SIGNOFF=$(abspath $(SIGNOFF_OUT)) STE_WORK=$(VIEWS)/check STE_TOLERANCE=$(LIBERTY_TOLERANCE) \
	  $(STA) flow/check_liberty_model.tcl > $(VIEWS)/logs/check_model.log 2>&1; status=$$?; \
	  grep -v 'Warning 1010' $(VIEWS)/logs/check_model.log | tail -30; exit $$status
