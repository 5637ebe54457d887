# Bajada-VDFLL physical flow. Each stage reruns only when the hash of its
# inputs changes, so a touched file with the same content rebuilds nothing.

FLOW_BUILD := build/vdfll
FLOW_DESIGN ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
OPENROAD := openroad -threads 8 -no_init -no_splash -exit
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach m,$(SRAMS),$(FLOW_BUILD)/views/$(m).lef $(FLOW_BUILD)/views/$(m)_TT_1p8V_25C.lib)
SRAM_FF_VIEWS := $(foreach m,$(SRAMS),$(FLOW_BUILD)/views/$(m)_TT_1p8V_25C_ff.lib)

export RTL_FILES FLOW_BUILD

.PHONY: views synth floorplan pdn place check-floorplan check-design ci-flow flow-clean FORCE

views: $(FLOW_BUILD)/views/stamp
synth: $(FLOW_BUILD)/synth/vdfll.v
floorplan: $(FLOW_BUILD)/floorplan/vdfll.odb
pdn: $(FLOW_BUILD)/pdn/vdfll.odb
place: $(FLOW_BUILD)/place/vdfll.odb $(FLOW_BUILD)/place/timing.rpt

# Input hashes: the file changes only when the content does.
define input_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's/ .*//' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage with its log and its wall time.
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/$(1)/runtime.txt
endef

$(FLOW_BUILD)/views/inputs.sha: flow/make_views.py FORCE
	$(input_hash)

$(FLOW_BUILD)/views/stamp: $(FLOW_BUILD)/views/inputs.sha
	python3 flow/make_views.py $(FLOW_BUILD)/views
	@touch $@

$(SRAM_VIEWS) $(SRAM_FF_VIEWS): $(FLOW_BUILD)/views/stamp

$(FLOW_BUILD)/synth/inputs.sha: flow/synth.tcl flow/settings.tcl $(FLOW_DESIGN) $(RTL_FILES) $(SRAM_VIEWS) FORCE
	$(input_hash)

$(FLOW_BUILD)/synth/vdfll.v: $(FLOW_BUILD)/synth/inputs.sha
	$(call run_stage,synth,yosys -q -l $(FLOW_BUILD)/synth/yosys.log -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan/inputs.sha: flow/floorplan.tcl flow/settings.tcl flow/pins.tcl $(FLOW_BUILD)/synth/vdfll.v $(SRAM_VIEWS) FORCE
	$(input_hash)

$(FLOW_BUILD)/floorplan/vdfll.odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/pdn/inputs.sha: flow/pdn.tcl flow/settings.tcl $(FLOW_BUILD)/floorplan/vdfll.odb FORCE
	$(input_hash)

$(FLOW_BUILD)/pdn/vdfll.odb: $(FLOW_BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_BUILD)/place/inputs.sha: flow/place.tcl flow/libraries.tcl flow/settings.tcl flow/settings_place.tcl constraints/func.sdc constraints/flow.sdc \
		$(FLOW_BUILD)/pdn/vdfll.odb $(SRAM_VIEWS) $(SRAM_FF_VIEWS) FORCE
	$(input_hash)

$(FLOW_BUILD)/place/vdfll.odb: $(FLOW_BUILD)/place/inputs.sha
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

$(FLOW_BUILD)/report/inputs.sha: flow/report_place.tcl flow/libraries.tcl flow/settings.tcl flow/settings_place.tcl constraints/func.sdc constraints/flow.sdc \
		flow/layout_image.py $(FLOW_BUILD)/place/vdfll.odb FORCE
	$(input_hash)

$(FLOW_BUILD)/place/timing.rpt: $(FLOW_BUILD)/report/inputs.sha
	$(call run_stage,report,$(OPENROAD) flow/report_place.tcl)
	python3 flow/layout_image.py $(FLOW_BUILD)/place

# Checks on the placed design
check-floorplan: place
	$(OPENROAD) flow/check_floorplan.tcl

check-design: place
	CHECK_MODE=func $(OPENROAD) flow/check_design.tcl
	CHECK_MODE=shift $(OPENROAD) flow/check_design.tcl

ci-flow: check-design
	signoff run signoff/vdfll.toml --early $(FLOW_BUILD)/place/vdfll.odb
	$(MAKE) --no-print-directory check-floorplan

flow-clean:
	rm -rf $(FLOW_BUILD)/views $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/pdn \
	    $(FLOW_BUILD)/place $(FLOW_BUILD)/report

FORCE:

# Clock tree and routing
.PHONY: cts grt route eco report-final

cts: $(FLOW_BUILD)/cts/vdfll.odb
grt: $(FLOW_BUILD)/grt/vdfll.odb
route: $(FLOW_BUILD)/route/vdfll.odb
eco: $(FLOW_BUILD)/final/vdfll.gds
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
SRAM_GDS := $(foreach m,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

$(FLOW_BUILD)/cts/inputs.sha: flow/cts_trunks.tcl flow/cts.tcl flow/libraries.tcl flow/settings.tcl flow/settings_place.tcl flow/settings_cts.tcl constraints/func.sdc constraints/flow.sdc \
		$(FLOW_BUILD)/place/vdfll.odb FORCE
	$(input_hash)

$(FLOW_BUILD)/cts/vdfll.odb: $(FLOW_BUILD)/cts/inputs.sha
	$(call run_stage,cts,{ $(OPENROAD) flow/cts_trunks.tcl && $(OPENROAD) flow/cts.tcl; })

$(FLOW_BUILD)/grt/inputs.sha: flow/global_route.tcl flow/clock_figures.tcl flow/libraries.tcl flow/settings.tcl flow/settings_cts.tcl flow/settings_route.tcl \
		constraints/func.sdc constraints/flow.sdc $(FLOW_BUILD)/cts/vdfll.odb FORCE
	$(input_hash)

$(FLOW_BUILD)/grt/vdfll.odb: $(FLOW_BUILD)/grt/inputs.sha
	$(call run_stage,grt,$(OPENROAD) flow/global_route.tcl)

$(FLOW_BUILD)/route/inputs.sha: flow/route.tcl flow/libraries.tcl flow/settings.tcl flow/settings_cts.tcl flow/settings_route.tcl \
		$(FLOW_BUILD)/grt/vdfll.odb FORCE
	$(input_hash)

$(FLOW_BUILD)/route/vdfll.odb: $(FLOW_BUILD)/route/inputs.sha
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# ECO on the routed database: diodes, repair on the extracted wires and an
# incremental route, then fill
$(FLOW_BUILD)/eco/inputs.sha: flow/eco.tcl flow/eco_clock_reads.tcl flow/extract.tcl flow/extraction.tcl flow/libraries.tcl flow/settings.tcl flow/settings_cts.tcl flow/settings_route.tcl \
		constraints/func.sdc constraints/flow.sdc $(FLOW_BUILD)/route/vdfll.odb FORCE
	$(input_hash)

$(FLOW_BUILD)/final/vdfll.odb: $(FLOW_BUILD)/eco/inputs.sha
	@mkdir -p $(FLOW_BUILD)/final
	$(call run_stage,eco,( rm -f $(FLOW_BUILD)/eco/resume; $(OPENROAD) flow/eco.tcl || exit 1; \
	    while [ -f $(FLOW_BUILD)/eco/resume ]; do $(OPENROAD) flow/eco.tcl || exit 1; done ))

# The LEFs are named in full, since KLayout looks for them beside the DEF.
$(FLOW_BUILD)/final/vdfll.gds: $(FLOW_BUILD)/final/vdfll.odb
	sed 's|<lef-files>.*</lef-files>|<lef-files>$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef</lef-files><lef-files>$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef</lef-files>$(foreach m,$(SRAMS),<lef-files>$(abspath $(FLOW_BUILD)/views/$(m).lef)</lef-files>)|' \
	    $(KLAYOUT_TECH) > $(FLOW_BUILD)/final/klayout.lyt
	klayout -zz -rd design_name=vdfll -rd in_def=$(FLOW_BUILD)/final/vdfll.def \
	    -rd in_files="$(wildcard $(FLOW_HOME)/platforms/sky130hd/gds/*.gds) $(SRAM_GDS)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/final/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/final/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/final/gds.log; exit 1; }

# Clock tree, schedule, hold buffers and SRAM read figures against their
# limits on the routed database at ss, read data hold at ff, and the figures
# that signoff/pending lists at ss and tt (clock pin slew)
report-final: $(FLOW_BUILD)/final/vdfll.odb
	@status=0; for corner in ss tt ff; do \
	    rm -f $(FLOW_BUILD)/final/clock_$$corner.rpt $(FLOW_BUILD)/final/listed_$$corner.rpt; \
	    REPORT_CORNER=$$corner $(OPENROAD) flow/report_final.tcl > $(FLOW_BUILD)/final/report_final_$$corner.log 2>&1 || status=1; \
	    reports=$$(ls $(FLOW_BUILD)/final/clock_$$corner.rpt $(FLOW_BUILD)/final/listed_$$corner.rpt 2>/dev/null); \
	    if [ -n "$$reports" ]; then cat $$reports; else tail -20 $(FLOW_BUILD)/final/report_final_$$corner.log; status=1; fi; \
	done; exit $$status

include flow/handoff.mk
