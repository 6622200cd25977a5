# ============================================================================
# check_cases.mk : planted faults that check_floorplan.py must catch
# ============================================================================

CASE_STAGE   ?= 3_3_place_gp
CASE_RESULTS ?= build/flow/results/asap7/ste/base
CASE_WORK    ?= build/flow
CASE_DIR     ?= build/checks/$(CASE_STAGE)
CASE_CPUS    ?= $(or $(FLOW_CPUS),0-3)
CASE_RUN      = taskset -c $(CASE_CPUS)

# one expected failure line for each case
CASE_EXPECT_chain_break     = FAIL scan chain 3 breaks after
CASE_EXPECT_chain_skip      = scan flops are on no chain or on more than one
CASE_EXPECT_chain_fork      = FAIL scan chain 7 forks after
CASE_EXPECT_chain_crossed   = FAIL scan chain 0 from scan_in[0] ends at scan_out[1]
CASE_EXPECT_chain_lengths   = FAIL scan chain lengths spread
CASE_EXPECT_clock_root      = is clocked from net tck with 0 drivers, no known clock root
CASE_EXPECT_lockup_removed  = FAIL no lockup latch between
CASE_EXPECT_lockup_clock    = is clocked from clk, not from the
CASE_EXPECT_lockup_polarity = inverted against
CASE_EXPECT_lockup_stray    = FAIL 1 lockup latches are on no chain
CASE_EXPECT_sync_end        = ends on the synchronizer first stage
CASE_EXPECT_scan_enable     = FAIL 1 scan enables do not come from scan_en
CASE_EXPECT_pin_side        = FAIL pin scan_in[0] is not on the south edge
CASE_EXPECT_pin_order       = FAIL west-edge pins are out of the frozen order
CASE_EXPECT_slvt            = FAIL SLVT cells are
CASE_EXPECT_utilization     = is above the routable ceiling
CASE_EXPECT_plan            = FAIL scan chain 2 differs from the plan
CASE_EXPECT_plan_count      = FAIL scan chain 4 holds

DB_CASES   = chain_break chain_skip chain_fork chain_crossed chain_lengths clock_root \
             lockup_removed lockup_clock lockup_polarity lockup_stray sync_end scan_enable \
             pin_side pin_order slvt utilization
PLAN_CASES = plan plan_count
ALL_CASES  = $(DB_CASES) $(PLAN_CASES)

.PHONY: check-cases check-case-good $(addprefix check-case-,$(ALL_CASES))

check-cases: check-case-good $(addprefix check-case-,$(ALL_CASES))
	@echo "check-cases: the good database passed and all $(words $(ALL_CASES)) planted faults were caught"

# ----------------------------------------------------------------------------
# Copies of the flow's results
# ----------------------------------------------------------------------------
# The flow's own files are never written, so every case starts from a copy.
$(CASE_DIR)/good.odb: $(CASE_RESULTS)/$(CASE_STAGE).odb
	mkdir -p $(CASE_DIR)
	cp $< $@

$(CASE_DIR)/good.json: $(CASE_RESULTS)/ste_scan_chains.json
	mkdir -p $(CASE_DIR)
	cp $< $@

$(addprefix $(CASE_DIR)/,$(addsuffix .odb,$(DB_CASES))): $(CASE_DIR)/%.odb: $(CASE_DIR)/good.odb tests/cases/make_bad_db.py
	$(CASE_RUN) python3 tests/cases/make_bad_db.py --case $* --db $< --out $@ > $(CASE_DIR)/$*.make.log 2>&1 \
	  || { cat $(CASE_DIR)/$*.make.log; exit 1; }

$(addprefix $(CASE_DIR)/,$(addsuffix .json,$(PLAN_CASES))): $(CASE_DIR)/%.json: $(CASE_DIR)/good.json tests/cases/make_bad_db.py
	$(CASE_RUN) python3 tests/cases/make_bad_db.py --case $* --chains $< --out $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
$(CASE_DIR)/good.log: $(CASE_DIR)/good.odb $(CASE_DIR)/good.json flow/check_floorplan.py
	$(CASE_RUN) python3 flow/check_floorplan.py --db $< --work $(CASE_WORK) --chains $(CASE_DIR)/good.json \
	  > $@.run 2>&1; echo "exit $$?" >> $@.run
	mv $@.run $@

check-case-good: $(CASE_DIR)/good.log
	@cat $<
	@grep -q -x "exit 0" $< || { echo "case good: the check fails on the unchanged database"; exit 1; }

# A case is caught only when the check exits non-zero and prints its line,
# and that line is not already in the good run. A crash, or a fault that the
# good database shares, is not taken for a catch.
CASE_VERDICT = \
	status=$$(cat $(CASE_DIR)/$*.status); \
	grep -F -- '$(CASE_EXPECT_$*)' $(CASE_DIR)/$*.log | grep -v -x -F -f $(CASE_DIR)/good.log > $(CASE_DIR)/$*.new; \
	if [ $$status -ne 0 ] && [ -s $(CASE_DIR)/$*.new ]; then \
	  echo "case $*: caught, exit $$status"; head -3 $(CASE_DIR)/$*.new; \
	else \
	  echo "case $*: not caught (exit $$status, no new line '$(CASE_EXPECT_$*)')"; tail -20 $(CASE_DIR)/$*.log; exit 1; \
	fi

$(addprefix check-case-,$(DB_CASES)): check-case-%: $(CASE_DIR)/%.odb $(CASE_DIR)/good.log
	$(CASE_RUN) python3 flow/check_floorplan.py --db $< --work $(CASE_WORK) > $(CASE_DIR)/$*.log 2>&1; \
	  echo $$? > $(CASE_DIR)/$*.status
	@$(CASE_VERDICT)

$(addprefix check-case-,$(PLAN_CASES)): check-case-%: $(CASE_DIR)/good.odb $(CASE_DIR)/%.json $(CASE_DIR)/good.log
	$(CASE_RUN) python3 flow/check_floorplan.py --db $< --work $(CASE_WORK) --chains $(CASE_DIR)/$*.json \
	  > $(CASE_DIR)/$*.log 2>&1; echo $$? > $(CASE_DIR)/$*.status
	@$(CASE_VERDICT)
