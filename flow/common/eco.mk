# Metal-only ECO variants of both levels, included by the Makefile
#
# A variant is built from the level's routed database and one change list into build/LEVEL/eco/NAME/, as a final
# database, DEF, netlist and GDS of its own, so that the released layout stays as it is. The level's own change list
# is eco/LEVEL.eco. Test lists lie in tests/cases/eco/. The stage routes the changed nets within the layers that the
# list states, or the lowest that serve, and each check writes its report into the variant's folder.

ECO_SCRIPT := flow/common/metal_eco.tcl flow/common/spare_cells.tcl
ECO_CHECK := scripts/check_base_layers.py
ECO_MASKS := scripts/eco_masks.py

# $(call eco_variant,LEVEL,NAME,LIST,ALLOW_BASE)
define eco_variant
build/$(1)/eco/$(2)/final.def.stamp: build/$(1)/13_final.odb $(3) $(ECO_SCRIPT) FORCE
	$$(call stamp_inputs,build/$(1)/13_final.odb $(3) $(ECO_SCRIPT),$(4))

build/$(1)/eco/$(2)/final.def: build/$(1)/eco/$(2)/final.def.stamp
	@echo "eco: $(1) with $(3)"
	@ECO_DATABASE=build/$(1)/13_final.odb ECO_LIST=$(3) ECO_OUT=build/$(1)/eco/$(2) \
	  ECO_ALLOW_BASE=$(4) $(PNR) flow/common/metal_eco.tcl > build/$(1)/eco/$(2)/eco.log 2>&1 || { tail -20 build/$(1)/eco/$(2)/eco.log; exit 1; }
	@grep -h "^eco: .*\(changes in\|change list gives\|fails:\|routed again\|nothing is routed\|wiring l\|spare cells in use\)" build/$(1)/eco/$(2)/eco.log
endef

# GDS of a partition variant, streamed and filled as the released one
define eco_gds_ifl_rsdec
build/ifl_rsdec/eco/$(1)/final.gds: build/ifl_rsdec/eco/$(1)/final.def flow/common/stream_gds.py flow/common/fill.py
	@$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd design_def=$$< -rd gds_out=build/ifl_rsdec/eco/$(1)/unfilled.gds -rd top=ifl_rsdec \
	  -rd tech=$(KIT_PLATFORM)/sg13g2.lyt -rd layer_map=$(KIT_PLATFORM)/sg13g2.map \
	  -rd lefs="$(RSDEC_LEFS)" -rd cells="$(RSDEC_CELL_GDS)" > build/ifl_rsdec/eco/$(1)/stream.log 2>&1 || { cat build/ifl_rsdec/eco/$(1)/stream.log; exit 1; }
	@$(PYTHON) flow/common/fill.py build/ifl_rsdec/eco/$(1)/unfilled.gds $$@ --metals Metal1,Metal2,Metal3,Metal4,Metal5 \
	  > build/ifl_rsdec/eco/$(1)/fill.log 2>&1 || { cat build/ifl_rsdec/eco/$(1)/fill.log; rm -f $$@; exit 1; }
	@echo "eco: wrote $$@"
endef

# GDS of a chip top variant, with the released partition, seal ring and fill
define eco_gds_matariki_ifl
build/matariki_ifl/eco/$(1)/final.gds: build/matariki_ifl/eco/$(1)/final.def $(TOP)/sealring.gds $(TOP_FLOW)/gds.py $(TOP_FLOW)/fill.py $(PARTITION_GDS)
	@$(PYTHON) $(TOP_FLOW)/gds.py $$< build/matariki_ifl/eco/$(1)/unfilled.gds $(TOP)/sealring.gds $(TOP_CELL_GDS) $(PARTITION_GDS) \
	  > build/matariki_ifl/eco/$(1)/gds.log 2>&1 || { tail -20 build/matariki_ifl/eco/$(1)/gds.log; exit 1; }
	@$(PYTHON) $(TOP_FLOW)/fill.py build/matariki_ifl/eco/$(1)/unfilled.gds $$@ > build/matariki_ifl/eco/$(1)/fill.log 2>&1 \
	  || { tail -20 build/matariki_ifl/eco/$(1)/fill.log; rm -f $$@; exit 1; }
	@echo "eco: wrote $$@"
endef

# Variants: each level's own change list, a metal-only test list and a list that swaps one cell's master
$(eval $(call eco_variant,ifl_rsdec,release,eco/ifl_rsdec.eco,0))
$(eval $(call eco_variant,ifl_rsdec,inverter_pair,tests/cases/eco/ifl_rsdec_inverter_pair.eco,0))
$(eval $(call eco_variant,ifl_rsdec,swapped_master,tests/cases/eco/ifl_rsdec_swapped_master.eco,1))
$(eval $(call eco_variant,matariki_ifl,release,eco/matariki_ifl.eco,0))
$(eval $(call eco_variant,matariki_ifl,inverter_pair,tests/cases/eco/matariki_ifl_inverter_pair.eco,0))
$(eval $(call eco_variant,matariki_ifl,swapped_master,tests/cases/eco/matariki_ifl_swapped_master.eco,1))
$(foreach name,release inverter_pair swapped_master,$(eval $(call eco_gds_ifl_rsdec,$(name))))
$(foreach name,release inverter_pair swapped_master,$(eval $(call eco_gds_matariki_ifl,$(name))))

# Base-layer check of a variant against the released layout: $(call eco_check,LEVEL,NAME,LIST)
# A list without a change must give a DEF equal to the base's and a GDS equal to it on every layer.
define eco_check
	@changes=$$(grep -cvE '^[[:space:]]*(#|layers[[:space:]]|$$)' $(3) || true); \
	if [ "$$changes" -eq 0 ]; then \
	  cmp build/$(1)/final.def build/$(1)/eco/$(2)/final.def && echo "eco: no change, and the DEF equals the base's"; \
	fi && \
	$(PYTHON) $(ECO_CHECK) --base-gds build/$(1)/final.gds --eco-gds build/$(1)/eco/$(2)/final.gds \
	  $$(test "$$changes" -eq 0 && echo --all-layers) --report build/$(1)/eco/$(2)/base_layers.txt
endef

# Mask report of a variant against the released layout: $(call eco_masks,LEVEL,NAME)
# Each metal and via mask is compared, and every changed one must carry wiring of a net that the stage routed again.
define eco_masks
	@$(PYTHON) $(ECO_MASKS) --base-gds build/$(1)/final.gds --eco-gds build/$(1)/eco/$(2)/final.gds \
	  --routing build/$(1)/eco/$(2)/routing.txt --report build/$(1)/eco/$(2)/masks.txt
endef

# Sign-off's frozen check of a variant against the released layout: $(call eco_frozen,LEVEL,NAME)
# Every cell keeps its place and master, and the pins and outline stay as they are.
define eco_frozen
	@signoff run signoff/$(1)_eco.toml -D layout=build/$(1)/eco/$(2) --only frozen --out $(SIGNOFF_OUT)/$(1)_eco_$(2) -j $(THREADS) \
	  > build/$(1)/eco/$(2)/frozen.log 2>&1; status=$$?; grep -h "frozen\|SIGNOFF" build/$(1)/eco/$(2)/frozen.log; exit $$status
endef

# A variant whose base-layer check must fail: $(call eco_check_fault,LEVEL,NAME,LIST)
define eco_check_fault
	@if $(PYTHON) $(ECO_CHECK) --base-gds build/$(1)/final.gds --eco-gds build/$(1)/eco/$(2)/final.gds \
	  --report build/$(1)/eco/$(2)/base_layers.txt > build/$(1)/eco/$(2)/check.log 2>&1; then \
	  cat build/$(1)/eco/$(2)/check.log; echo "eco fault: the check passed $(3)"; exit 1; \
	elif [ $$? -ne 1 ]; then \
	  cat build/$(1)/eco/$(2)/check.log; echo "eco fault: the check could not run"; exit 1; \
	else \
	  grep -h "FAIL" build/$(1)/eco/$(2)/check.log | head -5; echo "eco fault: refused as expected"; \
	fi
endef

# A mask report that must fail: $(call eco_masks_fault,LEVEL,NAME,RECORD)
# The variant is held to another variant's routing record, which names fewer layers than its masks changed on.
define eco_masks_fault
	@if $(PYTHON) $(ECO_MASKS) --base-gds build/$(1)/final.gds --eco-gds build/$(1)/eco/$(2)/final.gds --routing $(3) \
	  --report build/$(1)/eco/$(2)/masks_fault.txt > build/$(1)/eco/$(2)/masks_fault.log 2>&1; then \
	  cat build/$(1)/eco/$(2)/masks_fault.log; echo "eco fault: the mask report passed against $(3)"; exit 1; \
	elif [ $$? -ne 1 ]; then \
	  cat build/$(1)/eco/$(2)/masks_fault.log; echo "eco fault: the mask report could not run"; exit 1; \
	else \
	  grep -h "masks changed\|FAIL" build/$(1)/eco/$(2)/masks_fault.log | head -5; echo "eco fault: refused as expected"; \
	fi
endef

# A change list whose stated layers cannot carry its nets, which the stage must refuse: $(call eco_range_fault,LEVEL,LIST)
define eco_range_fault
	@mkdir -p build/$(1)/eco/above_pins
	@if ECO_DATABASE=build/$(1)/13_final.odb ECO_LIST=$(2) ECO_OUT=build/$(1)/eco/above_pins \
	  $(PNR) flow/common/metal_eco.tcl > build/$(1)/eco/above_pins/eco.log 2>&1; then \
	  echo "eco fault: the stage routed $(2)"; exit 1; \
	elif grep -q "does not route clean on the stated" build/$(1)/eco/above_pins/eco.log; then \
	  grep -h "^eco: .* fails:" build/$(1)/eco/above_pins/eco.log; echo "eco fault: refused as expected"; \
	else \
	  tail -5 build/$(1)/eco/above_pins/eco.log; echo "eco fault: the stage stopped for another reason"; exit 1; \
	fi
endef

.PHONY: eco-check-ifl_rsdec eco-pair-ifl_rsdec eco-fault-ifl_rsdec eco-check-matariki_ifl eco-pair-matariki_ifl eco-fault-matariki_ifl
eco-check-ifl_rsdec: build/ifl_rsdec/final.gds build/ifl_rsdec/eco/release/final.gds
	$(call eco_check,ifl_rsdec,release,eco/ifl_rsdec.eco)
	$(call eco_masks,ifl_rsdec,release)

eco-pair-ifl_rsdec: build/ifl_rsdec/final.gds build/ifl_rsdec/eco/inverter_pair/final.gds
	$(call eco_check,ifl_rsdec,inverter_pair,tests/cases/eco/ifl_rsdec_inverter_pair.eco)
	$(call eco_masks,ifl_rsdec,inverter_pair)
	$(call eco_frozen,ifl_rsdec,inverter_pair)

eco-fault-ifl_rsdec: build/ifl_rsdec/final.gds build/ifl_rsdec/eco/swapped_master/final.gds build/ifl_rsdec/eco/release/final.def
	$(call eco_check_fault,ifl_rsdec,swapped_master,tests/cases/eco/ifl_rsdec_swapped_master.eco)
	$(call eco_masks_fault,ifl_rsdec,swapped_master,build/ifl_rsdec/eco/release/routing.txt)
	$(call eco_range_fault,ifl_rsdec,tests/cases/eco/ifl_rsdec_above_pins.eco)

eco-check-matariki_ifl: $(TOP)/final.gds build/matariki_ifl/eco/release/final.gds
	$(call eco_check,matariki_ifl,release,eco/matariki_ifl.eco)
	$(call eco_masks,matariki_ifl,release)

eco-pair-matariki_ifl: $(TOP)/final.gds build/matariki_ifl/eco/inverter_pair/final.gds
	$(call eco_check,matariki_ifl,inverter_pair,tests/cases/eco/matariki_ifl_inverter_pair.eco)
	$(call eco_masks,matariki_ifl,inverter_pair)
	$(call eco_frozen,matariki_ifl,inverter_pair)

eco-fault-matariki_ifl: $(TOP)/final.gds build/matariki_ifl/eco/swapped_master/final.gds build/matariki_ifl/eco/release/final.def
	$(call eco_check_fault,matariki_ifl,swapped_master,tests/cases/eco/matariki_ifl_swapped_master.eco)
	$(call eco_masks_fault,matariki_ifl,swapped_master,build/matariki_ifl/eco/release/routing.txt)
	$(call eco_range_fault,matariki_ifl,tests/cases/eco/matariki_ifl_above_pins.eco)
