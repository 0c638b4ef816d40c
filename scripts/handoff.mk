# Hand-off views of both levels, included by the Makefile

# The hand-off takes the routed layouts as the flows left them in build/ and never remakes them, so that the views
# always belong to the layout that was signed off. make signoff builds those layouts first.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_TOP := $(HANDOFF)/matariki_ifl
HANDOFF_RSDEC := $(HANDOFF)/ifl_rsdec
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
HANDOFF_TOP_MODES := func shift capture
HANDOFF_RSDEC_MODES := func shift
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(PNR)

# Layouts, netlists and partition views that the hand-off reads
HANDOFF_TOP_LAYOUT := build/matariki_ifl/13_final.odb build/matariki_ifl/final.gds build/matariki_ifl/final.v
HANDOFF_RSDEC_LAYOUT := build/ifl_rsdec/13_final.odb build/ifl_rsdec/final.gds build/ifl_rsdec/final.v \
  build/ifl_rsdec/views/ifl_rsdec.lef $(foreach corner,$(HANDOFF_CORNERS),build/ifl_rsdec/views/ifl_rsdec_$(corner).lib)
HANDOFF_SCRIPTS := scripts/handoff.mk scripts/handoff_common.tcl flow/common/settings.tcl scripts/handoff_spares.tcl

# Files of each level
HANDOFF_TOP_TEXT := matariki_ifl.lef matariki_ifl_pads.csv matariki_ifl_spares.csv $(foreach corner,$(HANDOFF_CORNERS),matariki_ifl_$(corner).lib)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,matariki_ifl.gds matariki_ifl.v $(HANDOFF_TOP_TEXT) \
  $(foreach corner,$(HANDOFF_CORNERS),matariki_ifl_$(corner).spef) $(foreach mode,$(HANDOFF_TOP_MODES),matariki_ifl_$(mode).sdc))
HANDOFF_RSDEC_TEXT := ifl_rsdec.lef ifl_rsdec_spares.csv $(foreach corner,$(HANDOFF_CORNERS),ifl_rsdec_$(corner).lib) \
  $(foreach mode,$(HANDOFF_RSDEC_MODES),ifl_rsdec_$(mode).sdc)
HANDOFF_RSDEC_FILES := $(addprefix $(HANDOFF_RSDEC)/,ifl_rsdec.gds ifl_rsdec.v $(HANDOFF_RSDEC_TEXT) \
  $(foreach corner,$(HANDOFF_CORNERS),ifl_rsdec_$(corner).spef))

# Text views that a user reads, committed under views/ and compared with the built ones
VIEWS := views
HANDOFF_TEXT := $(addprefix matariki_ifl/,$(HANDOFF_TOP_TEXT)) $(addprefix ifl_rsdec/,$(HANDOFF_RSDEC_TEXT))

# $(call handoff_inputs,FILES): stop where a layout file is missing, else stamp the inputs' hashes
define handoff_inputs
	@missing="$(filter-out $(wildcard $(1)),$(1))"; \
	if [ -n "$$missing" ]; then echo "handoff: missing $$missing; make signoff builds the routed layouts"; exit 1; fi
	$(call stamp_inputs,$(1))
endef

# Partition: copies of its layout, netlist and views, and its parasitics and constraints from the routed layout
$(HANDOFF_WORK)/ifl_rsdec.stamp: FORCE
	$(call handoff_inputs,$(HANDOFF_RSDEC_LAYOUT) $(HANDOFF_SCRIPTS) scripts/handoff_partition.tcl scripts/handoff_partition_sdc.tcl \
	  flow/ifl_rsdec/settings.tcl constraints/ifl_rsdec.sdc)

$(HANDOFF_RSDEC_FILES) &: $(HANDOFF_WORK)/ifl_rsdec.stamp
	@mkdir -p $(HANDOFF_RSDEC) $(HANDOFF_WORK)
	@echo "handoff: ifl_rsdec layout and netlist"
	@cp build/ifl_rsdec/final.gds $(HANDOFF_RSDEC)/ifl_rsdec.gds
	@cp build/ifl_rsdec/final.v $(HANDOFF_RSDEC)/ifl_rsdec.v
	@SPARE_DATABASE=build/ifl_rsdec/13_final.odb SPARE_LIST=$(HANDOFF_RSDEC)/ifl_rsdec_spares.csv $(HANDOFF_RUN) scripts/handoff_spares.tcl \
	  > $(HANDOFF_WORK)/ifl_rsdec_spares.log 2>&1 || { tail -30 $(HANDOFF_WORK)/ifl_rsdec_spares.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_WORK)/ifl_rsdec_spares.log
	@for corner in slow typical fast; do \
	  echo "handoff: ifl_rsdec parasitics and views at the $$corner corner"; \
	  FLOW_CORNER=$$corner $(HANDOFF_RUN) scripts/handoff_partition.tcl > $(HANDOFF_WORK)/ifl_rsdec_$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/ifl_rsdec_$$corner.log; exit 1; }; \
	done
	@for mode in $(HANDOFF_RSDEC_MODES); do \
	  echo "handoff: ifl_rsdec constraints of the $$mode mode"; \
	  IFL_MODE=$$mode $(HANDOFF_RUN) scripts/handoff_partition_sdc.tcl > $(HANDOFF_WORK)/ifl_rsdec_$$mode.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/ifl_rsdec_$$mode.log; exit 1; }; \
	done

# Chip top: copies of its layout, netlist and constraints, its abstract and pad list, and a timing model and
# parasitics at each corner, each corner in a session of its own
$(HANDOFF_WORK)/matariki_ifl.stamp: FORCE
	$(call handoff_inputs,$(HANDOFF_TOP_LAYOUT) $(HANDOFF_RSDEC_LAYOUT) $(HANDOFF_SCRIPTS) scripts/handoff_top.tcl scripts/handoff_pads.tcl \
	  flow/matariki_ifl/views/bondpad_70x70.lib $(foreach mode,$(HANDOFF_TOP_MODES),constraints/matariki_ifl_$(mode).sdc))

$(HANDOFF_TOP_FILES) &: $(HANDOFF_WORK)/matariki_ifl.stamp
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	@echo "handoff: matariki_ifl layout, netlist and constraints"
	@cp build/matariki_ifl/final.gds $(HANDOFF_TOP)/matariki_ifl.gds
	@cp build/matariki_ifl/final.v $(HANDOFF_TOP)/matariki_ifl.v
	@for mode in $(HANDOFF_TOP_MODES); do cp constraints/matariki_ifl_$$mode.sdc $(HANDOFF_TOP)/; done
	@SPARE_DATABASE=build/matariki_ifl/13_final.odb SPARE_LIST=$(HANDOFF_TOP)/matariki_ifl_spares.csv $(HANDOFF_RUN) scripts/handoff_spares.tcl \
	  > $(HANDOFF_WORK)/matariki_ifl_spares.log 2>&1 || { tail -30 $(HANDOFF_WORK)/matariki_ifl_spares.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_WORK)/matariki_ifl_spares.log
	@echo "handoff: matariki_ifl abstract and pad list"
	@$(HANDOFF_RUN) scripts/handoff_pads.tcl > $(HANDOFF_WORK)/matariki_ifl_pads.log 2>&1 \
	  || { tail -30 $(HANDOFF_WORK)/matariki_ifl_pads.log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_WORK)/matariki_ifl_pads.log
	@for corner in slow typical fast; do \
	  echo "handoff: matariki_ifl parasitics and timing model at the $$corner corner"; \
	  FLOW_CORNER=$$corner $(HANDOFF_RUN) scripts/handoff_top.tcl > $(HANDOFF_WORK)/matariki_ifl_$$corner.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/matariki_ifl_$$corner.log; exit 1; }; \
	done

# Manifest of every file with its hash
$(HANDOFF)/manifest.sha256: $(HANDOFF_TOP_FILES) $(HANDOFF_RSDEC_FILES)
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > manifest.sha256
	@echo "handoff: $(words $^) files in $@"

.PHONY: handoff handoff-ifl_rsdec handoff-matariki_ifl
handoff-ifl_rsdec: $(HANDOFF_RSDEC_FILES)
handoff-matariki_ifl: $(HANDOFF_TOP_FILES)

# Both levels, then the pad list against the specification's
handoff: $(HANDOFF)/manifest.sha256
	@$(PYTHON) scripts/check_pad_list.py doc/interface.rst $(HANDOFF_TOP)/matariki_ifl_pads.csv

# Committed text views against the built ones
# views-update copies the built views into the committed folder after a new layout.
VIEWS_BUILT ?= $(HANDOFF)

.PHONY: views-check views-update views-check-fault
views-check:
	@failed=0; \
	for view in $(HANDOFF_TEXT); do \
	  if [ ! -f $(VIEWS)/$$view ]; then echo "FAIL $(VIEWS)/$$view: not committed"; failed=$$((failed + 1)); \
	  elif [ ! -f $(VIEWS_BUILT)/$$view ]; then echo "FAIL $(VIEWS_BUILT)/$$view: not built"; failed=$$((failed + 1)); \
	  elif ! cmp -s $(VIEWS)/$$view $(VIEWS_BUILT)/$$view; then \
	    echo "FAIL $(VIEWS)/$$view differs from $(VIEWS_BUILT)/$$view:"; diff $(VIEWS)/$$view $(VIEWS_BUILT)/$$view | head -6; \
	    failed=$$((failed + 1)); \
	  else echo "ok   $(VIEWS)/$$view"; fi; \
	done; \
	extra=$$(cd $(VIEWS) && find . -type f | sed 's|^\./||' | sort | grep -vxF -f <(printf '%s\n' $(HANDOFF_TEXT))); \
	for view in $$extra; do echo "FAIL $(VIEWS)/$$view: no such built view"; failed=$$((failed + 1)); done; \
	echo "views: $(words $(HANDOFF_TEXT)) committed views, $$failed differ or are missing"; \
	test $$failed -eq 0

views-update: $(HANDOFF)/manifest.sha256
	@for view in $(HANDOFF_TEXT); do mkdir -p $(VIEWS)/$$(dirname $$view); cp $(HANDOFF)/$$view $(VIEWS)/$$view; done
	@echo "views: $(words $(HANDOFF_TEXT)) views copied into $(VIEWS)/"

# Built views with one figure of the slow timing model changed, which the comparison must refuse
views-check-fault:
	@rm -rf $(HANDOFF_WORK)/views_fault
	@mkdir -p $(HANDOFF_WORK)
	@cp -r $(VIEWS) $(HANDOFF_WORK)/views_fault
	@sed -i '0,/capacitance : [0-9.]*;/s//capacitance : 9.999;/' $(HANDOFF_WORK)/views_fault/matariki_ifl/matariki_ifl_slow_1p08V_125C.lib
	@cmp -s $(VIEWS)/matariki_ifl/matariki_ifl_slow_1p08V_125C.lib $(HANDOFF_WORK)/views_fault/matariki_ifl/matariki_ifl_slow_1p08V_125C.lib \
	  && { echo "views fault: no capacitance to change"; exit 1; } || true
	@if $(MAKE) --no-print-directory views-check VIEWS_BUILT=$(HANDOFF_WORK)/views_fault > $(HANDOFF_WORK)/views_fault.log 2>&1; then \
	  cat $(HANDOFF_WORK)/views_fault.log; echo "views fault: a changed timing model passed"; exit 1; \
	elif grep -q "^FAIL views/matariki_ifl/matariki_ifl_slow_1p08V_125C.lib differs" $(HANDOFF_WORK)/views_fault.log; then \
	  grep -A3 "^FAIL" $(HANDOFF_WORK)/views_fault.log; echo "views fault: refused as expected"; \
	else \
	  cat $(HANDOFF_WORK)/views_fault.log; echo "views fault: failed for another reason"; exit 1; \
	fi

# Pad list against the specification's pad tables, and a copy with two pads swapped, which the check must refuse
PAD_LIST ?= $(VIEWS)/matariki_ifl/matariki_ifl_pads.csv

.PHONY: pad-list-check pad-list-check-fault
pad-list-check:
	$(PYTHON) scripts/check_pad_list.py doc/interface.rst $(PAD_LIST)

pad-list-check-fault:
	@mkdir -p $(HANDOFF_WORK)
	@if $(PYTHON) scripts/check_pad_list.py doc/interface.rst tests/cases/pad_list_swapped.csv > $(HANDOFF_WORK)/pad_list_fault.log 2>&1; then \
	  cat $(HANDOFF_WORK)/pad_list_fault.log; echo "pad list fault: two swapped pads passed"; exit 1; \
	elif grep -q "^FAIL west 12: specified adc_data\[4\]" $(HANDOFF_WORK)/pad_list_fault.log \
	  && grep -q "^FAIL west 13: specified adc_data\[3\]" $(HANDOFF_WORK)/pad_list_fault.log; then \
	  grep "^FAIL" $(HANDOFF_WORK)/pad_list_fault.log; echo "pad list fault: refused as expected"; \
	else \
	  cat $(HANDOFF_WORK)/pad_list_fault.log; echo "pad list fault: failed for another reason"; exit 1; \
	fi
