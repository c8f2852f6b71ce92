BUILD ?= build
SIM_DIR := $(BUILD)/sim
SIM_TOP := bergamot_sdhc_tb

# SOURCES
SIM_RTL_LIST := $(firstword $(wildcard rtl/files.f))
ifneq ($(SIM_RTL_LIST),)
SIM_RTL = $(shell sed -e 's/[#].*//' -e 's://.*::' $(SIM_RTL_LIST))
else
SIM_RTL = $(wildcard rtl/*.sv)
endif
SIM_MODELS := models/fakeram_256x64.sv models/fakeram7_128x64.sv
# The kit's gate models serve both simulators; its sequential cells use table
# primitives, which only the four-state simulator runs, so the two-state builds
# take the bench's stand-ins for them.
SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS_2STATE := tb/bergamot_sdhc_tb_cells.sv -v $(SIM_KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_CELLS_4STATE := -v $(SIM_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(SIM_KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_BENCH := tb/bergamot_sdhc_tb_pkg.sv tb/bergamot_sdhc_tb_models.sv tb/bergamot_sdhc_tb_if.sv tb/bergamot_sdhc_tb_bench.sv \
  tb/bergamot_sdhc_axi_mem.sv tb/bergamot_sdhc_card.sv tb/bergamot_sdhc_tb.sv
SIM_TESTS := workload latency halfrate rates corerst phy0rst phy1rst errors collide reads abort regs
SIM_DEPTH8_TESTS := workload latency
# A grade with another core clock gives its period in SIM_PERIOD_NS.
SIM_PERIOD_NS ?= 0.938
SIM_PERIOD = +period_ns=$(SIM_PERIOD_NS)
SIM_SEED ?= 1

# VERILATOR
# Two-state, as sign-off runs the bench; one model thread, four build jobs.
VERILATOR ?= verilator
SIM_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 -j 4 --top-module $(SIM_TOP)

.PHONY: sim sim-depth8 sim-x sim-build

$(SIM_DIR)/default/$(SIM_TOP): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tb/bergamot_sdhc_tb_cells.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(SIM_VFLAGS) -Mdir $(@D)/obj -o ../$(SIM_TOP) $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) \
	  $(SIM_CELLS_2STATE) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# The depth-8 build passes the depth through a define that only this target sets.
$(SIM_DIR)/depth8/$(SIM_TOP): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tb/bergamot_sdhc_tb_cells.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(SIM_VFLAGS) +define+BERGAMOT_SDHC_TB_DEPTH=8 -Mdir $(@D)/obj -o ../$(SIM_TOP) $(SIM_BENCH) \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_CELLS_2STATE) > $(@D)/build.log 2>&1 || \
	  { tail -40 $(@D)/build.log; exit 1; }

sim-build: $(SIM_DIR)/default/$(SIM_TOP)

# Each run's log ends in BENCH PASS or BENCH FAIL, ahead of the simulator's own
# closing lines, which start with a dash.
define sim_runs
	@pass=0; fail=0; start=$$(date +%s.%N); \
	for t in $(2); do \
	  ( cd . && $(1) +test=$$t +seed=$(SIM_SEED) $(SIM_PERIOD) ) > $(3)/$$t.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(3)/$$t.log | tail -n 1)" = "BENCH PASS" ]; then pass=$$((pass+1)); echo "  $$t: pass"; \
	  else fail=$$((fail+1)); echo "  $$t: FAIL ($(3)/$$t.log)"; fi; \
	done; \
	echo "$$pass passed, $$fail failed in $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	test $$fail -eq 0
endef

sim: $(SIM_DIR)/default/$(SIM_TOP)
	@mkdir -p $(SIM_DIR)/default/runs
	$(call sim_runs,$(SIM_DIR)/default/$(SIM_TOP),$(SIM_TESTS),$(SIM_DIR)/default/runs)
	@$(MAKE) --no-print-directory sim-x

sim-depth8: $(SIM_DIR)/depth8/$(SIM_TOP)
	@mkdir -p $(SIM_DIR)/depth8/runs
	$(call sim_runs,$(SIM_DIR)/depth8/$(SIM_TOP),$(SIM_DEPTH8_TESTS),$(SIM_DIR)/depth8/runs)

# POPPY, FOUR-STATE
# A short run that fails when a control output is unknown after reset.
POPPY ?= poppy
SIM_X_FILES := $(SIM_DIR)/x/files.f

$(SIM_X_FILES): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) $(SIM_CELLS_4STATE) > $@

sim-x: $(SIM_X_FILES)
	$(POPPY) sim -f $(SIM_X_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads 4 +test=unknowns $(SIM_PERIOD) \
	  > $(SIM_DIR)/x/unknowns.log 2>&1; status=$$?; grep -v '^- ' $(SIM_DIR)/x/unknowns.log | tail -n 3; \
	  test $$status -eq 0 && test "$$(grep -v '^- ' $(SIM_DIR)/x/unknowns.log | tail -n 1)" = "BENCH PASS"
