POPPY ?= poppy

.PHONY: reset-test reset-test-cases

# LAYOUTS
# The bench runs a routed netlist of release 1.6 and, as its bad case, one of
# release 1.2. RESET_GRADE=fast takes the fast grade's layouts, stage and
# design description instead. Each layout's delays are written by the switch
# rules into its own switch folder, and are reused from there.
RESET_GRADE ?=
reset_fast = $(filter fast,$(RESET_GRADE))
RESET_LAYOUT ?= $(BUILD)/$(if $(reset_fast),fast_1_6,r1_6)_spares/pnr
RESET_VIEWS ?= $(BUILD)/$(if $(reset_fast),fast_1_6,r1_6)_spares/views
RESET_SWITCH_DIR ?= $(BUILD)/$(if $(reset_fast),fast_1_6,r1_6)_spares/switch
RESET_STAGE ?= .u_link_release.stage_q._DFF_PN0_ *
RESET_CASE_LAYOUT ?= $(BUILD)/$(if $(reset_fast),fast,eco_1_2)/pnr
RESET_CASE_VIEWS ?= $(BUILD)/$(if $(reset_fast),fast,eco_1_2)/views
RESET_CASE_SWITCH_DIR ?= $(BUILD)/$(if $(reset_fast),fast,eco_1_2)/switch
RESET_CORNERS ?= SS TT FF
RESET_CASE_CORNER ?= SS
RESET_DIR ?= $(BUILD)/reset_test$(if $(reset_fast),_fast)

# CORE CLOCK
# The period is read from the core_clk entry of the design description with
# the switch rules' reader, once, when a recipe first needs it. A missing
# file or entry stops make before any run.
RESET_DESIGN ?= $(if $(reset_fast),eco/design_fast.json,design.json)
RESET_CORE_PERIOD = $(eval RESET_CORE_PERIOD := $(call switch_read_period,$(RESET_DESIGN)))$(RESET_CORE_PERIOD)

# SWEEP
# Offsets of the assertion per core cycle and per word cycle. The running
# clock takes every pair, and the stopped clock every word offset with each
# restart of the bench.
RESET_CORE_STEPS ?= 16
RESET_WORD_STEPS ?= 8
RESET_SEED ?= 1
RESET_JOBS ?= 3
RESET_THREADS ?= 1
RESET_TIMEOUT ?= 600

RESET_BENCH := tests/netlist/reset_test_tb.sv

# $(1) switch folder, $(2) layout folder, $(3) views folder
reset_switch_vars = SWITCH_DIR=$(1) SWITCH_DEF=$(2)/final.def SWITCH_NETLIST=$(2)/final.v \
  SWITCH_SPEF_SS=$(3)/$(DESIGN)_ss.spef SWITCH_SPEF_TT=$(3)/$(DESIGN)_tt.spef SWITCH_SPEF_FF=$(3)/$(DESIGN)_ff.spef
reset_cells = $(SWITCH_KIT_MODELS) $(foreach vt,$(filter-out R,$(VT_TAGS)),$(1)/cells/asap7_$(vt).v)

# $(1) switch folder, $(2) layout folder, $(3) views folder, $(4) corners.
# Writes the missing SDFs and cell models through the switch rules.
define reset_delays
	$(MAKE) --no-print-directory $(foreach corner,$(4),$(1)/$(corner)/$(DESIGN).sdf) \
	  $(filter $(1)/%,$(call reset_cells,$(1))) $(call reset_switch_vars,$(1),$(2),$(3)) SWITCH_CORNERS="$(4)"
endef

# RUNS
# Registers start from random values by seed, and timing-check violations are
# logged while the notifiers rest, because the synchronizers sample
# asynchronous edges by design.
# $(1) run folder, $(2) netlist, $(3) switch folder, $(4) corner. Writes the
# file list and prints the run's folder, SDF and delay selection.
define reset_prepare
	mkdir -p $(1); \
	rm -f $(1)/reset.log $(1)/exit; \
	printf '%s\n' $(RESET_BENCH) $(2) $(SWITCH_MODELS) $(addprefix -v ,$(call reset_cells,$(3))) > $(1)/files.f; \
	echo "$(1) $(3)/$(4)/$(DESIGN).sdf $(call switch_mtm,$(4))"
endef

# Run by xargs as sh -c, with the run folder, SDF and delay selection as $0 to $2.
define reset_sim
started=$$(date +%s.%N); \
timeout $(RESET_TIMEOUT) $(POPPY) sim -f $$0/files.f --top reset_test_tb --seed $(RESET_SEED) \
  --threads $(RESET_THREADS) --build-threads $(RESET_THREADS) --timescale-override 1ns/1fs \
  -initreg random:$(RESET_SEED) +no_notifier -sdf $$2:reset_test_tb.dut=$$1 \
  +core_period_ns=$(RESET_CORE_PERIOD) +core_steps=$(RESET_CORE_STEPS) +word_steps=$(RESET_WORD_STEPS) \
  > $$0/reset.log 2>&1; \
echo $$? $$(echo "$$(date +%s.%N) - $$started" | bc) > $$0/exit
endef

# TRIAL LINES
# The fields read below are the class ($5), the edge of the first handshake
# ($33), the slots' outcomes ($35, $38) and the port counts ($19 to $31).
reset_trial_line := ^TRIAL (running|stopped) width [0-9.]+ (full|short) core ([0-9]+/[0-9]+|-/-) [0-9.]+ word [0-9]+/[0-9]+ [0-9.]+ restart [^ ]+ accepted [0-9]+ inflight [0-9]+ dropped [0-9]+ twice [0-9]+ unsolicited [0-9]+ corrupt [0-9]+ cut [0-9]+ early [0-9]+ unknown [0-9]+ first ([0-9]+|none) slot0 [a-z-]+ ([0-9.]+|none|never) slot1 [a-z-]+ ([0-9.]+|none|never) (PASS|FAIL|INFO)( hung)?$$

# $(1) corner, $(2) run folder, $(3) delay selection. Prints the run's lines
# and sets problem to what makes the run unusable, empty when it is complete.
define reset_judge
	log=$(2)/reset.log; problem=""; \
	read code seconds 2>/dev/null < $(2)/exit || { code=none; seconds=0; }; \
	if [ "$$code" = 124 ]; then problem="timed out after $(RESET_TIMEOUT) s"; \
	elif [ "$$code" != 0 ]; then problem="exit $$code"; fi; \
	$(call switch_sdf_applied,$$log,$(3)); \
	if [ -z "$$problem" ] && [ $$sdf_ok -ne 1 ]; then \
	  problem="the SDF did not reach every cell with $(3) delays: $${sdf_line:-no annotation report}"; fi; \
	period_seen=$$(sed -nE 's/^core clock period ([^ ]+) ns.*/\1/p' $$log | head -n 1); \
	if [ -z "$$problem" ] && ! awk -v seen="$$period_seen" -v asked=$(RESET_CORE_PERIOD) \
	    'BEGIN { exit !(seen != "" && seen - asked < 1e-6 && asked - seen < 1e-6) }'; then \
	  problem="the bench ran at a core period of $${period_seen:-no reported} ns, not $(RESET_CORE_PERIOD) ns"; fi; \
	planned=$$(sed -nE 's/^trials planned ([0-9]+)$$/\1/p' $$log | head -n 1); \
	trials=$$(grep -cE '$(reset_trial_line)' $$log); \
	summary=$$(grep -E '^SUMMARY trials ' $$log | tail -n 1); \
	verdict=$$(grep -E '^RESET (PASS|FAIL)' $$log | tail -n 1); \
	if [ -z "$$problem" ] && { [ -z "$$planned" ] || [ "$$trials" -ne "$$planned" ] || \
	    [ "$$(grep -c '^TRIAL' $$log)" -ne "$$trials" ]; }; then \
	  problem="$$trials well-formed trial lines of $${planned:-no} planned"; fi; \
	if [ -z "$$problem" ] && { [ -z "$$summary" ] || [ -z "$$verdict" ]; }; then problem="no summary or verdict line"; fi; \
	echo "$(1): $$(printf '%.1f' $$seconds) s, $$trials trials, $(3) delays, core period $$period_seen ns"; \
	grep '^FAIL reset_test' $$log | head -n 4 | sed 's/^/  /'; \
	grep -E '$(reset_trial_line)' $$log | awk '$$NF == "FAIL" || $$(NF - 1) == "FAIL"' | head -n 4 | sed 's/^/  /'; \
	grep -E '$(reset_trial_line)' $$log | awk '$$5 == "full" { first[$$33 " " $$2]++ } \
	  END { for (key in first) { split(key, part, " "); \
	    printf "  first handshake at edge %s after the pin rose, %s clock: %d trials\n", part[1], part[2], first[key] } }' | \
	  sort; \
	grep '^\[tchk\]' $$log | sed 's/^/  /'; \
	echo "  $${summary:-no summary}"; \
	echo "  $${verdict:-no verdict}"; \
	if [ -n "$$problem" ]; then echo "  run unusable: $$problem"; fi
endef

# RELEASE 1.5
# Every trial with a pulse of one core period or longer must pass at every
# corner. The stage of the release must be in the netlist, clocked.
reset-test: $(RESET_BENCH)
	@grep -qE '^ DFFASRHQNx1_ASAP7_75t_[A-Z]+ $(RESET_STAGE) \(\.CLK\(clknet' $(RESET_LAYOUT)/final.v || \
	  { echo "$(RESET_LAYOUT)/final.v has no clocked stage $(RESET_STAGE)"; exit 1; }
	@$(call reset_delays,$(RESET_SWITCH_DIR),$(RESET_LAYOUT),$(RESET_VIEWS),$(RESET_CORNERS))
	@echo "reset test of $(RESET_LAYOUT)/final.v at $(RESET_CORNERS), core period $(RESET_CORE_PERIOD) ns from $(RESET_DESIGN)"
	@echo "$(RESET_CORE_STEPS) core and $(RESET_WORD_STEPS) word offsets, seed $(RESET_SEED), $(switch_mtm_text)"
	@start=$$(date +%s); \
	for corner in $(RESET_CORNERS); do \
	  $(call reset_prepare,$(RESET_DIR)/$$corner,$(RESET_LAYOUT)/final.v,$(RESET_SWITCH_DIR),$$corner); \
	done | xargs -P $(RESET_JOBS) -n 3 sh -c '$(reset_sim)'; \
	status=0; \
	for corner in $(RESET_CORNERS); do \
	  $(call reset_judge,$$corner,$(RESET_DIR)/$$corner,$(call switch_mtm,$$corner)); \
	  if [ -n "$$problem" ] || [ "$$verdict" != "RESET PASS" ] || ! echo "$$summary" | grep -q ' failed 0 '; then status=1; fi; \
	done > $(RESET_DIR)/reset.txt; \
	cat $(RESET_DIR)/reset.txt; \
	echo "reset test of $(words $(RESET_CORNERS)) corners took $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ]; then echo "reset test failed"; exit 1; fi; \
	echo "reset test passed at $(RESET_CORNERS)"

# RELEASE 1.2 CASE
# Release 1.2 clears the links from the pin, so with core_clk stopped across
# the reset a link leaves reset before the core side of its slot. The same
# bench must fail on its netlist for that alone: in stopped-clock trials with
# a link released first, and in no running-clock trial and no port check.
RESET_CASE_DIR = $(RESET_DIR)/cases/release_1_2

reset-test-cases: $(RESET_BENCH)
	@test -s $(RESET_CASE_LAYOUT)/final.v || { echo "missing $(RESET_CASE_LAYOUT)/final.v"; exit 1; }
	@$(call reset_delays,$(RESET_CASE_SWITCH_DIR),$(RESET_CASE_LAYOUT),$(RESET_CASE_VIEWS),$(RESET_CASE_CORNER))
	@echo "reset test of $(RESET_CASE_LAYOUT)/final.v at $(RESET_CASE_CORNER), core period $(RESET_CORE_PERIOD) ns from $(RESET_DESIGN)"
	@$(call reset_prepare,$(RESET_CASE_DIR),$(RESET_CASE_LAYOUT)/final.v,$(RESET_CASE_SWITCH_DIR),$(RESET_CASE_CORNER)) | \
	  xargs -n 3 sh -c '$(reset_sim)'; \
	{ $(call reset_judge,$(RESET_CASE_CORNER),$(RESET_CASE_DIR),$(SWITCH_MTM_$(RESET_CASE_CORNER))); \
	  counts=$$(grep -E '$(reset_trial_line)' $$log | awk ' \
	    $$5 != "full" { next } \
	    { order = $$35 ~ /^link-/ || $$38 ~ /^link-/; port = $$NF == "hung"; \
	      for (field = 19; field <= 31; field += 2) if ($$field + 0 > 0) port = 1; } \
	    $$2 == "stopped" && ($$35 == "link-first" || $$38 == "link-first") { first++ } \
	    order && $$2 == "running" { running++ } \
	    port { ports++ } \
	    END { printf "%d %d %d", first, running, ports }'); \
	  set -- $$counts; \
	  echo "  stopped-clock trials with a link released before its core side took reset: $$1"; \
	  echo "  running-clock trials out of order: $$2, trials with a port finding: $$3"; \
	} > $(RESET_CASE_DIR)/reset.txt; \
	cat $(RESET_CASE_DIR)/reset.txt; \
	if [ -n "$$problem" ]; then echo "the release 1.2 run is unusable"; exit 1; fi; \
	if [ "$$verdict" = "RESET PASS" ] || [ "$$1" -eq 0 ]; then \
	  echo "no link left reset before its core side on release 1.2"; exit 1; fi; \
	if [ "$$2" -ne 0 ] || [ "$$3" -ne 0 ]; then \
	  echo "release 1.2 failed for more than its stopped-clock links"; exit 1; fi; \
	echo "links released before their core side with core_clk stopped, as expected on $(RESET_CASE_LAYOUT)"
