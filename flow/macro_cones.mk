# ============================================================================
# macro_cones.mk : logic hidden from scan behind the SRAM macros
# ============================================================================

FLOW_HOME        ?= /opt/orfs/flow
FLOW_RESULTS     ?= build/flow/results/asap7/ste/base
FLOW_OBJECTS     ?= build/flow/objects/asap7/ste/base
MACRO_DB         ?= $(FLOW_RESULTS)/3_3_place_gp.odb
MACRO_WORK       ?= build/cones
MACRO_CPUS       ?= 14
MACRO_MAX_SHARE  ?= 1.0
MACRO_RUN         = taskset -c $(MACRO_CPUS)

.PHONY: macro-cones macro-cones-cases

# LIB_FILES comes from the flow's vars.sh, which `$(ORFS) vars` writes.
macro-cones:
	mkdir -p $(MACRO_WORK)
	. $(FLOW_OBJECTS)/vars.sh && $(MACRO_RUN) python3 flow/macro_cones.py --db $(MACRO_DB) \
	  --max-share $(MACRO_MAX_SHARE) --report $(MACRO_WORK)/macro_cones.rpt --cells $(MACRO_WORK)/macro_cones.cells.tsv

# ----------------------------------------------------------------------------
# Small cases
# ----------------------------------------------------------------------------
# One fakeram7_256x32 with a few kit cells. The pass netlist has the observe
# register and read bypass, the fail netlist has neither, and the nolib run
# drops the macro Liberty, which must be an error and not a pass.
ASAP7_LEF        = $(FLOW_HOME)/platforms/asap7/lef
ASAP7_NLDM       = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_CASE_LEFS  = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(ASAP7_LEF)/fakeram7_256x32.lef
MACRO_CASE_CELLS = $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
                   $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
MACRO_CASE_LIBS  = $(MACRO_CASE_CELLS) $(ASAP7_NLDM)/fakeram7_256x32.lib
MACRO_CASE_DIR   = $(MACRO_WORK)/cases

$(MACRO_CASE_DIR)/%.odb: tests/cases/macro_cones_%.v tests/cases/macro_cones_make.py
	mkdir -p $(MACRO_CASE_DIR)
	$(MACRO_RUN) python3 tests/cases/macro_cones_make.py --verilog $< $(addprefix --lef ,$(MACRO_CASE_LEFS)) \
	  --out $@ > $(MACRO_CASE_DIR)/$*.make.log 2>&1 || { cat $(MACRO_CASE_DIR)/$*.make.log; exit 1; }

# exit status and report line that each case must give
MACRO_CASES         = pass fail nolib
MACRO_EXIT_pass     = 0
MACRO_EXPECT_pass   = PASS both shares
MACRO_EXIT_fail     = 1
MACRO_EXPECT_fail   = FAIL unobservable share
MACRO_EXIT_nolib    = 2
MACRO_EXPECT_nolib  = ERROR master fakeram7_256x32 has signal pins and no Liberty cell
MACRO_DB_nolib      = pass
MACRO_LIBS_nolib    = $(MACRO_CASE_CELLS)

.PHONY: $(addprefix macro-cones-case-,$(MACRO_CASES))

macro-cones-cases: $(addprefix macro-cones-case-,$(MACRO_CASES))

$(addprefix macro-cones-case-,$(MACRO_CASES)): macro-cones-case-%: $(MACRO_CASE_DIR)/pass.odb $(MACRO_CASE_DIR)/fail.odb
	$(MACRO_RUN) python3 flow/macro_cones.py --db $(MACRO_CASE_DIR)/$(or $(MACRO_DB_$*),$*).odb \
	  $(addprefix --lib ,$(or $(MACRO_LIBS_$*),$(MACRO_CASE_LIBS))) > $(MACRO_CASE_DIR)/$*.log 2>&1; \
	  echo $$? > $(MACRO_CASE_DIR)/$*.status
	@status=$$(cat $(MACRO_CASE_DIR)/$*.status); \
	if [ $$status -eq $(MACRO_EXIT_$*) ] && grep -q -F -- '$(MACRO_EXPECT_$*)' $(MACRO_CASE_DIR)/$*.log; then \
	  echo "macro-cones-case-$*: exit $$status as intended"; \
	else \
	  cat $(MACRO_CASE_DIR)/$*.log; \
	  echo "macro-cones-case-$*: ERROR exit $$status, not $(MACRO_EXIT_$*) with '$(MACRO_EXPECT_$*)'"; exit 1; \
	fi
