# Implementation flow through global routing, included by the top Makefile

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 8
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/ambriza_raw/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) \
    WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)
OPENROAD_RUN := openroad -no_init -exit -threads 4

# Stage inputs
# Checkouts are laid anew, so a stage reruns when the content of its inputs changes,
# never on file dates. Each stamp name carries the hash of its inputs and of the stage before.
# The final drop passes its patched copy's design.json and source folder.
DESIGN_JSON ?= design.json
DESIGN_SOURCE ?= .
RTL_FILES := $(addprefix $(DESIGN_SOURCE)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) constraints/ambriza_raw.sdc flow/config.mk
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan_size.tcl flow/floorplan.tcl flow/pins.tcl flow/pin_order.txt \
    flow/pdn.tcl flow/scan.tcl flow/tracks.tcl flow/fastroute.tcl
SPARE_INPUTS := flow/spare_cells.tcl
GLOBAL_PLACE_INPUTS := flow/config.mk flow/global_place.tcl flow/macro_outputs.tcl constraints/ambriza_raw.sdc
PLACE_INPUTS := flow/config.mk flow/detail_place.tcl
CTS_INPUTS := flow/config.mk flow/late.mk flow/clock_tree.tcl flow/clock_repeaters.tcl flow/balance_clock.tcl flow/clock_groups.tcl flow/fastroute.tcl \
    flow/post_cts.tcl flow/shift_hold.tcl constraints/ambriza_raw.sdc
GLOBAL_ROUTE_INPUTS := flow/config.mk flow/late.mk flow/route.mk flow/fastroute.tcl flow/pre_global_route.tcl flow/macro_diodes.tcl
ROUTE_INPUTS := flow/config.mk flow/late.mk flow/route.mk flow/check_routes.py
ECO_INPUTS := flow/config.mk flow/late.mk flow/route.mk flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/last_repair.tcl \
    flow/eco_detail_route.tcl flow/check_routes.py flow/clock_trim.tcl flow/clock_groups.tcl flow/macro_outputs.tcl flow/shift_hold.tcl constraints/ambriza_raw.sdc
FINAL_SETUP_INPUTS := flow/final_setup.tcl flow/eco_route.tcl flow/extract.tcl flow/eco_detail_route.tcl flow/check_routes.py \
    constraints/ambriza_raw.sdc
LATE_CLOCK_INPUTS := flow/clock_trim.tcl flow/clock_groups.tcl flow/late_skew.tcl flow/late_hold.tcl flow/eco_route.tcl \
    flow/extract.tcl flow/eco_detail_route.tcl flow/check_routes.py constraints/ambriza_raw.sdc
ANTENNA_INPUTS := flow/antenna_diodes.tcl flow/macro_diodes.tcl flow/eco_route.tcl flow/extract.tcl flow/eco_detail_route.tcl flow/check_routes.py
FINISH_INPUTS := flow/config.mk flow/late.mk flow/route.mk

# Late passes of the ECO, on both revisions (see the ECO below). A setup pass on a new
# extraction puts repeaters on nets of failing paths whose load lies over 600 um from the driver,
# and the clock is trimmed again after it, before hold passes alone. Each pass after a trim
# routes the clock nets with a non-default rule again; on run 20's base one such reroute alone
# moved clk_sample's skew from 0.228 to 0.262 ns, and in run 38's base, which trimmed only once,
# the three passes after the trim left it at 0.343 ns against the budget of 0.30 ns. So both
# trims keep a window of 0.18 ns, and 0.12 ns of the budget is left for the passes after them.
# Both count each buffer at the delay that run 24 measured (0.13 ns a buf_4, 0.12 ns a buf_2)
# and delay no group past 2.90 ns, the latest register before the first trim in run 24's drop
# (2.902 ns), so that the passes after them, which moved untouched registers by up to 0.06 ns
# in run 24, leave the latest within the 3.0 ns insertion budget. The late setup pass buffers
# every clock-gate enable with less than 0.30 ns of slack, which its repair does not see and the
# second trim's window can take (flow/late_setup.tcl, flow/clock_trim.tcl).
ECO_LATE ?= 1
LATE_SETUP_SPAN ?= 600
CLOCK_TRIM_WINDOW_NS ?= 0.18
CLOCK_TRIM_CELL_NS ?= 0.13 0.12
CLOCK_TRIM_CEILING_NS ?= 2.90
LATE_GATE_MARGIN ?= 0.30
export ECO_LATE LATE_SETUP_SPAN CLOCK_TRIM_WINDOW_NS CLOCK_TRIM_CELL_NS CLOCK_TRIM_CEILING_NS LATE_GATE_MARGIN

# The late passes add their scripts and settings to the ECO inputs.
ifneq ($(ECO_LATE),)
ECO_INPUTS += flow/late_setup.tcl flow/late_hold.tcl $(if $(ECO_LATE_SKEW),flow/late_skew.tcl)
# The second trim comes after the last setup repair, so it delays no register group by more
# than the setup slack of its launched paths less this margin (run 23: the second trim took
# three grader clock-gate enables from +0.07 to -0.06 ns). The margin is the repairs' 0.15 ns,
# so that the trim leaves sign-off the 0.10 ns that a later change in metal needs.
CLOCK_TRIM_SETUP_MARGIN_NS ?= 0.15
ECO_LATE_KEY := late $(ECO_LATE) span $(LATE_SETUP_SPAN) window $(CLOCK_TRIM_WINDOW_NS) trim setup margin $(CLOCK_TRIM_SETUP_MARGIN_NS)$(if $(ECO_LATE_SKEW), skew $(ECO_LATE_SKEW))$(if $(CLOCK_TRIM_CELL_NS), cells $(CLOCK_TRIM_CELL_NS))$(if $(CLOCK_TRIM_CEILING_NS), ceiling $(CLOCK_TRIM_CEILING_NS))$(if $(LATE_GATE_MARGIN), gate margin $(LATE_GATE_MARGIN))
endif

# The late clock stage's settings (see the stage below): its trim takes the second trim's.
CLOCK_TRIM_SETUP_MARGIN_NS ?= 0.15
LATE_SKEW_MARGIN_NS ?= 0.12
LATE_CLOCK_KEY := window $(CLOCK_TRIM_WINDOW_NS) trim setup margin $(CLOCK_TRIM_SETUP_MARGIN_NS) cells $(CLOCK_TRIM_CELL_NS) ceiling $(CLOCK_TRIM_CEILING_NS) skew margin $(LATE_SKEW_MARGIN_NS)

content_hash = $(shell (echo $(2); cat $(1)) | sha256sum | cut -c1-16)
SYNTH_HASH := $(call content_hash,$(SYNTH_INPUTS),synth)
FLOORPLAN_HASH := $(call content_hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH))
SPARE_HASH := $(call content_hash,$(SPARE_INPUTS),$(FLOORPLAN_HASH))
GLOBAL_PLACE_HASH := $(call content_hash,$(GLOBAL_PLACE_INPUTS),$(SPARE_HASH))
PLACE_HASH := $(call content_hash,$(PLACE_INPUTS),$(GLOBAL_PLACE_HASH))
CTS_HASH := $(call content_hash,$(CTS_INPUTS),$(PLACE_HASH))
GLOBAL_ROUTE_HASH := $(call content_hash,$(GLOBAL_ROUTE_INPUTS),$(CTS_HASH))
ROUTE_HASH := $(call content_hash,$(ROUTE_INPUTS),$(GLOBAL_ROUTE_HASH))
ECO_HASH := $(call content_hash,$(ECO_INPUTS),$(ROUTE_HASH)$(ECO_LATE_KEY))
FINAL_SETUP_HASH := $(call content_hash,$(FINAL_SETUP_INPUTS),$(ECO_HASH))
LATE_CLOCK_HASH := $(call content_hash,$(LATE_CLOCK_INPUTS),$(FINAL_SETUP_HASH) $(LATE_CLOCK_KEY))
ANTENNA_HASH := $(call content_hash,$(ANTENNA_INPUTS),$(LATE_CLOCK_HASH))
FINISH_HASH := $(call content_hash,$(FINISH_INPUTS),$(ANTENNA_HASH))

SYNTH_STAMP := $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
SPARE_STAMP := $(FLOW_STAMPS)/spare.$(SPARE_HASH)
GLOBAL_PLACE_STAMP := $(FLOW_STAMPS)/global_place.$(GLOBAL_PLACE_HASH)
PLACE_STAMP := $(FLOW_STAMPS)/place.$(PLACE_HASH)
CTS_STAMP := $(FLOW_STAMPS)/cts.$(CTS_HASH)
GLOBAL_ROUTE_STAMP := $(FLOW_STAMPS)/global_route.$(GLOBAL_ROUTE_HASH)
ROUTE_STAMP := $(FLOW_STAMPS)/route.$(ROUTE_HASH)
ECO_STAMP := $(FLOW_STAMPS)/eco.$(ECO_HASH)
FINAL_SETUP_STAMP := $(FLOW_STAMPS)/final_setup.$(FINAL_SETUP_HASH)
LATE_CLOCK_STAMP := $(FLOW_STAMPS)/late_clock.$(LATE_CLOCK_HASH)
ANTENNA_STAMP := $(FLOW_STAMPS)/antenna.$(ANTENNA_HASH)
FINISH_STAMP := $(FLOW_STAMPS)/finish.$(FINISH_HASH)

GLOBAL_PLACE_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACE_ODB := $(FLOW_RESULTS)/3_place.odb
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GLOBAL_ROUTE_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_ODB := $(FLOW_RESULTS)/5_2_route.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

# Connectivity of the clock nets on the final database, and the same check on a damaged copy
CHECK_ROUTES_DB ?= $(FINAL_ODB)
BAD_ROUTES := tests/cases/bad_routes

.PHONY: check-routes check-routes-bad synth floorplan spare-cells global-place place cts global-route route eco final-setup late-clock antenna finish ci-place early check-floorplan check-floorplan-bad antenna-strict antenna-strict-bad placed-png routed-png report-place \
    clock-report clock-report-bad clock-report-final route-report final-timing trim-arrivals

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
spare-cells: $(SPARE_STAMP)
global-place: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
global-route: $(GLOBAL_ROUTE_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
final-setup: $(FINAL_SETUP_STAMP)
late-clock: $(LATE_CLOCK_STAMP)
antenna: $(ANTENNA_STAMP)
finish: $(FINISH_STAMP)

# A stage that runs drops its own old stamp and every later one.
LATER_STAMPS = $(FLOW_STAMPS)/cts.* $(FLOW_STAMPS)/global_route.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/final_setup.* $(FLOW_STAMPS)/late_clock.* $(FLOW_STAMPS)/antenna.* $(FLOW_STAMPS)/finish.*
$(SYNTH_STAMP):
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -f $(FLOW_STAMPS)/*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(FLOW_STAMPS) && touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(FLOW_STAMPS)/floorplan.* $(FLOW_STAMPS)/spare.* $(FLOW_STAMPS)/global_place.* $(FLOW_STAMPS)/place.* $(LATER_STAMPS)
	$(ORFS) do-floorplan
	touch $@

# Spare-cell islands on the floorplan with its grid, into the database that placement reads
$(SPARE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(FLOW_STAMPS)/spare.* $(FLOW_STAMPS)/global_place.* $(FLOW_STAMPS)/place.* $(LATER_STAMPS)
	SPARE_DB_IN=$(FLOW_RESULTS)/2_4_floorplan_pdn.odb SPARE_DB_OUT=$(FLOW_RESULTS)/2_floorplan.odb \
	    $(OPENROAD_RUN) flow/spare_cells.tcl 2>&1 | tee $(FLOW_LOGS)/2_5_spare_cells.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

$(GLOBAL_PLACE_STAMP): | $(SPARE_STAMP)
	rm -f $(FLOW_STAMPS)/global_place.* $(FLOW_STAMPS)/place.* $(LATER_STAMPS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(PLACE_STAMP): | $(GLOBAL_PLACE_STAMP)
	rm -f $(FLOW_STAMPS)/place.* $(LATER_STAMPS)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(LATER_STAMPS)
	$(ORFS) do-4_1_cts do-4_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	touch $@

$(GLOBAL_ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(FLOW_STAMPS)/global_route.* $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/antenna.* $(FLOW_STAMPS)/finish.*
	$(ORFS) do-5_1_grt
	touch $@

# Detailed routing with antenna repair
$(ROUTE_STAMP): | $(GLOBAL_ROUTE_STAMP)
	rm -f $(FLOW_STAMPS)/route.* $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/antenna.* $(FLOW_STAMPS)/finish.*
	$(ORFS) do-5_2_route
	$(CHECK_ROUTES) $(ROUTE_ODB) $(FLOW_LOGS)/5_2_check_routes.log
	cp $(ROUTE_ODB) $(FLOW_RESULTS)/5_2_route_drt.odb
	touch $@

# One pass of the ECO on the routed database $(1).odb: extraction, the repair script $(2), and
# detailed routing of the nets it changed into $(3), each in a session of its own. $(4) names
# the logs and the database in between; $(5), if given, sets variables for the repair script.
define ECO_PASS
	EXTRACT_DB=$(1).odb EXTRACT_SPEF=$(1) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=$(4)_extract
	$(5) ECO_DB=$(1).odb ECO_SPEF=$(1) ECO_RESULT=$(4)_repair.odb \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=$(4)
	ECO_ROUTE_DB=$(4)_repair.odb ECO_ROUTE_DRC=$(4)_drc.rpt ECO_ROUTE_RESULT=$(3) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_detail_route.tcl RUN_LOG_NAME_STEM=$(4)_route
	$(CHECK_ROUTES) $(FLOW_RESULTS)/$(3) $(FLOW_LOGS)/$(4)_check_routes.log
endef
CHECK_ROUTES := openroad -python -exit $(CURDIR)/flow/check_routes.py

# ECO on the routed database: clock skew trim, repair in the flow's mode, then hold in shift
# mode on the wires that follow.
#
# Every pass routes the clock nets with a non-default rule again (flow/eco_route.tcl), which
# moves the arrivals below them: in run 16's final drop, groups that the trim had left alone
# came out up to 0.104 ns earlier after the two passes that follow it, and clk_sample missed its
# skew budget. The first repair also times the nets that it changes without wire, and run 16's
# drop came out 0.226 ns short after its reroute on a 2.7 mm net. With ECO_LATE = 1 (the final
# drop) a setup pass on the new extraction follows the shift-mode pass, with repeaters on long
# nets of failing paths (flow/late_setup.tcl, LATE_SETUP_SPAN); the trim then runs again, in the
# window CLOCK_TRIM_WINDOW_NS, with its buffers after each root it trims and going on below a
# trimmed subgroup still too early (CLOCK_TRIM_FINAL, flow/clock_trim.tcl: run 33's drop missed
# the skew budget when the second trim's buffers ahead of a root made the router take a 2.36 mm
# gate net again), and only hold repairs follow it, one pass for each mode, which add
# buffers on data pins and resize nothing. Run 20's drop still missed setup by 0.205 ns on two
# registers whose launched paths had over 5 ns to spare. With ECO_LATE_SKEW = 1 two more passes
# give such registers a later clock (flow/late_skew.tcl), where the paths into them keep the hold
# margin in the functional mode, and repair hold in shift mode once more, for the scan paths into
# them. No revision sets it: in runs 21 and 22 it met setup, but every delay that did so moved
# the two registers past the clock insertion (3.0 ns) and skew (0.30 ns) budgets.
#
# Every revision ends with a last pass on the extraction of all the others (flow/last_repair.tcl):
# slew and capacitance, which no pass after the first repair had looked at, then hold in shift
# mode (run 29's base: 1.49 ns of slew on a buffer that the repair added, and -0.007 ns of hold).
ECO_BEFORE_LAST := $(if $(ECO_LATE),$(if $(ECO_LATE_SKEW),5_2_skew_shift,5_2_late_shift),5_2_shift_hold)
$(ECO_STAMP): | $(ROUTE_STAMP)
	rm -f $(FLOW_STAMPS)/eco.* $(FLOW_STAMPS)/final_setup.* $(FLOW_STAMPS)/late_clock.* $(FLOW_STAMPS)/antenna.* $(FLOW_STAMPS)/finish.*
	$(call ECO_PASS,5_2_route_drt,clock_trim.tcl,5_2_trim.odb,5_2_trim)
	$(call ECO_PASS,5_2_trim,eco.tcl,5_2_eco.odb,5_2_eco)
	$(call ECO_PASS,5_2_eco,shift_hold.tcl,5_2_shift_hold.odb,5_2_shift_hold)
	$(if $(ECO_LATE),$(call ECO_LATE_PASSES))
	$(call ECO_PASS,$(ECO_BEFORE_LAST),last_repair.tcl,5_2_route.odb,5_2_last_repair)
	touch $@

define ECO_LATE_PASSES
	$(call ECO_PASS,5_2_shift_hold,late_setup.tcl,5_2_late_setup.odb,5_2_late_setup,LATE_SETUP_SPAN=$(LATE_SETUP_SPAN) LATE_GATE_MARGIN=$(LATE_GATE_MARGIN))
	$(call ECO_PASS,5_2_late_setup,clock_trim.tcl,5_2_retrim.odb,5_2_retrim,CLOCK_TRIM_WINDOW_NS=$(CLOCK_TRIM_WINDOW_NS) CLOCK_TRIM_SETUP_MARGIN_NS=$(CLOCK_TRIM_SETUP_MARGIN_NS) CLOCK_TRIM_FINAL=1)
	$(call ECO_PASS,5_2_retrim,late_hold.tcl,5_2_late_func.odb,5_2_late_func,LATE_HOLD_MODE=func)
	$(call ECO_PASS,5_2_late_func,late_hold.tcl,5_2_late_shift.odb,5_2_late_shift,LATE_HOLD_MODE=shift)
	$(if $(ECO_LATE_SKEW),$(call ECO_LATE_SKEW_PASSES))
endef

define ECO_LATE_SKEW_PASSES
	$(call ECO_PASS,5_2_late_shift,late_skew.tcl,5_2_skew.odb,5_2_skew)
	$(call ECO_PASS,5_2_skew,late_hold.tcl,5_2_skew_shift.odb,5_2_skew_shift,LATE_HOLD_MODE=shift)
endef

# Every register's clock arrival at the slow corner with its clock path, on an ECO database
# (TRIM_DB, with its extraction), for flow/trim_shift.py; run 25's record measured the trims with it
TRIM_DB ?= 5_2_trim
trim-arrivals:
	ARRIVALS_FILE=$(FLOW_WORK)/trim_arrivals_$(TRIM_DB).txt ECO_DB=$(TRIM_DB).odb ECO_SPEF=$(TRIM_DB) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trim_arrivals.tcl RUN_LOG_NAME_STEM=trim_arrivals_$(TRIM_DB)

# The flow's final slack, slew and capacitance in each sign-off mode and corner, one session
# each, on the database after the ECO
FINAL_TIMING := $(FLOW_WORK)/final_timing.txt
final-timing: $(ECO_STAMP)
	EXTRACT_DB=5_2_route.odb EXTRACT_SPEF=5_2_route \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=final_extract
	rm -f $(FINAL_TIMING)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        REPORT_DB=5_2_route.odb REPORT_SPEF=5_2_route REPORT_MODE=$$mode REPORT_FILE=$(FINAL_TIMING) \
	            $(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/final_timing.tcl \
	            RUN_LOG_NAME_STEM=final_timing_$${mode}_$$corner > /dev/null || exit 1; \
	    done; \
	done
	cat $(FINAL_TIMING)

# A last setup pass in the functional mode after the ECO (flow/final_setup.tcl), on a copy of the
# ECO's result, whose routing writes 5_2_route.odb again. With no path below its margin it
# changes nothing.
$(FINAL_SETUP_STAMP): | $(ECO_STAMP)
	rm -f $(FLOW_STAMPS)/final_setup.* $(FLOW_STAMPS)/late_clock.* $(FLOW_STAMPS)/antenna.* $(FLOW_STAMPS)/finish.*
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_eco_last.odb
	$(call ECO_PASS,5_2_eco_last,final_setup.tcl,5_2_route.odb,5_2_final_setup)
	touch $@

# The late clock stage, after the last setup pass, on a copy of its result; its last routing
# writes 5_2_route.odb again.
# 1. The trim once more, as the second trim runs (flow/clock_trim.tcl, CLOCK_TRIM_FINAL), on the
#    extraction after the second trim and the passes after it. The second trim judges each
#    group's launched paths on the timing from before its own buffers, so that a group whose
#    paths end at registers that the same trim delays is held back on slack that it has. In run
#    40's final drop it held lane 3's six registers below clk_sample_gate_11_7_0 at 2.562 ns,
#    on the path from the interpolator's y[0] to the expected-sample step's lower_step_q[7]
#    (0.236 ns against its margin of 0.15 ns and a buffer of 0.13 ns), while it put a buffer on
#    that capturing register's group (+0.116 ns); clk_sample then spread over 0.312 ns against
#    the budget of 0.30 ns. On run 40's final database this trim finds the room and puts one
#    buf_4 on the group; on the base it finds no group to trim.
# 2. Useful skew (flow/late_skew.tcl) on each register whose setup slack in func at the slow
#    corner is below LATE_SKEW_MARGIN_NS: the specification's 0.10 ns for a change in metal and
#    0.02 ns for the reroute. In run 40's base lane 4's aligner locked (+0.023 ns) and
#    window_open_q (+0.063 ns) end the path from the sync detector, whose registers lie on the
#    far branch of the lane's datapath gate, 0.30 ns after the aligner's, over a 2.4 mm net;
#    their launched paths have over 5 ns to spare, and the paths into them 0.25 ns of hold.
# 3. Hold repair in func, then in shift (flow/late_hold.tcl), for the paths into the delayed
#    registers.
$(LATE_CLOCK_STAMP): | $(FINAL_SETUP_STAMP)
	rm -f $(FLOW_STAMPS)/late_clock.* $(FLOW_STAMPS)/antenna.* $(FLOW_STAMPS)/finish.*
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_setup_done.odb
	$(call ECO_PASS,5_2_setup_done,clock_trim.tcl,5_2_late_trim.odb,5_2_late_trim,CLOCK_TRIM_WINDOW_NS=$(CLOCK_TRIM_WINDOW_NS) CLOCK_TRIM_SETUP_MARGIN_NS=$(CLOCK_TRIM_SETUP_MARGIN_NS) CLOCK_TRIM_FINAL=1)
	$(call ECO_PASS,5_2_late_trim,late_skew.tcl,5_2_useful_skew.odb,5_2_useful_skew,LATE_SKEW_MARGIN_NS=$(LATE_SKEW_MARGIN_NS))
	$(call ECO_PASS,5_2_useful_skew,late_hold.tcl,5_2_clock_func.odb,5_2_clock_func,LATE_HOLD_MODE=func)
	$(call ECO_PASS,5_2_clock_func,late_hold.tcl,5_2_route.odb,5_2_clock_shift,LATE_HOLD_MODE=shift)
	touch $@

# Filler cells, metal fill, final reports and the GDS
# Antenna diodes after the ECO, as a pass of its own on the late clock stage's result
# (flow/antenna_diodes.tcl), whose routing writes 5_2_route.odb again. It starts from a copy of
# that result; run again on its own result, it finds no net over the rule and changes nothing.
$(ANTENNA_STAMP): | $(LATE_CLOCK_STAMP)
	rm -f $(FLOW_STAMPS)/antenna.* $(FLOW_STAMPS)/finish.*
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_eco_done.odb
	$(call ECO_PASS,5_2_eco_done,antenna_diodes.tcl,5_2_route.odb,5_2_antenna)
	touch $@

$(FINISH_STAMP): | $(ANTENNA_STAMP)
	rm -f $(FLOW_STAMPS)/finish.*
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds
	touch $@

# CI: through global placement, then the constraints in every mode, macros and supplies
ci-place: $(GLOBAL_PLACE_STAMP)
	for mode in func shift flow; do \
	    CHECK_DB=$(GLOBAL_PLACE_ODB) CHECK_MODE=$$mode SDC=$(CURDIR)/constraints/ambriza_raw.sdc \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode || exit 1; \
	done

early: ci-place
	signoff run signoff/ambriza_raw.toml --early $(GLOBAL_PLACE_ODB) --out build/signoff-early

# Floorplan and scan targets on the placed database and the flow settings
CHECK_FLOORPLAN_DB ?= $(GLOBAL_PLACE_ODB)
check-floorplan: $(GLOBAL_PLACE_STAMP)
	CHECK_DB=$(CHECK_FLOORPLAN_DB) FLOORPLAN_REVISION=base FLOW_SETTINGS="$(FLOW_CONFIG)" \
	    $(OPENROAD_RUN) flow/check_floorplan.tcl

# The same check must fail on a known bad floorplan, and for each of its faults.
BAD_FLOORPLAN := tests/cases/bad_floorplan
check-floorplan-bad: $(GLOBAL_PLACE_STAMP)
	CHECK_DB=$(GLOBAL_PLACE_ODB) BAD_DB=$(FLOW_WORK)/bad_floorplan.odb \
	    $(OPENROAD_RUN) $(BAD_FLOORPLAN)/damage.tcl
	! CHECK_DB=$(FLOW_WORK)/bad_floorplan.odb FLOORPLAN_REVISION=base FLOORPLAN_BASE_DB=$(GLOBAL_PLACE_ODB) \
	    FLOW_SETTINGS="$(FLOW_CONFIG) $(BAD_FLOORPLAN)/settings.mk" \
	    $(OPENROAD_RUN) flow/check_floorplan.tcl > $(FLOW_WORK)/bad_floorplan.log 2>&1
	@cat $(FLOW_WORK)/bad_floorplan.log
	@for rule in $$(cat $(BAD_FLOORPLAN)/expected_failures); do \
	    grep -q "^FAIL $$rule:" $(FLOW_WORK)/bad_floorplan.log || { echo "bad floorplan: rule $$rule did not fail"; exit 1; }; \
	done
	@echo "bad floorplan: every expected rule failed"

# Antenna rule on the final GDS, with the SRAMs' own metal and gates, counting a driver or diode
# only from the metal that joins it (flow/antenna_strict.py). Sign-off's antenna check reads the
# routed database, where an SRAM is its abstract, so it stands in for that check on the nets
# across an SRAM's edge (signoff/pending, antenna_signoff). It takes over half an hour.
ANTENNA_STRICT_GDS ?= $(FINAL_GDS)
ANTENNA_STRICT_OUT ?= $(FLOW_WORK)/antenna_strict
antenna-strict:
	python3 flow/antenna_strict.py $(ANTENNA_STRICT_GDS) ambriza_raw $(ANTENNA_STRICT_OUT) --threads 4

# The same check must fail on a known bad layout, and say of each gate what expected_failures says.
BAD_ANTENNA := tests/cases/bad_antenna
BAD_ANTENNA_OUT := $(FLOW_WORK)/bad_antenna
antenna-strict-bad:
	mkdir -p $(BAD_ANTENNA_OUT)
	python3 $(BAD_ANTENNA)/layout.py $(BAD_ANTENNA_OUT)/bad.gds
	! python3 flow/antenna_strict.py $(BAD_ANTENNA_OUT)/bad.gds antenna_bad $(BAD_ANTENNA_OUT) --threads 2 > $(BAD_ANTENNA_OUT).log 2>&1
	@cat $(BAD_ANTENNA_OUT).log
	@grep -v '^#' $(BAD_ANTENNA)/expected_failures | while read -r verdict rule place; do \
	    if [ "$$verdict" = none ]; then \
	        if grep -qF "gate at $$place" $(BAD_ANTENNA_OUT)/summary.txt; then echo "bad antenna: a marker at $$place"; exit 1; fi; \
	    else \
	        grep -E "^$$verdict +$$rule " $(BAD_ANTENNA_OUT)/summary.txt | grep -qF "gate at $$place" || \
	            { echo "bad antenna: no $$verdict of $$rule at $$place"; exit 1; }; \
	    fi; \
	done
	@echo "bad antenna: every expected marker found"

# Picture of the placed layout
placed-png: $(PLACE_STAMP)
	openroad -no_init -exit <(printf 'read_db %s\nwrite_def %s\n' $(PLACE_ODB) $(FLOW_WORK)/placed.def)
	klayout -zz -rd def_file=$(FLOW_WORK)/placed.def -rd out_file=$(FLOW_WORK)/placed.png -rd width=2000 \
	    -r flow/layout_image.py

# Picture of the routed layout, from the GDS
routed-png: $(FINISH_STAMP)
	klayout -zz -rd gds_file=$(FINAL_GDS) -rd out_file=$(FLOW_WORK)/routed.png -rd width=2400 -r flow/routed_image.py

# Slack per clock and congestion of the placed design
report-place: $(PLACE_STAMP)
	REPORT_DB=$(PLACE_ODB) REPORT_DIR=$(FLOW_WORK)/place_reports SDC=$(CURDIR)/constraints/ambriza_raw.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place
	cat $(FLOW_WORK)/place_reports/slack.txt

# Clock arrivals per clock and corner against the tree's budgets at the slow corner
# (specification, "Clocking"), with the spread of the port registers around the mean
CLOCK_BUDGET = CLOCK_INSERTION_NS=3.0 CLOCK_SKEW_NS=0.30 SRAM_LEAD_NS=0.80 SRAM_LEAD_TOLERANCE_NS=0.10
CLOCK_REPORT = REPORT_DB=$(1) REPORT_DIR=$(FLOW_WORK)/$(2) REPORT_PARASITICS=$(3) $(CLOCK_BUDGET) \
    SDC=$(CURDIR)/constraints/ambriza_raw.sdc \
    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=$(2)
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/ambriza_raw/$(FLOW_VARIANT)

clock-report: $(CTS_STAMP)
	$(call CLOCK_REPORT,$(CTS_ODB),clock_report,global_routing)

# The same report must fail on a known bad tree, and for each of its faults.
BAD_CLOCK_TREE := tests/cases/bad_clock_tree
clock-report-bad: $(CTS_STAMP)
	CHECK_DB=$(CTS_ODB) BAD_DB=$(FLOW_WORK)/bad_clock_tree.odb \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(BAD_CLOCK_TREE)/damage.tcl RUN_LOG_NAME_STEM=bad_clock_tree
	! $(call CLOCK_REPORT,$(FLOW_WORK)/bad_clock_tree.odb,clock_report_bad,global_routing)
	@for rule in $$(cat $(BAD_CLOCK_TREE)/expected_failures); do \
	    grep -q "^FAIL $$rule:" $(FLOW_LOGS)/clock_report_bad.log || { echo "bad clock tree: $$rule did not fail"; exit 1; }; \
	done
	@echo "bad clock tree: every expected budget failed"

# On the routed design, with the flow's extraction of each corner, scaled as the clock trim and
# sign-off scale it (run 16's drop read 0.312 ns of clk_sample skew on the final report's
# unscaled extraction, and 0.348 ns on this one)
clock-report-final: $(FINISH_STAMP)
	EXTRACT_DB=6_final.odb EXTRACT_SPEF=6_final_corner \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=clock_report_final_extract
	REPORT_SPEF=$(FLOW_RESULTS)/6_final_corner $(call CLOCK_REPORT,$(FINAL_ODB),clock_report_final,corner_spef)

route-report: $(GLOBAL_ROUTE_STAMP)
	$(call CLOCK_REPORT,$(GLOBAL_ROUTE_ODB),route_report,global_routing)

check-routes: $(FINISH_STAMP)
	$(CHECK_ROUTES) $(CHECK_ROUTES_DB) $(FLOW_WORK)/check_routes.log

check-routes-bad: $(FINISH_STAMP)
	openroad -python -exit $(BAD_ROUTES)/damage.py $(CHECK_ROUTES_DB) $(FLOW_WORK)/bad_routes.odb
	! $(CHECK_ROUTES) $(FLOW_WORK)/bad_routes.odb $(FLOW_WORK)/bad_routes.log
	@for net in $$(cat $(BAD_ROUTES)/expected_failures); do \
	    grep -q "^FAIL open: $${net}[_:]" $(FLOW_WORK)/bad_routes.log || { echo "bad routes: $$net not reported open"; exit 1; }; \
	done
	@echo "bad routes: every damaged net reported open"
