POPPY ?= poppy
PNR ?= laypnr

.PHONY: switch-sdf switch-test switch-test-cases

# INPUTS
# Give the routed layout as SWITCH_DEF and one SPEF per corner as
# SWITCH_SPEF_SS, _TT and _FF. A corner without SPEF takes wires estimated
# from placement. The netlist is written from SWITCH_DEF with the delays,
# unless SWITCH_NETLIST names another.
SWITCH_DIR ?= $(BUILD)/switch
SWITCH_DEF ?= $(PNR_DIR)/6_detail_place.def
SWITCH_NETLIST ?=
SWITCH_SPEF_SS ?=
SWITCH_SPEF_TT ?=
SWITCH_SPEF_FF ?=
SWITCH_CORNERS ?= SS TT FF
SWITCH_SEED ?= 1
SWITCH_MTM ?= max
SWITCH_TIMEOUT ?= 900

# The placed design has no clock trees. Its core clock net is driven by one
# NAND2 and cannot run at 0.938 ns, so there the select is forced at the rate
# register instead of written through the configuration port.
SWITCH_SELECT ?= $(if $(filter %/6_detail_place.def,$(SWITCH_DEF)),force,register)

SWITCH_BENCH := tests/netlist/switch_test_tb.sv
SWITCH_MODELS := models/fakeram_256x64.sv models/fakeram7_128x64.sv
SWITCH_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SWITCH_KIT_MODELS := $(wildcard $(SWITCH_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v) $(SWITCH_KIT_CELLS)/empty.v
SWITCH_CELLS := $(SWITCH_KIT_MODELS) $(foreach vt,$(filter-out R,$(VT_TAGS)),$(SWITCH_DIR)/cells/asap7_$(vt).v)
SWITCH_SDFS := $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_DIR)/$(corner)/$(DESIGN).sdf)

# CELL MODELS
# The kit models the RVT cells only. The other thresholds get renamed copies
# in the build folder, without the table primitives that the RVT files define.
$(SWITCH_DIR)/cells/asap7_%.v: $(SWITCH_KIT_MODELS)
	@mkdir -p $(@D)
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# DELAYS
# One session of the router per corner. The SRAMs have a typical view only,
# which serves every corner. The layout is an input here, never rebuilt: the
# stamp holds the sums of the files, and a missing one stops the run.
define switch_sdf_rule
$(SWITCH_DIR)/$(1)/inputs.sha256: FORCE
	@for file in $(SWITCH_DEF) $(SWITCH_SPEF_$(1)); do \
	  test -s $$$$file || { echo "missing $$$$file"; exit 1; }; done
	$$(call write_stamp,$(SWITCH_DEF) $(SWITCH_SPEF_$(1)) scripts/write_switch_sdf.tcl,$$(subst _SS_,_$(1)_,$$(LIB_FILES)))

$(SWITCH_DIR)/$(1)/$(DESIGN).sdf: $(SWITCH_DIR)/$(1)/inputs.sha256
	@echo "writing $$@"
	@start=$$$$(date +%s.%N); \
	SWITCH_LIB_FILES="$$(subst _SS_,_$(1)_,$$(LIB_FILES))" SWITCH_DEF=$(SWITCH_DEF) SWITCH_SPEF="$(SWITCH_SPEF_$(1))" \
	  SWITCH_SDF=$$@.new SWITCH_VERILOG=$$(@D)/$(DESIGN).v.new \
	  $$(PNR) -threads 2 -no_splash -exit -log $$(@D)/sdf.log scripts/write_switch_sdf.tcl > /dev/null 2>&1; \
	status=$$$$?; \
	echo "  $$$$(echo "$$$$(date +%s.%N) - $$$$start" | bc) s, exit $$$$status"; \
	if [ $$$$status -ne 0 ] || grep -q '^\[ERROR' $$(@D)/sdf.log || [ ! -s $$@.new ] || [ ! -s $$(@D)/$(DESIGN).v.new ]; then \
	  grep -m 5 '^\[ERROR' $$(@D)/sdf.log; rm -f $$@.new $$(@D)/$(DESIGN).v.new; exit 1; fi; \
	mv $$(@D)/$(DESIGN).v.new $$(@D)/$(DESIGN).v; \
	mv $$@.new $$@
endef
$(foreach corner,$(SWITCH_CORNERS),$(eval $(call switch_sdf_rule,$(corner))))

switch-sdf: $(SWITCH_SDFS)

# SIMULATION
# Registers start from random values by seed: registers without reset would
# otherwise stay unknown, and the gates' pessimism carries that into slot
# state after reset. The leg synchronizers sample an asynchronous select, so
# timing-check violations are logged but leave the notifiers at rest.
# $(1) netlist, $(2) SDF, $(3) run folder
define switch_run
	mkdir -p $(3); \
	printf '%s\n' $(SWITCH_BENCH) $(1) $(SWITCH_MODELS) $(addprefix -v ,$(SWITCH_CELLS)) > $(3)/files.f; \
	start=$$(date +%s.%N); \
	timeout $(SWITCH_TIMEOUT) $(POPPY) sim -f $(3)/files.f --top switch_test_tb --seed $(SWITCH_SEED) \
	  --threads 2 --build-threads 2 --timescale-override 1ns/1fs -initreg random:$(SWITCH_SEED) +no_notifier \
	  -sdf $(SWITCH_MTM):switch_test_tb.dut=$(2) +select=$(SWITCH_SELECT) +seed=$(SWITCH_SEED) \
	  > $(3)/switch.log 2>&1; \
	status=$$?; \
	echo "$(3): $$(echo "$$(date +%s.%N) - $$start" | bc) s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "timed out after $(SWITCH_TIMEOUT) s"; fi; \
	sdf_line=$$(grep -m 1 '^\[sdf\]' $(3)/switch.log); \
	cells=$$(echo "$$sdf_line" | sed -nE 's/.*cells ([0-9]+)\/([0-9]+) matched.*/\1 \2/p'); \
	paths=$$(echo "$$sdf_line" | sed -nE 's/.*IOPATH ([0-9]+) \(([0-9]+) applied\).*/\1 \2/p'); \
	if [ -z "$$cells" ] || [ -z "$$paths" ] || [ "$${cells% *}" != "$${cells#* }" ] || \
	   [ "$${paths% *}" != "$${paths#* }" ] || ! echo "$$sdf_line" | grep -q 'parse errors 0'; then \
	  status=1; echo "the SDF did not reach every cell: $${sdf_line:-no annotation report}"; fi; \
	grep '^\[tchk\]' $(3)/switch.log | sed 's/^/  /'; \
	grep '^FAIL' $(3)/switch.log | head -n 6 | sed 's/^/  /'; \
	grep -E '^(u_slot|slot [01]:|SWITCH TEST)' $(3)/switch.log | sed 's/^/  /'; \
	test $$status -eq 0 && test "$$(grep -E '^SWITCH TEST (PASS|FAIL)' $(3)/switch.log | tail -n 1)" = "SWITCH TEST PASS"
endef

switch_netlist = $(or $(SWITCH_NETLIST),$(SWITCH_DIR)/$(1)/$(DESIGN).v)

switch-test: $(SWITCH_SDFS) $(SWITCH_BENCH) $(SWITCH_CELLS)
	@echo "select by $(SWITCH_SELECT), $(SWITCH_MTM) delays, seed $(SWITCH_SEED)"
	@failed=""; \
	for corner in $(SWITCH_CORNERS); do \
	  echo "== $$corner"; \
	  ( $(call switch_run,$(call switch_netlist,$$corner),$(SWITCH_DIR)/$$corner/$(DESIGN).sdf,$(SWITCH_DIR)/$$corner) ) \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "switch test failed at:$$failed"; exit 1; fi; \
	echo "switch test passed at $(SWITCH_CORNERS)"

# BAD CASE
# The case ties slot 0's full-rate leg on, so at half rate the output is the
# OR of both sources and its low pulses must come out short.
SWITCH_CASE := tests/cases/switch_full_leg_tied_on.sed
SWITCH_CASE_CORNER ?= TT
SWITCH_CASE_DIR := $(SWITCH_DIR)/cases/full_leg_tied_on
SWITCH_CASE_NETLIST = $(call switch_netlist,$(SWITCH_CASE_CORNER))

switch-test-cases: $(SWITCH_DIR)/$(SWITCH_CASE_CORNER)/$(DESIGN).sdf $(SWITCH_BENCH) $(SWITCH_CELLS) $(SWITCH_CASE)
	@mkdir -p $(SWITCH_CASE_DIR)
	@sed -f $(SWITCH_CASE) $(SWITCH_CASE_NETLIST) > $(SWITCH_CASE_DIR)/netlist.v
	@if cmp -s $(SWITCH_CASE_NETLIST) $(SWITCH_CASE_DIR)/netlist.v; then \
	  echo "$(SWITCH_CASE) changed nothing in $(SWITCH_CASE_NETLIST)"; exit 1; fi
	@if ( $(call switch_run,$(SWITCH_CASE_DIR)/netlist.v,$(SWITCH_DIR)/$(SWITCH_CASE_CORNER)/$(DESIGN).sdf,$(SWITCH_CASE_DIR)) ); then \
	  echo "the tied leg was not refused"; exit 1; \
	elif grep -qE '^FAIL switch_test: u_slot0\.u_clk_mux\.u_nand_out/Y low pulse of [0-9.]+ ns is under 3\.2 ns' \
	    $(SWITCH_CASE_DIR)/switch.log; then \
	  echo "short pulses from the tied leg refused as expected"; \
	else \
	  echo "the tied leg was refused, but not for a short pulse at the mux output ($(SWITCH_CASE_DIR)/switch.log)"; \
	  exit 1; fi
