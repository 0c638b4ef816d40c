# Timing correlation of the flow's timer with sign-off's at the chip top, included by the Makefile

CORRELATION_RUN ?= latest
CORRELATION := build/correlation/$(CORRELATION_RUN)
CORRELATION_LAYOUT ?= $(TOP)
CORRELATION_SIGNOFF ?= build/signoff/correlation
CORRELATION_ROUTE_TIMER ?= routed
CORRELATION_STAGES := 7_detail_place 8_cts 13_final
CORRELATION_ROUTE_STAGE := 13_final
OPENROAD_SESSION = openroad -no_init -no_splash -threads $(THREADS) -exit

# Each stage as the flow times it and, at each corner, as sign-off times it
# Sign-off's own slack check refuses a layout without routed wires, so before routing its side is its method alone,
# on the stage's placement estimate. On the routed layout its side reads sign-off's own parasitics, and the table
# script holds it to that run's own figures.
.PHONY: timing-correlation
timing-correlation:
	@mkdir -p $(CORRELATION)
	@if ! $(PYTHON) scripts/correlation.py matches $(CORRELATION_LAYOUT)/final.def $(CORRELATION_SIGNOFF)/report.json; then \
	  echo "correlation: sign-off's slack check of $(CORRELATION_LAYOUT)/final.def into $(CORRELATION_SIGNOFF)"; \
	  signoff run signoff/matariki_ifl.toml --only slack -D layout=$(CORRELATION_LAYOUT) --out $(CORRELATION_SIGNOFF) \
	    -j $(THREADS) > $(CORRELATION)/signoff.log 2>&1; \
	  tail -2 $(CORRELATION)/signoff.log; \
	  $(PYTHON) scripts/correlation.py matches $(CORRELATION_LAYOUT)/final.def $(CORRELATION_SIGNOFF)/report.json \
	    || { echo "correlation: FAIL no sign-off run of $(CORRELATION_LAYOUT)/final.def"; exit 1; }; \
	fi
	@for stage in $(CORRELATION_STAGES); do \
	  case $$stage in 7_*) clocks=ideal;; *) clocks=propagated;; esac; \
	  parasitics=estimate; [ $$stage = $(CORRELATION_ROUTE_STAGE) ] && parasitics=$(CORRELATION_ROUTE_TIMER); \
	  CORRELATION_STAGE=$$stage CORRELATION_DB=$(CORRELATION_LAYOUT)/$$stage.odb CORRELATION_CLOCKS=$$clocks \
	    CORRELATION_PARASITICS=$$parasitics CORRELATION_FIGURES=$(CORRELATION)/$$stage.flow.tsv \
	    $(PNR) scripts/correlation_flow.tcl > $(CORRELATION)/$$stage.flow.log 2>&1 \
	    || { tail -20 $(CORRELATION)/$$stage.flow.log; exit 1; }; \
	  grep -h "^correlation" $(CORRELATION)/$$stage.flow.log; \
	  for corner in slow fast; do \
	    def=$(CORRELATION)/$$stage.def; spef=$(CORRELATION)/$${stage}_estimate_$$corner.spef; \
	    if [ $$stage = $(CORRELATION_ROUTE_STAGE) ]; then \
	      def=$(CORRELATION_LAYOUT)/final.def; \
	      spef=$(CORRELATION_SIGNOFF)/parasitics/$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	    fi; \
	    FLOW_CORNER=$$corner CORRELATION_STAGE=$$stage CORRELATION_DEF=$$def CORRELATION_SPEF=$$spef \
	      CORRELATION_CLOCKS=$$clocks CORRELATION_FIGURES=$(CORRELATION)/$$stage.signoff_$$corner.tsv \
	      $(OPENROAD_SESSION) scripts/correlation_signoff.tcl > $(CORRELATION)/$$stage.signoff_$$corner.log 2>&1 \
	      || { tail -20 $(CORRELATION)/$$stage.signoff_$$corner.log; exit 1; }; \
	    grep -h "^correlation" $(CORRELATION)/$$stage.signoff_$$corner.log; \
	  done; \
	done
	@$(PYTHON) scripts/correlation.py table --run $(CORRELATION_RUN) --layout $(CORRELATION_LAYOUT) \
	  --signoff $(CORRELATION_SIGNOFF) --route-timer $(CORRELATION_ROUTE_TIMER) --figures $(CORRELATION) \
	  --stages $(CORRELATION_STAGES) --route-stage $(CORRELATION_ROUTE_STAGE) --out $(CORRELATION)/table.txt
