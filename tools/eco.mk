# RATE SWITCH ECO
# Synthesis of the patched copy, with the release's own script run from the
# copy's folder, and the ECO stage in the router on release 1.0's database.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).synth.v

# The stamp hashes the patched RTL and constraints alone, so a change of the
# bench patch does not synthesize again.
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/patched FORCE
	$(call write_stamp,$(sort $(wildcard $(ECO_SRC)/rtl/* $(ECO_SRC)/constraints/*)) tools/synth.tcl tools/eco.mk,$(shell gatesyn --version 2>/dev/null))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the patched $(DESIGN) into $(ECO_SYNTH_DIR)"
	@cd $(ECO_SRC) && gatesyn $(abspath $(SYNTH_TOOLS)/synth.tcl) $(abspath $(ECO_SYNTH_DIR)) \
	  > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cells.txt

# update_netlist is the router's own command for a functional change.
$(ECO_PNR)/stamp: $(ECO_NETLIST) tools/eco_netlist.tcl

$(ECO_PNR)/final.odb: $(ECO_PNR)/stamp | $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_PNR)/reports $(ECO_PNR)/logs
	RESULTS_DIR=$(ECO_PNR) REPORTS_DIR=$(ECO_PNR)/reports LOG_DIR=$(ECO_PNR)/logs \
	  ECO_START=$(PNR_DIR)/final.odb ECO_CHAINS=$(REPORTS_DIR)/scan_chains.rpt \
	  ECO_NETLIST=$(ECO_NETLIST) ECO_NETLIST_HOOK=tools/eco_netlist.tcl \
	  $(PNR_RUN) -log $(ECO_PNR)/logs/eco.log flow/eco_rate_switch.tcl
