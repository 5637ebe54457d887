# Hand-off views of the routed block
.PHONY: handoff check-handoff check-handoff-damage

HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_RUN ?= $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_SCRIPTS := flow/settings.tcl flow/extraction.tcl flow/libraries.tcl $(FLOW_BUILD)/final/vdfll.odb
HANDOFF_VIEWS := $(HANDOFF)/vdfll.gds $(HANDOFF)/vdfll.lef $(HANDOFF)/vdfll.pins $(HANDOFF)/vdfll.v $(HANDOFF)/vdfll_pg.v \
    $(foreach corner,ss ff,$(HANDOFF)/vdfll_$(corner).lib $(HANDOFF)/vdfll_$(corner).spef \
        $(HANDOFF)/vdfll_func_$(corner).sdc $(HANDOFF)/vdfll_shift_$(corner).sdc) \
    $(HANDOFF)/skew_schedule.txt

handoff: $(HANDOFF_VIEWS) check-handoff

# Run one hand-off session with its log.
define handoff_session
	@mkdir -p $(HANDOFF)/work
	$(1) > $(HANDOFF)/work/$(2).log 2>&1 || { tail -20 $(HANDOFF)/work/$(2).log; exit 1; }
endef

$(HANDOFF)/vdfll.gds: $(FLOW_BUILD)/final/vdfll.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/vdfll.lef $(HANDOFF)/vdfll.pins $(HANDOFF)/vdfll.v $(HANDOFF)/vdfll_pg.v &: flow/handoff/abstract.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_session,$(OPENROAD) flow/handoff/abstract.tcl,abstract)

# The functional session extracts the corner's parasitics and measures the
# skew schedule, and the others read its SPEF.
$(HANDOFF)/vdfll_%.spef $(HANDOFF)/vdfll_func_%.sdc $(HANDOFF)/work/skew_%.txt: flow/handoff.tcl constraints/func.sdc $(HANDOFF_SCRIPTS)
	$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_RUN=$(HANDOFF_RUN) $(OPENROAD) flow/handoff.tcl,func_$*)

$(HANDOFF)/vdfll_shift_%.sdc: flow/handoff.tcl constraints/shift.sdc $(HANDOFF)/vdfll_%.spef $(HANDOFF_SCRIPTS)
	$(call handoff_session,HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_RUN=$(HANDOFF_RUN) $(OPENROAD) flow/handoff.tcl,shift_$*)

$(HANDOFF)/vdfll_%.lib: flow/handoff/model.tcl $(HANDOFF)/vdfll_func_%.sdc $(HANDOFF)/vdfll_%.spef $(HANDOFF_SCRIPTS)
	$(call handoff_session,HANDOFF_CORNER=$* $(OPENROAD) flow/handoff/model.tcl,model_$*)

$(HANDOFF)/skew_schedule.txt: flow/handoff/skew_schedule.py $(HANDOFF)/work/skew_ss.txt $(HANDOFF)/work/skew_ff.txt
	python3 $^ $@

# Each model against flat timing of the routed database at its corner
check-handoff: $(HANDOFF)/vdfll_ss.lib $(HANDOFF)/vdfll_ff.lib
	bash tests/handoff/run.sh ss ff

# The same comparison on a copy of each model with one setup arc moved by
# 1 ns, which must fail on that arc alone
check-handoff-damage: $(HANDOFF)/vdfll_ss.lib $(HANDOFF)/vdfll_ff.lib
	bash tests/handoff/run.sh --damage ss ff
