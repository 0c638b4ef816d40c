# Chip top flow, included by the Makefile

TOP := build/matariki_ifl
TOP_FLOW := flow/matariki_ifl
TOP_SETTINGS := flow/common/settings.tcl flow/common/tracks.tcl $(TOP_FLOW)/settings.tcl

export TOP_BUILD := $(TOP)
export TOP_NETLIST ?= build/synth/matariki_ifl/netlist.v
export TOP_SDC ?= constraints/matariki_ifl_func.sdc
export PARTITION_LEF ?= build/ifl_rsdec/views/ifl_rsdec.lef
export PARTITION_LIB ?= build/ifl_rsdec/views/ifl_rsdec_slow_1p08V_125C.lib
export PARTITION_NETLIST ?= build/synth/ifl_rsdec/netlist.v
PARTITION_FAST_LIB = $(subst slow_1p08V_125C,fast_1p32V_m55C,$(PARTITION_LIB))

# $(call top_stage,OUTPUT,SCRIPT,INPUTS)
define top_stage
$(TOP)/$(1).stamp: $(3) $(TOP_FLOW)/$(2).tcl $(TOP_SETTINGS) FORCE
	$$(call stamp_inputs,$(3) $(TOP_FLOW)/$(2).tcl $(TOP_SETTINGS))

$(TOP)/$(1): $(TOP)/$(1).stamp
	$$(call run_stage,$(TOP_FLOW)/$(2).tcl,$(TOP)/$(basename $(1)).log)
	@touch $$@
endef

$(eval $(call top_stage,1_floorplan.odb,1_floorplan,$(TOP_NETLIST) $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_NETLIST)))
$(eval $(call top_stage,2_macros.odb,2_macros,$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3_pdn.odb,3_pdn,$(TOP)/2_macros.odb))
$(eval $(call top_stage,4_grid_check.ok,4_grid_check,$(TOP)/3_pdn.odb))
$(eval $(call top_stage,5_scan_swap.odb,5_scan_swap,$(TOP)/3_pdn.odb $(TOP)/4_grid_check.ok flow/common/scan_swap.tcl))
$(eval $(call top_stage,6_global_place.odb,6_global_place,$(TOP)/5_scan_swap.odb $(TOP_SDC)))
$(eval $(call top_stage,7_detail_place.odb,7_detail_place,$(TOP)/6_global_place.odb $(TOP_SDC)))
$(eval $(call top_stage,8_cts.odb,8_cts,$(TOP)/7_detail_place.odb $(TOP_SDC) $(PARTITION_FAST_LIB)))
$(eval $(call top_stage,9_global_route.odb,9_global_route,$(TOP)/8_cts.odb))
$(eval $(call top_stage,10_detail_route.odb,10_detail_route,$(TOP)/9_global_route.odb))

# Placed DEF for the early sign-off run, and the stitched netlist for the scan shift simulation
$(TOP)/7_detail_place.def $(TOP)/matariki_ifl.placed.v: $(TOP)/7_detail_place.odb

.PHONY: top-floorplan top-grid top-global-place top-place top-floorplan-check top-floorplan-check-fault
top-floorplan: $(TOP)/3_pdn.odb
top-grid: $(TOP)/4_grid_check.ok
top-global-place: $(TOP)/6_global_place.odb
top-place: $(TOP)/7_detail_place.odb
	@cat $(TOP)/7_detail_place.txt

# Floorplan and scan targets held to the placed top, and to the placed partition where its flow has run
PARTITION_DEF ?= build/ifl_rsdec/ifl_rsdec.def

top-floorplan-check: $(TOP)/7_detail_place.def
	$(PYTHON) scripts/check_floorplan.py $(TOP)/7_detail_place.def $(if $(wildcard $(PARTITION_DEF)),--partition-def $(PARTITION_DEF))

# A placed top with the egress FIFO moved 160 um east, into the partition, which the check must refuse
top-floorplan-check-fault: $(PARTITION_LEF)
	@$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_fault.def > $(TOP)/floorplan_fault.log; status=$$?; \
	cat $(TOP)/floorplan_fault.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL u_core.u_egress_fifo.u_ram.u_macro: core" $(TOP)/floorplan_fault.log; then \
	  echo "floorplan fault: refused as expected"; \
	else \
	  echo "floorplan fault: the check passed a macro out of its slot"; exit 1; \
	fi

# Scan shift through the top's eight chains on the stitched placed netlist, the partition's segments included
.PHONY: top-scan
top-scan: $(TOP)/matariki_ifl.placed.v $(SCAN_PARTITION_NETLIST)
	$(MAKE) --no-print-directory scan-matariki_ifl SCAN_TOP_NETLIST=$(TOP)/matariki_ifl.placed.v
