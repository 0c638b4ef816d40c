# Interrupt events at a domain reset, on the RTL and on a copy without the line-in error flag's reset

RESET_EVENT := build/own_sims/reset_event
RESET_EVENT_FILES = $(KIT_MODELS)

# $(call reset_event_run,FOLDER,RTL,WORD): simulate the bench with its progress shown, pass on WORD PASS
define reset_event_run
	@mkdir -p $(1)
	@printf '%s\n' $(RESET_EVENT_FILES) $(2) tb/ifl_reset_event_tb.sv > $(1)/files.f
	@echo "simulation: ifl_reset_event_tb in $(1)"
	@$(call own_simulation,$(1)/files.f,ifl_reset_event_tb,.,,$(1)/sim.log); status=$$?; \
	grep -E 'run:|reset at edge|ERROR|^BENCH' $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(1)/sim.log; then tail -5 $(1)/sim.log; echo "simulation: ifl_reset_event_tb FAILED"; exit 1; fi
endef

.PHONY: reset-event reset-event-fault
reset-event: rtl/files.f
	$(call reset_event_run,$(RESET_EVENT)/rtl,$(TOP_RTL),BENCH PASS)

# The error flag clocked without its reset keeps an error found in the cycle of a downlink reset, which the bench must refuse
reset-event-fault: rtl/files.f
	@mkdir -p $(RESET_EVENT)/fault
	@perl -0pe 's/always_ff \@\(posedge clk_core or negedge rst_n\) begin\n\s*if \(!rst_n\) begin\n\s*fifo_error <= 1.b0;\n\s*end else begin\n\s*(fifo_error <= overflow \| underflow;)\n\s*end\n\s*end/always_ff \@(posedge clk_core) begin\n    $$1\n  end/' \
	  rtl/ifl_li_rx.sv > $(RESET_EVENT)/fault/ifl_li_rx.sv
	@! cmp -s rtl/ifl_li_rx.sv $(RESET_EVENT)/fault/ifl_li_rx.sv || { echo "reset event fault: no reset of fifo_error taken out"; exit 1; }
	@diff rtl/ifl_li_rx.sv $(RESET_EVENT)/fault/ifl_li_rx.sv | grep '^[<>]' || true
	$(call reset_event_run,$(RESET_EVENT)/fault,$(patsubst rtl/ifl_li_rx.sv,$(RESET_EVENT)/fault/ifl_li_rx.sv,$(TOP_RTL)),BENCH FAIL)
