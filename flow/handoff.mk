# Hand-off of the top to the chip: views of the final layouts, their check
# against the top's own timing, and a manifest

HANDOFF := $(BUILD)/$(TOP)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_LOG = $(BUILD)/$(TOP)/logs

HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF)/$(TOP)_$(corner),.lib .latency.tcl .sdc))
HANDOFF_COPIES := $(HANDOFF)/$(TOP).gds $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef $(HANDOFF)/$(LANE)_$(corner).spef)
HANDOFF_NETLISTS := $(addprefix $(HANDOFF)/,$(TOP).v $(TOP).pg.v $(LANE).v $(LANE).pg.v)
HANDOFF_FILES := $(HANDOFF)/$(TOP).lef $(HANDOFF_NETLISTS) $(HANDOFF_MODELS) $(HANDOFF_COPIES)

.PHONY: handoff check-views check-abstract

# The views come from the final databases and their extracted parasitics.
$(HANDOFF)/views.stamp: flow/views.tcl constraints/$(TOP).func.sdc $(SETUP_FILES) \
		$(BUILD)/$(TOP)/final.odb $(BUILD)/$(LANE)/final.odb $(LANE_VIEWS) FORCE
	$(stamp)
	@# A manifest older than the views names files that are no longer there.
	@if [ -e $(HANDOFF)/MANIFEST.tsv ] && [ $@ -nt $(HANDOFF)/MANIFEST.tsv ]; then \
		rm $(HANDOFF)/MANIFEST.tsv; echo "$(HANDOFF)/MANIFEST.tsv: older than the views, removed"; fi

# one run a corner
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.latency.tcl: $(HANDOFF)/views.stamp
	$(call layout,$(TOP),flow/views.tcl,handoff_$*,HANDOFF_DIR=$(HANDOFF) FLOW_CORNER=$*)

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v &: $(HANDOFF)/views.stamp
	$(call layout,$(TOP),flow/views.tcl,handoff_abstract,HANDOFF_DIR=$(HANDOFF) FLOW_CORNER=abstract)

$(HANDOFF)/$(LANE).v $(HANDOFF)/$(LANE).pg.v &: $(HANDOFF)/views.stamp
	$(call layout,$(LANE),flow/views.tcl,handoff_netlist,HANDOFF_DIR=$(HANDOFF) FLOW_CORNER=abstract)

# chip-level constraints of a corner: its latencies ahead of the committed file
$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF)/$(TOP)_%.latency.tcl constraints/$(TOP).chip.sdc
	cat $^ > $@

$(HANDOFF)/$(TOP).gds: $(BUILD)/$(TOP)/final.gds
	cp $< $@
$(HANDOFF)/$(TOP)_%.spef: $(BUILD)/$(TOP)/final_%.spef
	cp $< $@
$(HANDOFF)/$(LANE)_%.spef: $(BUILD)/$(LANE)/final_%.spef
	cp $< $@

# Each corner's model, alone in a wrapper with the chip-level constraints,
# against the top's own timing at its ports.
$(HANDOFF_CHECKS)/ports_%.tsv: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.latency.tcl $(HANDOFF)/$(TOP).v \
		constraints/$(TOP).chip.sdc tests/handoff/port_timing.tcl tests/handoff/compare_ports.py
	@mkdir -p $(HANDOFF_CHECKS)
	@for side in block model; do \
		echo "views $*: $$side"; \
		CHECK_SIDE=$$side CHECK_CORNER=$* CHECK_DIR=$(HANDOFF_CHECKS) CHECK_OUT=$(HANDOFF_CHECKS)/$${side}_$*.tsv \
		HANDOFF_DIR=$(HANDOFF) FLOW_DIR=$(BUILD)/$(TOP) SETUP_DIR=$(SETUP_DIR) FLOW_THREADS=$(FLOW_THREADS) \
		$(PNR) tests/handoff/port_timing.tcl > $(HANDOFF_LOG)/handoff_ports_$${side}_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOG)/handoff_ports_$${side}_$*.log; exit 1; }; \
	done
	python3 tests/handoff/compare_ports.py --corner $* --latency $(HANDOFF)/$(TOP)_$*.latency.tcl \
		--block $(HANDOFF_CHECKS)/block_$*.tsv --model $(HANDOFF_CHECKS)/model_$*.tsv --out $@

check-views: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/ports_$(corner).tsv)

# pins of the abstract on the edges and layers of the settings
check-abstract: $(HANDOFF)/$(TOP).lef
	tclsh tests/handoff/abstract_pins.tcl $< flow/settings/$(TOP).tcl

# The manifest names the commit. Files that differ from it stop the hand-off,
# unless HANDOFF_DIRTY=1 lets the manifest list them instead.
handoff: $(HANDOFF_FILES) check-views check-abstract
	python3 flow/manifest.py --handoff $(HANDOFF) --build $(BUILD) --top $(TOP) --lane $(LANE) \
		--corners "$(HANDOFF_CORNERS)" $(if $(filter 1,$(HANDOFF_DIRTY)),--dirty)
