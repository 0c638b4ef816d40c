# Closed VCXO loop bench against the loop model, on the RTL and on copies with a wrong loop

LOOP_CLOSED := build/own_sims/loop_closed
LOOP_CLOSED_JOBS := 4
LOOP_CLOSED_BENCH := tb/loop/ifl_vcxo_loop_closed_tb.sv
LOOP_CLOSED_MODEL := model/loop_cases.py model/ifl_model/closed_loop.py model/ifl_model/frame.py
LOOP_CLOSED_PROBE ?= LOOP_GEAR_PROBE

# Model figures and bench plusargs of a case set (release-1.4 or short)
$(LOOP_CLOSED)/model/%.csv: $(LOOP_CLOSED_MODEL)
	@mkdir -p $(@D)
	@echo "loop model: case set $*, $(LOOP_CLOSED_JOBS) jobs"
	@$(PYTHON) model/loop_cases.py $* --jobs $(LOOP_CLOSED_JOBS) --csv $@.new > $(@D)/$*.log 2>&1 || \
	  { tail -5 $(@D)/$*.log; echo "loop model: case set $* FAILED"; exit 1; }
	@mv -f $@.new $@
	@echo "loop model: $$(($$(wc -l < $@) - 1)) cases in $@"

$(LOOP_CLOSED)/model/%.plusargs: $(LOOP_CLOSED_MODEL)
	@mkdir -p $(@D)
	@$(PYTHON) model/loop_cases.py $* --plusargs > $@.new
	@test -s $@.new || { echo "loop model: no cases in set $*"; exit 1; }
	@mv -f $@.new $@

# $(call loop_closed_cases,FOLDER,SET,RTL,DEFINES): simulate every case of a set, four at a time
# Each case gets a file list of its own, which carries its plusargs, so the bench is rebuilt for each case.
define loop_closed_cases
	@rm -rf $(1) && mkdir -p $(1)
	@while read -r arguments; do \
	  case_name=$$(printf '%s\n' $$arguments | sed -n 's/^+case=//p'); \
	  [ -n "$$case_name" ] || { echo "loop bench: no +case in a line of set $(2)"; exit 1; }; \
	  mkdir -p $(1)/$$case_name; \
	  printf '%s\n' $(3) $(LOOP_CLOSED_BENCH) $$arguments > $(1)/$$case_name/files.f; \
	done < $(LOOP_CLOSED)/model/$(2).plusargs
	@echo "loop bench: $$(ls $(1) | wc -l) cases of set $(2) on $(3), $(LOOP_CLOSED_JOBS) at a time"
	@start=$$(date +%s); ls $(1) | xargs -P $(LOOP_CLOSED_JOBS) -I {} sh -c \
	  'begin=$$(date +%s); $(call own_simulation,$(1)/{}/files.f,ifl_vcxo_loop_closed_tb,,$(4),$(1)/{}/sim.log); \
	  echo $$? > $(1)/{}/status; verdict=$$(grep "^BENCH" $(1)/{}/sim.log || echo "ended with no verdict"); \
	  echo "loop bench: {} $$verdict in $$(($$(date +%s) - begin)) s"'; \
	echo "loop bench: simulations took $$(($$(date +%s) - start)) s"
endef

# $(call loop_closed_run,FOLDER,SET,RTL,DEFINES): every case passes its bench and agrees with the model
define loop_closed_run
	$(call loop_closed_cases,$(1),$(2),$(3),$(4))
	@grep -h '^ERROR' $(1)/*/sim.log | head -20 || true
	@$(PYTHON) tb/loop/compare.py --model $(LOOP_CLOSED)/model/$(2).csv --plusargs $(LOOP_CLOSED)/model/$(2).plusargs \
	  --logs $(1) | tee $(1)/compare.log; status=$${PIPESTATUS[0]}; \
	passed=0; failed=0; \
	for folder in $(1)/*/; do \
	  if [ "$$(cat $$folder/status)" = 0 ] && [ "$$(grep '^BENCH' $$folder/sim.log | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "loop bench: $$passed cases passed their bench, $$failed failed"; \
	if [ $$failed -ne 0 ] || [ $$status -ne 0 ]; then echo "loop bench: set $(2) FAILED"; exit 1; fi
	@echo "loop bench: set $(2) passed"
endef

# $(call loop_closed_fault,NAME,RTL,DEFINES): the short set on a changed copy of the loop, which the bench or the
# comparison must refuse; a case that ends without its figures or its verdict fails the target
define loop_closed_fault
	$(call loop_closed_cases,$(LOOP_CLOSED)/fault-$(1),short,$(2),$(3))
	@grep -h '^ERROR' $(LOOP_CLOSED)/fault-$(1)/*/sim.log | head -10 || true
	@$(PYTHON) tb/loop/compare.py --model $(LOOP_CLOSED)/model/short.csv --plusargs $(LOOP_CLOSED)/model/short.plusargs \
	  --logs $(LOOP_CLOSED)/fault-$(1) | tee $(LOOP_CLOSED)/fault-$(1)/compare.log; status=$${PIPESTATUS[0]}; \
	refused=0; \
	for folder in $(LOOP_CLOSED)/fault-$(1)/*/; do \
	  if ! grep -q '^FIGURES ' $$folder/sim.log || ! grep -q '^BENCH' $$folder/sim.log; then \
	    echo "loop fault $(1): $$folder ran to no verdict"; exit 1; fi; \
	  if grep -q '^BENCH FAIL' $$folder/sim.log; then refused=1; fi; \
	done; \
	if [ $$status -eq 2 ]; then echo "loop fault $(1): the comparison could not read its inputs"; exit 1; fi; \
	if [ $$status -eq 1 ]; then refused=1; fi; \
	if [ $$refused -ne 1 ]; then echo "loop fault $(1): the copy passed the bench and the comparison"; exit 1; fi
	@echo "loop fault $(1): refused as expected"
endef

.PHONY: loop-closed loop-closed-short loop-closed-fault-release13 loop-closed-fault-sign

loop-closed: $(LOOP_CLOSED)/model/release-1.4.csv $(LOOP_CLOSED)/model/release-1.4.plusargs
	$(call loop_closed_run,$(LOOP_CLOSED)/rtl,release-1.4,rtl/ifl_vcxo_loop.sv,$(LOOP_CLOSED_PROBE))

loop-closed-short: $(LOOP_CLOSED)/model/short.csv $(LOOP_CLOSED)/model/short.plusargs
	$(call loop_closed_run,$(LOOP_CLOSED)/rtl-short,short,rtl/ifl_vcxo_loop.sv,$(LOOP_CLOSED_PROBE))

# Release 1.3's loop: the fill sampled once every 2048 cycles into a 16-bit integrator
loop-closed-fault-release13: $(LOOP_CLOSED)/model/short.csv $(LOOP_CLOSED)/model/short.plusargs
	@! cmp -s rtl/ifl_vcxo_loop.sv tb/loop/ifl_vcxo_loop_release13.sv || \
	  { echo "loop fault release13: the copy equals the RTL"; exit 1; }
	$(call loop_closed_fault,release13,tb/loop/ifl_vcxo_loop_release13.sv,)

# The modulator's carry inverted, so that a filling FIFO lowers the VCXO frequency
LOOP_CLOSED_SIGN := $(LOOP_CLOSED)/copy-sign/ifl_vcxo_loop.sv

loop-closed-fault-sign: $(LOOP_CLOSED)/model/short.csv $(LOOP_CLOSED)/model/short.plusargs
	@mkdir -p $(dir $(LOOP_CLOSED_SIGN))
	@perl -0pe 's/vcxo_ctl <= accumulator_sum\[16\];/vcxo_ctl <= !accumulator_sum[16];/' rtl/ifl_vcxo_loop.sv \
	  > $(LOOP_CLOSED_SIGN)
	@! cmp -s rtl/ifl_vcxo_loop.sv $(LOOP_CLOSED_SIGN) || { echo "loop fault sign: nothing changed"; exit 1; }
	@diff rtl/ifl_vcxo_loop.sv $(LOOP_CLOSED_SIGN) | grep '^[<>]' || true
	$(call loop_closed_fault,sign,$(LOOP_CLOSED_SIGN),$(LOOP_CLOSED_PROBE))
