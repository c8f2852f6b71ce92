VIEWS_DB ?= $(PNR_DIR)/final.odb
VIEWS_DIR ?= $(BUILD)/views
VIEWS_PLACED ?= 0
VIEW_MODES := func_full func_half scan_shift
VIEW_CORNERS := ss tt ff
VIEWS_RUN = $(PNR) -threads 2 -no_splash -exit
export VIEWS_DB VIEWS_DIR VIEWS_PLACED VIEW_CORNERS CONSTRAINTS_DIR

VIEWS_TCL := flow/views.tcl $(COMMON_TCL)
CONSTRAINTS_DIR ?= constraints
VIEW_SDC_INPUTS := $(sort $(wildcard $(CONSTRAINTS_DIR)/*.sdc)) /opt/signoff/sdc.tcl
VIEW_STAMPS := $(VIEWS_DIR)/stamps

# The Makefile lists the slow corner's libraries. The other corners' files
# differ only in the corner's name, and the SRAMs have one view for all.
corner_libs = $(subst _SS_,_$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))_,$(LIB_FILES))

view_stamp = $(call write_stamp,$(filter-out FORCE,$^),$(PLATFORM_DIR) $(VIEWS_PLACED))

# view, mode, corner, log
define view_session
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "$(strip $(1) $(2) $(3)) view from $(VIEWS_DB)"
	@VIEW=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_LIB_FILES="$(call corner_libs,$(or $(3),ss))" \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/logs/$(4).log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/logs/$(4).log; exit 1; }
	@grep "^view " $(VIEWS_DIR)/logs/$(4).log
endef

VIEW_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_NETLISTS := $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).pg.v
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))

.PHONY: views
views: $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_MODELS)

# BLOCK VIEWS
$(VIEW_STAMPS)/abstract: $(VIEWS_DB) $(VIEWS_TCL) FORCE
	$(view_stamp)
$(VIEW_LEF): $(VIEW_STAMPS)/abstract
	$(call view_session,abstract,,,abstract)

$(VIEW_STAMPS)/netlist: $(VIEWS_DB) $(VIEWS_TCL) FORCE
	$(view_stamp)
$(VIEW_NETLISTS) &: $(VIEW_STAMPS)/netlist
	$(call view_session,netlist,,,netlist)

$(VIEW_STAMPS)/parasitics: $(VIEWS_DB) $(VIEWS_TCL) $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl \
  $(call corner_libs,ss) FORCE
	$(view_stamp)
$(VIEW_SPEFS) &: $(VIEW_STAMPS)/parasitics
	$(call view_session,parasitics,,,parasitics)

# MODE VIEWS
# The hand-off SDC is written at the slow corner, as the block was timed there.
define view_sdc
$(VIEW_STAMPS)/sdc_$(1): $(VIEWS_DB) $(VIEWS_TCL) $(VIEW_SDC_INPUTS) $(VIEWS_DIR)/$(DESIGN)_ss.spef \
  $(call corner_libs,ss) FORCE
	$$(view_stamp)
$(VIEWS_DIR)/$(DESIGN)_$(1).sdc: $(VIEW_STAMPS)/sdc_$(1)
	$$(call view_session,sdc,$(1),ss,sdc_$(1))
endef

define view_model
$(VIEW_STAMPS)/model_$(1)_$(2): $(VIEWS_DB) $(VIEWS_TCL) $(VIEW_SDC_INPUTS) $(VIEWS_DIR)/$(DESIGN)_$(2).spef \
  $(call corner_libs,$(2)) FORCE
	$$(view_stamp)
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEW_STAMPS)/model_$(1)_$(2)
	$$(call view_session,model,$(1),$(2),model_$(1)_$(2))
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))
