PNR ?= laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

define pnr_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/$(basename $(@F)).log flow/$(1).tcl
endef

$(PNR_DIR)/1_floorplan.odb:
	$(call pnr_stage,floorplan)
$(PNR_DIR)/2_pdn.odb:
	$(call pnr_stage,pdn)
$(PNR_DIR)/3_tapcell.odb:
	$(call pnr_stage,tapcell)
$(PNR_DIR)/4_scan_swap.odb:
	$(call pnr_stage,scan_swap)
$(PNR_DIR)/5_global_place.odb:
	$(call pnr_stage,global_place)
$(PNR_DIR)/6_detail_place.odb:
	$(call pnr_stage,detail_place)
$(PNR_DIR)/7_clock_tree.odb:
	$(call pnr_stage,clock_tree)
$(PNR_DIR)/8_global_route.odb:
	$(call pnr_stage,global_route)
$(PNR_DIR)/9_detail_route.odb:
	$(call pnr_stage,detail_route)
$(PNR_DIR)/final.odb:
	$(call pnr_stage,final)

# Placed netlist for the equivalence check, with the taps listed as cells
# without a function.
$(PNR_DIR)/6_detail_place.v: $(PNR_DIR)/6_detail_place.odb
	@echo 'read_db $<' > $(PNR_DIR)/write_netlist.tcl
	@echo 'write_verilog $@' >> $(PNR_DIR)/write_netlist.tcl
	$(PNR_RUN) -log $(LOG_DIR)/write_netlist.log $(PNR_DIR)/write_netlist.tcl

.PHONY: equiv-placed
equiv-placed: $(PNR_DIR)/6_detail_place.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$< EQUIV_DIR=$(BUILD)/equiv/placed \
	  EQUIV_IGNORED=TAPCELL_ASAP7_75t_R
