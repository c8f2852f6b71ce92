POPPY ?= poppy

.PHONY: scan-sim scan-sim-cases sim-x-cases

# SCAN SHIFT SIMULATION
SCAN_NETLIST ?= $(PNR_DIR)/6_detail_place.v
SCAN_CHAINS ?= $(REPORTS_DIR)/scan_chains.rpt
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
SCAN_SIM_SEED ?= 1
SCAN_SIM_TIMEOUT ?= 900
SCAN_SIM_BENCH := tests/netlist/scan_shift_tb.sv
SCAN_SIM_SDF := tests/netlist/scan_flop_delay.sdf
SCAN_SIM_MODELS := models/fakeram_256x64.sv models/fakeram7_128x64.sv
SCAN_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS := $(wildcard $(SCAN_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v) $(SCAN_KIT_CELLS)/empty.v
SCAN_SIM_CELLS := $(foreach vt,$(VT_TAGS),$(SCAN_SIM_DIR)/cells/asap7_$(vt).v)

# The kit models the RVT cells only. The other thresholds have the same
# functions, so each gets a renamed copy, kept in the build folder.
$(SCAN_SIM_DIR)/cells/asap7_%.v: $(SCAN_KIT_MODELS)
	@mkdir -p $(@D)
	@cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Zero-delay clock trees can let a flop see its neighbour's new value in
# the same edge, so the SDF gives every scan flop 50 ps from clock to output
# and nothing else, and the run checks that all of them took it. The flop
# count comes from the netlist, the expected lengths from the chain report.
# $(1) netlist, $(2) run folder
define scan_shift_run
	mkdir -p $(2); \
	printf '%s\n' $(SCAN_SIM_BENCH) $(1) $(SCAN_SIM_MODELS) $(addprefix -v ,$(SCAN_SIM_CELLS)) > $(2)/files.f; \
	flops=$$(grep -cE '^ *SDF[A-Za-z0-9_]* ' $(1)); \
	start=$$(date +%s.%N); \
	timeout $(SCAN_SIM_TIMEOUT) $(POPPY) sim -f $(2)/files.f --top scan_shift_tb --seed $(SCAN_SIM_SEED) \
	  --threads 2 --build-threads 2 -notimingchecks -sdf scan_shift_tb.dut=$(SCAN_SIM_SDF) \
	  +chains=$(SCAN_CHAINS) +scan_flops=$$flops +seed=$(SCAN_SIM_SEED) > $(2)/shift.log 2>&1; \
	status=$$?; \
	echo "$(1): $$(echo "$$(date +%s.%N) - $$start" | bc) s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "timed out after $(SCAN_SIM_TIMEOUT) s"; fi; \
	grep -q "IOPATH [0-9]* ($$flops applied)" $(2)/shift.log || { status=1; echo "the SDF did not reach all $$flops scan flops"; }; \
	grep -E '^(scan flops|chain|shifted|SCAN|ERROR)' $(2)/shift.log | head -n 40; \
	test $$status -eq 0 && test "$$(grep -E '^SCAN (PASS|FAIL)$$' $(2)/shift.log | tail -n 1)" = "SCAN PASS"
endef

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_BENCH) $(SCAN_SIM_SDF) $(SCAN_SIM_CELLS)
	@$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_SIM_DIR)/shift)

# The case feeds one AXI skid flop from scan_in[3], which cuts the chain that
# holds it. Which chain that is depends on the placement, so any chain that
# no longer carries its pattern is the expected refusal.
SCAN_SIM_CASE := tests/cases/scan_chain_cut_at_skid_flop.sed
SCAN_SIM_CASE_DIR := $(SCAN_SIM_DIR)/cases/chain_cut

scan-sim-cases: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_BENCH) $(SCAN_SIM_SDF) $(SCAN_SIM_CELLS) $(SCAN_SIM_CASE)
	@mkdir -p $(SCAN_SIM_CASE_DIR)
	@sed -f $(SCAN_SIM_CASE) $(SCAN_NETLIST) > $(SCAN_SIM_CASE_DIR)/netlist.v
	@if cmp -s $(SCAN_NETLIST) $(SCAN_SIM_CASE_DIR)/netlist.v; then \
	  echo "$(SCAN_SIM_CASE) changed nothing in $(SCAN_NETLIST)"; exit 1; fi
	@if ( $(call scan_shift_run,$(SCAN_SIM_CASE_DIR)/netlist.v,$(SCAN_SIM_CASE_DIR)) ); then \
	  echo "the broken chain was not refused"; exit 1; \
	elif grep -q "^SCAN FAIL" $(SCAN_SIM_CASE_DIR)/shift.log && \
	    grep -qE "ERROR: .*chain [0-7]: .*(pattern arrives|expected)" $(SCAN_SIM_CASE_DIR)/shift.log; then \
	  echo "broken chain refused as expected"; \
	else \
	  echo "the broken chain was refused, but not for a chain's pattern"; exit 1; fi

# FOUR-STATE CHECKS, BAD CASES
# Each case drops one reset from a copy of an RTL file, and sim-x must then
# report the port that the register drives as unknown on the core clock.
# A case is given as name:file:port, its script is tests/cases/sim_x_NAME.sed.
SIM_X_CASES := int_status_no_reset:rtl/sdhc_regs.sv:cfg_irq \
  arvalid_no_reset:rtl/sdhc_axi_master.sv:m_axi_arvalid \
  rsp_valid_no_reset:rtl/sdhc_regs.sv:cfg_rsp_valid
SIM_X_CASE_SEDS := tests/cases
SIM_X_CASES_DIR := $(BUILD)/sim_x_cases

sim_x_case_field = $(word $(2),$(subst :, ,$(1)))

# $(1) name, $(2) RTL file, $(3) port
define sim_x_case
	dir=$(SIM_X_CASES_DIR)/$(1); script=$(SIM_X_CASE_SEDS)/sim_x_$(1).sed; copy=$$dir/rtl/$(notdir $(2)); \
	mkdir -p $$dir/rtl; \
	if ! sed -f $$script $(2) > $$copy; then \
	  echo "$(1): $$script could not be applied to $(2)"; failed=$$((failed + 1)); \
	elif cmp -s $(2) $$copy; then \
	  echo "$(1): $$script changed nothing in $(2)"; failed=$$((failed + 1)); \
	elif $(MAKE) --no-print-directory sim-x SIM_DIR=$$dir \
	    SIM_RTL="$(patsubst $(2),$(SIM_X_CASES_DIR)/$(1)/rtl/$(notdir $(2)),$(SIM_RTL))" > $$dir/make.log 2>&1; then \
	  echo "$(1): the register without reset was not refused"; failed=$$((failed + 1)); \
	elif grep -qE "ERROR unknown control output on core clock:( [a-z0-9_]+)* $(3)( |$$)" $$dir/x/unknowns.log; then \
	  echo "$(1): unknown $(3) refused as expected"; \
	else \
	  echo "$(1): sim-x failed, but not on an unknown $(3) ($$dir/x/unknowns.log)"; failed=$$((failed + 1)); \
	fi;
endef

sim-x-cases: $(foreach case,$(SIM_X_CASES),$(SIM_X_CASE_SEDS)/sim_x_$(call sim_x_case_field,$(case),1).sed \
    $(call sim_x_case_field,$(case),2))
	@failed=0; \
	$(foreach case,$(SIM_X_CASES),$(call sim_x_case,$(call sim_x_case_field,$(case),1),$(call sim_x_case_field,$(case),2),$(call sim_x_case_field,$(case),3))) \
	test $$failed -eq 0
