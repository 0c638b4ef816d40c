# Latency bench for word-wide interleaver banks, on the RTL and on the final netlists
# The file lists and netlists are those of latency.mk, which must be included as well.

LATENCY_WORD_BENCH := tb/latency/ifl_latency_word_tb.sv
LATENCY_WORD_TOP := ifl_latency_word_tb

# $(call latency_word_files,FOLDER,FILES): write the file list, or stop where latency.mk is missing
define latency_word_files
	@$(if $(LATENCY_MODELS),true,echo "latency: no kit models, since tb/latency/latency.mk is not included"; exit 1)
	@mkdir -p $(1)
	@printf '%s\n' $(LATENCY_MODELS) $(2) $(LATENCY_WORD_BENCH) > $(1)/files.f
endef

# $(call latency_word_run,FOLDER,FILES,PLUSARGS): simulate with the progress shown, check the verdict
define latency_word_run
	$(call latency_word_files,$(1),$(2))
	@echo "latency: simulating $(LATENCY_WORD_TOP) in $(1)"
	@set -o pipefail; $(call latency_simulation,$(1)/files.f,$(3),$(LATENCY_WORD_TOP)) 2>&1 | tee $(1)/sim.log \
	  | grep --line-buffered -E '(^| ns )latency:|^(FIGURE|BENCH)|ERROR|[Ee]rror'; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(1)/sim.log; then \
	  tail -5 $(1)/sim.log; echo "latency: FAILED in $(1)"; exit 1; fi
endef

# $(call latency_word_refused,FOLDER,FILES,PLUSARGS): the same run with a bad setting, which the bench must refuse
define latency_word_refused
	$(call latency_word_files,$(1),$(2))
	@echo "latency: simulating $(LATENCY_WORD_TOP) in $(1), expected to fail"
	@$(call latency_simulation,$(1)/files.f,$(3),$(LATENCY_WORD_TOP)) > $(1)/sim.log 2>&1; \
	grep -E '^FIGURE|over the limit' $(1)/sim.log; \
	if grep -q '^BENCH FAIL' $(1)/sim.log && grep -q 'over the limit' $(1)/sim.log; then echo "latency: refused as expected"; \
	else echo "latency: the bad setting passed"; exit 1; fi
endef

# Run the bench on the RTL
.PHONY: latency-word-rtl
latency-word-rtl:
	$(call latency_word_run,$(LATENCY_OUT)/word-rtl,$(LATENCY_RTL),)

# Run the bench on the final netlists, with no stand-in where one is missing
.PHONY: latency-word-netlist
latency-word-netlist:
	@for netlist in $(LATENCY_TOP_NETLIST) $(LATENCY_RSDEC_NETLIST); do \
	  [ -s $$netlist ] || { echo "latency: no final netlist $$netlist"; exit 1; }; done
	$(call latency_word_run,$(LATENCY_OUT)/word-netlist,$(LATENCY_NETLIST_FILES),)

# Hold the RTL to budgets half a cycle under its figures, which the bench must refuse
.PHONY: latency-word-refused
latency-word-refused:
	$(call latency_word_refused,$(LATENCY_OUT)/word-refused,$(LATENCY_RTL),+uplink_limit=9.0 +downlink_limit=11.5)

.PHONY: latency-word
latency-word: latency-word-rtl latency-word-netlist
