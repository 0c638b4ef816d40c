# Flat timing of the chip top across the partition

FLAT := build/flat
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_JOBS ?= 3
FLAT_ROWS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).row))

export TOP_BUILD ?= build/matariki_ifl
export FLAT_TOP_NETLIST ?= build/matariki_ifl/final.v
export FLAT_PARTITION_NETLIST ?= build/ifl_rsdec/final.v
export FLAT_TOP_SPEF_DIR ?= build/signoff/matariki_ifl/parasitics
export FLAT_PARTITION_SPEF_DIR ?= build/signoff/ifl_rsdec/parasitics

# Run one mode at one corner
# A session that fails still leaves its row, so every session runs and the table shows them all.
$(FLAT)/%.row: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat timing: $(subst _, at ,$*) started"
	@$(call flat_timing_command,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@) > $(FLAT)/$*.log 2>&1; \
	  grep -h "^flat timing: .*\(ns, \|FAILED\)" $(FLAT)/$*.log || tail -5 $(FLAT)/$*.log

# Summary of every session, which fails on negative slack or a session without its figures
.PHONY: flat-timing
flat-timing:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j$(FLAT_JOBS) $(FLAT_ROWS)
	@printf '%-8s %-6s %9s %9s %12s %12s  %s\n' mode corner setup hold "edge setup" "edge hold" result
	@failed=0; \
	for row in $(FLAT_ROWS); do \
	  name=$$(basename $$row .row); \
	  if [ ! -s $$row ]; then \
	    printf '%-8s %-6s %s\n' $${name%_*} $${name#*_} "no figures, see $(FLAT)/$$name.log"; failed=$$((failed + 1)); continue; \
	  fi; \
	  read -r mode corner verdict setup hold edge_setup edge_hold < $$row; \
	  if [ "$$verdict" = failed ]; then \
	    printf '%-8s %-6s %s\n' $$mode $$corner "$$(cut -d' ' -f4- $$row | tr -d '{}')"; \
	  else \
	    printf '%-8s %-6s %9s %9s %12s %12s  %s\n' $$mode $$corner $$setup $$hold $$edge_setup $$edge_hold $$verdict; \
	  fi; \
	  [ "$$verdict" = met ] || failed=$$((failed + 1)); \
	done; \
	echo "flat timing: $$failed of $(words $(FLAT_ROWS)) sessions failed"; test $$failed -eq 0

# Session with the partition's SPEF missing, which must fail
.PHONY: flat-timing-fault
flat-timing-fault:
	@rm -rf $(FLAT)/fault
	@mkdir -p $(FLAT)/fault/parasitics
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(FLAT)/fault/func_slow.row FLAT=$(FLAT)/fault FLAT_PARTITION_SPEF_DIR=$(FLAT)/fault/parasitics \
	  && grep -q " met " $(FLAT)/fault/func_slow.row; then \
	  echo "flat timing fault: a session without the partition's SPEF passed"; exit 1; \
	else \
	  echo "flat timing fault: refused as expected"; \
	fi
