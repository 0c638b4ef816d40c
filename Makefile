# Matariki-IFL build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

THREADS ?= 4
# Mutant and coverage runs are single-threaded simulations, so they take more jobs
MUTANT_THREADS ?= 8
PYTHON ?= python3
.DEFAULT_GOAL := all

include tools/tools.mk

# Stamps
# A stamp holds the hashes of a step's inputs and settings, and is rewritten only when they change, so that a step
# is redone when the content of its inputs changes and not when only their dates do.
define stamp_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

FORCE:

# Decoder partition sources, as its design description lists them
RSDEC_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/ifl_rsdec.json'))['files']))")
ifeq ($(RSDEC_RTL),)
$(error no RTL files in designs/ifl_rsdec.json)
endif
RSDEC_PARAMETERS ?=

# Synthesis of the partition
SYNTH_RSDEC := build/synth/ifl_rsdec

$(SYNTH_RSDEC)/inputs.stamp: $(RSDEC_RTL) tools/synth.tcl constraints/ifl_rsdec.sdc FORCE
	$(call stamp_inputs,$(RSDEC_RTL) tools/synth.tcl constraints/ifl_rsdec.sdc,$(RSDEC_RTL) $(RSDEC_PARAMETERS))

$(SYNTH_RSDEC)/netlist.v: $(SYNTH_RSDEC)/inputs.stamp
	@printf '%s\n' $(RSDEC_RTL) > $(SYNTH_RSDEC)/files.f
	$(call run_synthesis,ifl_rsdec,$(SYNTH_RSDEC),$(SYNTH_RSDEC)/files.f,constraints/ifl_rsdec.sdc,$(RSDEC_PARAMETERS))

# Synthesis of the top, with the partition as a black box timed by its placed view where one exists
SYNTH_TOP := build/synth/matariki_ifl
TOP_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f 2>/dev/null)
TOP_SDC := constraints/matariki_ifl_func.sdc
RSDEC_VIEW = $(wildcard build/ifl_rsdec/views/ifl_rsdec_slow_1p08V_125C.lib)

$(SYNTH_TOP)/inputs.stamp: rtl/files.f $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(RSDEC_VIEW) FORCE
	$(call stamp_inputs,rtl/files.f $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(RSDEC_VIEW),top)

$(SYNTH_TOP)/netlist.v: $(SYNTH_TOP)/inputs.stamp
	$(call run_synthesis,matariki_ifl,$(SYNTH_TOP),rtl/files.f,$(TOP_SDC),box:ifl_rsdec)

.PHONY: synth synth-ifl_rsdec synth-matariki_ifl
synth-ifl_rsdec: $(SYNTH_RSDEC)/netlist.v
synth-matariki_ifl: $(SYNTH_TOP)/netlist.v
synth: synth-ifl_rsdec synth-matariki_ifl

# Partition flow, one database a stage
RSDEC := build/ifl_rsdec
RSDEC_SETTINGS := flow/common/settings.tcl flow/ifl_rsdec/settings.tcl flow/common/spare_cells.tcl

# $(call rsdec_stage,OUTPUT,SCRIPT,INPUTS)
define rsdec_stage
$(RSDEC)/$(1).stamp: $(3) flow/ifl_rsdec/$(2).tcl $(RSDEC_SETTINGS) FORCE
	$$(call stamp_inputs,$(3) flow/ifl_rsdec/$(2).tcl $(RSDEC_SETTINGS))

$(RSDEC)/$(1): $(RSDEC)/$(1).stamp
	$$(call run_stage,flow/ifl_rsdec/$(2).tcl,$(RSDEC)/$(basename $(1)).log)
	@touch $$@
endef

$(eval $(call rsdec_stage,1_floorplan.odb,floorplan,$(SYNTH_RSDEC)/netlist.v constraints/ifl_rsdec.sdc flow/common/tracks.tcl))
$(eval $(call rsdec_stage,2_macro_place.odb,macro_place,$(RSDEC)/1_floorplan.odb))
$(eval $(call rsdec_stage,3_scan_swap.odb,scan_swap,$(RSDEC)/2_macro_place.odb flow/common/scan_swap.tcl))
$(eval $(call rsdec_stage,4_power_grid.odb,power_grid,$(RSDEC)/3_scan_swap.odb))
$(eval $(call rsdec_stage,5_grid_check.ok,grid_check,$(RSDEC)/4_power_grid.odb))
$(eval $(call rsdec_stage,5_spare_cells.odb,spare_cells,$(RSDEC)/4_power_grid.odb $(RSDEC)/5_grid_check.ok flow/common/spare_cells.tcl))
$(eval $(call rsdec_stage,6_global_place.odb,global_place,$(RSDEC)/5_spare_cells.odb constraints/ifl_rsdec.sdc flow/common/scan_stitch.tcl))
$(eval $(call rsdec_stage,7_detail_place.odb,detail_place,$(RSDEC)/6_global_place.odb))
$(eval $(call rsdec_stage,8_placed_report.ok,placed_report,$(RSDEC)/7_detail_place.odb constraints/ifl_rsdec.sdc))

# Clock tree to routed layout
# Detailed routing starts only from a global route without overflow, whose slack the global route stage judges.
$(eval $(call rsdec_stage,9_clock_tree.odb,clock_tree,$(RSDEC)/7_detail_place.odb constraints/ifl_rsdec.sdc))
$(eval $(call rsdec_stage,10_repair.odb,repair_timing,$(RSDEC)/9_clock_tree.odb constraints/ifl_rsdec.sdc flow/common/timing_figures.tcl))
$(eval $(call rsdec_stage,11_global_route.odb,global_route,$(RSDEC)/10_repair.odb constraints/ifl_rsdec.sdc flow/common/timing_figures.tcl))
$(eval $(call rsdec_stage,12_detail_route.odb,detail_route,$(RSDEC)/11_global_route.odb))
$(eval $(call rsdec_stage,13_final.odb,finish,$(RSDEC)/12_detail_route.odb constraints/ifl_rsdec.sdc flow/common/timing_figures.tcl))

$(RSDEC)/final.def $(RSDEC)/final.v: $(RSDEC)/13_final.odb

# GDS of the routed partition, streamed with the kit's layer map and the cells' and buffer's layouts
KLAYOUT ?= klayout
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RSDEC_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
RSDEC_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_SRAM)/lef/$(RSDEC_SRAM).lef
RSDEC_CELL_GDS := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_SRAM)/gds/$(RSDEC_SRAM).gds

$(RSDEC)/unfilled.gds.stamp: $(RSDEC)/final.def flow/common/stream_gds.py FORCE
	$(call stamp_inputs,$(RSDEC)/final.def flow/common/stream_gds.py,$(RSDEC_LEFS) $(RSDEC_CELL_GDS))

$(RSDEC)/unfilled.gds: $(RSDEC)/unfilled.gds.stamp
	@echo "layout: GDS of ifl_rsdec"
	@$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd design_def=$(RSDEC)/final.def -rd gds_out=$@ -rd top=ifl_rsdec \
	  -rd tech=$(KIT_PLATFORM)/sg13g2.lyt -rd layer_map=$(KIT_PLATFORM)/sg13g2.map \
	  -rd lefs="$(RSDEC_LEFS)" -rd cells="$(RSDEC_CELL_GDS)" > $(RSDEC)/13_stream.log 2>&1 || { cat $(RSDEC)/13_stream.log; rm -f $@; exit 1; }
	@tail -1 $(RSDEC)/13_stream.log

# Fill of the partition's metals, in the GDS alone
# The top leaves the partition's area to this fill, so the 800 um density windows over it depend on it. Activ and GatPoly
# get none, since filler cells fill every row and the partition already holds 35.7% Activ and 21.1% GatPoly.
$(RSDEC)/final.gds.stamp: $(RSDEC)/unfilled.gds flow/common/fill.py FORCE
	$(call stamp_inputs,$(RSDEC)/unfilled.gds flow/common/fill.py,Metal1 to Metal5)

$(RSDEC)/final.gds: $(RSDEC)/final.gds.stamp
	@$(PYTHON) flow/common/fill.py $(RSDEC)/unfilled.gds $@ --metals Metal1,Metal2,Metal3,Metal4,Metal5 \
	  > $(RSDEC)/13_fill.log 2>&1 || { cat $(RSDEC)/13_fill.log; rm -f $@; exit 1; }
	@grep coverage $(RSDEC)/13_fill.log

# Views of the routed partition for the top, one corner a session
RSDEC_VIEWS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(RSDEC)/views/ifl_rsdec_$(corner).lib)

$(RSDEC)/views.stamp: $(RSDEC)/13_final.odb flow/ifl_rsdec/views.tcl $(RSDEC_SETTINGS) constraints/ifl_rsdec.sdc FORCE
	$(call stamp_inputs,$(RSDEC)/13_final.odb flow/ifl_rsdec/views.tcl $(RSDEC_SETTINGS) constraints/ifl_rsdec.sdc)

$(RSDEC)/views/ifl_rsdec.lef $(RSDEC_VIEWS) &: $(RSDEC)/views.stamp
	@for corner in slow typical fast; do \
	  echo "layout: views at the $$corner corner"; \
	  FLOW_CORNER=$$corner $(PNR) flow/ifl_rsdec/views.tcl > $(RSDEC)/14_views_$$corner.log 2>&1 || { tail -30 $(RSDEC)/14_views_$$corner.log; exit 1; }; \
	done

.PHONY: rsdec-floorplan rsdec-grid rsdec-global-place rsdec-place rsdec-route rsdec-final rsdec-views
rsdec-floorplan: $(RSDEC)/2_macro_place.odb
rsdec-grid: $(RSDEC)/5_grid_check.ok
rsdec-global-place: $(RSDEC)/6_global_place.odb
rsdec-place: $(RSDEC)/8_placed_report.ok
	@cat $(RSDEC)/8_placed_figures.txt
rsdec-route: $(RSDEC)/13_final.odb
rsdec-final: $(RSDEC)/final.gds $(RSDEC)/final.def $(RSDEC)/final.v rsdec-views
rsdec-views: $(RSDEC)/views/ifl_rsdec.lef $(RSDEC_VIEWS)

# Broken grid, which the grid check must refuse
# The copy leaves out the buffer's connection to the straps, so its supply pins reach no wire.
GRID_FAULT := build/ifl_rsdec/grid_fault

.PHONY: rsdec-grid-fault
rsdec-grid-fault: $(RSDEC)/3_scan_swap.odb
	@rm -rf $(GRID_FAULT)
	@mkdir -p $(GRID_FAULT)
	@cp $(RSDEC)/3_scan_swap.odb $(GRID_FAULT)/
	@grep -v buffer_grid flow/ifl_rsdec/power_grid.tcl > $(GRID_FAULT)/power_grid.tcl
	@RSDEC_BUILD=$(GRID_FAULT) $(PNR) $(GRID_FAULT)/power_grid.tcl > $(GRID_FAULT)/power_grid.log 2>&1
	@if RSDEC_BUILD=$(GRID_FAULT) $(PNR) flow/ifl_rsdec/grid_check.tcl > $(GRID_FAULT)/grid_check.log 2>&1; then \
	  echo "grid fault: the check passed a grid without the buffer's vias"; exit 1; \
	else \
	  grep -h "PSM-0039" $(GRID_FAULT)/grid_check.log | head -3; echo "grid fault: refused as expected"; \
	fi

# Equivalence of the partition's synthesized and globally placed netlists with the RTL
EQUIV_RSDEC := build/equiv/ifl_rsdec

$(EQUIV_RSDEC)/synth.pass: $(SYNTH_RSDEC)/netlist.v $(RSDEC_RTL) $(EQUIV_INPUTS)
	$(call prepare_equivalence,$(EQUIV_RSDEC)/synth,ifl_rsdec,$(SYNTH_RSDEC)/netlist.v,$(RSDEC_RTL),$(SYNTH_RSDEC)/stages,,$(RSDEC_PARAMETERS))
	$(call run_equivalence,$(EQUIV_RSDEC)/synth)
	@touch $@

$(EQUIV_RSDEC)/placed.pass: $(RSDEC)/6_global_place.odb $(RSDEC_RTL) $(EQUIV_INPUTS)
	$(call prepare_equivalence,$(EQUIV_RSDEC)/placed,ifl_rsdec,$(RSDEC)/6_global_place.v,$(RSDEC_RTL),$(SYNTH_RSDEC)/stages,scan_out,$(RSDEC_PARAMETERS))
	$(call run_equivalence,$(EQUIV_RSDEC)/placed)
	@touch $@

.PHONY: equiv-ifl_rsdec
equiv-ifl_rsdec: $(EQUIV_RSDEC)/synth.pass $(EQUIV_RSDEC)/placed.pass

# Equivalence on a netlist with two output bits swapped, which must not pass
EQUIV_FAULT := build/equiv/ifl_rsdec_fault

.PHONY: equiv-fault
equiv-fault: $(SYNTH_RSDEC)/netlist.v
	@mkdir -p $(EQUIV_FAULT)
	@sed -e 's/\.Q(out_byte\[0\])/.Q(swap_mark)/' -e 's/\.Q(out_byte\[1\])/.Q(out_byte[0])/' -e 's/\.Q(swap_mark)/.Q(out_byte[1])/' \
	  $(SYNTH_RSDEC)/netlist.v > $(EQUIV_FAULT)/netlist.v
	@cmp -s $(SYNTH_RSDEC)/netlist.v $(EQUIV_FAULT)/netlist.v && { echo "equivalence fault: no output bit to swap"; exit 1; } || true
	$(call prepare_equivalence,$(EQUIV_FAULT)/check,ifl_rsdec,$(EQUIV_FAULT)/netlist.v,$(RSDEC_RTL),$(SYNTH_RSDEC)/stages,,$(RSDEC_PARAMETERS))
	@if $(MAKE) --no-print-directory -s equiv-run EQUIV_FOLDER=$(EQUIV_FAULT)/check; then \
	  echo "equivalence fault: swapped outputs passed"; exit 1; \
	else \
	  echo "equivalence fault: refused as expected"; \
	fi

.PHONY: equiv-run
equiv-run:
	$(call run_equivalence,$(EQUIV_FOLDER))

# Sign-off runs, each with its own folder
SIGNOFF_OUT := build/signoff

.PHONY: signoff-design signoff-design-ifl_rsdec signoff-design-matariki_ifl early-ifl_rsdec early-matariki_ifl early
signoff-design-ifl_rsdec:
	signoff run signoff/ifl_rsdec.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ifl_rsdec.design -j $(MUTANT_THREADS)

signoff-design-matariki_ifl:
	signoff run signoff/matariki_ifl.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/matariki_ifl.design -j $(MUTANT_THREADS)

signoff-design: signoff-design-ifl_rsdec signoff-design-matariki_ifl

early-ifl_rsdec: $(RSDEC)/6_global_place.odb
	signoff run signoff/ifl_rsdec.toml --early $(RSDEC)/6_global_place.def --out $(SIGNOFF_OUT)/ifl_rsdec.early -j $(THREADS)

# The top is not placed in CI, so its early run reads the synthesized netlist with the partition's placed views
early-matariki_ifl: $(SYNTH_TOP)/netlist.v $(RSDEC)/views/ifl_rsdec.lef $(RSDEC_VIEWS)
	signoff run signoff/matariki_ifl.toml --early $(SYNTH_TOP)/netlist.v --out $(SIGNOFF_OUT)/matariki_ifl.early -j $(THREADS)

early: early-ifl_rsdec early-matariki_ifl

# Whole sign-off of the partition, then the project's own checks of its final layout and netlist
# Each own check runs also after another fails. One that fails counts as open where the pending list has a row
# under its target's name, as sign-off counts its own items.
PENDING := tb/pending
RSDEC_OWN_CHECKS := phys-clock-slew-ifl_rsdec phys-current-ifl_rsdec phys-clock-slew-fault-ifl_rsdec \
  scan-ifl_rsdec reset-x-ifl_rsdec-netlist eco-check-ifl_rsdec eco-pair-ifl_rsdec eco-fault-ifl_rsdec
RSDEC_FINAL_NETLIST := SCAN_RSDEC_NETLIST=$(RSDEC)/final.v RESET_X_RSDEC_NETLIST=$(RSDEC)/final.v
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-ifl_rsdec
signoff-ifl_rsdec: rsdec-final $(SYNTH_RSDEC)/netlist.v
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory handoff-ifl_rsdec
	@signoff run signoff/ifl_rsdec.toml --out $(SIGNOFF_OUT)/ifl_rsdec -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_OUT)/ifl_rsdec.log; \
	status=$${PIPESTATUS[0]}; verdict=$$(tail -1 $(SIGNOFF_OUT)/ifl_rsdec.log); \
	passed=0; open=0; failed=0; \
	for check in $(RSDEC_OWN_CHECKS); do \
	  echo "own: $$check"; \
	  if $(MAKE) --no-print-directory $$check $(RSDEC_FINAL_NETLIST); then passed=$$((passed + 1)); \
	  elif grep -q "^$$check[[:space:]]" $(PENDING); then open=$$((open + 1)); echo "own: $$check failed, listed as pending"; \
	  else failed=$$((failed + 1)); echo "own: $$check FAILED"; fi; \
	done; \
	echo "ifl_rsdec: $$verdict; own checks: $$passed passed, $$open pending, $$failed failed"; \
	test $$status -eq 0 && test $$failed -eq 0 && case "$$verdict" in *"SIGNOFF PASS"*|*"SIGNOFF OPEN"*) true;; *) false;; esac

# Both levels from a clean checkout to GDS, the partition first, since the top reads its views and its run
# The top's part is the chip top flow's signoff-matariki_ifl, and make stops if that target does not exist.
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-ifl_rsdec || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory signoff-matariki_ifl || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory phys-drop || failed=$$((failed + 1)); \
	echo "signoff: $$failed of 3 steps failed"; test $$failed -eq 0

# Model tests
.PHONY: model-test
model-test:
	cd model && $(PYTHON) -m pytest -q tests

# Checks of every landing
# Every step runs, also after a failure, and the last line counts them.
CI_STEPS := signoff-design-ifl_rsdec signoff-design-matariki_ifl rsdec-global-place equiv-ifl_rsdec equiv-fault rsdec-grid-fault rsdec-views early-ifl_rsdec early-matariki_ifl model-test top-floorplan-check top-floorplan-check-fault \
  own-sims reset-event reset-event-fault justification justification-fault loop-unit loop-unit-fault dac-unit dac-unit-fault rsdec-unit rsdec-unit-fault \
  loop-chip loop-chip-fault loop-closed-short loop-closed-fault-release13 loop-closed-fault-sign phys-cases latency-word-rtl latency-word-refused bus-plan-fault pad-list-check pad-list-check-fault views-check-fault \
  eco-check-ifl_rsdec eco-pair-ifl_rsdec eco-fault-ifl_rsdec

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Partition to GDS and its views
.PHONY: all
all: rsdec-place rsdec-final

# Chip top flow
-include flow/matariki_ifl/top.mk

# Metal-only ECO variants
include flow/common/eco.mk

# Scan shift and reset simulations, and the physical checks
include tb/own.mk
include tb/reset_event.mk
include tb/justification.mk
include tb/unit/loop_unit.mk
include tb/unit/dac_unit.mk
include tb/unit/rsdec_unit.mk
include tb/loop.mk
include tb/loop/loop_closed.mk
include scripts/checks.mk
include scripts/lead.mk
include tb/latency/latency.mk
include tb/latency/word.mk
include scripts/bus_plan.mk
include scripts/flat_timing.mk
include scripts/handoff.mk
include scripts/review.mk
include scripts/power.mk
include tb/power/duty.mk
include scripts/correlation.mk

# Layout picture of the routed top, committed as doc/layout.png
PICTURE_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef build/ifl_rsdec/views/ifl_rsdec.lef

.PHONY: picture
picture: build/matariki_ifl/final.def flow/common/picture.tcl
	@mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=build/matariki_ifl/final.def \
	  PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=4 openroad -exit -no_splash flow/common/picture.tcl > build/picture/picture.log 2>&1
	@echo "picture: doc/layout.png"
