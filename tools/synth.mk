BUILD ?= build
TOP ?= bergamot_sdhc

SYNTH_TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_DEPTHS := 8 16 32

# Empty takes the RTL's default LANE_FIFO_DEPTH.
LANE_FIFO_DEPTH ?=

# A grade built from a patched copy names the copy's folder in SYNTH_SRC;
# synthesis then runs there, on its RTL and constraints.
SYNTH_SRC ?=
synth_src = $(if $(SYNTH_SRC),$(SYNTH_SRC)/)
SYNTH_FILELIST := $(synth_src)rtl/files.f
SYNTH_SOURCES = $(addprefix $(synth_src),$(shell sed -e 's/[#].*//' -e 's://.*::' $(SYNTH_FILELIST)))
SYNTH_INPUTS = $(SYNTH_TOOLS)/synth.tcl $(SYNTH_TOOLS)/synth.mk $(SYNTH_FILELIST) $(SYNTH_SOURCES) \
  $(sort $(wildcard $(synth_src)constraints/*.sdc))
SYNTH_RUN = $(if $(SYNTH_SRC),env -C $(SYNTH_SRC) gatesyn $(abspath $(SYNTH_TOOLS)/synth.tcl),gatesyn $(SYNTH_TOOLS)/synth.tcl)
synth_out = $(if $(SYNTH_SRC),$(abspath $(1)),$(1))

.PHONY: synth synth-depths equiv equiv-fault sta-synth FORCE
.PRECIOUS: $(SYNTH_DIR)/depth%/inputs.sha256
FORCE:

# Stamps use write_stamp from the top Makefile: rewritten only when the sums change.

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),depth=$(LANE_FIFO_DEPTH) $(shell gatesyn --version 2>/dev/null))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(TOP) into $(SYNTH_DIR)"
	@$(SYNTH_RUN) $(call synth_out,$(SYNTH_DIR)) $(LANE_FIFO_DEPTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cells.txt

# Sizing runs, one netlist for each allowed lane FIFO depth.
synth-depths: $(foreach depth,$(SYNTH_DEPTHS),$(SYNTH_DIR)/depth$(depth)/cells.txt)
	@for depth in $(SYNTH_DEPTHS); do echo "== depth $$depth"; cat $(SYNTH_DIR)/depth$$depth/cells.txt; done

$(SYNTH_DIR)/depth%/inputs.sha256: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),depth=$* $(shell gatesyn --version 2>/dev/null))

$(SYNTH_DIR)/depth%/cells.txt: $(SYNTH_DIR)/depth%/inputs.sha256
	@echo "synthesis at LANE_FIFO_DEPTH $* into $(@D)"
	@$(SYNTH_RUN) $(call synth_out,$(@D)) $* > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }

# EQUIVALENCE
# eqcheck refuses links and inputs in its own folder: it runs in the real folder,
# with the reference, the netlist and the stages one folder below. For a placed
# netlist, name it in EQUIV_NETLIST, give it its own EQUIV_DIR, and list the
# cells without a function (taps, fill) in EQUIV_IGNORED.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_IGNORED ?=
EQUIV_CLOCKS := core_clk phy0_clk_full phy0_clk_half phy1_clk_full phy1_clk_half scan_clk
EQUIV_WALL_S := 3600
EQUIV_THREADS := 8
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach item,$(1),'$(item)'))]

equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) FORCE
	$(call write_stamp,$(EQUIV_NETLIST) $(SYNTH_INPUTS) $(SYNTH_TOOLS)/eqcheck_strip.py,$(EQUIV_IGNORED) $(shell eqcheck --version 2>/dev/null))

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	$(eval EQUIV_REAL := $(shell mkdir -p $(EQUIV_DIR) && realpath $(EQUIV_DIR)))
	$(eval EQUIV_LIBS := $(shell cat $(SYNTH_DIR)/libs.txt))
	@rm -rf $(EQUIV_REAL)/in && mkdir -p $(EQUIV_REAL)/in
	@gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(if $(LANE_FIFO_DEPTH),-G LANE_FIFO_DEPTH=$(LANE_FIFO_DEPTH)) --remove-port scan_out \
	  --findings $(EQUIV_REAL)/in/ref.found -o $(EQUIV_REAL)/in/ref.v $(SYNTH_SOURCES) \
	  > $(EQUIV_REAL)/ref.log 2>&1 || { tail -20 $(EQUIV_REAL)/ref.log; exit 1; }
	@python3 $(SYNTH_TOOLS)/eqcheck_strip.py --remove scan_out $(EQUIV_NETLIST) $(EQUIV_REAL)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call equiv_list,$(EQUIV_CLOCKS))"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(EQUIV_IGNORED),echo "ignored_cells: $(call equiv_list,$(EQUIV_IGNORED))";) \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; \
	 } > $(EQUIV_REAL)/job.yaml
	@cd $(EQUIV_REAL) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict" run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status"; exit 1; fi
	@touch $@

# The check must refuse a netlist with one AND gate turned into an OR gate.
EQUIV_FAULT_DIR := $(BUILD)/equiv/fault
equiv-fault: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_FAULT_DIR)
	@sed '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $(SYNTH_NETLIST) > $(EQUIV_FAULT_DIR)/broken.v
	@if cmp -s $(SYNTH_NETLIST) $(EQUIV_FAULT_DIR)/broken.v; then echo "no AND2 gate to break"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv EQUIV_NETLIST=$(EQUIV_FAULT_DIR)/broken.v EQUIV_DIR=$(EQUIV_FAULT_DIR)/run; then \
	  echo "the equivalence check passed a broken netlist"; exit 1; \
	else echo "broken netlist refused as expected"; fi

# EARLY TIMING
# Ideal clocks and no wires, at the slow corner, in each sign-off mode.
STA_SYNTH_DIR := $(BUILD)/sta_synth
# Shift is timed on the placed design only: its case analysis sits on the
# scan flops' SE pins, which the synthesized netlist does not have yet.
STA_MODES := func_full func_half

define sta_synth_script
foreach lib {$(shell cat $(SYNTH_DIR)/libs.txt)} { read_liberty $$lib }
read_verilog $(SYNTH_NETLIST)
link_design $(TOP)
read_sdc $(synth_src)constraints/$(1).sdc

puts "worst setup slack by path group"
report_checks -path_delay max -group_path_count 1 -format end
puts "worst hold slack by path group"
report_checks -path_delay min -group_path_count 1 -format end
puts "end of summary"

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 20 -format end
check_setup -verbose
endef

sta-synth: $(foreach mode,$(STA_MODES),$(STA_SYNTH_DIR)/$(mode).rpt)
	@for mode in $(STA_MODES); do echo "== $$mode"; sed -n '/^worst setup slack/,/^end of summary/p' $(STA_SYNTH_DIR)/$$mode.rpt | grep -E "group|VIOLATED|MET"; done

$(STA_SYNTH_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(sort $(wildcard $(synth_src)constraints/*.sdc)) $(SYNTH_TOOLS)/synth.mk,$(shell sta -version 2>/dev/null))

$(STA_SYNTH_DIR)/%.rpt: $(STA_SYNTH_DIR)/inputs.sha256
	$(file > $(@D)/$*.tcl,$(call sta_synth_script,$*))
	@sta -no_init -no_splash -threads 4 -exit $(@D)/$*.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -v "^Warning 1212" $@.log > $@ && rm $@.log
