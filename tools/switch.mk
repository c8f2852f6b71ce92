POPPY ?= poppy
PNR ?= laypnr

.PHONY: switch-sdf switch-test switch-test-cases switch-reversal-probe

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
SWITCH_TIMEOUT ?= 300

# CORE CLOCK
# SWITCH_DESIGN is the design description of the layout under test. The bench
# runs the core clock at the period of its core_clk entry, and the reports
# turn core periods into ns with the same period. A missing file or entry
# stops make: the period is taken from nowhere else.
SWITCH_DESIGN ?= design.json
ifeq ($(origin SWITCH_CORE_PERIOD),command line)
$(error SWITCH_CORE_PERIOD is read from the core_clk entry of SWITCH_DESIGN; give SWITCH_DESIGN instead)
endif

define switch_period_script
import json, sys
name = sys.argv[1]
try:
    clocks = json.load(open(name))["clocks"]
    periods = [clock.get("period_ns") for clock in clocks if clock.get("port") == "core_clk"]
except Exception as error:
    sys.exit(f"{name}: no list of clocks to read ({error})")
if len(periods) != 1 or type(periods[0]) not in (int, float) or not periods[0] > 0:
    sys.exit(f"{name}: {len(periods)} core_clk entries with period_ns {periods}, not one positive period")
print(periods[0])
endef

# $(1) design description. Gives its core period or stops make.
switch_read_period = $(or $(strip \
  $(if $(filter 1,$(words $(1))),,$(error SWITCH_DESIGN is "$(1)", not one file)) \
  $(if $(wildcard $(1)),,$(error SWITCH_DESIGN $(1) does not exist)) \
  $(shell python3 -c '$(switch_period_script)' $(1))),$(error SWITCH_DESIGN $(1) gives no core_clk period))

# Read once, when first used, and at once when a run is asked for, so that a
# missing period stops make before the SDFs are written.
SWITCH_CORE_PERIOD = $(eval SWITCH_CORE_PERIOD := $(call switch_read_period,$(SWITCH_DESIGN)))$(SWITCH_CORE_PERIOD)
ifneq ($(filter-out switch-sdf,$(filter switch-%,$(MAKECMDGOALS))),)
SWITCH_CORE_PERIOD := $(SWITCH_CORE_PERIOD)
endif
switch_period_banner = echo "core period $(SWITCH_CORE_PERIOD) ns from the core_clk entry of $(SWITCH_DESIGN), so the \
  $(SWITCH_SWEEP_WINDOW)-clock refusal window is \
  $$(awk 'BEGIN { printf "%.3f", $(SWITCH_SWEEP_WINDOW) * $(SWITCH_CORE_PERIOD) }') ns"

# DELAY SELECTION
# Each corner's SDF holds min and max delays. The slow and typical corners run
# with the max delays and the fast corner with the min ones, so the runs reach
# both the slowest and the fastest paths of the layout.
SWITCH_MTM_SS ?= max
SWITCH_MTM_TT ?= max
SWITCH_MTM_FF ?= min
ifneq ($(SWITCH_MTM),)
$(error SWITCH_MTM is replaced by SWITCH_MTM_SS, SWITCH_MTM_TT and SWITCH_MTM_FF)
endif
$(foreach corner,$(SWITCH_CORNERS),$(if $(filter min max,$(SWITCH_MTM_$(corner))),,\
  $(error SWITCH_MTM_$(corner) is "$(SWITCH_MTM_$(corner))", not min or max)))

# $(1) corner, as a word or a shell variable. Gives its selection in the shell.
switch_mtm = $$(case $(1) in $(foreach corner,$(SWITCH_CORNERS),($(corner)) echo $(SWITCH_MTM_$(corner));;) esac)
switch_mtm_text = $$(echo "$(foreach corner,$(SWITCH_CORNERS),$(corner) $(SWITCH_MTM_$(corner)),)" | sed 's/,$$//') delays

# The placed design has no clock trees. Its core clock net is driven by one
# NAND2 and cannot run at the core period, so there the select is forced at
# the rate register instead of written through the configuration port.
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
# Each phase step of the half-rate sources is a run of its own, and at most
# SWITCH_JOBS runs go side by side with SWITCH_THREADS threads each.
SWITCH_STEPS ?= 16
SWITCH_JOBS ?= 4
SWITCH_THREADS ?= 2
SWITCH_MIN_PULSE ?= 3.2
SWITCH_STEP_LIST := $(shell seq 0 $$(($(SWITCH_STEPS) - 1)))

# Registers start from random values by seed: registers without reset would
# otherwise stay unknown, and the gates' pessimism carries that into slot
# state after reset. The leg synchronizers sample an asynchronous select, so
# timing-check violations are logged but leave the notifiers at rest.
# $(1) file list, $(2) SDF, $(3) phase step, $(4) more arguments, $(5) delay selection
switch_sim = timeout $(SWITCH_TIMEOUT) $(POPPY) sim -f $(1) --top switch_test_tb --seed $(SWITCH_SEED) \
  --threads $(SWITCH_THREADS) --build-threads $(SWITCH_THREADS) --timescale-override 1ns/1fs \
  -initreg random:$(SWITCH_SEED) +no_notifier -sdf $(5):switch_test_tb.dut=$(2) +select=$(SWITCH_SELECT) \
  +phase_step=$(3) +phase_steps=$(SWITCH_STEPS) +min_pulse=$(SWITCH_MIN_PULSE) \
  +core_period_ns=$(SWITCH_CORE_PERIOD) $(4)

# $(1) log, $(2) delay selection asked for. Sets sdf_line, and sdf_ok to 1
# when every cell and IOPATH of the SDF was applied without a parse error and
# with the selection asked for.
define switch_sdf_applied
sdf_line=$$(grep -m 1 '^\[sdf\]' $(1) 2>/dev/null); \
cells=$$(echo "$$sdf_line" | sed -nE 's/.*cells ([0-9]+)\/([0-9]+) matched.*/\1 \2/p'); \
paths=$$(echo "$$sdf_line" | sed -nE 's/.*IOPATH ([0-9]+) \(([0-9]+) applied\).*/\1 \2/p'); \
sdf_mtm=$$(echo "$$sdf_line" | sed -nE 's/^\[sdf\] [^ ]+ \((Min|Typ|Max), scope .*/\1/p' | tr A-Z a-z); \
sdf_ok=1; \
if [ -z "$$cells" ] || [ -z "$$paths" ] || [ "$${cells% *}" != "$${cells#* }" ] || \
   [ "$${paths% *}" != "$${paths#* }" ] || ! echo "$$sdf_line" | grep -q 'parse errors 0' || \
   [ "$$sdf_mtm" != "$(2)" ]; then sdf_ok=0; fi
endef

# $(1) log. Sets period_seen to the core period that the bench reported, and
# period_ok to 1 when it is the one asked for.
define switch_period_applied
period_seen=$$(sed -nE 's/^core clock period ([^ ]+) ns.*/\1/p' $(1) 2>/dev/null | head -n 1); \
period_ok=$$(awk -v seen="$$period_seen" -v asked=$(SWITCH_CORE_PERIOD) \
  'BEGIN { print (seen != "" && seen - asked < 1e-6 && asked - seen < 1e-6) ? 1 : 0 }')
endef

# $(1) line prefix, $(2) corner, $(3) logs of its phase steps. Prints the core
# period that the bench reported for the corner, and fails unless every log
# reports the one asked for.
define switch_periods
	{ seen=0; \
	  for log in $(3); do $(call switch_period_applied,$$log); seen=$$((seen + period_ok)); done; \
	  echo "$(1) $(2) core period $(SWITCH_CORE_PERIOD) ns, as the bench reported in $$seen of $(words $(3)) runs"; \
	  test "$$seen" -eq $(words $(3)); }
endef

# $(1) line prefix, $(2) corner, $(3) logs of its phase steps. Prints the
# selection that the simulator reported for the corner, and fails unless every
# log reports the one asked for.
define switch_delays
	{ asked=$(call switch_mtm,$(2)); \
	  seen=$$(cat $(3) 2>/dev/null | sed -nE 's/^\[sdf\] [^ ]+ \((Min|Typ|Max), scope .*/\1/p' | tr A-Z a-z | \
	    grep -cx "$$asked"); \
	  echo "$(1) $(2) delays $$asked, as the simulator reported in $$seen of $(words $(3)) runs"; \
	  test "$$seen" -eq $(words $(3)); }
endef

# $(1) netlist, $(2) SDF, $(3) run folder, $(4) phase step, $(5) more
# arguments, $(6) delay selection
define switch_run
	mkdir -p $(3); \
	rm -f $(3)/switch.log; \
	printf '%s\n' $(SWITCH_BENCH) $(1) $(SWITCH_MODELS) $(addprefix -v ,$(SWITCH_CELLS)) > $(3)/files.f; \
	start=$$(date +%s.%N); \
	$(call switch_sim,$(3)/files.f,$(2),$(4),$(5),$(6)) > $(3)/switch.log 2>&1; \
	status=$$?; \
	echo "$(3): $$(echo "$$(date +%s.%N) - $$start" | bc) s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "  timed out after $(SWITCH_TIMEOUT) s"; fi; \
	$(call switch_sdf_applied,$(3)/switch.log,$(6)); \
	if [ $$sdf_ok -ne 1 ]; then status=1; \
	  echo "  the SDF did not reach every cell with $(6) delays: $${sdf_line:-no annotation report}"; fi; \
	$(call switch_period_applied,$(3)/switch.log); \
	if [ $$period_ok -ne 1 ]; then status=1; \
	  echo "  the bench ran at a core period of $${period_seen:-no reported} ns, not $(SWITCH_CORE_PERIOD) ns"; fi; \
	pulses=$$(grep -cE '^SHORTEST mux [0-9]+\.[0-9]+ (high|low) u_slot[01]\.' $(3)/switch.log); \
	landings=$$(grep -cE '^COVERAGE slot [01] (full|half)-to-(full|half) full( [0-9]+){4} half( [0-9]+){4} miss [0-9.]+$$' \
	  $(3)/switch.log); \
	if [ "$$pulses" -ne 8 ] || [ "$$landings" -ne 4 ]; then \
	  status=1; echo "  the log holds $$pulses of 8 pulse results and $$landings of 4 coverage lines"; fi; \
	grep '^\[tchk\]' $(3)/switch.log | sed 's/^/  /'; \
	grep '^FAIL' $(3)/switch.log | head -n 6 | sed 's/^/  /'; \
	grep -E '^SHORTEST mux [0-9]' $(3)/switch.log | sort -g -k3,3 | head -n 1 | sed 's/^SHORTEST mux /  shortest /'; \
	grep -E '^SWITCH TEST' $(3)/switch.log | tail -n 1 | sed 's/^/  /'; \
	test $$status -eq 0 && test "$$(grep -E '^SWITCH TEST (PASS|FAIL)' $(3)/switch.log | tail -n 1)" = "SWITCH TEST PASS"
endef

# SUMMARY
# $(1) corner, $(2) logs of its phase steps. Prints the shortest pulse at the
# mux outputs, the delay selection, the shortest at each link register clock
# pin and the arrival coverage, and fails on a missing log or result, an empty
# bin or a log with another delay selection.
define switch_summary
	{ ok=1; \
	switch_sweep_line='{ at = $$0; sub(/^[^(]*/, "", at); printf "SWEEP %s %s %.4f ns %s at %s %s\n", corner, kind, $$3, $$4, $$5, at }'; \
	for log in $(2); do test -s $$log || { echo "SWEEP $(1) missing $$log"; ok=0; }; done; \
	best=$$(cat $(2) 2>/dev/null | grep -E '^SHORTEST mux [0-9]' | sort -g -k3,3 | head -n 1); \
	if [ -n "$$best" ]; then \
	  echo "$$best" | awk -v corner=$(1) -v kind=shortest "$$switch_sweep_line"; \
	else echo "SWEEP $(1) no result"; ok=0; fi; \
	cat $(2) 2>/dev/null | grep -E '^SWITCHING mux [0-9]' | sort -g -k3,3 | head -n 1 | \
	  awk -v corner=$(1) -v kind="while switching" "$$switch_sweep_line"; \
	for log in $(2); do grep -E '^SHORTEST mux [0-9]' $$log 2>/dev/null | sort -g -k3,3 | head -n 1; done | sort -g -k3,3 | \
	  awk -v steps=$(SWITCH_STEPS) 'NR == 1 { best = $$3 } $$3 == best { same++ } \
	    END { if (NR) printf "  %d of %d phase steps reach the shortest pulse\n", same, steps }'; \
	$(call switch_delays,SWEEP,$(1),$(2)) || ok=0; \
	$(call switch_periods,SWEEP,$(1),$(2)) || ok=0; \
	for slot in 0 1; do \
	  cat $(2) 2>/dev/null | grep -E "^SHORTEST link [0-9.]+ (high|low) u_slot$$slot\." | sort -g -k3,3 | head -n 1 | \
	    awk -v corner=$(1) -v kind="link shortest" "$$switch_sweep_line"; \
	done; \
	cat $(2) 2>/dev/null | awk -v corner=$(1) -v steps=$(SWITCH_STEPS) ' \
	  /^COVERAGE slot/ { \
	    key = $$3 " " $$4; runs[key]++; \
	    if ($$16 > miss[key]) miss[key] = $$16; \
	    for (bin = 0; bin < 8; bin++) { \
	      count = $$(bin < 4 ? 6 + bin : 7 + bin); total[key, bin] += count; \
	      if (runs[key] == 1 || count < fewest[key, bin]) fewest[key, bin] = count; } } \
	  END { \
	    printf "arrival coverage at %s, selects per bin over %d phase steps (fewest in one step)\n", corner, steps; \
	    printf "  %-4s  %-12s  %-38s  %-38s  %s\n", "slot", "switch", "full-rate leg bins", "half-rate leg bins", "miss (ns)"; \
	    status = 0; \
	    for (slot = 0; slot < 2; slot++) for (turn = 0; turn < 2; turn++) { \
	      direction = turn ? "half-to-full" : "full-to-half"; key = slot " " direction; \
	      full = ""; half = ""; \
	      for (bin = 0; bin < 4; bin++) { \
	        full = full sprintf("%5d (%d)", total[key, bin], fewest[key, bin]); \
	        half = half sprintf("%5d (%d)", total[key, bin + 4], fewest[key, bin + 4]); \
	        if (fewest[key, bin] < 1 || fewest[key, bin + 4] < 1) status = 1; } \
	      if (runs[key] != steps) status = 1; \
	      gsub("-", " ", direction); \
	      printf "  %-4s  %-12s  %-38s  %-38s  %.3f\n", slot, direction, full, half, miss[key]; } \
	    if (status) print "SWEEP " corner " arrival coverage incomplete"; \
	    exit status }' || ok=0; \
	test $$ok -eq 1; }
endef

switch_netlist = $(or $(SWITCH_NETLIST),$(SWITCH_DIR)/$(1)/$(DESIGN).v)
switch_logs = $(foreach step,$(SWITCH_STEP_LIST),$(1)/phase$(step)/switch.log)

# SWEEP
# One simulation per corner and phase step of the half-rate sources, a few
# side by side. The runs are targets of their own, so make keeps going past a
# failed run and groups the output of each.
SWITCH_RUNS := $(foreach corner,$(SWITCH_CORNERS),$(addprefix switch-run-$(corner)-,$(SWITCH_STEP_LIST)))
switch_corner = $(word 1,$(subst -, ,$*))
switch_step = $(word 2,$(subst -, ,$*))

.PHONY: $(SWITCH_RUNS)
$(SWITCH_RUNS): switch-run-%:
	@$(call switch_run,$(call switch_netlist,$(switch_corner)),$(SWITCH_DIR)/$(switch_corner)/$(DESIGN).sdf,$(SWITCH_DIR)/$(switch_corner)/phase$(switch_step),$(switch_step),,$(call switch_mtm,$(switch_corner)))

switch-test: $(SWITCH_SDFS) $(SWITCH_BENCH) $(SWITCH_CELLS)
	@$(switch_period_banner)
	@echo "select by $(SWITCH_SELECT), $(switch_mtm_text), seed $(SWITCH_SEED), $(SWITCH_STEPS) phase steps, $(SWITCH_JOBS) runs at a time"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SWITCH_JOBS) -Otarget $(SWITCH_RUNS); \
	status=$$?; \
	for corner in $(SWITCH_CORNERS); do \
	  $(call switch_summary,$$corner,$(call switch_logs,$(SWITCH_DIR)/$$corner)) || status=1; \
	done > $(SWITCH_DIR)/sweep.txt; \
	cat $(SWITCH_DIR)/sweep.txt; \
	overall=$$(grep -E '^SWEEP [A-Z]+ shortest ' $(SWITCH_DIR)/sweep.txt | sort -g -k4,4 | head -n 1 | \
	  sed -E 's/^SWEEP ([A-Z]+) shortest (.*) \((.*)\)$$/SWEEP ALL shortest \2 (\1, \3)/'); \
	echo "$${overall:-SWEEP ALL no result}"; \
	if [ "$$(grep -cE '^SWEEP [A-Z]+ shortest ' $(SWITCH_DIR)/sweep.txt)" -ne $(words $(SWITCH_CORNERS)) ] || \
	   grep -qE '^SWEEP [A-Z]+ (missing|no result|arrival coverage incomplete)' $(SWITCH_DIR)/sweep.txt || \
	   ! echo "$$overall" | awk -v bar=$(SWITCH_MIN_PULSE) '$$4 + 0 >= bar { found = 1 } END { exit !found }'; then \
	  status=1; fi; \
	echo "sweep of $(words $(SWITCH_RUNS)) runs took $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ]; then echo "switch test failed"; exit 1; fi; \
	echo "switch test passed at $(SWITCH_CORNERS)"

# BAD CASES
# The first case ties slot 0's full-rate leg on, so at half rate the output is
# the OR of both sources and its low pulses come out short wherever the
# half-rate edges fall inside a full-rate low phase. The whole sweep runs on it.
# The second plans every select for the middle of the full-rate cycle, so most
# arrival bins stay empty, and one phase step of it must be refused for that.
SWITCH_CASE := tests/cases/switch_full_leg_tied_on.sed
SWITCH_CASE_CORNER ?= TT
SWITCH_CASE_DIR := $(SWITCH_DIR)/cases/full_leg_tied_on
SWITCH_CASE_NETLIST = $(call switch_netlist,$(SWITCH_CASE_CORNER))
SWITCH_CASE_RUNS := $(addprefix switch-case-run-,$(SWITCH_STEP_LIST))
SWITCH_PLAN_CASE := tests/cases/switch_one_arrival_point.f
SWITCH_PLAN_DIR := $(SWITCH_DIR)/cases/one_arrival_point

.PHONY: $(SWITCH_CASE_RUNS)
$(SWITCH_CASE_RUNS): switch-case-run-%:
	@$(call switch_run,$(SWITCH_CASE_DIR)/netlist.v,$(SWITCH_DIR)/$(SWITCH_CASE_CORNER)/$(DESIGN).sdf,$(SWITCH_CASE_DIR)/phase$*,$*,,$(call switch_mtm,$(SWITCH_CASE_CORNER)))

switch-test-cases: $(SWITCH_DIR)/$(SWITCH_CASE_CORNER)/$(DESIGN).sdf $(SWITCH_BENCH) $(SWITCH_CELLS) $(SWITCH_CASE) \
  $(SWITCH_PLAN_CASE)
	@$(switch_period_banner)
	@mkdir -p $(SWITCH_CASE_DIR)
	@sed -f $(SWITCH_CASE) $(SWITCH_CASE_NETLIST) > $(SWITCH_CASE_DIR)/netlist.v
	@if cmp -s $(SWITCH_CASE_NETLIST) $(SWITCH_CASE_DIR)/netlist.v; then \
	  echo "$(SWITCH_CASE) changed nothing in $(SWITCH_CASE_NETLIST)"; exit 1; fi
	@$(MAKE) --no-print-directory -k -j $(SWITCH_JOBS) -Otarget $(SWITCH_CASE_RUNS); \
	status=$$?; \
	$(call switch_summary,$(SWITCH_CASE_CORNER),$(call switch_logs,$(SWITCH_CASE_DIR))) > $(SWITCH_CASE_DIR)/sweep.txt; \
	cat $(SWITCH_CASE_DIR)/sweep.txt; \
	if ! grep -qE '^SWEEP $(SWITCH_CASE_CORNER) core period [0-9.]+ ns, as the bench reported in $(SWITCH_STEPS) of $(SWITCH_STEPS) runs$$' \
	    $(SWITCH_CASE_DIR)/sweep.txt; then \
	  echo "the tied leg's runs did not all run at a core period of $(SWITCH_CORE_PERIOD) ns"; exit 1; \
	elif [ $$status -eq 0 ]; then \
	  echo "the tied leg was not refused"; exit 1; \
	elif cat $(call switch_logs,$(SWITCH_CASE_DIR)) 2>/dev/null | grep -qE \
	    '^FAIL switch_test: u_slot0\.u_clk_mux\.u_nand_out/Y low pulse of [0-9.]+ ns is under $(SWITCH_MIN_PULSE) ns' && \
	    awk -v bar=$(SWITCH_MIN_PULSE) '$$1 == "SWEEP" && $$3 == "shortest" && $$4 + 0 < bar { found = 1 } END { exit !found }' \
	      $(SWITCH_CASE_DIR)/sweep.txt; then \
	  echo "short pulses from the tied leg refused as expected"; \
	else \
	  echo "the tied leg was refused, but not for a short pulse at the mux output ($(SWITCH_CASE_DIR))"; \
	  exit 1; fi
	@if ( $(call switch_run,$(SWITCH_CASE_NETLIST),$(SWITCH_DIR)/$(SWITCH_CASE_CORNER)/$(DESIGN).sdf,$(SWITCH_PLAN_DIR),0,-f $(SWITCH_PLAN_CASE),$(call switch_mtm,$(SWITCH_CASE_CORNER))) ); then \
	  echo "the arrivals at one point were not refused"; exit 1; \
	elif ! { $(call switch_period_applied,$(SWITCH_PLAN_DIR)/switch.log); [ $$period_ok -eq 1 ]; }; then \
	  echo "the arrivals at one point ran at a core period of $${period_seen:-no reported} ns, not $(SWITCH_CORE_PERIOD) ns"; \
	  exit 1; \
	elif grep -qE '^FAIL switch_test: slot [01] (full to half|half to full): no select landed ' $(SWITCH_PLAN_DIR)/switch.log && \
	    [ "$$(grep -cE '^slot [01]: [0-9]+ switches, longest' $(SWITCH_PLAN_DIR)/switch.log)" -eq 2 ]; then \
	  echo "arrivals at one point refused for empty bins as expected"; \
	else \
	  echo "the arrivals at one point were refused, but not for empty bins after every switch ($(SWITCH_PLAN_DIR)/switch.log)"; \
	  exit 1; fi

# REVERSAL PROBE
# Each slot writes RATE_FULL back at whole core periods up to 40 ns after a
# rate change, then as the rule allows, in every phase step. Short pulses
# inside the window are the finding and leave the target passing. A short
# pulse under the rule, a failed run or an incomplete log fails it. It runs
# at SS unless SWITCH_CORNERS is given, and is not part of sign-off.
SWITCH_PROBE_CORNERS = $(if $(filter file,$(origin SWITCH_CORNERS)),SS,$(SWITCH_CORNERS))
SWITCH_PROBE_DIR = $(SWITCH_DIR)/reversal

# Run by xargs as sh -c, with the run folder, corner and phase step as $0 to $2.
define switch_probe_run
mkdir -p $$0/phase$$2; \
started=$$(date +%s.%N); \
$(call switch_sim,$$0/files.f,$(SWITCH_DIR)/$$1/$(DESIGN).sdf,$$2,+reversal_probe,$(call switch_mtm,$$1)) \
  > $$0/phase$$2/probe.log 2>&1; \
echo $$? $$(echo "$$(date +%s.%N) - $$started" | bc) > $$0/phase$$2/exit
endef

# $(1) corner, $(2) run folder, $(3) phase step. Prints the step's line and
# fails on a run that did not finish, an SDF that missed cells, a missing
# result or a short pulse under the rule.
define switch_probe_step
	{ log=$(2)/probe.log; problem=""; \
	  read code seconds 2>/dev/null < $(2)/exit || code=none; \
	  if [ "$$code" = 124 ]; then problem="timed out after $(SWITCH_TIMEOUT) s"; \
	  elif [ "$$code" != 0 ]; then problem="exit $$code"; fi; \
	  $(call switch_sdf_applied,$$log,$(call switch_mtm,$(1))); \
	  if [ -z "$$problem" ] && [ $$sdf_ok -ne 1 ]; then problem="the SDF did not reach every cell with $(call switch_mtm,$(1)) delays"; fi; \
	  $(call switch_period_applied,$$log); \
	  if [ -z "$$problem" ] && [ $$period_ok -ne 1 ]; then \
	    problem="the bench ran at a core period of $${period_seen:-no reported} ns, not $(SWITCH_CORE_PERIOD) ns"; fi; \
	  touch $$log; \
	  awk -v corner=$(1) -v step=$(3) -v bar=$(SWITCH_MIN_PULSE) -v problem="$$problem" -v seconds="$$seconds" ' \
	    /^phase step / { phase = $$9 } \
	    /^PROBE window [0-9]/ { window = $$3; level = $$4; pin = $$5; delay = $$6 } \
	    /^PROBE window short / { short = $$4; reversals = $$6 } \
	    /^PROBE rule [0-9]/ { rule = $$3 } \
	    /^PROBE rule short / { rule_short = $$4 } \
	    /^PROBE reversals / { done = $$3; planned = $$5 } \
	    /^FAIL / { failures++ } \
	    /^REVERSAL PROBE (PASS|FAIL)/ { verdict = $$3 } \
	    END { \
	      if (problem == "" && (phase == "" || window == "" || short == "" || rule == "" || rule_short == "" || \
	          done == "" || done != planned || verdict == "")) problem = "log incomplete"; \
	      if (problem == "" && (rule + 0 < bar || rule_short > 0)) problem = "pulse under " bar " ns under the rule"; \
	      if (problem == "" && verdict != "PASS") problem = failures + 0 " errors in the bench"; \
	      if (window == "") printf "%s step %s: no result", corner, step; \
	      else printf "%s step %s, half-rate edge %.3f ns after the full-rate one: window %.4f ns %s at %s, delay %s ns, %d of %d reversals under %s ns; rule %.4f ns; %.0f s", \
	        corner, step, phase, window, level, pin, delay, short, reversals, bar, rule, seconds; \
	      if (problem != "") printf "; FAILED: %s", problem; \
	      printf "\n"; \
	      exit (problem != "") }' $$log; }
endef

# $(1) corner, $(2) logs of its phase steps
define switch_probe_summary
	awk -v corner=$(1) -v bar=$(SWITCH_MIN_PULSE) -v steps=$(SWITCH_STEPS) ' \
	  /^phase step / { step = $$3 } \
	  /^PROBE window [0-9]/ && (window == "" || $$3 + 0 < window + 0) { \
	    window = $$3; window_at = sprintf("step %s, %s at %s, delay %s ns", step, $$4, $$5, $$6) } \
	  /^PROBE window short / && $$4 > 0 { short_steps++ } \
	  /^PROBE rule [0-9]/ && (rule == "" || $$3 + 0 < rule + 0) { rule = $$3; rule_at = sprintf("step %s, %s at %s", step, $$4, $$5) } \
	  END { \
	    if (window == "" || rule == "") { printf "REVERSAL %s no result\n", corner; exit 1 } \
	    printf "REVERSAL %s window shortest %.4f ns (%s), pulses under %s ns in %d of %d phase steps; rule shortest %.4f ns (%s)\n", \
	      corner, window, window_at, bar, short_steps, steps, rule, rule_at }' $(2)
endef

switch-reversal-probe: $(foreach corner,$(SWITCH_PROBE_CORNERS),$(SWITCH_DIR)/$(corner)/$(DESIGN).sdf) $(SWITCH_BENCH) \
  $(SWITCH_CELLS)
	@$(switch_period_banner)
	@echo "reversal probe at $(SWITCH_PROBE_CORNERS), select by $(SWITCH_SELECT), $(switch_mtm_text), seed $(SWITCH_SEED), $(SWITCH_STEPS) phase steps, $(SWITCH_JOBS) runs at a time"
	@start=$$(date +%s); \
	for corner in $(SWITCH_PROBE_CORNERS); do \
	  dir=$(SWITCH_PROBE_DIR)/$$corner; \
	  mkdir -p $$dir; \
	  printf '%s\n' $(SWITCH_BENCH) $(call switch_netlist,$$corner) $(SWITCH_MODELS) $(addprefix -v ,$(SWITCH_CELLS)) > $$dir/files.f; \
	  rm -rf $(addprefix $$dir/phase,$(SWITCH_STEP_LIST)); \
	  echo $(SWITCH_STEP_LIST) | tr ' ' '\n' | xargs -P $(SWITCH_JOBS) -n 1 sh -c '$(switch_probe_run)' $$dir $$corner; \
	done; \
	status=0; \
	for corner in $(SWITCH_PROBE_CORNERS); do \
	  for step in $(SWITCH_STEP_LIST); do \
	    $(call switch_probe_step,$$corner,$(SWITCH_PROBE_DIR)/$$corner/phase$$step,$$step) || status=1; \
	  done; \
	  $(call switch_probe_summary,$$corner,$(foreach step,$(SWITCH_STEP_LIST),$(SWITCH_PROBE_DIR)/$$corner/phase$(step)/probe.log)) || status=1; \
	  $(call switch_delays,REVERSAL,$$corner,$(foreach step,$(SWITCH_STEP_LIST),$(SWITCH_PROBE_DIR)/$$corner/phase$(step)/probe.log)) || status=1; \
	  $(call switch_periods,REVERSAL,$$corner,$(foreach step,$(SWITCH_STEP_LIST),$(SWITCH_PROBE_DIR)/$$corner/phase$(step)/probe.log)) || status=1; \
	done > $(SWITCH_PROBE_DIR)/probe.txt; \
	cat $(SWITCH_PROBE_DIR)/probe.txt; \
	echo "reversal probe of $(words $(foreach corner,$(SWITCH_PROBE_CORNERS),$(SWITCH_STEP_LIST))) runs took $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ]; then echo "reversal probe failed"; exit 1; fi; \
	echo "reversal probe complete at $(SWITCH_PROBE_CORNERS)"

# REVERSAL SWEEP
# Each slot makes an accepted rate change in both orders and writes RATE_FULL
# back at every whole core period from the first the port allows to
# SWITCH_SWEEP_LAST, in every phase step and corner. A pulse under the bar, an
# unknown at a mux output, a missing trial or an unparsed result line fails it.
# Where the netlist shows RATE_SWITCHING, every reversal inside the 64 core
# clocks must be answered SLVERR and every later one OKAY. Release 1.0 has no
# RATE_SWITCHING and must answer every reversal OKAY.
SWITCH_SWEEP_LAST ?= 68
SWITCH_SWEEP_WINDOW := 64
SWITCH_SWEEP_DIR = $(SWITCH_DIR)/reversal_sweep
SWITCH_SWEEP_CASE_DIR = $(SWITCH_DIR)/cases/reversal_unrefused

# Run by xargs as sh -c, with the run folder, corner and phase step as $0 to $2.
define switch_sweep_run
mkdir -p $$0/phase$$2; \
started=$$(date +%s.%N); \
$(call switch_sim,$$0/files.f,$(SWITCH_DIR)/$$1/$(DESIGN).sdf,$$2,+reversal_sweep +sweep_last=$(SWITCH_SWEEP_LAST),$(call switch_mtm,$$1)) \
  > $$0/phase$$2/sweep.log 2>&1; \
echo $$? $$(echo "$$(date +%s.%N) - $$started" | bc) > $$0/phase$$2/exit
endef

# Fields of a TRIAL line: slot $3, order $4, offset $6, answer $7, window $8,
# mux high and low $10 and $11, test mux high and low $13 and $14, unknowns $16.
switch_trial_awk = \
  function width(text) { return text == "none" ? 1e9 : text + 0 } \
  function level(field) { return field == 10 || field == 13 ? "high" : "low" } \
  function pin(field) { return field < 12 ? "mux" : "test mux" }
switch_trial_line := ^TRIAL slot [01] (full-to-half|half-to-full) offset [0-9]+ (OKAY|SLVERR) (inside|after) mux ([0-9]+\.[0-9]+|none) ([0-9]+\.[0-9]+|none) test ([0-9]+\.[0-9]+|none) ([0-9]+\.[0-9]+|none) unknowns [0-9]+$$

# $(1) corner, $(2) run folder, $(3) phase step. Prints the step's line. Exits
# 2 on a run that did not finish, an SDF that missed cells, a missing or
# unparsed line or a bench error other than a pulse or an answer, and 1 on a
# miss in a trial: a short pulse, an unknown or a wrong answer.
define switch_sweep_step
	{ log=$(2)/sweep.log; problem=""; \
	  read code seconds 2>/dev/null < $(2)/exit || code=none; \
	  if [ "$$code" = 124 ]; then problem="timed out after $(SWITCH_TIMEOUT) s"; \
	  elif [ "$$code" != 0 ]; then problem="exit $$code"; fi; \
	  $(call switch_sdf_applied,$$log,$(call switch_mtm,$(1))); \
	  if [ -z "$$problem" ] && [ $$sdf_ok -ne 1 ]; then problem="the SDF did not reach every cell with $(call switch_mtm,$(1)) delays"; fi; \
	  $(call switch_period_applied,$$log); \
	  if [ -z "$$problem" ] && [ $$period_ok -ne 1 ]; then \
	    problem="the bench ran at a core period of $${period_seen:-no reported} ns, not $(SWITCH_CORE_PERIOD) ns"; fi; \
	  touch $$log; \
	  awk -v corner=$(1) -v step=$(3) -v bar=$(SWITCH_MIN_PULSE) -v window=$(SWITCH_SWEEP_WINDOW) \
	      -v problem="$$problem" -v seconds="$$seconds" '$(switch_trial_awk) \
	    BEGIN { best = 1e9 } \
	    /^phase step / { phase = $$9 } \
	    /^SWEEP refusal (present|absent)$$/ { refusal = $$3; next } \
	    /^SWEEP slot [01] offsets [0-9]+ to [0-9]+$$/ { planned += 2 * ($$7 - $$5 + 1); last[$$3] = $$7; next } \
	    /^SWEEP (outside ([0-9]+\.[0-9]+|none)|trials [0-9]+ of [0-9]+)$$/ { next } \
	    /^REVERSAL SWEEP (PASS|FAIL \([0-9]+ errors\))$$/ { verdict = $$3; next } \
	    /$(switch_trial_line)/ { \
	      trials++; \
	      if (($$6 <= window) != ($$8 == "inside")) unparsed++; \
	      if ($$6 == window + 1) first_after++; \
	      miss = $$16 > 0; \
	      if (refusal == "present" && ($$8 == "inside") != ($$7 == "SLVERR")) miss = 1; \
	      if (refusal != "present" && $$7 != "OKAY") miss = 1; \
	      for (field = 10; field <= 14; field++) { \
	        if (field == 12) continue; \
	        if (width($$field) < bar) miss = 1; \
	        if (width($$field) < best) { \
	          best = width($$field); \
	          best_at = sprintf("%s ns %s at %s, slot %s %s offset %s", $$field, level(field), pin(field), $$3, $$4, $$6) } } \
	      misses += miss; \
	      next } \
	    /^FAIL switch_test: slot [01] [a-z-]+ offset [0-9]+: .*(pulse of [0-9.]+ ns at .* is under|unknowns at the mux outputs|the reversal was answered)/ { next } \
	    /^FAIL switch_test: .* outside a reversal is under / { misses++; next } \
	    /^FAIL / { failures++; next } \
	    /^(SWEEP|TRIAL|REVERSAL)/ { unparsed++ } \
	    END { \
	      if (problem == "" && unparsed) problem = unparsed " unparsed lines"; \
	      if (problem == "" && (phase == "" || refusal == "" || verdict == "" || planned == 0 || trials != planned)) \
	        problem = "log incomplete"; \
	      if (problem == "" && (last[0] <= window || last[1] <= window || first_after != 4)) problem = "no trial past the window"; \
	      if (problem == "" && failures) problem = failures " bench errors other than pulses and answers"; \
	      if (problem == "" && verdict == "PASS" && misses) problem = "the bench passed a miss"; \
	      if (problem == "" && verdict != "PASS" && !misses) problem = "the bench failed without a miss"; \
	      printf "%s step %s, half-rate edge %s ns after the full-rate one: %d of %d trials, refusal %s, shortest %s, %d misses; %.0f s", \
	        corner, step, phase, trials, planned, (refusal == "" ? "unknown" : refusal), (best < 1e8 ? best_at : "none"), misses, seconds; \
	      if (problem != "") printf "; FAILED: %s", problem; \
	      else if (misses) printf "; FAILED"; \
	      printf "\n"; \
	      exit (problem != "" ? 2 : misses ? 1 : 0) }' $$log; }
endef

# $(1) corner, $(2) logs of its phase steps, $(3) wall time. Prints the
# shortest pulse with the trials that gave it, the offsets with a pulse under
# the bar and the answers inside and after the window.
define switch_sweep_summary
	awk -v corner=$(1) -v bar=$(SWITCH_MIN_PULSE) -v window=$(SWITCH_SWEEP_WINDOW) -v period=$(SWITCH_CORE_PERIOD) \
	    -v seconds=$(3) '$(switch_trial_awk) \
	  BEGIN { best = 1e9 } \
	  FNR == 1 { step = FILENAME; sub(/\/sweep\.log$$/, "", step); sub(/.*\/phase/, "", step) } \
	  /^SWEEP refusal / { refusal[$$3]++ } \
	  /$(switch_trial_line)/ { \
	    trials++; \
	    if ($$8 == "inside") { inside++; refused += $$7 == "SLVERR" } else { after++; accepted += $$7 == "OKAY" } \
	    if ($$6 == window + 1) { first_after++; first_accepted += $$7 == "OKAY" } \
	    unknowns += $$16; \
	    for (field = 10; field <= 14; field++) { \
	      if (field == 12) continue; \
	      value = width($$field); \
	      if (value < bar) { \
	        short[step " " $$3 " " $$4 " " $$6] = 1; \
	        if (low == "" || $$6 + 0 < low) low = $$6 + 0; \
	        if ($$6 + 0 > high) high = $$6 + 0 } \
	      where = sprintf("step %s, slot %s %s offset %s, %s at %s", step, $$3, $$4, $$6, level(field), pin(field)); \
	      if (value < best) { best = value; at = where; same = 1 } \
	      else if (value == best) { if (same < 4) at = at "; " where; same++ } } } \
	  END { \
	    if (!trials) { printf "SWEEP %s no result\n", corner; exit 1 } \
	    shorts = 0; for (key in short) shorts++; \
	    printf "SWEEP %s shortest %.4f ns (%s%s)\n", corner, best, at, (same > 4 ? sprintf("; %d trials in all", same) : ""); \
	    printf "  %d trials in %d s, %d unknowns, %d trials with a pulse under %s ns%s\n", trials, seconds, unknowns, shorts, bar, \
	      shorts ? sprintf(" at offsets %d to %d (%.3f to %.3f ns)", low, high, low * period, high * period) : ""; \
	    printf "  refusal %s: inside the window %d of %d answered SLVERR, after it %d of %d OKAY, first after it %d of %d OKAY\n", \
	      (refusal["present"] && !refusal["absent"] ? "present" : refusal["absent"] && !refusal["present"] ? "absent" : "mixed"), \
	      refused, inside, accepted, after, first_accepted, first_after }' $(2)
endef

# $(1) folder. Runs the corners in turn and the steps of each side by side,
# checks every step and writes sweep.txt. Leaves status 0 on a pass, 1 on
# misses alone and 2 on a problem.
define switch_sweep
	status=0; \
	for corner in $(SWITCH_CORNERS); do \
	  dir=$(1)/$$corner; \
	  mkdir -p $$dir; \
	  printf '%s\n' $(SWITCH_BENCH) $(call switch_netlist,$$corner) $(SWITCH_MODELS) $(addprefix -v ,$(SWITCH_CELLS)) > $$dir/files.f; \
	  rm -rf $$dir/seconds $(addprefix $$dir/phase,$(SWITCH_STEP_LIST)); \
	  started=$$(date +%s); \
	  echo $(SWITCH_STEP_LIST) | tr ' ' '\n' | xargs -P $(SWITCH_JOBS) -n 1 sh -c '$(switch_sweep_run)' $$dir $$corner; \
	  echo $$(($$(date +%s) - started)) > $$dir/seconds; \
	done; \
	for corner in $(SWITCH_CORNERS); do \
	  for step in $(SWITCH_STEP_LIST); do \
	    $(call switch_sweep_step,$$corner,$(1)/$$corner/phase$$step,$$step); \
	    code=$$?; if [ $$code -gt $$status ]; then status=$$code; fi; \
	  done; \
	  $(call switch_sweep_summary,$$corner,$(foreach step,$(SWITCH_STEP_LIST),$(1)/$$corner/phase$(step)/sweep.log),$$(cat $(1)/$$corner/seconds)) || status=2; \
	  $(call switch_delays,SWEEP,$$corner,$(foreach step,$(SWITCH_STEP_LIST),$(1)/$$corner/phase$(step)/sweep.log)) || status=2; \
	  $(call switch_periods,SWEEP,$$corner,$(foreach step,$(SWITCH_STEP_LIST),$(1)/$$corner/phase$(step)/sweep.log)) || status=2; \
	done > $(1)/sweep.txt; \
	cat $(1)/sweep.txt
endef

switch_sweep_banner = echo "reversal sweep at $(SWITCH_CORNERS), offsets up to $(SWITCH_SWEEP_LAST) core periods, select by $(SWITCH_SELECT), $(switch_mtm_text), seed $(SWITCH_SEED), $(SWITCH_STEPS) phase steps, $(SWITCH_JOBS) runs at a time"

.PHONY: switch-reversal-sweep switch-reversal-sweep-cases
switch-reversal-sweep: $(SWITCH_SDFS) $(SWITCH_BENCH) $(SWITCH_CELLS)
	@$(switch_period_banner)
	@$(switch_sweep_banner)
	@start=$$(date +%s); \
	$(call switch_sweep,$(SWITCH_SWEEP_DIR)); \
	echo "reversal sweep of $(words $(SWITCH_CORNERS)) corners took $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ]; then echo "reversal sweep failed"; exit 1; fi; \
	echo "reversal sweep passed at $(SWITCH_CORNERS)"

# RELEASE 1.0 CASE
# Release 1.0 accepts every reversal, so the same sweep on its netlist must
# fail with short pulses at every corner and for no other reason.
switch-reversal-sweep-cases: $(SWITCH_SDFS) $(SWITCH_BENCH) $(SWITCH_CELLS)
	@$(switch_period_banner)
	@$(switch_sweep_banner)
	@start=$$(date +%s); \
	$(call switch_sweep,$(SWITCH_SWEEP_CASE_DIR)); \
	echo "reversal sweep of $(words $(SWITCH_CORNERS)) corners took $$(($$(date +%s) - start)) s"; \
	short=$$(awk -v bar=$(SWITCH_MIN_PULSE) '$$1 == "SWEEP" && $$3 == "shortest" && $$4 + 0 < bar' \
	  $(SWITCH_SWEEP_CASE_DIR)/sweep.txt | wc -l); \
	absent=$$(grep -cE '^  refusal absent: inside the window 0 of [0-9]+ answered SLVERR, after it ([0-9]+) of \1 OKAY' \
	  $(SWITCH_SWEEP_CASE_DIR)/sweep.txt); \
	if [ $$status -eq 0 ]; then \
	  echo "the reversals were not refused"; exit 1; \
	elif [ $$status -ne 1 ]; then \
	  echo "the sweep failed for a problem in a run, not for its trials alone"; exit 1; \
	elif [ $$short -ne $(words $(SWITCH_CORNERS)) ] || [ $$absent -ne $(words $(SWITCH_CORNERS)) ]; then \
	  echo "pulses under $(SWITCH_MIN_PULSE) ns at $$short and every reversal accepted at $$absent of $(words $(SWITCH_CORNERS)) corners"; \
	  exit 1; fi; \
	echo "short pulses from reversals refused as expected at $(SWITCH_CORNERS)"

# STOPPED SOURCE
# Each slot switches to half rate, and its half-rate source stops right after
# the half leg's first stage has taken the request. Past the window the bench
# reads STATUS, writes RATE_FULL back to full rate and lets the source run
# again, and a refused change back is made again once RATE_SWITCHING falls.
# RATE_SWITCHING must read 1 and the change back must be answered SLVERR while
# the half leg is off, and no pulse at a mux output may be under the bar. A
# stop that misses the first stage, a run that did not finish, an SDF that
# missed cells, an unparsed line or a missing case fails it.
SWITCH_STOP_DIR = $(SWITCH_DIR)/stopped_source
SWITCH_STOP_CASE_DIR = $(SWITCH_DIR)/cases/stopped_source_accepted

# Run by xargs as sh -c, with the run folder, corner and phase step as $0 to $2.
define switch_stop_run
mkdir -p $$0/phase$$2; \
started=$$(date +%s.%N); \
$(call switch_sim,$$0/files.f,$(SWITCH_DIR)/$$1/$(DESIGN).sdf,$$2,+stopped_source,$(call switch_mtm,$$1)) \
  > $$0/phase$$2/stop.log 2>&1; \
echo $$? $$(echo "$$(date +%s.%N) - $$started" | bc) > $$0/phase$$2/exit
endef

# Fields of a STOPPED line: slot $3, stop $5, RATE_SWITCHING and RATE_IS_FULL
# at the poll $7 and $9, change back $11, legs when RATE_SWITCHING fell after
# the restart $13, second change back $15, mux high and low $17 and $18, test
# mux high and low $20 and $21, unknowns $23, longest time with both legs on
# $25.
switch_stop_awk = \
  function width(text) { return text == "none" ? 1e9 : text + 0 } \
  function level(field) { return field == 17 || field == 20 ? "high" : "low" } \
  function pin(field) { return field < 19 ? "mux" : "test mux" } \
  function shortest_field(    field, pick) { \
    pick = 17; \
    for (field = 17; field <= 21; field++) if (field != 19 && width($$field) < width($$pick)) pick = field; \
    return pick } \
  function missed() { \
    return $$7 != "1" || $$11 != "SLVERR" || $$13 != "half" || $$15 != "OKAY" || $$23 > 0 || \
      width($$(shortest_field())) < bar }
switch_stop_line := ^STOPPED slot [01] stop (held|missed) switching [01x] full [01x] back (OKAY|SLVERR|DECERR|[01xz]{2}) fell (half|early|never|none) retry (OKAY|SLVERR|DECERR|[01xz]{2}|none) mux ([0-9]+\.[0-9]+|none) ([0-9]+\.[0-9]+|none) test ([0-9]+\.[0-9]+|none) ([0-9]+\.[0-9]+|none) unknowns [0-9]+ both [0-9]+\.[0-9]+$$

# $(1) corner, $(2) run folder, $(3) phase step. Prints the step's line. Exits
# 2 on a problem with the run, and 1 on a miss in a case: an answer or a
# RATE_SWITCHING value other than the bar's, a short pulse or an unknown.
define switch_stop_step
	{ log=$(2)/stop.log; problem=""; \
	  read code seconds 2>/dev/null < $(2)/exit || code=none; \
	  if [ "$$code" = 124 ]; then problem="timed out after $(SWITCH_TIMEOUT) s"; \
	  elif [ "$$code" != 0 ]; then problem="exit $$code"; fi; \
	  $(call switch_sdf_applied,$$log,$(call switch_mtm,$(1))); \
	  if [ -z "$$problem" ] && [ $$sdf_ok -ne 1 ]; then problem="the SDF did not reach every cell with $(call switch_mtm,$(1)) delays"; fi; \
	  $(call switch_period_applied,$$log); \
	  if [ -z "$$problem" ] && [ $$period_ok -ne 1 ]; then \
	    problem="the bench ran at a core period of $${period_seen:-no reported} ns, not $(SWITCH_CORE_PERIOD) ns"; fi; \
	  touch $$log; \
	  awk -v corner=$(1) -v step=$(3) -v bar=$(SWITCH_MIN_PULSE) -v problem="$$problem" -v seconds="$$seconds" \
	      '$(switch_stop_awk) \
	    /^phase step / { phase = $$9 } \
	    /^STOPPED (outside ([0-9]+\.[0-9]+|none)|cases [0-9]+ of [0-9]+)$$/ { if ($$2 == "cases") cases = $$3 " " $$5; next } \
	    /^STOPPED SOURCE (PASS|FAIL \([0-9]+ errors\))$$/ { verdict = $$3; next } \
	    /$(switch_stop_line)/ { \
	      seen[$$3]++; \
	      if ($$5 != "held") missed_stop = missed_stop " " $$3; \
	      if (($$11 == "SLVERR") != ($$13 != "none") || ($$13 == "none") != ($$15 == "none")) unparsed++; \
	      field = shortest_field(); \
	      answer = $$11 ($$15 == "none" ? "" : " then " $$15 " after RATE_SWITCHING fell"); \
	      text[$$3] = sprintf("slot %s %s, %s, %s %s at %s", $$3, ($$7 == "1" ? "switching" : "not switching"), answer, \
	        (width($$field) < 1e8 ? sprintf("%.4f ns", width($$field)) : "no pulse"), level(field), pin(field)); \
	      if (missed()) misses++; \
	      next } \
	    /^FAIL switch_test: slot [01] stopped source: (RATE_SWITCHING reads [01x] past the window|the change back was answered|RATE_SWITCHING never fell|RATE_SWITCHING fell with|the change back after RATE_SWITCHING fell was answered|(high|low) pulse of [0-9.]+ ns at .* is under|[0-9]+ unknowns at the mux outputs)/ { next } \
	    /^FAIL switch_test: .* outside a reversal (is under|at [0-9.]+ ns$$)/ { misses++; next } \
	    /^FAIL / { failures++; next } \
	    /^STOPPED/ { unparsed++ } \
	    END { \
	      if (problem == "" && unparsed) problem = unparsed " unparsed lines"; \
	      if (problem == "" && (phase == "" || verdict == "" || cases != "2 2" || seen[0] != 1 || seen[1] != 1)) \
	        problem = "log incomplete"; \
	      if (problem == "" && missed_stop != "") problem = "the stop missed the first stage in slot" missed_stop; \
	      if (problem == "" && failures) problem = failures " bench errors other than answers and pulses"; \
	      if (problem == "" && verdict == "PASS" && misses) problem = "the bench passed a miss"; \
	      if (problem == "" && verdict != "PASS" && !misses) problem = "the bench failed without a miss"; \
	      printf "%s step %s, half-rate edge %s ns after the full-rate one: %s; %s; %d misses; %.0f s", corner, step, phase, \
	        (0 in text ? text[0] : "slot 0 no result"), (1 in text ? text[1] : "slot 1 no result"), misses, seconds; \
	      if (problem != "") printf "; FAILED: %s", problem; \
	      else if (misses) printf "; FAILED"; \
	      printf "\n"; \
	      exit (problem != "" ? 2 : misses ? 1 : 0) }' $$log; }
endef

# $(1) corner, $(2) logs of its phase steps. Prints a line a slot with the
# number of steps whose change back was refused, whose STATUS read
# RATE_SWITCHING, whose second change back was accepted and whose case gave a
# pulse under the bar, and the shortest pulse, then the steps with a pulse
# under the bar.
define switch_stop_summary
	awk -v corner=$(1) -v bar=$(SWITCH_MIN_PULSE) -v steps=$(SWITCH_STEPS) '$(switch_stop_awk) \
	  FNR == 1 { step = FILENAME; sub(/\/stop\.log$$/, "", step); sub(/.*\/phase/, "", step) } \
	  /$(switch_stop_line)/ { \
	    slot = $$3; cases[slot]++; \
	    refused[slot] += $$11 == "SLVERR"; \
	    switching[slot] += $$7 == "1"; \
	    retried[slot] += $$15 == "OKAY"; \
	    both[slot] += $$25 > 0; \
	    field = shortest_field(); \
	    if (width($$field) < bar) { short[slot]++; short_steps[slot] = short_steps[slot] " " step } \
	    if (!(slot in best) || width($$field) < best[slot]) { \
	      best[slot] = width($$field); best_at[slot] = sprintf("%s at %s, step %s", level(field), pin(field), step) } } \
	  END { \
	    status = 0; \
	    for (slot = 0; slot < 2; slot++) { \
	      if (cases[slot] != steps) status = 1; \
	      printf "STOP %s slot %d refused %d switching %d retried %d short %d of %d shortest %s %s\n", corner, slot, \
	        refused[slot], switching[slot], retried[slot], short[slot], cases[slot] + 0, \
	        (slot in best && best[slot] < 1e8 ? sprintf("%.4f", best[slot]) : "none"), \
	        (slot in best_at ? "(" best_at[slot] ")" : ""); \
	      printf "  both legs on in %d of %d steps; pulses under %s ns in steps%s\n", both[slot], cases[slot] + 0, bar, \
	        short[slot] ? short_steps[slot] : " none" } \
	    if (status) print "STOP " corner " cases missing"; \
	    exit status }' $(2)
endef

# $(1) folder. Runs the corners in turn and the steps of each side by side,
# checks every step and writes stop.txt. Leaves status 0 on a pass, 1 on
# misses alone and 2 on a problem.
define switch_stop
	status=0; \
	for corner in $(SWITCH_CORNERS); do \
	  dir=$(1)/$$corner; \
	  mkdir -p $$dir; \
	  printf '%s\n' $(SWITCH_BENCH) $(call switch_netlist,$$corner) $(SWITCH_MODELS) $(addprefix -v ,$(SWITCH_CELLS)) > $$dir/files.f; \
	  rm -rf $(addprefix $$dir/phase,$(SWITCH_STEP_LIST)); \
	  echo $(SWITCH_STEP_LIST) | tr ' ' '\n' | xargs -P $(SWITCH_JOBS) -n 1 sh -c '$(switch_stop_run)' $$dir $$corner; \
	done; \
	for corner in $(SWITCH_CORNERS); do \
	  for step in $(SWITCH_STEP_LIST); do \
	    $(call switch_stop_step,$$corner,$(1)/$$corner/phase$$step,$$step); \
	    code=$$?; if [ $$code -gt $$status ]; then status=$$code; fi; \
	  done; \
	  $(call switch_stop_summary,$$corner,$(foreach step,$(SWITCH_STEP_LIST),$(1)/$$corner/phase$(step)/stop.log)) || status=2; \
	  $(call switch_delays,STOP,$$corner,$(foreach step,$(SWITCH_STEP_LIST),$(1)/$$corner/phase$(step)/stop.log)) || status=2; \
	  $(call switch_periods,STOP,$$corner,$(foreach step,$(SWITCH_STEP_LIST),$(1)/$$corner/phase$(step)/stop.log)) || status=2; \
	done > $(1)/stop.txt; \
	cat $(1)/stop.txt
endef

switch_stop_banner = echo "stopped half-rate source at $(SWITCH_CORNERS), select by $(SWITCH_SELECT), $(switch_mtm_text), seed $(SWITCH_SEED), $(SWITCH_STEPS) phase steps, $(SWITCH_JOBS) runs at a time"

.PHONY: switch-stopped-source switch-stopped-source-cases
switch-stopped-source: $(SWITCH_SDFS) $(SWITCH_BENCH) $(SWITCH_CELLS)
	@$(switch_period_banner)
	@$(switch_stop_banner)
	@start=$$(date +%s); \
	$(call switch_stop,$(SWITCH_STOP_DIR)); \
	echo "stopped source runs at $(SWITCH_CORNERS) took $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ]; then echo "stopped source test failed"; exit 1; fi; \
	echo "stopped source test passed at $(SWITCH_CORNERS)"

# RELEASE 1.1 CASE
# Release 1.1 ends the switch after 64 clocks while the half leg is still off,
# so on its netlist every change back is accepted with RATE_SWITCHING at 0,
# and the restarted half leg beside the full-rate one gives short pulses in
# some phase steps. The target passes only when every corner fails that way
# in both slots and for no other reason.
switch-stopped-source-cases: $(SWITCH_SDFS) $(SWITCH_BENCH) $(SWITCH_CELLS)
	@$(switch_period_banner)
	@$(switch_stop_banner)
	@start=$$(date +%s); \
	$(call switch_stop,$(SWITCH_STOP_CASE_DIR)); \
	echo "stopped source runs at $(SWITCH_CORNERS) took $$(($$(date +%s) - start)) s"; \
	expected=$$(awk -v steps=$(SWITCH_STEPS) '$$1 == "STOP" && $$3 == "slot" && $$5 == "refused" && $$6 == 0 && \
	    $$8 == 0 && $$12 > 0 && $$14 == steps' $(SWITCH_STOP_CASE_DIR)/stop.txt | wc -l); \
	if [ $$status -eq 0 ]; then \
	  echo "the stopped source was not refused"; exit 1; \
	elif [ $$status -ne 1 ]; then \
	  echo "the runs failed for a problem, not for their cases alone"; exit 1; \
	elif [ $$expected -ne $$((2 * $(words $(SWITCH_CORNERS)))) ]; then \
	  echo "every change back accepted with pulses under $(SWITCH_MIN_PULSE) ns in $$expected of $$((2 * $(words $(SWITCH_CORNERS)))) slots and corners"; \
	  exit 1; fi; \
	echo "accepted changes back and short pulses refused as expected at $(SWITCH_CORNERS)"
