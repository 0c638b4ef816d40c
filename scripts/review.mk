# Layout reviews of the chip top, included by the Makefile

REVIEW := build/review

# Supply rails on Metal1 that reach no strap
RAIL_DB ?= $(TOP)/13_final.odb

.PHONY: rail-reach rail-reach-fault hold-cells hold-cells-partition
rail-reach:
	@mkdir -p $(REVIEW)
	@RAIL_DB=$(RAIL_DB) $(PNR) scripts/rail_reach.tcl > $(REVIEW)/rail_reach.log 2>&1; status=$$?; \
	grep "^rail reach" $(REVIEW)/rail_reach.log; \
	test $$status -eq 0 && grep -q "^rail reach: PASS" $(REVIEW)/rail_reach.log

# A copy of the layout with the vias of one rail taken out, which the check must refuse for that rail alone
RAIL_FAULT := $(REVIEW)/rail_fault

rail-reach-fault:
	@rm -rf $(RAIL_FAULT)
	@mkdir -p $(RAIL_FAULT)
	@RAIL_DB=$(RAIL_DB) RAIL_CUT_DB=$(RAIL_FAULT)/cut.odb $(PNR) scripts/rail_cut.tcl > $(RAIL_FAULT)/cut.log 2>&1 \
	  || { tail -20 $(RAIL_FAULT)/cut.log; exit 1; }
	@grep "^rail cut" $(RAIL_FAULT)/cut.log
	@if RAIL_DB=$(RAIL_FAULT)/cut.odb $(PNR) scripts/rail_reach.tcl > $(RAIL_FAULT)/rail_reach.log 2>&1; then \
	  echo "rail reach fault: a rail without vias passed"; exit 1; \
	fi
	@grep "^rail reach" $(RAIL_FAULT)/rail_reach.log
	@read -r y x0 x1 <<< "$$(sed -n 's/^rail cut: .* at y \([0-9.]*\), x \([0-9.]*\) to \([0-9.]*\) um$$/\1 \2 \3/p' $(RAIL_FAULT)/cut.log)"; \
	if grep -q "^rail reach: FAIL (1 segments)" $(RAIL_FAULT)/rail_reach.log \
	  && grep -q "^rail reach:   VDD y $$y x $$x0 to $$x1 " $(RAIL_FAULT)/rail_reach.log; then \
	  echo "rail reach fault: refused as expected"; \
	else \
	  echo "rail reach fault: the cut rail was not the one refused"; exit 1; \
	fi

# Hold cells by end point and cause on the final layout
# One session a mode and corner, with sign-off's parasitics where its run left them. The last session sums up all,
# and ties go to the first session listed.
HOLD_DB ?= $(TOP)/13_final.odb
HOLD_PARASITICS ?= build/signoff/matariki_ifl/parasitics
HOLD_LOGS = $(foreach stage,7_detail_place 8_cts 9_test_hold 12_eco,$(TOP)/$(stage).log)
HOLD_RUNS := shift_slow shift_fast capture_slow capture_fast func_slow func_fast
HOLD_ORDER := func_fast func_slow capture_fast capture_slow shift_fast shift_slow

hold-cells:
	@mkdir -p $(REVIEW)
	@for run in $(HOLD_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  if [ $$corner = fast ]; then lib=$(PARTITION_FAST_LIB); spef=$(HOLD_PARASITICS)/fast_1p32V_m40C.spef; \
	  else lib=$(PARTITION_LIB); spef=$(HOLD_PARASITICS)/slow_1p08V_125C.spef; fi; \
	  [ -f $$spef ] || { echo "hold cells: no $$spef, so $$run extracts its own"; spef=none; }; \
	  sessions=none; [ $$run = func_fast ] && sessions="$(foreach run,$(HOLD_ORDER),$(REVIEW)/hold_$(run).causes)"; \
	  FLOW_CORNER=$$corner HOLD_MODE=$$mode HOLD_DB=$(HOLD_DB) HOLD_PARTITION_LIB=$$lib HOLD_SPEF=$$spef \
	    HOLD_LOGS="$(HOLD_LOGS)" HOLD_CAUSES=$(REVIEW)/hold_$$run.causes HOLD_SESSIONS="$$sessions" \
	    $(PNR) scripts/hold_cells.tcl > $(REVIEW)/hold_$$run.log 2>&1 || { tail -20 $(REVIEW)/hold_$$run.log; exit 1; }; \
	  echo "hold cells: $$mode mode at the $$corner corner in $(REVIEW)/hold_$$run.log"; \
	done
	@sed -n '/^hold cells: count by end point/,/^hold cells: .* in more than one class/p' $(REVIEW)/hold_func_fast.log
	@sed -n '/^hold cells: over /,$$p' $(REVIEW)/hold_func_fast.log

# Hold cells of the partition by end point and cause, in its func and shift modes
# Its sign-off parasitics are taken where its run left them, and extracted in the session where not.
HOLD_PARTITION_DB ?= $(RSDEC)/13_final.odb
HOLD_PARTITION_PARASITICS ?= build/signoff/ifl_rsdec/parasitics
HOLD_PARTITION_LOGS = $(RSDEC)/10_repair.log
HOLD_PARTITION_RUNS := shift_slow shift_fast func_slow func_fast
HOLD_PARTITION_ORDER := func_fast func_slow shift_fast shift_slow

hold-cells-partition:
	@mkdir -p $(REVIEW)
	@for run in $(HOLD_PARTITION_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  if [ $$corner = fast ]; then spef=$(HOLD_PARTITION_PARASITICS)/fast_1p32V_m40C.spef; \
	  else spef=$(HOLD_PARTITION_PARASITICS)/slow_1p08V_125C.spef; fi; \
	  [ -f $$spef ] || { echo "hold cells: no $$spef, so $$run extracts its own"; spef=none; }; \
	  sessions=none; [ $$run = func_fast ] && sessions="$(foreach run,$(HOLD_PARTITION_ORDER),$(REVIEW)/hold_partition_$(run).causes)"; \
	  FLOW_CORNER=$$corner HOLD_LEVEL=ifl_rsdec HOLD_MODE=$$mode HOLD_DB=$(HOLD_PARTITION_DB) HOLD_SPEF=$$spef HOLD_WORK=$(REVIEW) \
	    HOLD_LOGS="$(HOLD_PARTITION_LOGS)" HOLD_CAUSES=$(REVIEW)/hold_partition_$$run.causes HOLD_SESSIONS="$$sessions" \
	    $(PNR) scripts/hold_cells.tcl > $(REVIEW)/hold_partition_$$run.log 2>&1 || { tail -20 $(REVIEW)/hold_partition_$$run.log; exit 1; }; \
	  echo "hold cells: partition, $$mode mode at the $$corner corner in $(REVIEW)/hold_partition_$$run.log"; \
	done
	@sed -n '/^hold cells: count by end point/,/^hold cells: .* in more than one class/p' $(REVIEW)/hold_partition_func_fast.log
	@sed -n '/^hold cells: over /,$$p' $(REVIEW)/hold_partition_func_fast.log
