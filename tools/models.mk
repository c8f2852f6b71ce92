MODELS_DIR ?= $(BUILD)/model_check
MODELS_JOBS ?= 4
MODELS_TIMEOUT ?= 600
MODELS_RUN = timeout $(MODELS_TIMEOUT) $(PNR) -threads 2 -no_splash -exit
MODEL_PAIRS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

.PHONY: check-models check-models-cases

# MODEL AGAINST BLOCK
# Two laypnr sessions a pair: the routed block first, which also measures the
# reference registers of the budgets, then the harness around the model. The
# views and the layout are inputs here and are never rebuilt.
# mode, corner, model, folder
define model_check
	@rm -rf $(4) && mkdir -p $(4)
	@for file in $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN)_$(2).spef $(3); do \
	  test -s $$file || { echo "FAIL check_models $(1) $(2): $$file is missing"; exit 1; }; done
	@MODELS_SIDE=block MODELS_MODE=$(1) MODELS_CORNER=$(2) MODELS_WORK=$(4) \
	  MODELS_LIB_FILES="$(call corner_libs,$(2))" MODELS_DB=$(VIEWS_DB) MODELS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(2).spef \
	  $(MODELS_RUN) -log $(4)/block.log scripts/check_models.tcl > /dev/null 2>&1; \
	  status=$$?; if [ $$status -ne 0 ] || [ ! -s $(4)/block.txt ]; then \
	    grep -h "^FAIL check_models" $(4)/block.log || echo "FAIL check_models $(1) $(2): block session ended with exit $$status"; \
	    tail -5 $(4)/block.log; exit 1; fi
	@MODELS_SIDE=model MODELS_MODE=$(1) MODELS_CORNER=$(2) MODELS_WORK=$(4) \
	  MODELS_LIB_FILES="$(call corner_libs,$(2))" MODELS_MODEL=$(3) \
	  $(MODELS_RUN) -log $(4)/model.log scripts/check_models.tcl > /dev/null 2>&1; \
	  status=$$?; grep -h "^\(PASS\|FAIL\) check_models" $(4)/model.log \
	    || { echo "FAIL check_models $(1) $(2): model session ended with exit $$status"; tail -5 $(4)/model.log; exit 1; }; \
	  exit $$status
endef

check-model-%:
	$(call model_check,$(patsubst %_$(lastword $(subst _, ,$*)),%,$*),$(lastword $(subst _, ,$*)),$(VIEWS_DIR)/$(DESIGN)_$*.lib,$(MODELS_DIR)/$*)

# Every pair runs, four sessions at most side by side, and the table is
# printed whatever failed. A pair without its row fails the check.
check-models:
	@mkdir -p $(MODELS_DIR)
	@started=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory -k -j $(MODELS_JOBS) $(addprefix check-model-,$(MODEL_PAIRS)) || status=1; \
	  printf '%-10s %-6s %5s %9s %-22s %9s %-22s %9s %-28s %s\n' mode corner ports setup_min setup_port hold_min hold_port \
	    max max_port result > $(MODELS_DIR)/summary.txt; \
	  for pair in $(MODEL_PAIRS); do \
	    cat $(MODELS_DIR)/$$pair/result.txt >> $(MODELS_DIR)/summary.txt 2>/dev/null \
	      || { echo "$$pair no result" >> $(MODELS_DIR)/summary.txt; status=1; }; \
	  done; \
	  cat $(MODELS_DIR)/summary.txt; \
	  passed=$$(grep -c " PASS$$" $(MODELS_DIR)/summary.txt); \
	  lowest=$$(awk 'NR > 1 && NF == 10 { for (column = 4; column <= 6; column += 2) \
	    if ($$column != "-" && (low == "" || $$column + 0 < low)) { low = $$column + 0; where = $$(column + 1) " " $$1 " " $$2 } } \
	    END { printf "%.2f ps at %s", -low, where }' $(MODELS_DIR)/summary.txt); \
	  elapsed=$$(( $$(date +%s) - started )); \
	  if [ $$status -eq 0 ] && [ $$passed -eq $(words $(MODEL_PAIRS)) ]; then \
	    echo "PASS check_models: $$passed of $(words $(MODEL_PAIRS)) models, largest pessimism $$lowest, $$elapsed s"; \
	  else echo "FAIL check_models: $$passed of $(words $(MODEL_PAIRS)) models pass, $$elapsed s"; exit 1; fi

# Each edited copy of the SS func_full model must be refused, and for its own
# reason: the setup constraint of cfg_req_valid cut to zero is optimistic, and a
# setup arc put back on core_rst_n times an asynchronous pin.
check-models-cases:
	@$(call model_case,models_cfg_req_valid_setup_zero,optimistic: cfg_req_valid setup)
	@$(call model_case,models_core_rst_n_setup_arc,arc on an asynchronous pin: u_block/core_clk to u_block/core_rst_n)

# case, line the model session must print
define model_case
	rm -rf $(MODELS_DIR)/cases/$(1) && mkdir -p $(MODELS_DIR)/cases/$(1); \
	sed -f tests/cases/$(1).sed $(VIEWS_DIR)/$(DESIGN)_func_full_ss.lib > $(MODELS_DIR)/cases/$(1)/$(DESIGN)_func_full_ss.lib; \
	if cmp -s $(VIEWS_DIR)/$(DESIGN)_func_full_ss.lib $(MODELS_DIR)/cases/$(1)/$(DESIGN)_func_full_ss.lib; then \
	  echo "$(1) changed nothing in the model"; exit 1; fi; \
	$(MAKE) --no-print-directory check-model-case MODEL_CASE_DIR=$(MODELS_DIR)/cases/$(1) > $(MODELS_DIR)/cases/$(1)/check.log 2>&1; \
	status=$$?; cat $(MODELS_DIR)/cases/$(1)/check.log; grep -F "$(2)" $(MODELS_DIR)/cases/$(1)/run/model.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL check_models func_full ss" $(MODELS_DIR)/cases/$(1)/check.log \
	  && grep -q -F "$(2)" $(MODELS_DIR)/cases/$(1)/run/model.log; \
	then echo "$(1) refused as expected"; else echo "$(1) was not refused for its reason"; exit 1; fi
endef

check-model-case:
	$(call model_check,func_full,ss,$(MODEL_CASE_DIR)/$(DESIGN)_func_full_ss.lib,$(MODEL_CASE_DIR)/run)
