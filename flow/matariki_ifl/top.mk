# Chip top flow, included by the Makefile

TOP := build/matariki_ifl
TOP_FLOW := flow/matariki_ifl
TOP_SETTINGS := flow/common/settings.tcl flow/common/spare_cells.tcl flow/common/tracks.tcl $(TOP_FLOW)/settings.tcl $(LAYOUT_HOOKS)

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
$(eval $(call top_stage,5_spare_cells.odb,5_spare_cells,$(TOP)/5_scan_swap.odb))
$(eval $(call top_stage,6_global_place.odb,6_global_place,$(TOP)/5_spare_cells.odb $(TOP_SDC) $(TOP_FLOW)/scan_stitch.tcl))
$(eval $(call top_stage,7_detail_place.odb,7_detail_place,$(TOP)/6_global_place.odb $(TOP_SDC)))
$(eval $(call top_stage,8_cts.odb,8_cts,$(TOP)/7_detail_place.odb $(TOP_SDC) $(PARTITION_FAST_LIB)))
$(eval $(call top_stage,9_test_hold.odb,9_test_hold,$(TOP)/8_cts.odb constraints/matariki_ifl_capture.sdc))
$(eval $(call top_stage,10_global_route.odb,10_global_route,$(TOP)/9_test_hold.odb))
$(eval $(call top_stage,11_detail_route.odb,11_detail_route,$(TOP)/10_global_route.odb))
$(eval $(call top_stage,12_eco.odb,12_eco,$(TOP)/11_detail_route.odb $(TOP_FLOW)/branch_delay.tcl flow/common/clock_lead.tcl))
$(eval $(call top_stage,13_final.odb,13_final,$(TOP)/12_eco.odb))

# Final layout: DEF and netlist, the kit's seal ring around the die, and the GDS with every cell's layout
PARTITION_GDS ?= build/ifl_rsdec/final.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
TOP_CELL_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
  $(foreach sram,1P_256x32 1P_512x32 2P_256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_$(sram)_c2_bm_bist.gds)

$(TOP)/final.def $(TOP)/final.v: $(TOP)/13_final.odb

$(TOP)/sealring.gds: $(TOP)/final.def $(TOP_FLOW)/top.mk
	@read -r x0 y0 x1 y1 units <<< "$$(awk '/^UNITS DISTANCE MICRONS/ {u = $$4} /^DIEAREA/ {print $$3, $$4, $$7, $$8, u}' $<)"; \
	width=$$(echo "($$x1 - $$x0) / $$units" | bc -l); height=$$(echo "($$y1 - $$y0) / $$units" | bc -l); \
	echo "gds: seal ring for a die of $$width x $$height um, the kit's cell taking its length first"; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$height -rd height=$$width -rd output=$@ > $(TOP)/sealring.log 2>&1 || { tail -20 $(TOP)/sealring.log; exit 1; }
	@$(PYTHON) -c "import klayout.db as db, sys; l = db.Layout(); l.read('$@'); b = l.top_cell().dbbox(); print(f'gds: seal ring spans {b.width():.2f} x {b.height():.2f} um')"

$(TOP)/unfilled.gds: $(TOP)/final.def $(TOP)/sealring.gds $(TOP_FLOW)/gds.py $(PARTITION_GDS)
	$(PYTHON) $(TOP_FLOW)/gds.py $(TOP)/final.def $@ $(TOP)/sealring.gds $(TOP_CELL_GDS) $(PARTITION_GDS)

$(TOP)/final.gds: $(TOP)/unfilled.gds $(TOP_FLOW)/fill.py
	$(PYTHON) $(TOP_FLOW)/fill.py $< $@

.PHONY: top-final top-gds
top-final: $(TOP)/final.def
top-gds: $(TOP)/final.gds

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

# Floorplan and scan targets held to the final layout
.PHONY: top-floorplan-check-final
top-floorplan-check-final: $(TOP)/final.def
	$(PYTHON) scripts/check_floorplan.py $(TOP)/final.def $(if $(wildcard $(RSDEC)/final.def),--partition-def $(RSDEC)/final.def)

# Whole sign-off of the chip top, after the partition's, then the project's own checks of the final layout
# Each own check runs also after another fails, and one that fails counts as open where the pending list has a row
# under its target's name.
TOP_OWN_CHECKS := phys-tm2 phys-clock-slew-matariki_ifl phys-current-matariki_ifl phys-clock-slew-fault-matariki_ifl \
  phys-clock-tree scan-matariki_ifl reset-x-matariki_ifl-netlist top-floorplan-check-final scan-lockup-fault \
  reset-x-netlist-fault latency-word-netlist scan-enable-check scan-enable-check-fault flat-timing bus-plan-check bus-plan-check-fault \
  eco-check-matariki_ifl eco-pair-matariki_ifl eco-fault-matariki_ifl power-report power-report-fault phys-sram-lead \
  loop-chip-netlist
TOP_FINAL_NETLISTS := SCAN_TOP_NETLIST=$(TOP)/final.v RESET_X_TOP_NETLIST=$(TOP)/final.v \
  SCAN_PARTITION_NETLIST=$(RSDEC)/final.v RESET_X_RSDEC_NETLIST=$(RSDEC)/final.v

.PHONY: signoff-matariki_ifl
signoff-matariki_ifl: $(TOP)/final.def $(TOP)/final.gds $(SYNTH_TOP)/netlist.v
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory handoff-matariki_ifl
	@signoff run signoff/matariki_ifl.toml --out $(SIGNOFF_OUT)/matariki_ifl -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_OUT)/matariki_ifl.log; \
	status=$${PIPESTATUS[0]}; verdict=$$(tail -1 $(SIGNOFF_OUT)/matariki_ifl.log); \
	passed=0; open=0; failed=0; \
	for check in $(TOP_OWN_CHECKS); do \
	  echo "own: $$check"; \
	  if $(MAKE) --no-print-directory $$check $(TOP_FINAL_NETLISTS); then passed=$$((passed + 1)); \
	  elif grep -q "^$$check[[:space:]]" $(PENDING); then open=$$((open + 1)); echo "own: $$check failed, listed as pending"; \
	  else failed=$$((failed + 1)); echo "own: $$check FAILED"; fi; \
	done; \
	echo "matariki_ifl: $$verdict; own checks: $$passed passed, $$open pending, $$failed failed"; \
	test $$status -eq 0 && test $$failed -eq 0 && case "$$verdict" in *"SIGNOFF PASS"*|*"SIGNOFF OPEN"*) true;; *) false;; esac

# Quick timing and electrical sign-off between layouts
.PHONY: top-signoff-quick
top-signoff-quick: $(TOP)/final.def
	signoff run signoff/matariki_ifl.toml --only slack,electrical --out $(TOP)/so_quick -j $(THREADS)
