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
        check-lef check-lef-bad check-liberty-model check-liberty-model-bad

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
# write_timing_model counts an input's driving cell into its arcs, so the
# models come from copies of the func SDC and its common part with the
# driving cell left on the clock ports alone. views_timing.tcl takes the
# clock driver's own delay back out of the written arcs. A first session
# with the func SDC as signed off measures the lumped delay of the driver at
# each data input and writes the driver command for the data inputs
# (slews_CORNER.tcl). The model's session applies it, so that the setup and
# hold arcs hold the driver's real delay into each pin's net, and takes the
# lumped delay, which the chip adds, back out of them. Two sessions for each
# corner.
MODEL_SDC    = $(VIEWS)/model/ste_func.sdc
MODEL_COMMON = $(VIEWS)/model/ste_common.tcl
MODEL_SLEWS  = $(VIEWS)/model/slews
MODEL_CLOCKS = clk pclk tck

views-models: views-inputs
	test $$(grep -c 'set_driving_cell' constraints/ste_common.tcl) -eq 1
	sed 's|^\(set_driving_cell .*\) \[all_inputs\]$$|\1 [get_ports {$(MODEL_CLOCKS)}]|' \
	  constraints/ste_common.tcl > $(MODEL_COMMON)
	grep -q '^set_driving_cell .* \[get_ports {$(MODEL_CLOCKS)}\]$$' $(MODEL_COMMON)
	sed 's|^source constraints/ste_common.tcl$$|source $(MODEL_COMMON)|' constraints/ste_func.sdc > $(MODEL_SDC)
	grep -q '^source $(MODEL_COMMON)$$' $(MODEL_SDC)
	! grep -q 'set_driving_cell' $(MODEL_SDC)
	set -e; commit=$$(cat $(VIEWS)/commit.txt); for corner in $(CORNERS); do \
	  lib=$(VIEWS)/ste_func_$$(echo $$corner | tr A-Z a-z).lib; \
	  STE_DB=$(FINAL_DB) STE_SIGNOFF=$(abspath $(SIGNOFF_OUT)) STE_CORNER=$$corner \
	  STE_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef STE_SDC=constraints/ste_func.sdc STE_WRITE=slews \
	  STE_OUT=$(MODEL_SLEWS)_$$corner.tcl $(OPENROAD) flow/views_timing.tcl > $(VIEWS)/logs/slews_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/slews_$$corner.log; exit 1; }; \
	  STE_DB=$(FINAL_DB) STE_SIGNOFF=$(abspath $(SIGNOFF_OUT)) STE_CORNER=$$corner \
	  STE_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef STE_SDC=$(MODEL_SDC) STE_WRITE=model \
	  STE_SLEWS=$(MODEL_SLEWS)_$$corner.tcl \
	  STE_OUT=$$lib.raw $(OPENROAD) flow/views_timing.tcl > $(VIEWS)/logs/model_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/model_$$corner.log; exit 1; }; \
	  { echo "/* write_timing_model by flow/views.mk (flow/views_timing.tcl) at commit $$commit," \
	         "$$corner corner, func mode from $(MODEL_SDC) and $(MODEL_SLEWS)_$$corner.tcl */"; \
	    cat $$lib.raw; } > $$lib; \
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

# Each model is read back in a wrapper and compared with flat timing of the
# block at its own corner, port by port, with the func mode's derates and
# without them. A model may be optimistic by rounding only. Early paths from
# its data inputs see an ideal edge, which left hold at the inputs up to 7 ps
# pessimistic at the slow corner on R10. The pessimism limit binds the
# derated comparison alone, since the check arcs carry the block's derates.
LIBERTY_OPTIMISM  ?= 1
LIBERTY_PESSIMISM ?= 12
LIBERTY_GROUPS     = 10

# $(1) corner, $(2) model, $(3) work folder, $(4) log name
define liberty_check
	STE_PART=model STE_CORNER=$(1) STE_NETLIST=$(VIEWS)/ste.v STE_MODEL=$(2) \
	STE_SIGNOFF=$(abspath $(SIGNOFF_OUT)) STE_WORK=$(3) \
	STE_OPTIMISM=$(LIBERTY_OPTIMISM) STE_PESSIMISM=$(LIBERTY_PESSIMISM) \
	  $(STA) flow/check_liberty_model.tcl > $(VIEWS)/logs/$(4).log 2>&1; status=$$?; \
	  test -s $(3)/summary_$(1).txt && cat $(3)/summary_$(1).txt; \
	  grep -E '^(check_liberty_model:|Error)' $(VIEWS)/logs/$(4).log | tail -5; \
	  test $$status -ne 0 && exit $$status; \
	  groups=$$(grep -c '^[A-Za-z].* ([0-9]* ports)$$' $(3)/summary_$(1).txt); \
	  test "$$groups" -eq $(LIBERTY_GROUPS) \
	    || { echo "check-liberty-model: ERROR $$groups port groups reported, not $(LIBERTY_GROUPS)"; exit 2; }; \
	  grep -q '^check_liberty_model: PASS $(1),' $(VIEWS)/logs/$(4).log \
	    || { echo "check-liberty-model: ERROR no pass line in $(VIEWS)/logs/$(4).log"; exit 2; }
endef

check-liberty-model: $(foreach corner,$(CORNERS),check-liberty-model-$(corner))
	@echo "check-liberty-model: the $(CORNERS) models agree with flat timing, derated and underated"

check-liberty-model-%:
	@test -r $(SIGNOFF_OUT)/parasitics/$*.spef || { echo "check-liberty-model: ERROR missing $(SIGNOFF_OUT)/parasitics/$*.spef"; exit 2; }
	mkdir -p $(VIEWS)/logs $(VIEWS)/check
	rm -f $(VIEWS)/check/flat_$*.tcl $(VIEWS)/check/summary_$*.txt
	STE_PART=flat STE_CORNER=$* STE_NETLIST=$(VIEWS)/ste.v STE_SPEF=$(SIGNOFF_OUT)/parasitics/$*.spef \
	STE_SIGNOFF=$(abspath $(SIGNOFF_OUT)) STE_WORK=$(VIEWS)/check \
	STE_OPTIMISM=$(LIBERTY_OPTIMISM) STE_PESSIMISM=$(LIBERTY_PESSIMISM) \
	  $(STA) flow/check_liberty_model.tcl > $(VIEWS)/logs/check_flat_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/check_flat_$*.log; exit 2; }
	$(call liberty_check,$*,$(VIEWS)/ste_func_$(call lower,$*).lib,$(VIEWS)/check,check_model_$*)

# Two copies of the slow model must fail the check (exit 1, not a run that
# could not time). One has the acknowledgment output 5 ps faster than the
# block and fails on both the derated and the underated row. The other has
# the acknowledgment-ready setup arc 5 ps short of its derate and fails on
# the derated row alone, since without derates that input still reads
# pessimistic.
check-liberty-model-bad: check-liberty-model-SS
	mkdir -p $(VIEWS)/cases/check $(VIEWS)/cases/check_setup
	python3 tests/cases/liberty_fast_arc.py --lib $(VIEWS)/ste_func_ss.lib --pin gw_ack_valid \
	  --out $(VIEWS)/cases/ste_func_ss_fast.lib
	python3 tests/cases/liberty_fast_arc.py --lib $(VIEWS)/ste_func_ss.lib --pin gw_ack_ready --arc setup \
	  --out $(VIEWS)/cases/ste_func_ss_setup.lib
	cp $(VIEWS)/check/flat_SS.tcl $(VIEWS)/cases/check/
	cp $(VIEWS)/check/flat_SS.tcl $(VIEWS)/cases/check_setup/
	rm -f $(VIEWS)/cases/check/summary_SS.txt $(VIEWS)/cases/check_setup/summary_SS.txt

	($(call liberty_check,SS,$(VIEWS)/cases/ste_func_ss_fast.lib,$(VIEWS)/cases/check,check_model_bad)); status=$$?; \
	rows=$$(grep -A6 '^gateway outputs' $(VIEWS)/cases/check/summary_SS.txt \
	  | grep -c '^  setup  \(derated \|underated\) *gw_ack_valid .*FAIL optimistic'); \
	if test $$status -eq 1 -a "$$rows" -eq 2; then \
	  echo "check-liberty-model-bad: the faster gw_ack_valid arc was caught, derated and underated"; \
	else \
	  echo "check-liberty-model-bad: ERROR the check gave exit $$status and flagged gw_ack_valid on $$rows of 2 rows"; exit 1; \
	fi

	($(call liberty_check,SS,$(VIEWS)/cases/ste_func_ss_setup.lib,$(VIEWS)/cases/check_setup,check_model_setup_bad)); \
	status=$$?; \
	block=$$(grep -A6 '^gateway inputs' $(VIEWS)/cases/check_setup/summary_SS.txt); \
	if test $$status -eq 1 && echo "$$block" | grep -q '^  setup  derated  *gw_ack_ready .*FAIL optimistic' \
	   && ! echo "$$block" | grep -q '^  setup  underated .*FAIL'; then \
	  echo "check-liberty-model-bad: the shorter gw_ack_ready setup arc was caught, derated"; \
	else \
	  echo "check-liberty-model-bad: ERROR the check gave exit $$status and did not flag gw_ack_ready on the derated row alone"; \
	  exit 1; \
	fi
