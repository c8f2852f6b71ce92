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
FLOW_SDC_INPUTS := $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(sort $(wildcard $(dir $(FLOW_SDC))*.sdc)))
export SYNTH_NETLIST_FILES := $(PNR_NETLIST)
export SDC_FILE := $(FLOW_SDC)

# FLOORPLAN AND PLACEMENT SETTINGS
export CORE_UTILIZATION ?= 53
export CORE_ASPECT_RATIO ?= 0.2
export PLACE_DENSITY ?= 0.65
# A fixed outline, as "x1 y1 x2 y2" in um; empty sizes it from the cells.
export DIE_AREA ?=
export CORE_AREA ?=
# SRAM power for the drop estimate, as "MACRO MW ..."; empty takes 1.066 GHz's.
export MACRO_POWER_MW ?=
# M7 strap pitch over the SRAMs in um; empty keeps the grid's 5.4.
export PDN_M7_SRAM_PITCH ?=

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
	@{ sha256sum $(1); echo "$(2)"; } > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; fi
endef

SETTINGS = $(PLATFORM_DIR) $(VT_TAGS) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(PLACE_DENSITY)$(if $(CORE_AREA), $(DIE_AREA) $(CORE_AREA))$(if $(MACRO_POWER_MW), $(MACRO_POWER_MW))$(if $(PDN_M7_SRAM_PITCH), $(PDN_M7_SRAM_PITCH))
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
  flow/global_place.tcl flow/scan_stitch.tcl flow/scan_common.tcl FORCE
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
MERGE_GDS = $(PYTHON_EXE) scripts/merge_gds.py --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_LAYOUTS) --abstract fakeram_256x64 fakeram7_128x64 \
  --top $(DESIGN)
$(PNR_DIR)/final.gds: $(STAMPS)/gds | $(PNR_DIR)/final.odb
	$(MERGE_GDS) --def $(PNR_DIR)/final.def --output $@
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
# bench on the newest release's patched RTL beside them, then the
# flow through detailed placement with the floorplan, scan-timing and
# equivalence checks on the placed design, then sign-off's early run on it,
# then the project's own checks on their bad cases.
SIGNOFF_CONFIG := signoff/bergamot_sdhc.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_OUT := $(BUILD)/signoff

ci: ci-function release-bench-1_6 release-bench-fast_1_6 ci-flow check-floorplan check-scan-timing check-scan-timing-cases equiv-placed ci-early \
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
CLOCK_CONSTRAINTS ?= constraints
CLOCK_TREE = openroad -no_init -no_splash -threads 2 -exit scripts/check_clock_tree.tcl
CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,func_full func_half,clock-tree-$(corner)-$(mode)))

.PHONY: check-clock-tree check-clock-tree-cases $(CLOCK_RUNS)
check-clock-tree: $(CLOCK_RUNS)

$(CLOCK_RUNS): clock-tree-%: $(CLOCK_DEF)
	@mkdir -p $(CHECKS_DIR)
	@CLOCK_DEF=$< CLOCK_CORNER=$(firstword $(subst -, ,$*)) CLOCK_MODE=$(lastword $(subst -, ,$*)) \
	  CLOCK_SDC=$(CLOCK_CONSTRAINTS)/$(lastword $(subst -, ,$*)).sdc \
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
MUX_CONSTRAINTS ?= constraints
MUX_ISOLATION = openroad -no_init -no_splash -threads 2 -exit scripts/check_mux_isolation.tcl
MUX_RUNS := $(foreach mode,$(MUX_MODES),mux-isolation-$(mode))

.PHONY: check-mux-isolation check-mux-isolation-cases $(MUX_RUNS)
check-mux-isolation: $(MUX_RUNS)

$(MUX_RUNS): mux-isolation-%: $(MUX_DEF)
	@mkdir -p $(CHECKS_DIR)
	@MUX_DEF=$< MUX_MODE=$* MUX_SDC=$(MUX_CONSTRAINTS)/$*.sdc $(MUX_ISOLATION) > $(CHECKS_DIR)/mux_isolation_$*.log 2>&1; \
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
SYNC_SDC ?= constraints/func_full.sdc

.PHONY: sync-resolution
sync-resolution: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	@for corner in ss tt ff; do \
	  SYNC_CORNER=$$corner SYNC_DEF=$(FINAL_DEF) SYNC_SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef SYNC_SDC=$(SYNC_SDC) \
	    $(SYNC_RESOLUTION) > $(CHECKS_DIR)/sync_resolution_$$corner.log 2>&1 || { tail -5 $(CHECKS_DIR)/sync_resolution_$$corner.log; exit 1; }; \
	  grep -E "paths, slack" $(CHECKS_DIR)/sync_resolution_$$corner.log || exit 1; \
	done

# SIGN-OFF
# The whole sign-off on each final layout, then the project's own checks on it
# with the extracted wires of its hand-off views. Every step runs, and the
# target fails if any of them failed.
SIGNOFF_FULL := $(SIGNOFF_OUT)/full

# $(1) views folder, $(2) corner
view_spef = $(1)/$(DESIGN)_$(2).spef

# $(1) layout folder, $(2) views folder, $(3) folder of the checks' outputs
# for the others; view_vars takes the patched source folder as $(3), empty for
# release 1.0, whose constraints are those of the checkout.
view_vars = ECO_VIEWS=0 VIEWS_DB=$(1)/final.odb VIEWS_DIR=$(2)$(if $(3), CONSTRAINTS_DIR=$(3)/constraints)
switch_vars = SWITCH_DIR=$(3)/switch SWITCH_DEF=$(1)/final.def SWITCH_NETLIST=$(1)/final.v \
  SWITCH_SPEF_SS=$(call view_spef,$(2),ss) SWITCH_SPEF_TT=$(call view_spef,$(2),tt) \
  SWITCH_SPEF_FF=$(call view_spef,$(2),ff)
abstract_vars = $(call view_vars,$(1),$(2)) ABSTRACT_LEF=$(2)/$(DESIGN).lef ABSTRACT_DEF=$(1)/final.def \
  ABSTRACT_GDS=$(1)/final.gds ABSTRACT_CHECK_DIR=$(3)/abstract_check

# The RTL of a patched copy in $(1), in the order of its own file list.
copy_rtl = $(addprefix $(1)/,$(shell sed -e 's/[#].*//' -e 's://.*::' $(1)/rtl/files.f))

# The checks of every release, as make calls: $(1) to $(3) as above, $(4) the
# sign-off configuration, $(5) the patched source folder, empty for release 1.0,
# $(6) the flops that the release adds off the scan chains, as PATTERN=COUNT.
final_checks = \
  "check-floorplan-final FINAL_DEF=$(1)/final.def$(if $(6), FLOORPLAN_OFF_CHAIN='$(6)')" \
  "check-clock-tree CLOCK_DEF=$(1)/final.def CLOCK_SPEF_SS=$(call view_spef,$(2),ss) CLOCK_SPEF_TT=$(call view_spef,$(2),tt) CLOCK_SPEF_FF=$(call view_spef,$(2),ff) CHECKS_DIR=$(3)/checks" \
  "check-mux-isolation MUX_DEF=$(1)/final.def CHECKS_DIR=$(3)/checks$(if $(5), MUX_CONSTRAINTS=$(5)/constraints)" \
  "check-shares SHARES_DEF=$(1)/final.def" \
  "check-feed-points FEED_DEF=$(1)/final.def SIGNOFF_CONFIG=$(4)" \
  "scan-sim SCAN_NETLIST=$(1)/final.v SCAN_CHAINS=$(1)/reports/scan_chains.rpt SCAN_SIM_DIR=$(3)/scan_sim" \
  "switch-test $(call switch_vars,$(1),$(2),$(3))" \
  "sim-x SIM_DIR=$(3)/sim$(if $(5), SIM_RTL='$(call copy_rtl,$(5))' SIM_BENCH='$(addprefix $(5)/,$(SIM_BENCH))')" \
  "check-views $(call view_vars,$(1),$(2),$(5))" \
  "check-abstract $(call abstract_vars,$(1),$(2),$(3))" \
  "check-abstract-cases $(call abstract_vars,$(1),$(2),$(3))" \
  "check-models $(call view_vars,$(1),$(2),$(5)) MODELS_DIR=$(3)/model_check" \
  "check-models-cases $(call view_vars,$(1),$(2),$(5)) MODELS_DIR=$(3)/model_check"

define run_checks
	@status=0; for check in $(1); do \
	  echo "== $$check"; eval $(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; exit $$status
endef

.PHONY: signoff signoff-all signoff-run signoff-checks check-floorplan-final
# Both grades' release 1.6 layouts are built beside releases 1.0 to 1.3, whose
# layouts are the own checks' bad cases and must still equal what their
# release runs signed off. The spare cells follow each release 1.6 layout.
# The sign-off runs go in one lane, and the project's checks in two lanes
# beside it, one for each grade. Two sign-offs at once beside the checks ran
# out of memory and timed out (run E0), so the lane runs one at a time unless
# SIGNOFF_PARALLEL says otherwise.
SIGNOFF_RUNS = $(addprefix spares-signoff-run-,$(SPARE_RELEASES))
SIGNOFF_CHECKS_A = spares-signoff-checks-1_6
SIGNOFF_CHECKS_B = spares-signoff-checks-fast_1_6
SIGNOFF_PARALLEL ?= 1

signoff:
	@mkdir -p $(FAST_DIR) $(SIGNOFF_OUT); \
	  { $(MAKE) -k --no-print-directory fast-gds fast-views release-gds-fast_1_6 > $(FAST_DIR)/build.log 2>&1; \
	    echo $$? > $(FAST_DIR)/build.status; } & \
	  $(MAKE) -k --no-print-directory gds $(addprefix eco-gds-,$(ECO_RELEASES)) views FAST_VIEWS=0 release-gds-1_6; status=$$?; \
	  wait; cat $(FAST_DIR)/build.log; test "$$(cat $(FAST_DIR)/build.status)" = 0 || status=1; \
	  $(MAKE) -k --no-print-directory $(foreach release,$(SPARE_RELEASES),spares-gds-$(release) spares-views-$(release)) || status=1; \
	  $(MAKE) --no-print-directory check-released || status=1; \
	  { $(MAKE) -k --no-print-directory signoff-all > $(SIGNOFF_OUT)/runs.log 2>&1; echo $$? > $(SIGNOFF_OUT)/runs.status; } & \
	  { $(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS_B) > $(SIGNOFF_OUT)/checks_b.log 2>&1; echo $$? > $(SIGNOFF_OUT)/checks_b.status; } & \
	  $(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS_A) || status=1; \
	  wait; cat $(SIGNOFF_OUT)/checks_b.log $(SIGNOFF_OUT)/runs.log; \
	  test "$$(cat $(SIGNOFF_OUT)/checks_b.status)" = 0 || status=1; \
	  test "$$(cat $(SIGNOFF_OUT)/runs.status)" = 0 || status=1; \
	  exit $$status

signoff-all:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) -k -j$(SIGNOFF_PARALLEL) --no-print-directory $(SIGNOFF_RUNS)

# Nothing stands open, so every sign-off runs with the release bars.
SIGNOFF_FLAGS ?= --release
signoff-run: $(PNR_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -D layout=$(PNR_DIR) --out $(SIGNOFF_FULL)

signoff-checks:
	$(call run_checks,$(call final_checks,$(PNR_DIR),$(BUILD)/views,$(BUILD),$(SIGNOFF_CONFIG),))

FLOORPLAN_OFF_CHAIN ?=
FLOORPLAN_DEF ?= $(PNR_DIR)/4_scan_swap.def
check-floorplan-final: $(FINAL_DEF) $(FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN) --floorplan $(FLOORPLAN_DEF) --placed $(FINAL_DEF) \
	  $(addprefix --off-chain ,$(FLOORPLAN_OFF_CHAIN))

# ECO RELEASES
# Each release after 1.0 is a functional ECO on the routed layout of the one
# before it. The frozen RTL, bench and constraints are copied into the
# release's folder and its patches are applied there in order, so rtl/ and tb/
# still build release 1.0.
ECO_RELEASES := 1_1 1_2

ECO_DIR_1_1 := $(BUILD)/eco
ECO_PATCHES_1_1 := eco/rate_switch_guard.patch eco/bench.patch
ECO_START_1_1 := $(PNR_DIR)
ECO_START_STAMP_1_1 := $(STAMPS)/final
ECO_START_SDC_1_1 := $(FLOW_SDC)
ECO_CONFIG_1_1 := signoff/bergamot_sdhc_rate_eco.toml

ECO_DIR_1_2 := $(BUILD)/eco_1_2
ECO_PATCHES_1_2 := $(ECO_PATCHES_1_1) eco/port_reset_leg_guard.patch eco/bench_1_2.patch
ECO_START_1_2 := $(ECO_DIR_1_1)/pnr
ECO_START_STAMP_1_2 := $(ECO_DIR_1_1)/pnr/stamp
ECO_START_SDC_1_2 := $(ECO_DIR_1_1)/src/$(FLOW_SDC)
ECO_CONFIG_1_2 := signoff/bergamot_sdhc_eco_1_2.toml
# The ports' copy of the core reset synchronizer has no scan twin.
ECO_OFF_CHAIN_1_2 := u_port_rst[.]=2

# Checks of one release alone, added to the common ones. Release 1.0 accepts
# every reversal, so the reversal sweep on its netlist is each ECO's bad case.
REVERSAL_SWEEP_CASE = "switch-reversal-sweep-cases $(call switch_vars,$(PNR_DIR),$(BUILD)/views,$(BUILD))"
# The same bad cases with their outputs in a folder of the caller's, $(1).
reversal_sweep_case = "switch-reversal-sweep-cases $(call switch_vars,$(PNR_DIR),$(BUILD)/views,$(1))"
stopped_source_case = "switch-stopped-source-cases $(call switch_vars,$(ECO_DIR_1_1)/pnr,$(ECO_DIR_1_1)/views,$(1))"
eco_sweep = "switch-reversal-sweep $(call switch_vars,$(ECO_DIR_$(1))/pnr,$(ECO_DIR_$(1))/views,$(ECO_DIR_$(1)))"
ECO_CHECKS_1_1 = $(call eco_sweep,1_1) $(REVERSAL_SWEEP_CASE)

# Release 1.2 also stops the half-rate source in a switch to half rate, and
# release 1.1, which accepts the change back there, is its bad case.
ECO_EXTRA_CHECKS_1_2 = "switch-stopped-source $(call switch_vars,$(ECO_DIR_1_2)/pnr,$(ECO_DIR_1_2)/views,$(ECO_DIR_1_2))" \
  "switch-stopped-source-cases $(call switch_vars,$(ECO_DIR_1_1)/pnr,$(ECO_DIR_1_1)/views,$(ECO_DIR_1_1))"
ECO_CHECKS_1_2 = $(call eco_sweep,1_2) $(REVERSAL_SWEEP_CASE) $(ECO_EXTRA_CHECKS_1_2)

ECO_SOURCES := rtl/files.f $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard constraints/*.sdc)
ECO_STAGE_INPUTS := $(COMMON_TCL) flow/checks.tcl flow/domains.tcl flow/scan_common.tcl flow/eco.tcl

# PATCHED COPIES
# The frozen RTL, bench and constraints copied into a release's folder, with
# its patches applied in order. $(1) folder, $(2) patches.
define patched_source
$(1)/src/stamp: $(ECO_SOURCES) $(2) FORCE
	$$(call write_stamp,$(ECO_SOURCES) $(2),eco sources)

$(1)/src/patched: $(1)/src/stamp
	@rm -rf $(1)/src/rtl $(1)/src/tb $(1)/src/constraints
	@cp -r rtl tb constraints $(1)/src/
	@for patch in $(2); do \
	  patch -d $(1)/src -p1 --forward --no-backup-if-mismatch --reject-file=- < $$$$patch \
	    > $(1)/src/patch.log 2>&1 || { cat $(1)/src/patch.log; echo "$$$$patch does not apply"; exit 1; }; \
	done
	@echo "patched copy in $(1)/src: $(2)"
	@touch $$@
endef

# $(1) release
define eco_release
.PHONY: eco-src-$(1) eco-$(1) eco-gds-$(1) eco-views-$(1) eco-bench-$(1) eco-signoff-$(1) \
  eco-signoff-run-$(1) eco-signoff-checks-$(1)
eco-src-$(1): $(ECO_DIR_$(1))/src/patched
eco-$(1): $(ECO_DIR_$(1))/pnr/final.odb
eco-gds-$(1): $(ECO_DIR_$(1))/pnr/final.gds

# The stage reads the start layout, the patched synthesis and the patched
# constraints.
$(ECO_DIR_$(1))/pnr/stamp: $(ECO_START_STAMP_$(1)) $(ECO_STAGE_INPUTS) $(ECO_DIR_$(1))/src/patched FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^) $$(sort $$(wildcard $(ECO_DIR_$(1))/src/constraints/*.sdc)),$$(SETTINGS) $(ECO_PATCHES_$(1)))

$(ECO_DIR_$(1))/pnr/final.def $(ECO_DIR_$(1))/pnr/final.v: $(ECO_DIR_$(1))/pnr/final.odb

$(ECO_DIR_$(1))/pnr/gds.stamp: $(ECO_DIR_$(1))/pnr/stamp scripts/merge_gds.py FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^),$$(SETTINGS))

$(ECO_DIR_$(1))/pnr/final.gds: $(ECO_DIR_$(1))/pnr/gds.stamp | $(ECO_DIR_$(1))/pnr/final.odb
	$$(MERGE_GDS) --def $(ECO_DIR_$(1))/pnr/final.def --output $$@

$(ECO_DIR_$(1))/pnr/final.png: $(ECO_DIR_$(1))/pnr/final.def scripts/layout_picture.tcl
	DEF_FILE=$$< IMAGE_FILE=$$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

eco-views-$(1): $(ECO_DIR_$(1))/pnr/final.odb
	@$$(MAKE) --no-print-directory views $$(call view_vars,$(ECO_DIR_$(1))/pnr,$(ECO_DIR_$(1))/views,$(ECO_DIR_$(1))/src)

# The bench on the patched RTL.
eco-bench-$(1): $(ECO_DIR_$(1))/src/patched
	signoff run $(ECO_CONFIG_$(1)) --only design,bench --out $$(SIGNOFF_OUT)/ci_eco_bench_$(1)

eco-signoff-run-$(1): $(ECO_DIR_$(1))/pnr/final.gds
	signoff run $(ECO_CONFIG_$(1)) $$(SIGNOFF_FLAGS) -D layout=$(ECO_DIR_$(1))/pnr --out $$(SIGNOFF_OUT)/eco_full_$(1)

eco-signoff-checks-$(1): $(ECO_DIR_$(1))/src/patched
	$$(call run_checks,$$(call final_checks,$(ECO_DIR_$(1))/pnr,$(ECO_DIR_$(1))/views,$(ECO_DIR_$(1)),$(ECO_CONFIG_$(1)),$(ECO_DIR_$(1))/src,$(ECO_OFF_CHAIN_$(1))) $$(ECO_CHECKS_$(1)))

eco-signoff-$(1):
	@$$(MAKE) --no-print-directory eco-gds-$(1) eco-views-$(1); status=$$$$?; \
	  $$(MAKE) --no-print-directory eco-signoff-run-$(1) || status=1; \
	  $$(MAKE) --no-print-directory eco-signoff-checks-$(1) || status=1; \
	  exit $$$$status
endef

$(foreach release,$(ECO_RELEASES),$(eval $(call patched_source,$(ECO_DIR_$(release)),$(ECO_PATCHES_$(release)))))
$(foreach release,$(ECO_RELEASES),$(eval $(call eco_release,$(release))))

# FAST GRADE
# Release 1.2's design laid out afresh with the core clock at 1.2 GHz, in
# release 1.0's outline. Its copy takes release 1.2's patches and then the
# grade's constraints, which set the period and every one-period bound. The
# layout runs the stage scripts of release 1.0 in a folder of its own.
FAST_DIR := $(BUILD)/fast
FAST_PATCHES := $(ECO_PATCHES_1_2) eco/fast_grade_constraints.patch
FAST_CONFIG := signoff/bergamot_sdhc_fast.toml
FAST_DESIGN := eco/design_fast.json
FAST_DIE_AREA := 0 0 357.75 71.55
FAST_CORE_AREA := 2.7 0.81 355.05 71.28
# The SRAM power of the grade's limits, for the flow's drop estimate, and the
# denser M7 straps over the SRAMs that keep the drop under 3% with it.
FAST_MACRO_POWER_MW := fakeram_256x64 3.95 fakeram7_128x64 2.26
FAST_PDN := PDN_M7_SRAM_PITCH=1.8
FAST_VARS := BUILD=$(FAST_DIR) SYNTH_SRC=$(FAST_DIR)/src FLOW_SDC=$(FAST_DIR)/src/constraints/flow.sdc \
  DIE_AREA="$(FAST_DIE_AREA)" CORE_AREA="$(FAST_CORE_AREA)" MACRO_POWER_MW="$(FAST_MACRO_POWER_MW)" \
  $(FAST_PDN) SIGNOFF_CONFIG=$(FAST_CONFIG) ECO_VIEWS=0
FAST_MAKE = $(MAKE) --no-print-directory $(FAST_VARS)

$(eval $(call patched_source,$(FAST_DIR),$(FAST_PATCHES)))

.PHONY: fast-src fast-synth fast-floorplan fast-place fast-global-route fast-gds fast-views fast-bench fast-signoff \
  fast-signoff-run fast-signoff-checks
fast-src: $(FAST_DIR)/src/patched
fast-synth fast-floorplan fast-place fast-global-route fast-gds: fast-%: fast-src
	@$(FAST_MAKE) $(subst -,_,$*)
fast-views: fast-gds
	@$(FAST_MAKE) views VIEWS_DB=$(FAST_DIR)/pnr/final.odb VIEWS_DIR=$(FAST_DIR)/views \
	  CONSTRAINTS_DIR=$(FAST_DIR)/src/constraints

fast-bench: fast-src
	signoff run $(FAST_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/fast_bench

fast-signoff-run: fast-gds
	signoff run $(FAST_CONFIG) $(SIGNOFF_FLAGS) -D layout=$(FAST_DIR)/pnr --out $(SIGNOFF_OUT)/fast_full

# The grade's own checks are release 1.2's, with its own floorplan and its
# period in the switch benches. The bad cases of the sweeps are the netlists
# of releases 1.0 and 1.1, as for release 1.2.
# $(1) layout folder, $(2) views folder, $(3) folder of the checks' outputs,
# $(4) sign-off configuration, $(5) flops off the chains, $(6) the patched
# copy, the grade's own when empty, $(7) the floorplan DEF, the grade's own
# when empty.
fast_switch_vars = $(call switch_vars,$(1),$(2),$(3)) SWITCH_DESIGN=$(FAST_DESIGN)
FAST_PERIOD_NS = $(call switch_read_period,$(FAST_DESIGN))
fast_src = $(or $(1),$(FAST_DIR)/src)
fast_checks = $(subst check-floorplan-final ,check-floorplan-final FLOORPLAN_DEF=$(or $(7),$(FAST_DIR)/pnr/4_scan_swap.def) ,\
  $(subst check-clock-tree ,check-clock-tree CLOCK_CONSTRAINTS=$(call fast_src,$(6))/constraints ,\
  $(subst sim-x ,sim-x SIM_PERIOD_NS=$(FAST_PERIOD_NS) ,\
  $(subst switch-test ,switch-test SWITCH_DESIGN=$(FAST_DESIGN) ,\
  $(call final_checks,$(1),$(2),$(3),$(4),$(call fast_src,$(6)),$(5)))))) \
  "sync-resolution FINAL_DEF=$(1)/final.def VIEWS_DIR=$(2) CHECKS_DIR=$(3)/checks \
    SYNC_SDC=$(call fast_src,$(6))/constraints/func_full.sdc" \
  "switch-reversal-sweep $(call fast_switch_vars,$(1),$(2),$(3))" $(call reversal_sweep_case,$(3)/cases) \
  "switch-stopped-source $(call fast_switch_vars,$(1),$(2),$(3))" $(call stopped_source_case,$(3)/cases)
FAST_CHECKS = $(call fast_checks,$(FAST_DIR)/pnr,$(FAST_DIR)/views,$(FAST_DIR),$(FAST_CONFIG),$(ECO_OFF_CHAIN_1_2))

fast-signoff-checks: fast-src
	$(call run_checks,$(FAST_CHECKS))

fast-signoff:
	@$(MAKE) --no-print-directory fast-gds fast-views; status=$$?; \
	  $(MAKE) --no-print-directory fast-signoff-run || status=1; \
	  $(MAKE) --no-print-directory fast-signoff-checks || status=1; \
	  exit $$status

# RELEASE 1.6
# Release 1.5's design with four fixes of the link and command paths, laid out
# afresh in both grades by release 1.0's stage scripts in the frozen outline,
# each in a folder of its own. The spare stage then adds release 1.4's islands.
RELEASES_1_6 := 1_6 fast_1_6
LINK_PATCHES_1_6 := eco/link_reset_from_core_sync.patch eco/rate_window_after_reset.patch eco/bench_1_5.patch

RELEASE_DIR_1_6 := $(BUILD)/r1_6
RELEASE_CONFIG_1_6 := signoff/bergamot_sdhc_1_6.toml
RELEASE_PATCHES_1_6 := $(ECO_PATCHES_1_2) $(LINK_PATCHES_1_6) eco/link_and_command_fixes.patch \
  eco/reset_pin_paths.patch eco/bench_1_6.patch
RELEASE_VARS_1_6 :=

# The fast grade's bound of one core period comes from its own patches.
RELEASE_DIR_fast_1_6 := $(BUILD)/fast_1_6
RELEASE_CONFIG_fast_1_6 := signoff/bergamot_sdhc_fast_1_6.toml
RELEASE_PATCHES_fast_1_6 := $(FAST_PATCHES) $(LINK_PATCHES_1_6) eco/fast_link_reset_period.patch \
  eco/link_and_command_fixes.patch eco/reset_pin_paths.patch eco/bench_1_6.patch
RELEASE_VARS_fast_1_6 := MACRO_POWER_MW="$(FAST_MACRO_POWER_MW)" $(FAST_PDN)

release_make = $(MAKE) --no-print-directory BUILD=$(RELEASE_DIR_$(1)) SYNTH_SRC=$(RELEASE_DIR_$(1))/src \
  FLOW_SDC=$(RELEASE_DIR_$(1))/src/constraints/flow.sdc DIE_AREA="$(FAST_DIE_AREA)" CORE_AREA="$(FAST_CORE_AREA)" \
  ECO_VIEWS=0 $(RELEASE_VARS_$(1))

# $(1) release
define fresh_release
.PHONY: release-src-$(1) release-synth-$(1) release-place-$(1) release-global-route-$(1) release-gds-$(1) \
  release-bench-$(1)
release-src-$(1): $(RELEASE_DIR_$(1))/src/patched
release-synth-$(1) release-place-$(1) release-global-route-$(1) release-gds-$(1): release-%-$(1): release-src-$(1)
	@$$(call release_make,$(1)) $$(subst -,_,$$*)
# The bench on the patched RTL, which CI runs.
release-bench-$(1): release-src-$(1)
	signoff run $(RELEASE_CONFIG_$(1)) --only design,bench --out $$(SIGNOFF_OUT)/ci_release_bench_$(1)
endef

$(foreach release,$(RELEASES_1_6),$(eval $(call patched_source,$(RELEASE_DIR_$(release)),$(RELEASE_PATCHES_$(release)))))
$(foreach release,$(RELEASES_1_6),$(eval $(call fresh_release,$(release))))

# RELEASED LAYOUTS
# The files that each signed-off release's configuration reads, with its final
# DEF and netlist, as the recorded release run built them. make signoff fails
# if a rebuild differs from them in one byte. make released-sums writes the
# list anew, only when a release is added.
RELEASED_SUMS := signoff/released.sha256
released_files = $(1)/synth/$(DESIGN).synth.v $(1)/pnr/final.def $(1)/pnr/final.v \
  $(if $(2),$(sort $(wildcard $(2)/rtl/* $(2)/tb/* $(2)/constraints/*)))
RELEASED_FILES = signoff/bergamot_sdhc.toml signoff/bergamot_sdhc_rate_eco.toml signoff/bergamot_sdhc_eco_1_2.toml \
  signoff/bergamot_sdhc_fast.toml signoff/bergamot_sdhc.limits.toml signoff/bergamot_sdhc_fast.limits.toml \
  design.json eco/design.json eco/design_1_2.json eco/design_fast.json $(sort $(wildcard models/*.sv)) \
  $(sort $(wildcard rtl/* tb/* constraints/*.sdc)) \
  $(call released_files,$(BUILD)) $(call released_files,$(ECO_DIR_1_1),$(ECO_DIR_1_1)/src) \
  $(call released_files,$(ECO_DIR_1_2),$(ECO_DIR_1_2)/src) $(call released_files,$(FAST_DIR),$(FAST_DIR)/src)

.PHONY: released-sums check-released
released-sums:
	@{ echo "# written by make released-sums: releases 1.0 to 1.3 as run R14 signed them off"; \
	  sha256sum $(RELEASED_FILES); } > $(RELEASED_SUMS)
	@grep -c " " $(RELEASED_SUMS)

check-released:
	@sha256sum --check --strict --quiet $(RELEASED_SUMS) && echo "releases 1.0 to 1.3: every file as signed off"

# SPARE CELLS
# The islands of spare cells of release 1.4, placed in each release 1.6 layout
# with no start cell moved. Each takes the constraints and synthesis of its
# start, whose copies it reads in place.
SPARE_RELEASES := 1_6 fast_1_6

# Release 1.6 adds the core reset's third stage, off the chains like the ports'
# synchronizer copy.
OFF_CHAIN_1_6 = $(ECO_OFF_CHAIN_1_2) u_link_release[.]=1 $(SPARE_OFF_CHAIN)

SPARE_DIR_1_6 := $(BUILD)/r1_6_spares
SPARE_START_1_6 := $(RELEASE_DIR_1_6)/pnr
SPARE_START_STAMP_1_6 := $(RELEASE_DIR_1_6)/pnr/stamps/gds
SPARE_SRC_1_6 := $(RELEASE_DIR_1_6)/src
SPARE_CONFIG_1_6 := $(RELEASE_CONFIG_1_6)
SPARE_CHECKS_1_6 = $(subst check-floorplan-final ,check-floorplan-final FLOORPLAN_DEF=$(RELEASE_DIR_1_6)/pnr/4_scan_swap.def ,\
  $(subst check-clock-tree ,check-clock-tree CLOCK_CONSTRAINTS=$(SPARE_SRC_1_6)/constraints ,\
  $(call final_checks,$(SPARE_DIR_1_6)/pnr,$(SPARE_DIR_1_6)/views,$(SPARE_DIR_1_6),$(SPARE_CONFIG_1_6),$(SPARE_SRC_1_6),$(OFF_CHAIN_1_6)))) \
  "switch-reversal-sweep $(call switch_vars,$(SPARE_DIR_1_6)/pnr,$(SPARE_DIR_1_6)/views,$(SPARE_DIR_1_6))" \
  $(call reversal_sweep_case,$(SPARE_DIR_1_6)/cases) \
  "switch-stopped-source $(call switch_vars,$(SPARE_DIR_1_6)/pnr,$(SPARE_DIR_1_6)/views,$(SPARE_DIR_1_6))" \
  $(call stopped_source_case,$(SPARE_DIR_1_6)/cases) \
  "reset-test RESET_DIR=$(SPARE_DIR_1_6)/reset_test" \
  "reset-test-cases RESET_DIR=$(SPARE_DIR_1_6)/cases/reset_test"

SPARE_DIR_fast_1_6 := $(BUILD)/fast_1_6_spares
SPARE_START_fast_1_6 := $(RELEASE_DIR_fast_1_6)/pnr
SPARE_START_STAMP_fast_1_6 := $(RELEASE_DIR_fast_1_6)/pnr/stamps/gds
SPARE_SRC_fast_1_6 := $(RELEASE_DIR_fast_1_6)/src
SPARE_CONFIG_fast_1_6 := $(RELEASE_CONFIG_fast_1_6)
SPARE_FAST_OUT := $(SPARE_DIR_fast_1_6)
SPARE_FLOORPLAN_fast_1_6 := $(RELEASE_DIR_fast_1_6)/pnr/4_scan_swap.def
SPARE_CHECKS_fast_1_6 = $(call fast_checks,$(SPARE_FAST_OUT)/pnr,$(SPARE_FAST_OUT)/views,$(SPARE_FAST_OUT),$(SPARE_CONFIG_fast_1_6),$(OFF_CHAIN_1_6),$(SPARE_SRC_fast_1_6),$(SPARE_FLOORPLAN_fast_1_6)) \
  "reset-test RESET_GRADE=fast RESET_DIR=$(SPARE_FAST_OUT)/reset_test" \
  "reset-test-cases RESET_GRADE=fast RESET_DIR=$(SPARE_FAST_OUT)/cases/reset_test"

# The spare flops stay off the scan chains: each island's two plain flops and
# the reset synchronizer pairs beside today's synchronizers.
SPARE_OFF_CHAIN := spare_=46

# $(1) release
define spare_release
.PHONY: spares-$(1) spares-gds-$(1) spares-views-$(1) spares-signoff-run-$(1) spares-signoff-checks-$(1) spares-signoff-$(1)
spares-$(1): $(SPARE_DIR_$(1))/pnr/final.odb
spares-gds-$(1): $(SPARE_DIR_$(1))/pnr/final.gds

$(SPARE_DIR_$(1))/pnr/stamp: $(SPARE_START_STAMP_$(1)) $(COMMON_TCL) flow/checks.tcl flow/spares.tcl FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^) $$(sort $$(wildcard $(SPARE_SRC_$(1))/constraints/*.sdc)),$$(SETTINGS) $$(SPARE_COLUMNS))

$(SPARE_DIR_$(1))/pnr/final.odb: $(SPARE_DIR_$(1))/pnr/stamp | $(SPARE_START_$(1))/final.odb
	@mkdir -p $(SPARE_DIR_$(1))/pnr/reports $(SPARE_DIR_$(1))/pnr/logs
	RESULTS_DIR=$(SPARE_DIR_$(1))/pnr REPORTS_DIR=$(SPARE_DIR_$(1))/pnr/reports LOG_DIR=$(SPARE_DIR_$(1))/pnr/logs \
	  SDC_FILE=$(SPARE_SRC_$(1))/$(FLOW_SDC) SPARE_START=$(SPARE_START_$(1))/final.odb SPARE_COLUMNS=$$(SPARE_COLUMNS) \
	  $$(PNR_RUN) -log $(SPARE_DIR_$(1))/pnr/logs/spares.log flow/spares.tcl
	@cp $(SPARE_START_$(1))/reports/scan_chains.rpt $(SPARE_DIR_$(1))/pnr/reports/scan_chains.rpt

$(SPARE_DIR_$(1))/pnr/final.def $(SPARE_DIR_$(1))/pnr/final.v: $(SPARE_DIR_$(1))/pnr/final.odb

$(SPARE_DIR_$(1))/pnr/gds.stamp: $(SPARE_DIR_$(1))/pnr/stamp scripts/merge_gds.py FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^),$$(SETTINGS))

$(SPARE_DIR_$(1))/pnr/final.gds: $(SPARE_DIR_$(1))/pnr/gds.stamp | $(SPARE_DIR_$(1))/pnr/final.odb
	$$(MERGE_GDS) --def $(SPARE_DIR_$(1))/pnr/final.def --output $$@

$(SPARE_DIR_$(1))/pnr/final.png: $(SPARE_DIR_$(1))/pnr/final.def scripts/layout_picture.tcl
	DEF_FILE=$$< IMAGE_FILE=$$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# The spare map goes with the hand-off views.
spares-views-$(1): $(SPARE_DIR_$(1))/pnr/final.odb
	@$$(MAKE) --no-print-directory views $$(call view_vars,$(SPARE_DIR_$(1))/pnr,$(SPARE_DIR_$(1))/views,$(SPARE_SRC_$(1)))
	@cp $(SPARE_DIR_$(1))/pnr/reports/spare_map.tsv $(SPARE_DIR_$(1))/views/$(DESIGN)_spares.tsv

spares-signoff-run-$(1): $(SPARE_DIR_$(1))/pnr/final.gds
	signoff run $(SPARE_CONFIG_$(1)) $$(SIGNOFF_FLAGS) -D layout=$(SPARE_DIR_$(1))/pnr --out $$(SIGNOFF_OUT)/spares_full_$(1)

spares-signoff-checks-$(1):
	$$(call run_checks,$$(SPARE_CHECKS_$(1)))

spares-signoff-$(1):
	@$$(MAKE) --no-print-directory spares-gds-$(1) spares-views-$(1); status=$$$$?; \
	  $$(MAKE) --no-print-directory spares-signoff-run-$(1) || status=1; \
	  $$(MAKE) --no-print-directory spares-signoff-checks-$(1) || status=1; \
	  exit $$$$status
endef

SPARE_COLUMNS ?= 12
$(foreach release,$(SPARE_RELEASES),$(eval $(call spare_release,$(release))))

# The committed spare maps, written from each release 1.6 layout.
SPARE_MAPS := doc/spares/bergamot_sdhc_1_6.tsv doc/spares/bergamot_sdhc_fast_1_6.tsv
.PHONY: spare-maps
spare-maps: $(SPARE_DIR_1_6)/pnr/final.odb $(SPARE_DIR_fast_1_6)/pnr/final.odb
	@mkdir -p doc/spares
	@{ echo "# written by flow/spares.tcl (make spare-maps) from release 1.6's layout"; \
	  cat $(SPARE_DIR_1_6)/pnr/reports/spare_map.tsv; } > doc/spares/bergamot_sdhc_1_6.tsv
	@{ echo "# written by flow/spares.tcl (make spare-maps) from the fast grade's release 1.6 layout"; \
	  cat $(SPARE_DIR_fast_1_6)/pnr/reports/spare_map.tsv; } > doc/spares/bergamot_sdhc_fast_1_6.tsv

# The picture of release 1.6's layout with every spare and tie cell marked,
# committed beside the README's picture.
SPARE_PICTURE := doc/img/bergamot_sdhc_spares.png
.PHONY: spare-picture
spare-picture: $(SPARE_DIR_1_6)/pnr/final.png
	$(PYTHON) scripts/mark_spares.py --picture $< --map $(SPARE_DIR_1_6)/pnr/reports/spare_map.tsv \
	  --die 357.75 71.55 --output $(SPARE_PICTURE)

# The layouts of releases 1.1 and 1.2, and release 1.2's bench.
ECO_NEWEST := $(lastword $(ECO_RELEASES))
.PHONY: eco eco-gds eco-bench
eco: $(addprefix eco-,$(ECO_RELEASES))
eco-gds: $(addprefix eco-gds-,$(ECO_RELEASES))
eco-bench: eco-bench-$(ECO_NEWEST)

# make views builds every release's views and the fast grade's, each in a
# folder of its own.
ECO_VIEWS ?= 1
FAST_VIEWS ?= 1
ifeq ($(ECO_VIEWS),1)
views: $(addprefix eco-views-,$(ECO_RELEASES))
ifeq ($(FAST_VIEWS),1)
views: fast-views
endif
endif

# The README's small picture is committed; this target makes it anew from the
# routed layout of the newest release. It is the full picture scaled down by
# ImageMagick (Debian package imagemagick).
README_PICTURE := doc/img/bergamot_sdhc_routed.png
readme-picture: $(SPARE_DIR_1_6)/pnr/final.png
	@mkdir -p $(dir $(README_PICTURE))
	/usr/bin/convert $< -resize 1400x -colors 64 $(README_PICTURE)

# The fast grade's picture, committed beside the README's, drawn the same way.
FAST_PICTURE := doc/img/bergamot_sdhc_fast_routed.png
.PHONY: fast-picture
fast-picture: $(SPARE_DIR_fast_1_6)/pnr/final.png
	/usr/bin/convert $< -resize 1400x -colors 64 $(FAST_PICTURE)

clean:
	rm -rf $(PNR_DIR)

-include model/model.mk
include $(wildcard tools/*.mk)
