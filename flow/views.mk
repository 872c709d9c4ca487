# Hand-off views of a finished revision, included by the top Makefile

# make views and make views-check take both revisions' final databases. One revision alone:
#   make revision-views VIEWS_REVISION=NAME VIEWS_RESULTS=FOLDER VIEWS_FINISH=
# The base revision's database is rebuilt first when its inputs have changed. VIEWS_FINISH= takes it as it is.

VIEWS_REVISION ?= base
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DESIGN ?= ambriza_raw
VIEWS_FINISH ?= $(FINISH_STAMP)
VIEWS_DIR ?= $(CURDIR)/build/views/$(VIEWS_REVISION)
VIEWS_THREADS ?= 2
VIEWS_DB := $(VIEWS_RESULTS)/6_final.odb
VIEWS_MODES := func shift
VIEWS_CORNERS := slow typ fast
VIEWS := $(VIEWS_DIR)/$(VIEWS_DESIGN)
VIEWS_CHECK := $(VIEWS_DIR)/check
PDK_ROOT ?= /opt/pdk
VIEWS_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# One OpenROAD session with the platform's settings; $(1) script, $(2) log name
VIEWS_SESSION = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_REVISION=$(VIEWS_REVISION) \
    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
    NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS_DIR)/logs run RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2) \
    > /dev/null || { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }

# Sign-off times each corner on one extraction with the capacitance scaled, and so do the views.
VIEWS_CAP_slow := 1.12
VIEWS_CAP_typ := 1
VIEWS_CAP_fast := 0.88

VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)_$(corner).spef)

VIEWS_FILES := $(VIEWS).gds $(VIEWS).lef $(VIEWS).v $(VIEWS)_pg.v \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)_$(corner).spef $(VIEWS)_$(corner).lib) \
    $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)_$(mode)_$(corner).sdc))

.PHONY: views views-check revision-views revision-views-check views-check-bad integration-tables reset-margin revision-reset-margin reset-margin-bad

# Both revisions, each brought up to date by its own flow first
DROPOUT_VIEWS = VIEWS_REVISION=dropout VIEWS_RESULTS=$(CURDIR)/build/flow_dropout/results/ihp-sg13g2/ambriza_raw/dropout VIEWS_FINISH=
views:
	$(MAKE) --no-print-directory revision-views
	$(MAKE) --no-print-directory dropout-flow
	$(MAKE) --no-print-directory revision-views $(DROPOUT_VIEWS)

views-check:
	$(MAKE) --no-print-directory revision-views-check
	$(MAKE) --no-print-directory dropout-flow
	$(MAKE) --no-print-directory revision-views-check $(DROPOUT_VIEWS)

revision-views: $(VIEWS_FILES)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES))

$(VIEWS_DB) $(VIEWS_RESULTS)/6_final.gds: | $(VIEWS_FINISH)

$(VIEWS).gds: $(VIEWS_RESULTS)/6_final.gds
	@test -f $< || { echo "FAIL views: no final GDS at $<"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

# Netlists, abstract and the extraction, in one session
$(VIEWS).v $(VIEWS)_pg.v $(VIEWS).lef $(VIEWS).spef &: $(VIEWS_DB) flow/views_layout.tcl
	@test -f $(VIEWS_DB) || { echo "FAIL views: no final database at $(VIEWS_DB)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) $(call VIEWS_SESSION,views_layout.tcl,layout)

$(VIEWS)_%.spef: $(VIEWS).spef
	@test -n "$(VIEWS_CAP_$*)" || { echo "no capacitance scale for corner $*"; exit 1; }
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_$*) PF/' $< > $@.part
	grep -q '^\*C_UNIT $(VIEWS_CAP_$*) PF$$' $@.part
	mv $@.part $@

# Stand-alone constraints of a mode at one corner, with only that corner loaded, as sign-off
# times it: the reference register that at_mean_arrival picks for a clock is then the one that
# sign-off picks at that corner. Run 16's single file for all three corners, with one register
# picked with every corner loaded, timed the drop's ports up to 5.7 ps off at the fast corner.
$(VIEWS)_%.sdc: $(VIEWS_DB) $(VIEWS_SPEFS) constraints/ambriza_raw.sdc flow/views_sdc.tcl
	VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNERS="$(word 2,$(subst _, ,$*))" \
	    VIEWS_PROJECT_SDC=$(CURDIR)/constraints/ambriza_raw.sdc \
	    $(call VIEWS_SESSION,views_sdc.tcl,sdc_$*)
	! grep -n '^source\|/opt/\|at_mean_arrival' $@

# Timing model of a corner, functional mode, in a session of its own
$(VIEWS)_%.lib: $(VIEWS_DB) $(VIEWS)_%.spef $(VIEWS)_func_%.sdc flow/views_liberty.tcl
	VIEWS_CORNER=$* $(call VIEWS_SESSION,views_liberty.tcl,liberty_$*)

# Checks
# The stand-alone constraints must time like the project's: worst slack, failing endpoints
# and the slack at every port, each mode at each corner.
VIEWS_PAIRS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_SLACK = @mkdir -p $(VIEWS_CHECK); VIEWS_MODE=$(word 1,$(subst _, ,$(1))) VIEWS_CORNER=$(word 2,$(subst _, ,$(1))) \
    VIEWS_TIMED_SDC=$(2) VIEWS_SLACK_TABLE=$(VIEWS_CHECK)/$(3).tsv $(call VIEWS_SESSION,views_slack.tcl,$(3))

$(VIEWS_CHECK)/project_%.tsv: $(VIEWS_DB) $(VIEWS_SPEFS) constraints/ambriza_raw.sdc flow/views_slack.tcl
	$(call VIEWS_SLACK,$*,$(CURDIR)/constraints/ambriza_raw.sdc,project_$*)

$(VIEWS_CHECK)/standalone_%.tsv: $(VIEWS_DB) $(VIEWS_SPEFS) $(VIEWS)_%.sdc flow/views_slack.tcl
	$(call VIEWS_SLACK,$*,$(VIEWS)_$*.sdc,standalone_$*)

revision-views-check: $(foreach pair,$(VIEWS_PAIRS),$(VIEWS_CHECK)/project_$(pair).tsv $(VIEWS_CHECK)/standalone_$(pair).tsv) \
        $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)_$(corner).lib) $(VIEWS).lef
	$(PYTHON) flow/views_compare.py $(VIEWS_CHECK) $(VIEWS_PAIRS) | tee $(VIEWS_CHECK)/compare.txt; \
	    test $${PIPESTATUS[0]} -eq 0
	for corner in $(VIEWS_CORNERS); do \
	    VIEWS_LIBERTY=$(VIEWS)_$$corner.lib VIEWS_CELL=$(VIEWS_DESIGN) VIEWS_LEF=$(VIEWS).lef \
	        sta -no_init -no_splash -exit flow/views_liberty_load.tcl || exit 1; \
	done | tee $(VIEWS_CHECK)/liberty.txt; test $${PIPESTATUS[0]} -eq 0

# Both checks must fail on a bad input: samples budgeted 0.2 ns late, and a model whose pins
# differ from the abstract's.
VIEWS_BAD := tests/cases/bad_views
views-check-bad: $(VIEWS_CHECK)/project_func_slow.tsv $(VIEWS)_func_slow.sdc $(VIEWS)_slow.lib $(VIEWS).lef
	sed -f $(VIEWS_BAD)/sdc.sed $(VIEWS)_func_slow.sdc > $(VIEWS_CHECK)/bad_func.sdc
	$(call VIEWS_SLACK,func_slow,$(VIEWS_CHECK)/bad_func.sdc,bad_func_slow)
	! $(PYTHON) flow/views_compare.py $(VIEWS_CHECK) func_slow --against bad > $(VIEWS_CHECK)/bad_compare.txt
	@cat $(VIEWS_CHECK)/bad_compare.txt
	grep -q '^FAIL func slow: port smp_data\[0\] max' $(VIEWS_CHECK)/bad_compare.txt
	sed -f $(VIEWS_BAD)/liberty.sed $(VIEWS)_slow.lib > $(VIEWS_CHECK)/bad_slow.lib
	! VIEWS_LIBERTY=$(VIEWS_CHECK)/bad_slow.lib VIEWS_CELL=$(VIEWS_DESIGN) VIEWS_LEF=$(VIEWS).lef \
	    sta -no_init -no_splash -exit flow/views_liberty_load.tcl > $(VIEWS_CHECK)/bad_liberty.txt 2>&1
	@cat $(VIEWS_CHECK)/bad_liberty.txt
	grep -q 'pins differ from the abstract' $(VIEWS_CHECK)/bad_liberty.txt
	@echo "bad views: the shifted budget and the renamed pin failed as expected"

# The fabric reset's least length against a stale statistics report, on each revision's final
# database and the views' slow-corner extraction (flow/reset_margin.tcl): it fails where no
# margin is left, and on constraints whose fabric period leaves none.
RESET_SDC ?= $(CURDIR)/constraints/ambriza_raw.sdc
RESET_OUT ?= $(VIEWS_CHECK)/reset_margin.tsv
reset-margin:
	$(MAKE) --no-print-directory revision-reset-margin
	$(MAKE) --no-print-directory dropout-flow
	$(MAKE) --no-print-directory revision-reset-margin $(DROPOUT_VIEWS)

revision-reset-margin: $(VIEWS_DB) $(VIEWS)_slow.spef flow/reset_margin.tcl
	@mkdir -p $(VIEWS_CHECK)
	RESET_DB=$(VIEWS_DB) RESET_SPEF=$(VIEWS)_slow.spef RESET_SDC=$(RESET_SDC) RESET_OUT=$(RESET_OUT) \
	    $(call VIEWS_SESSION,reset_margin.tcl,reset_margin)
	@grep -h '^reset\|^report' $(VIEWS_DIR)/logs/reset_margin.log
	@cat $(RESET_OUT)

BAD_RESET := tests/cases/bad_reset_margin
reset-margin-bad: $(VIEWS_DB) $(VIEWS)_slow.spef flow/reset_margin.tcl
	@mkdir -p $(VIEWS_CHECK)
	sed -f $(BAD_RESET)/sdc.sed constraints/ambriza_raw.sdc > $(VIEWS_CHECK)/bad_reset.sdc
	! grep -q 'create_clock.*clk_fabric.*-period 10' $(VIEWS_CHECK)/bad_reset.sdc
	! $(MAKE) --no-print-directory revision-reset-margin RESET_SDC=$(VIEWS_CHECK)/bad_reset.sdc \
	    RESET_OUT=$(VIEWS_CHECK)/bad_reset_margin.tsv > $(VIEWS_CHECK)/bad_reset.log 2>&1
	grep -h 'reset_margin: FAIL: the margin is' $(VIEWS_DIR)/logs/reset_margin.log
	@echo "bad reset margin: a fabric period that leaves no margin failed as expected"

# Tables of the integration notes, from the final database, its traced chains and a sign-off run
INTEGRATION_RUN ?= the last full run
INTEGRATION_SIGNOFF ?= build/signoff/ambriza_raw/report.json
INTEGRATION_WORK := $(VIEWS_DIR)/integration

integration-tables: $(VIEWS).v
	@mkdir -p $(INTEGRATION_WORK)
	VIEWS_DB=$(VIEWS_DB) INTEGRATION_FACTS=$(INTEGRATION_WORK)/facts.tsv \
	    $(OPENROAD_RUN) flow/integration_facts.tcl > $(INTEGRATION_WORK)/facts.log 2>&1 || { tail $(INTEGRATION_WORK)/facts.log; exit 1; }
	$(PYTHON) sim/scan_chains.py $(VIEWS).v --models $(SIM_CELLS)/sg13g2_stdcell.v $(SIM_MACROS) \
	    --out $(INTEGRATION_WORK) > $(INTEGRATION_WORK)/chains.log
	$(PYTHON) flow/integration_tables.py --facts $(INTEGRATION_WORK)/facts.tsv --chains $(INTEGRATION_WORK)/chains.log \
	    --signoff $(INTEGRATION_SIGNOFF) --run "$(INTEGRATION_RUN)" --out doc/integration
