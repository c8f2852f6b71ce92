BUILD ?= build
DESIGN := bergamot_sdhc

# KIT
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_TAGS ?= R L SL
VT_NAMES ?= RVT LVT SLVT
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export LIB_FILES := $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
# The SRAMs have a typical view only, which serves both corners.
export FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))

# DESIGN INPUTS
PNR_NETLIST ?= $(BUILD)/synth/$(DESIGN).synth.v
FLOW_SDC ?= constraints/flow.sdc
# The flow SDC sources its neighbours, so all of them count for the stamps.
FLOW_SDC_INPUTS := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(sort $(wildcard constraints/*.sdc)))
export SYNTH_NETLIST_FILES := $(PNR_NETLIST)
export SDC_FILE := $(FLOW_SDC)

# FLOORPLAN AND PLACEMENT SETTINGS
export CORE_UTILIZATION ?= 53
export CORE_ASPECT_RATIO ?= 0.2
export PLACE_DENSITY ?= 0.65

PNR_DIR := $(BUILD)/pnr
STAMPS := $(PNR_DIR)/stamps
export RESULTS_DIR := $(PNR_DIR)
export REPORTS_DIR := $(PNR_DIR)/reports
export LOG_DIR := $(PNR_DIR)/logs
PYTHON ?= python3
PYTHON_EXE ?= python3

.PHONY: all synth floorplan place clock_tree global_route route gds ci ci-flow picture check-floorplan check-floorplan-cases clean FORCE \
  ci-function ci-early ci-cases check-scan-timing check-scan-timing-cases readme-picture unit
all: place
FORCE:

# CONTENT STAMPS
# A stamp holds the sums of its input files and a line of settings, and is
# rewritten only when they change, so stages rebuild on content, not dates.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SETTINGS = $(PLATFORM_DIR) $(VT_TAGS) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(PLACE_DENSITY)
stamp = $(call write_stamp,$(filter-out FORCE,$^),$(SETTINGS))

COMMON_TCL := flow/load.tcl
$(STAMPS)/floorplan: $(PNR_NETLIST) $(FLOW_SDC_INPUTS) $(COMMON_TCL) flow/domains.tcl flow/floorplan.tcl FORCE
	$(stamp)
$(STAMPS)/pdn: $(STAMPS)/floorplan $(COMMON_TCL) flow/pdn.tcl FORCE
	$(stamp)
$(STAMPS)/tapcell: $(STAMPS)/pdn $(COMMON_TCL) flow/tapcell.tcl FORCE
	$(stamp)
$(STAMPS)/scan_swap: $(STAMPS)/tapcell $(COMMON_TCL) flow/domains.tcl flow/scan_swap.tcl FORCE
	$(stamp)
$(STAMPS)/global_place: $(STAMPS)/scan_swap $(FLOW_SDC_INPUTS) $(COMMON_TCL) flow/domains.tcl flow/checks.tcl \
  flow/global_place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)
$(STAMPS)/detail_place: $(STAMPS)/global_place $(FLOW_SDC_INPUTS) $(COMMON_TCL) flow/domains.tcl flow/checks.tcl \
  flow/detail_place.tcl FORCE
	$(stamp)
$(STAMPS)/clock_tree: $(STAMPS)/detail_place $(FLOW_SDC_INPUTS) $(COMMON_TCL) flow/domains.tcl flow/checks.tcl \
  flow/clock_tree.tcl FORCE
	$(stamp)
$(STAMPS)/global_route: $(STAMPS)/clock_tree $(FLOW_SDC_INPUTS) $(COMMON_TCL) flow/checks.tcl flow/global_route.tcl FORCE
	$(stamp)
$(STAMPS)/detail_route: $(STAMPS)/global_route $(FLOW_SDC_INPUTS) $(COMMON_TCL) flow/checks.tcl flow/detail_route.tcl FORCE
	$(stamp)
$(STAMPS)/final: $(STAMPS)/detail_route $(FLOW_SDC_INPUTS) $(COMMON_TCL) flow/checks.tcl flow/final.tcl FORCE
	$(stamp)
$(STAMPS)/gds: $(STAMPS)/final scripts/merge_gds.py FORCE
	$(stamp)

# STAGES
# The previous database is an order-only input: its content already counts
# through the chain of stamps.
$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/floorplan
$(PNR_DIR)/2_pdn.odb: $(STAMPS)/pdn | $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_tapcell.odb: $(STAMPS)/tapcell | $(PNR_DIR)/2_pdn.odb
$(PNR_DIR)/4_scan_swap.odb: $(STAMPS)/scan_swap | $(PNR_DIR)/3_tapcell.odb
$(PNR_DIR)/5_global_place.odb: $(STAMPS)/global_place | $(PNR_DIR)/4_scan_swap.odb
$(PNR_DIR)/6_detail_place.odb: $(STAMPS)/detail_place | $(PNR_DIR)/5_global_place.odb
$(PNR_DIR)/6_detail_place.def: $(PNR_DIR)/6_detail_place.odb
$(PNR_DIR)/7_clock_tree.odb: $(STAMPS)/clock_tree | $(PNR_DIR)/6_detail_place.odb
$(PNR_DIR)/7_clock_tree.def: $(PNR_DIR)/7_clock_tree.odb
$(PNR_DIR)/8_global_route.odb: $(STAMPS)/global_route | $(PNR_DIR)/7_clock_tree.odb
$(PNR_DIR)/9_detail_route.odb: $(STAMPS)/detail_route | $(PNR_DIR)/8_global_route.odb
$(PNR_DIR)/final.odb: $(STAMPS)/final | $(PNR_DIR)/9_detail_route.odb
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb

# GDS
# The routed DEF streamed with the cells' own layouts. The SRAMs have no
# layout in the kit and stay abstract, as in the kit's own flow.
GDS_LAYOUTS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(PNR_DIR)/final.gds: $(STAMPS)/gds | $(PNR_DIR)/final.odb
	$(PYTHON_EXE) scripts/merge_gds.py --def $(PNR_DIR)/final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_LAYOUTS) --abstract fakeram_256x64 fakeram7_128x64 \
	  --top $(DESIGN) --output $@
$(PNR_DIR)/4_scan_swap.def: $(PNR_DIR)/4_scan_swap.odb

synth:
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/6_detail_place.odb
clock_tree: $(PNR_DIR)/7_clock_tree.odb
global_route: $(PNR_DIR)/8_global_route.odb
route: $(PNR_DIR)/9_detail_route.odb
gds: $(PNR_DIR)/final.gds
ci-flow: $(PNR_DIR)/5_global_place.odb check-floorplan-cases

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off's function checks run first, with the
# bench on release 1.1's patched RTL beside them, then the
# flow through detailed placement with the floorplan, scan-timing and
# equivalence checks on the placed design, then sign-off's early run on it,
# then the project's own checks on their bad cases.
SIGNOFF_CONFIG := signoff/bergamot_sdhc.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_OUT := $(BUILD)/signoff

ci: ci-function eco-bench ci-flow check-floorplan check-scan-timing check-scan-timing-cases equiv-placed ci-early \
  check-mux-isolation check-shares check-feed-points ci-cases

# Every check that the project writes is run on its bad case.
ci-cases: check-clock-tree-cases check-mux-isolation-cases check-shares-cases check-feed-points-cases \
  check-views-cases sim-x-cases scan-sim-cases switch-test-cases

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_function

ci-early: $(PNR_DIR)/6_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/ci_early

# UNIT TESTBENCHES
unit:
	sh tests/unit/run_unit_link.sh
	sh tests/unit/run_unit_core.sh

# SCAN TIMING CHECK
# Shift paths must be timed in the scan_shift sign-off mode, so the check runs
# in the open timer that sign-off uses, on the placed design.
SCAN_TIMING = openroad -no_init -no_splash -threads 4 -exit scripts/check_scan_timing.tcl
check-scan-timing: $(PNR_DIR)/6_detail_place.def
	@mkdir -p $(REPORTS_DIR)
	@SCAN_DEF=$< SCAN_SDC=constraints/scan_shift.sdc $(SCAN_TIMING) > $(REPORTS_DIR)/scan_timing.log 2>&1; \
	  status=$$?; grep check_scan_timing $(REPORTS_DIR)/scan_timing.log; exit $$status

# The case that holds scan_en at 1 on the port must leave gated shift paths untimed.
check-scan-timing-cases: $(PNR_DIR)/6_detail_place.def
	@mkdir -p $(REPORTS_DIR)
	@SCAN_DEF=$< SCAN_SDC=tests/cases/scan_shift_scan_en_on_port.sdc $(SCAN_TIMING) > $(REPORTS_DIR)/scan_timing_case.log 2>&1; \
	  status=$$?; grep check_scan_timing $(REPORTS_DIR)/scan_timing_case.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL check_scan_timing: .* untimed in shift" $(REPORTS_DIR)/scan_timing_case.log; \
	  then echo "untimed shift paths found as expected"; else echo "the bad scan_shift case was not refused"; exit 1; fi

# PICTURES
picture: $(PNR_DIR)/placed.png $(PNR_DIR)/final.png
$(PNR_DIR)/placed.png: $(PNR_DIR)/6_detail_place.def scripts/layout_picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
$(PNR_DIR)/final.png: $(PNR_DIR)/final.def scripts/layout_picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl


# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --flow flow
check-floorplan: $(PNR_DIR)/6_detail_place.def $(PNR_DIR)/4_scan_swap.def
	$(CHECK_FLOORPLAN) --floorplan $(PNR_DIR)/4_scan_swap.def --placed $(PNR_DIR)/6_detail_place.def

# Each bad case must be refused, and for its own reason.
check-floorplan-cases: $(PNR_DIR)/6_detail_place.def
	@mkdir -p $(PNR_DIR)
	@$(CHECK_FLOORPLAN) --only macros --placed tests/cases/floorplan_macro_flipped.def > $(PNR_DIR)/check_floorplan_case.log; \
	  status=$$?; cat $(PNR_DIR)/check_floorplan_case.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL macros: .*u_bank1_hi.u_macro is MY, planned R0" $(PNR_DIR)/check_floorplan_case.log; \
	  then echo "flipped macro refused as expected"; else echo "the flipped macro was not refused"; exit 1; fi
	@$(call floorplan_scan_case,floorplan_sync_pair_split,chain [0-7] follows synchronizer first stage u_slot0\.u_sync_grant\.sync_q1.* not its second stage)
	@$(call floorplan_scan_case,floorplan_sync_flop_unscanned,flops off the chains and not listed)

# $(1) case, $(2) expected refusal
define floorplan_scan_case
	mkdir -p $(PNR_DIR)/cases; \
	sed -f tests/cases/$(1).sed $(PNR_DIR)/6_detail_place.def > $(PNR_DIR)/cases/$(1).def; \
	if cmp -s $(PNR_DIR)/6_detail_place.def $(PNR_DIR)/cases/$(1).def; then echo "$(1).sed changed nothing"; exit 1; fi; \
	$(CHECK_FLOORPLAN) --only scan --placed $(PNR_DIR)/cases/$(1).def > $(PNR_DIR)/cases/$(1).log; \
	status=$$?; cat $(PNR_DIR)/cases/$(1).log; \
	if [ $$status -ne 0 ] && grep -qE "FAIL scan: .*$(2)" $(PNR_DIR)/cases/$(1).log; \
	then echo "$(1) refused as expected"; else echo "$(1) was not refused for its reason"; exit 1; fi
endef

# LAYOUT CHECKS
# The project's own checks of targets that sign-off does not measure, each
# with a bad case that it must refuse. They run on the placed design in CI
# and on the final layout with its extracted wires under make signoff.
CHECKS_DIR := $(BUILD)/checks
FINAL_DEF := $(PNR_DIR)/final.def

# Clock insertion and skew, one session for each corner and rate mode.
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_CORNERS ?= SS TT FF
CLOCK_SPEF_SS ?=
CLOCK_SPEF_TT ?=
CLOCK_SPEF_FF ?=
CLOCK_TREE = openroad -no_init -no_splash -threads 2 -exit scripts/check_clock_tree.tcl
CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,func_full func_half,clock-tree-$(corner)-$(mode)))

.PHONY: check-clock-tree check-clock-tree-cases $(CLOCK_RUNS)
check-clock-tree: $(CLOCK_RUNS)

$(CLOCK_RUNS): clock-tree-%: $(CLOCK_DEF)
	@mkdir -p $(CHECKS_DIR)
	@CLOCK_DEF=$< CLOCK_CORNER=$(firstword $(subst -, ,$*)) CLOCK_MODE=$(lastword $(subst -, ,$*)) \
	  CLOCK_SPEF=$(CLOCK_SPEF_$(firstword $(subst -, ,$*))) $(CLOCK_TREE) > $(CHECKS_DIR)/clock_tree_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|  )" $(CHECKS_DIR)/clock_tree_$*.log; exit $$status

# Functional clocks held off at the test muxes must leave the trees without sinks.
check-clock-tree-cases: $(PNR_DIR)/6_detail_place.def
	@mkdir -p $(CHECKS_DIR)
	@CLOCK_DEF=$< CLOCK_CORNER=SS CLOCK_MODE=func_full CLOCK_SDC=tests/cases/func_full_test_mode_on.sdc \
	  $(CLOCK_TREE) > $(CHECKS_DIR)/clock_tree_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(CHECKS_DIR)/clock_tree_case.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL core_clk SS func_full: reaches no sinks" $(CHECKS_DIR)/clock_tree_case.log; \
	  then echo "clocks stopped at the test muxes refused as expected"; else echo "the stopped clocks were not refused"; exit 1; fi

# Paths between the two sources of a glitch-free mux, each mode's
# constraints in a session of their own.
MUX_DEF ?= $(PNR_DIR)/6_detail_place.def
MUX_MODES := func_full func_half scan_shift
MUX_ISOLATION = openroad -no_init -no_splash -threads 2 -exit scripts/check_mux_isolation.tcl
MUX_RUNS := $(foreach mode,$(MUX_MODES),mux-isolation-$(mode))

.PHONY: check-mux-isolation check-mux-isolation-cases $(MUX_RUNS)
check-mux-isolation: $(MUX_RUNS)

$(MUX_RUNS): mux-isolation-%: $(MUX_DEF)
	@mkdir -p $(CHECKS_DIR)
	@MUX_DEF=$< MUX_MODE=$* $(MUX_ISOLATION) > $(CHECKS_DIR)/mux_isolation_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(CHECKS_DIR)/mux_isolation_$*.log; exit $$status

# With the half-rate leg left free in func_full, the link registers see both
# word clocks, and paths between them must be refused.
check-mux-isolation-cases: $(PNR_DIR)/6_detail_place.def
	@mkdir -p $(CHECKS_DIR)
	@MUX_DEF=$< MUX_MODE=func_full MUX_SDC=tests/cases/func_full_half_leg_free.sdc \
	  $(MUX_ISOLATION) > $(CHECKS_DIR)/mux_isolation_case.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(CHECKS_DIR)/mux_isolation_case.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL func_full phy0_clk_full -> phy0_clk_half: .* ending outside the select synchronizers" $(CHECKS_DIR)/mux_isolation_case.log; \
	  then echo "link paths between the word clocks refused as expected"; else echo "the free half-rate leg was not refused"; exit 1; fi

# SLVT share of the cells.
SHARES_DEF ?= $(PNR_DIR)/6_detail_place.def
CHECK_SHARES = $(PYTHON) scripts/check_shares.py --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: check-shares check-shares-cases
check-shares: $(SHARES_DEF)
	$(CHECK_SHARES) --def $<

# A layout with a third of its logic cells in SLVT must be refused.
check-shares-cases:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_SHARES) --def tests/cases/shares_slvt_heavy.def > $(CHECKS_DIR)/shares_case.log; \
	  status=$$?; cat $(CHECKS_DIR)/shares_case.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL slvt: 3 of 9 cells are SLVT (33.3%).*over the 25% limit" $(CHECKS_DIR)/shares_case.log; \
	  then echo "SLVT-heavy layout refused as expected"; else echo "the SLVT-heavy layout was not refused"; exit 1; fi

# Sign-off's power sources against the feed points of the specification.
FEED_DEF ?= $(PNR_DIR)/6_detail_place.def
CHECK_FEEDS = $(PYTHON) scripts/check_feed_points.py --config $(SIGNOFF_CONFIG) --lef $(SC_LEF)

.PHONY: check-feed-points check-feed-points-cases
check-feed-points: $(FEED_DEF)
	$(CHECK_FEEDS) --def $<

# Straps with their rails swapped must leave every feed point on the wrong rail.
check-feed-points-cases:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_FEEDS) --def tests/cases/feed_points_rails_swapped.def > $(CHECKS_DIR)/feed_points_case.log; \
	  status=$$?; cat $(CHECKS_DIR)/feed_points_case.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL landing: VDD source .* is on a VSS strap" $(CHECKS_DIR)/feed_points_case.log; \
	  then echo "swapped rails refused as expected"; else echo "the swapped rails were not refused"; exit 1; fi

# HAND-OFF VIEW CHECK
# The abstract and the timing models are read back in the open timer, each in
# a session of its own, and matched against the ports of the hand-off netlist.
CHECK_VIEWS = openroad -no_init -no_splash -threads 2 -exit scripts/check_views.tcl
VIEW_CASES := tests/cases/views_abstract_bad.lef tests/cases/views_model_pins.lib \
  tests/cases/views_model_unparsed.lib tests/cases/views_model_absent.lib

.PHONY: check-views check-views-cases
check-views: views
	@status=0; for view in $(VIEW_LEF) $(VIEW_MODELS); do \
	  VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEW_FILE=$$view $(CHECK_VIEWS) > $(VIEWS_DIR)/logs/check_views.log 2>&1 \
	    || status=1; grep check_views $(VIEWS_DIR)/logs/check_views.log; \
	  grep -q "^PASS check_views" $(VIEWS_DIR)/logs/check_views.log || status=1; \
	done; exit $$status

# Each refusal listed for the bad views must be made, and none may pass.
check-views-cases:
	@mkdir -p $(VIEWS_DIR)
	@for view in $(VIEW_CASES); do \
	  VIEWS_NETLIST=tests/cases/views_ports.v VIEW_FILE=$$view $(CHECK_VIEWS) 2>&1 | grep check_views; \
	done > $(VIEWS_DIR)/check_views_cases.log; \
	  cat $(VIEWS_DIR)/check_views_cases.log; status=0; \
	  while read -r refusal; do grep -q -F -- "$$refusal" $(VIEWS_DIR)/check_views_cases.log || status=1; done \
	    < tests/cases/views_refusals.txt; \
	  if [ $$status -eq 0 ] && ! grep -q PASS $(VIEWS_DIR)/check_views_cases.log; \
	  then echo "bad views refused as expected"; else echo "the bad views were not all refused"; exit 1; fi

# ABSTRACT CHECK
# The abstract is held to the final DEF and the merged GDS. The SRAMs have no
# layout in the kit, so their cells are empty in the GDS and are named here.
ABSTRACT_CHECK_DIR := $(BUILD)/abstract_check
ABSTRACT_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
ABSTRACT_DEF ?= $(PNR_DIR)/final.def
ABSTRACT_GDS ?= $(PNR_DIR)/final.gds
CHECK_ABSTRACT = $(PYTHON_EXE) scripts/check_abstract.py --tech-lef $(TECH_LEF) \
  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --abstract $(basename $(notdir $(ADDITIONAL_LEFS)))

.PHONY: check-abstract check-abstract-cases
check-abstract: views $(ABSTRACT_DEF) $(ABSTRACT_GDS)
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	@$(CHECK_ABSTRACT) --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) --gds $(ABSTRACT_GDS) \
	  > $(ABSTRACT_CHECK_DIR)/check_abstract.log; status=$$?; cat $(ABSTRACT_CHECK_DIR)/check_abstract.log; exit $$status

# Every edited copy of the abstract must be refused, with each reason listed
# for it in the refusals, and none may pass.
ABSTRACT_REFUSALS := tests/cases/abstract_refusals.txt
check-abstract-cases: views $(ABSTRACT_DEF) $(ABSTRACT_GDS)
	@mkdir -p $(ABSTRACT_CHECK_DIR)/cases
	@status=0; for script in tests/cases/abstract_*.sed; do \
	  name=$$(basename $$script .sed); copy=$(ABSTRACT_CHECK_DIR)/cases/$$name.lef; log=$(ABSTRACT_CHECK_DIR)/cases/$$name.log; \
	  sed -f $$script $(ABSTRACT_LEF) > $$copy; \
	  if cmp -s $(ABSTRACT_LEF) $$copy; then echo "$$name changed nothing"; status=1; fi; \
	  $(CHECK_ABSTRACT) --lef $$copy --def $(ABSTRACT_DEF) --gds $(ABSTRACT_GDS) > $$log; code=$$?; \
	  grep "^FAIL" $$log | sed "s/^/$$name: /"; \
	  if [ $$code -eq 0 ] || grep -q "^PASS check_abstract" $$log; then echo "$$name passed"; status=1; fi; \
	  grep -q "^$$name " $(ABSTRACT_REFUSALS) || { echo "$$name has no refusal listed"; status=1; }; \
	done; \
	while read -r name refusal; do \
	  grep -q -F -- "$$refusal" $(ABSTRACT_CHECK_DIR)/cases/$$name.log || { echo "$$name not refused with: $$refusal"; status=1; }; \
	done < $(ABSTRACT_REFUSALS); \
	if [ $$status -eq 0 ]; then echo "bad abstracts refused as expected"; else echo "the bad abstracts were not all refused"; exit 1; fi

# SYNCHRONIZER RESOLUTION
# A report, with no bar: the slack from each synchronizer's first stage to its
# second on the final layout, at each corner.
SYNC_RESOLUTION = openroad -no_init -no_splash -threads 2 -exit scripts/report_sync_resolution.tcl

.PHONY: sync-resolution
sync-resolution: $(FINAL_DEF)
	@for corner in ss tt ff; do \
	  SYNC_CORNER=$$corner SYNC_DEF=$(FINAL_DEF) SYNC_SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef \
	    $(SYNC_RESOLUTION) > $(CHECKS_DIR)/sync_resolution_$$corner.log 2>&1 || { tail -5 $(CHECKS_DIR)/sync_resolution_$$corner.log; exit 1; }; \
	  grep -E "paths, slack" $(CHECKS_DIR)/sync_resolution_$$corner.log || exit 1; \
	done

# SIGN-OFF
# The whole sign-off on the final layout, then the project's own checks on it
# with the extracted wires of the hand-off views. Every step runs, and the
# target fails if any of them failed.
SIGNOFF_FULL := $(SIGNOFF_OUT)/full
FINAL_SPEF = $(VIEWS_DIR)/$(DESIGN)_$(1).spef
FINAL_CHECKS = \
  "check-floorplan-final" \
  "check-clock-tree CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF_SS=$(call FINAL_SPEF,ss) CLOCK_SPEF_TT=$(call FINAL_SPEF,tt) CLOCK_SPEF_FF=$(call FINAL_SPEF,ff)" \
  "check-mux-isolation MUX_DEF=$(FINAL_DEF)" \
  "check-shares SHARES_DEF=$(FINAL_DEF)" \
  "check-feed-points FEED_DEF=$(FINAL_DEF)" \
  "scan-sim SCAN_NETLIST=$(PNR_DIR)/final.v" \
  "switch-test SWITCH_DEF=$(FINAL_DEF) SWITCH_NETLIST=$(PNR_DIR)/final.v SWITCH_SPEF_SS=$(call FINAL_SPEF,ss) SWITCH_SPEF_TT=$(call FINAL_SPEF,tt) SWITCH_SPEF_FF=$(call FINAL_SPEF,ff)" \
  "sim-x" \
  "check-views" \
  "check-abstract" \
  "check-abstract-cases" \
  "check-models" \
  "check-models-cases"

.PHONY: signoff signoff-run signoff-checks check-floorplan-final
signoff:
	@$(MAKE) --no-print-directory gds eco-gds views; status=$$?; \
	  $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(MAKE) --no-print-directory signoff-checks || status=1; \
	  $(MAKE) --no-print-directory eco-signoff-run || status=1; \
	  $(MAKE) --no-print-directory eco-signoff-checks || status=1; \
	  exit $$status

# Nothing stands open, so every sign-off runs with the release bars.
SIGNOFF_FLAGS ?= --release
signoff-run: $(PNR_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -D layout=$(PNR_DIR) --out $(SIGNOFF_FULL)

signoff-checks:
	@status=0; for check in $(FINAL_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; exit $$status

check-floorplan-final: $(FINAL_DEF) $(PNR_DIR)/4_scan_swap.def
	$(CHECK_FLOORPLAN) --floorplan $(PNR_DIR)/4_scan_swap.def --placed $(FINAL_DEF)

# RATE SWITCH ECO
# Release 1.1 is release 1.0's routed layout with the rate switch guard. The
# frozen RTL, bench and constraints are copied into the build folder and the
# patches in eco/ are applied there, so rtl/ and tb/ still build release 1.0.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/bergamot_sdhc_rate_eco.toml
ECO_SOURCES := rtl/files.f $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard constraints/*.sdc) $(ECO_PATCHES)

.PHONY: eco-src eco eco-gds eco-views eco-bench eco-signoff eco-signoff-run eco-signoff-checks
eco-src: $(ECO_SRC)/patched
eco: $(ECO_PNR)/final.odb
eco-gds: $(ECO_PNR)/final.gds

$(ECO_SRC)/stamp: $(ECO_SOURCES) FORCE
	$(call write_stamp,$(ECO_SOURCES),eco sources)

$(ECO_SRC)/patched: $(ECO_SRC)/stamp
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints
	@cp -r rtl tb constraints $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "patched copy in $(ECO_SRC): $(ECO_PATCHES)"
	@touch $@

# The ECO stage reads release 1.0's final database and the patched synthesis.
ECO_STAGE_INPUTS := $(COMMON_TCL) flow/checks.tcl flow/domains.tcl flow/eco_rate_switch.tcl $(FLOW_SDC_INPUTS)
$(ECO_PNR)/stamp: $(STAMPS)/final $(ECO_STAGE_INPUTS) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(SETTINGS))

$(ECO_PNR)/final.def $(ECO_PNR)/final.v: $(ECO_PNR)/final.odb

$(ECO_PNR)/gds.stamp: $(ECO_PNR)/stamp scripts/merge_gds.py FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(SETTINGS))

$(ECO_PNR)/final.gds: $(ECO_PNR)/gds.stamp | $(ECO_PNR)/final.odb
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_PNR)/final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_LAYOUTS) --abstract fakeram_256x64 fakeram7_128x64 \
	  --top $(DESIGN) --output $@

# make views builds the ECO layout's views too, in a folder of their own.
ECO_VIEWS ?= 1
ifeq ($(ECO_VIEWS),1)
views: eco-views
endif
$(ECO_PNR)/final.png: $(ECO_PNR)/final.def scripts/layout_picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# The README's small picture is committed; this target makes it anew from the
# routed layout of the latest release, the ECO's. It is the full picture scaled
# down by ImageMagick (Debian package imagemagick).
README_PICTURE := doc/img/bergamot_sdhc_routed.png
readme-picture: $(ECO_PNR)/final.png
	@mkdir -p $(dir $(README_PICTURE))
	/usr/bin/convert $< -resize 1400x -colors 64 $(README_PICTURE)

eco-views: $(ECO_PNR)/final.odb
	@$(MAKE) --no-print-directory views ECO_VIEWS=0 VIEWS_DB=$(ECO_PNR)/final.odb VIEWS_DIR=$(ECO_VIEWS_DIR)

# The bench on the patched RTL, as CI runs it.
eco-bench: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/ci_eco_bench

# The ECO's own checks: those of release 1.0 on the ECO layout and its views,
# each in folders of their own, and the reversal sweep.
ECO_SPEF = $(ECO_VIEWS_DIR)/$(DESIGN)_$(1).spef
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_VIEW_VARS := ECO_VIEWS=0 VIEWS_DB=$(ECO_PNR)/final.odb VIEWS_DIR=$(ECO_VIEWS_DIR)
ECO_SWITCH_VARS = SWITCH_DIR=$(ECO_DIR)/switch SWITCH_DEF=$(ECO_PNR)/final.def SWITCH_NETLIST=$(ECO_PNR)/final.v \
  SWITCH_SPEF_SS=$(call ECO_SPEF,ss) SWITCH_SPEF_TT=$(call ECO_SPEF,tt) SWITCH_SPEF_FF=$(call ECO_SPEF,ff)
ECO_FINAL_CHECKS = \
  "check-floorplan-final FINAL_DEF=$(ECO_PNR)/final.def" \
  "check-clock-tree CLOCK_DEF=$(ECO_PNR)/final.def CLOCK_SPEF_SS=$(call ECO_SPEF,ss) CLOCK_SPEF_TT=$(call ECO_SPEF,tt) CLOCK_SPEF_FF=$(call ECO_SPEF,ff) CHECKS_DIR=$(ECO_CHECKS_DIR)" \
  "check-mux-isolation MUX_DEF=$(ECO_PNR)/final.def CHECKS_DIR=$(ECO_CHECKS_DIR)" \
  "check-shares SHARES_DEF=$(ECO_PNR)/final.def" \
  "check-feed-points FEED_DEF=$(ECO_PNR)/final.def SIGNOFF_CONFIG=$(ECO_CONFIG)" \
  "scan-sim SCAN_NETLIST=$(ECO_PNR)/final.v SCAN_CHAINS=$(ECO_PNR)/reports/scan_chains.rpt SCAN_SIM_DIR=$(ECO_DIR)/scan_sim" \
  "switch-test $(ECO_SWITCH_VARS)" \
  "switch-reversal-sweep $(ECO_SWITCH_VARS)" \
  "switch-reversal-sweep-cases SWITCH_DEF=$(FINAL_DEF) SWITCH_NETLIST=$(PNR_DIR)/final.v SWITCH_SPEF_SS=$(call FINAL_SPEF,ss) SWITCH_SPEF_TT=$(call FINAL_SPEF,tt) SWITCH_SPEF_FF=$(call FINAL_SPEF,ff)" \
  "sim-x SIM_DIR=$(ECO_DIR)/sim SIM_RTL='$(addprefix $(ECO_SRC)/,$(SIM_RTL))' SIM_BENCH='$(addprefix $(ECO_SRC)/,$(SIM_BENCH))'" \
  "check-views $(ECO_VIEW_VARS)" \
  "check-abstract $(ECO_VIEW_VARS) ABSTRACT_LEF=$(ECO_VIEWS_DIR)/$(DESIGN).lef ABSTRACT_DEF=$(ECO_PNR)/final.def ABSTRACT_GDS=$(ECO_PNR)/final.gds ABSTRACT_CHECK_DIR=$(ECO_DIR)/abstract_check" \
  "check-abstract-cases $(ECO_VIEW_VARS) ABSTRACT_LEF=$(ECO_VIEWS_DIR)/$(DESIGN).lef ABSTRACT_DEF=$(ECO_PNR)/final.def ABSTRACT_GDS=$(ECO_PNR)/final.gds ABSTRACT_CHECK_DIR=$(ECO_DIR)/abstract_check" \
  "check-models $(ECO_VIEW_VARS) MODELS_DIR=$(ECO_DIR)/model_check" \
  "check-models-cases $(ECO_VIEW_VARS) MODELS_DIR=$(ECO_DIR)/model_check"

eco-signoff-run: $(ECO_PNR)/final.gds
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -D layout=$(ECO_PNR) --out $(SIGNOFF_OUT)/eco_full

eco-signoff-checks: $(ECO_SRC)/patched
	@status=0; for check in $(ECO_FINAL_CHECKS); do \
	  echo "== $$check"; eval $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; exit $$status

eco-signoff:
	@$(MAKE) --no-print-directory eco-gds eco-views; status=$$?; \
	  $(MAKE) --no-print-directory eco-signoff-run || status=1; \
	  $(MAKE) --no-print-directory eco-signoff-checks || status=1; \
	  exit $$status

clean:
	rm -rf $(PNR_DIR)

-include model/model.mk
include $(wildcard tools/*.mk)
