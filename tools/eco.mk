# ECO RELEASES
# Synthesis of each release's patched copy, with the release's own script run
# from the copy's folder, and the ECO stage in the router on the start layout.
# The stamp hashes the patched RTL and constraints alone, so a change of a
# bench patch does not synthesize again.

# $(1) release
define eco_steps
$(ECO_DIR_$(1))/synth/inputs.sha256: $(ECO_DIR_$(1))/src/patched FORCE
	$$(call write_stamp,$$(sort $$(wildcard $(ECO_DIR_$(1))/src/rtl/* $(ECO_DIR_$(1))/src/constraints/*)) tools/synth.tcl tools/eco.mk,$$(shell gatesyn --version 2>/dev/null))

$(ECO_DIR_$(1))/synth/$(DESIGN).synth.v: $(ECO_DIR_$(1))/synth/inputs.sha256
	@echo "synthesis of the patched $(DESIGN) into $(ECO_DIR_$(1))/synth"
	@cd $(ECO_DIR_$(1))/src && gatesyn $$(abspath $$(SYNTH_TOOLS)/synth.tcl) $$(abspath $(ECO_DIR_$(1))/synth) \
	  > $$(abspath $(ECO_DIR_$(1))/synth)/synth.log 2>&1 || { tail -40 $(ECO_DIR_$(1))/synth/synth.log; exit 1; }
	@cat $(ECO_DIR_$(1))/synth/cells.txt

# update_netlist is the router's own command for a functional change.
$(ECO_DIR_$(1))/pnr/stamp: $(ECO_DIR_$(1))/synth/$(DESIGN).synth.v tools/eco_netlist.tcl

$(ECO_DIR_$(1))/pnr/final.odb: $(ECO_DIR_$(1))/pnr/stamp | $(ECO_START_$(1))/final.odb
	@mkdir -p $(ECO_DIR_$(1))/pnr/reports $(ECO_DIR_$(1))/pnr/logs
	RESULTS_DIR=$(ECO_DIR_$(1))/pnr REPORTS_DIR=$(ECO_DIR_$(1))/pnr/reports LOG_DIR=$(ECO_DIR_$(1))/pnr/logs \
	  SDC_FILE=$(ECO_DIR_$(1))/src/$(FLOW_SDC) ECO_START_SDC=$(ECO_START_SDC_$(1)) ECO_START=$(ECO_START_$(1))/final.odb \
	  ECO_CHAINS=$(ECO_START_$(1))/reports/scan_chains.rpt ECO_NETLIST=$(ECO_DIR_$(1))/synth/$(DESIGN).synth.v \
	  ECO_NETLIST_HOOK=tools/eco_netlist.tcl ECO_PATCHES="$(ECO_PATCHES_$(1))" \
	  $$(PNR_RUN) -log $(ECO_DIR_$(1))/pnr/logs/eco.log flow/eco.tcl
endef

$(foreach release,$(ECO_RELEASES),$(eval $(call eco_steps,$(release))))
