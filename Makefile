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

# DESIGN INPUTS
PNR_NETLIST ?= $(BUILD)/synth/$(DESIGN).synth.v
FLOW_SDC ?= constraints/flow.sdc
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

.PHONY: all synth floorplan place ci ci-flow picture check-floorplan check-floorplan-cases clean FORCE \
  ci-function ci-early check-scan-timing check-scan-timing-cases readme-picture unit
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
$(STAMPS)/floorplan: $(PNR_NETLIST) $(FLOW_SDC) $(COMMON_TCL) flow/domains.tcl flow/floorplan.tcl FORCE
	$(stamp)
$(STAMPS)/pdn: $(STAMPS)/floorplan $(COMMON_TCL) flow/pdn.tcl FORCE
	$(stamp)
$(STAMPS)/tapcell: $(STAMPS)/pdn $(COMMON_TCL) flow/tapcell.tcl FORCE
	$(stamp)
$(STAMPS)/scan_swap: $(STAMPS)/tapcell $(COMMON_TCL) flow/domains.tcl flow/scan_swap.tcl FORCE
	$(stamp)
$(STAMPS)/global_place: $(STAMPS)/scan_swap $(FLOW_SDC) $(COMMON_TCL) flow/domains.tcl flow/checks.tcl \
  flow/global_place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)
$(STAMPS)/detail_place: $(STAMPS)/global_place $(FLOW_SDC) $(COMMON_TCL) flow/domains.tcl flow/checks.tcl \
  flow/detail_place.tcl FORCE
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
$(PNR_DIR)/4_scan_swap.def: $(PNR_DIR)/4_scan_swap.odb

synth:
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/6_detail_place.odb
ci-flow: $(PNR_DIR)/5_global_place.odb check-floorplan-cases

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off's function checks run first, then the
# flow through detailed placement with the floorplan, scan-timing and
# equivalence checks on the placed design, then sign-off's early run on it.
SIGNOFF_CONFIG := signoff/bergamot_sdhc.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants
SIGNOFF_OUT := $(BUILD)/signoff

ci: ci-function ci-flow check-floorplan check-scan-timing check-scan-timing-cases equiv-placed ci-early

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

# PICTURE
picture: $(PNR_DIR)/placed.png
$(PNR_DIR)/placed.png: $(PNR_DIR)/6_detail_place.def scripts/placed_picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/placed_picture.tcl

# The README's small picture is committed; this target makes it anew.
README_PICTURE := doc/img/bergamot_sdhc_placed.png
# It is the full picture scaled down by ImageMagick (Debian package imagemagick).
readme-picture: $(PNR_DIR)/placed.png
	@mkdir -p $(dir $(README_PICTURE))
	/usr/bin/convert $< -resize 1400x -colors 64 $(README_PICTURE)

# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --flow flow
check-floorplan: $(PNR_DIR)/6_detail_place.def $(PNR_DIR)/4_scan_swap.def
	$(CHECK_FLOORPLAN) --floorplan $(PNR_DIR)/4_scan_swap.def --placed $(PNR_DIR)/6_detail_place.def

# The flipped-macro case must be refused, and for that reason.
check-floorplan-cases:
	@mkdir -p $(PNR_DIR)
	@$(CHECK_FLOORPLAN) --only macros --placed tests/cases/floorplan_macro_flipped.def > $(PNR_DIR)/check_floorplan_case.log; \
	  status=$$?; cat $(PNR_DIR)/check_floorplan_case.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL macros: .*u_bank1_hi.u_macro is MY, planned R0" $(PNR_DIR)/check_floorplan_case.log; \
	  then echo "flipped macro refused as expected"; else echo "the flipped macro was not refused"; exit 1; fi

clean:
	rm -rf $(PNR_DIR)

-include model/model.mk
include $(wildcard tools/*.mk)
