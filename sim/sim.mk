# Scan shift and four-state reset simulations of the placed netlist, included by the top Makefile

SIM_WORK ?= $(CURDIR)/build/sim
SIM_DB ?= $(PLACE_ODB)
# The placed database is rebuilt first when its inputs have changed. SIM_PLACE= takes it as it is.
SIM_PLACE ?= $(PLACE_STAMP)

PDK_ROOT ?= /opt/pdk
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog
SIM_MACROS := $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
SIM_MACRO_CORES := $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SIM_COMPILE := iverilog -g2012 -DFUNCTIONAL

.PHONY: sim scan-shift scan-shift-bad four-state four-state-bad

sim: scan-shift scan-shift-bad four-state four-state-bad

# Netlist, cell models and compiled bench in folder $(1), with the design edit $(2), bench $(3)
define sim_build
	@test -f $(SIM_DB) || { echo "FAIL sim: no placed database at $(SIM_DB)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) sim/cell_models.py $(SIM_CELLS)/sg13g2_stdcell.v $(1)/sg13g2_cells.v
	SIM_DB=$(SIM_DB) SIM_NETLIST=$(1)/ambriza_raw.v SIM_EDIT=$(2) \
	    $(OPENROAD_RUN) sim/write_netlist.tcl > $(1)/netlist.log 2>&1 || { cat $(1)/netlist.log; exit 1; }
	$(SIM_COMPILE) -o $(1)/bench.vvp $(3) $(1)/ambriza_raw.v $(1)/sg13g2_cells.v $(SIM_CELLS)/sg13g2_udp.v \
	    $(SIM_MACROS) $(SIM_MACRO_CORES) > $(1)/compile.log 2>&1 || { grep -v 'sorry: ifnone' $(1)/compile.log; exit 1; }
endef

# Chains traced from the netlist in folder $(1)
define sim_trace
	$(PYTHON) sim/scan_chains.py $(1)/ambriza_raw.v --models $(SIM_CELLS)/sg13g2_stdcell.v $(SIM_MACROS) \
	    --out $(1) | tee $(1)/trace.log; test $${PIPESTATUS[0]} -eq 0
endef

SCAN_SHIFT_WORK := $(SIM_WORK)/scan_shift
SCAN_SHIFT_RUN = vvp -n $(1)/bench.vvp +lengths=$(1)/scan_lengths.hex +resets=$(1)/scan_resets.hex

scan-shift: | $(SIM_PLACE)
	$(call sim_build,$(SCAN_SHIFT_WORK),,sim/scan_shift_tb.sv)
	$(call sim_trace,$(SCAN_SHIFT_WORK))
	$(call SCAN_SHIFT_RUN,$(SCAN_SHIFT_WORK)) > $(SCAN_SHIFT_WORK)/run.log 2>&1; \
	    status=$$?; cat $(SCAN_SHIFT_WORK)/run.log; test $$status -eq 0
	grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_WORK)/run.log

# The first flop of chain 5 loses its scan enable: chain 5 and no other must fail.
SCAN_SHIFT_BAD := tests/cases/bad_scan_chain
SCAN_SHIFT_BAD_WORK := $(SIM_WORK)/scan_shift_bad
scan-shift-bad: | $(SIM_PLACE)
	$(call sim_build,$(SCAN_SHIFT_BAD_WORK),$(CURDIR)/$(SCAN_SHIFT_BAD)/edit.tcl,sim/scan_shift_tb.sv)
	$(call sim_trace,$(SCAN_SHIFT_BAD_WORK))
	! $(call SCAN_SHIFT_RUN,$(SCAN_SHIFT_BAD_WORK)) > $(SCAN_SHIFT_BAD_WORK)/run.log 2>&1
	@cat $(SCAN_SHIFT_BAD_WORK)/run.log
	grep -q '^SCAN SHIFT FAIL' $(SCAN_SHIFT_BAD_WORK)/run.log
	grep -q '^FAIL scan chain 5: scan_out is' $(SCAN_SHIFT_BAD_WORK)/run.log
	! grep '^FAIL' $(SCAN_SHIFT_BAD_WORK)/run.log | grep -v '^FAIL scan chain 5:'
	@echo "bad scan chain: chain 5 failed as expected"

FOUR_STATE_WORK := $(SIM_WORK)/four_state

four-state: | $(SIM_PLACE)
	$(call sim_build,$(FOUR_STATE_WORK),,sim/four_state_tb.sv)
	vvp -n $(FOUR_STATE_WORK)/bench.vvp > $(FOUR_STATE_WORK)/run.log 2>&1; \
	    status=$$?; cat $(FOUR_STATE_WORK)/run.log; test $$status -eq 0
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_WORK)/run.log

# The register behind gr_valid has no reset: gr_valid must be reported unknown after the resets.
FOUR_STATE_BAD := tests/cases/bad_reset
FOUR_STATE_BAD_WORK := $(SIM_WORK)/four_state_bad
four-state-bad: | $(SIM_PLACE)
	$(call sim_build,$(FOUR_STATE_BAD_WORK),$(CURDIR)/$(FOUR_STATE_BAD)/edit.tcl,sim/four_state_tb.sv)
	! vvp -n $(FOUR_STATE_BAD_WORK)/bench.vvp > $(FOUR_STATE_BAD_WORK)/run.log 2>&1
	@cat $(FOUR_STATE_BAD_WORK)/run.log
	grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_BAD_WORK)/run.log
	grep -q '^FAIL gr_valid is x at' $(FOUR_STATE_BAD_WORK)/run.log
	@echo "bad reset: gr_valid was unknown as expected"
