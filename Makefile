# Karun-MP3C: set-up, synthesis and layout of the lane and the top, and sign-off

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
SETUP_DIR := $(BUILD)/setup
FLOW_THREADS ?= 4
LEVELS := mp3c_lane karun_mp3c
LANE := mp3c_lane
TOP := karun_mp3c
LANE_VIEW_CORNERS := slow typ fast

include tools/tools.mk
-include flow/flow.mk

# stage scripts of each level
FLOORPLAN_SCRIPT_mp3c_lane ?= flow/floorplan_lane.tcl
FLOORPLAN_SCRIPT_karun_mp3c ?= flow/floorplan_top.tcl
PDN_SCRIPT_mp3c_lane ?= flow/pdn_lane.tcl
PDN_SCRIPT_karun_mp3c ?= flow/pdn_top.tcl
PLACE_SCRIPT ?= flow/place.tcl
ABSTRACT_SCRIPT ?= flow/abstract_lane.tcl
FLOORPLAN_CHECK_SCRIPT ?= flow/check_floorplan.tcl
CTS_SCRIPT ?= flow/cts.tcl
GRT_SCRIPT ?= flow/grt.tcl
HOLD_SCRIPT ?= flow/hold.tcl
ESTIMATE_SCRIPT ?= flow/estimate.tcl
ROUTE_SCRIPT ?= flow/route.tcl
FINAL_SCRIPT ?= flow/final.tcl
GDS_SCRIPT ?= flow/gds.py
STAGE_FILES := flow/stage.tcl $(PNR_HOOKS)

.PHONY: all setup synth floorplan place cts route final gds views test early check-floorplan check-power-sources ci signoff release area-ledger clean FORCE
.PHONY: equiv $(foreach level,$(LEVELS),equiv-$(level) early-$(level) check-floorplan-$(level))
all: gds
FORCE:

# RTL of each level, package first, as its design file lists it
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_mp3c_lane := $(call rtl_files,mp3c_lane)
RTL_karun_mp3c := $(call rtl_files,karun_mp3c)

# set-up from the installed kit
KIT := $(PDK_ROOT)/sky130A
KIT_FILES := $(wildcard \
	$(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(KIT)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__min.tlef \
	$(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef \
	$(KIT)/libs.tech/openlane/rules.openrcx.sky130A.*.calibre \
	$(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SETUP_FILES := $(addprefix $(SETUP_DIR)/,setup.tcl rc_max.tcl rc_nom.tcl rc_min.tcl cells.tsv rc.tsv tech.lef $(SRAM).lef $(SRAM).lib)

# A stamp is rewritten only when the content of its inputs changes, so that a
# stage reruns for new content and not for a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# one layout stage: $(call layout,LEVEL,SCRIPT,LOG_NAME,MORE_ENVIRONMENT)
define layout
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(3)"
	FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) SETUP_DIR=$(SETUP_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_SDC=constraints/$(1).func.sdc FLOW_HOOKS=$(PNR_HOOKS) $(4) $(PNR) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	|| { tail -n 30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

$(SETUP_DIR)/setup.stamp: flow/setup.tcl $(KIT_FILES) FORCE
	$(stamp)
$(SETUP_FILES) &: $(SETUP_DIR)/setup.stamp
	tclsh flow/setup.tcl $(SETUP_DIR)
setup: $(SETUP_FILES)

# lane views for the top, one run a corner
LANE_VIEWS := $(BUILD)/$(LANE)/views/$(LANE).lef $(foreach corner,$(LANE_VIEW_CORNERS),$(BUILD)/$(LANE)/views/$(LANE)_$(corner).lib)
VIEWS_mp3c_lane :=
VIEWS_karun_mp3c := $(LANE_VIEWS)

# GDS merge: LEFs by full path, and the layouts that fill the cells
KLAYOUT_TECH := $(KIT)/libs.tech/klayout/tech
GDS_LEFS_mp3c_lane = $(SETUP_TECH_LEF) $(SETUP_CELL_LEF)
GDS_LEFS_karun_mp3c = $(GDS_LEFS_mp3c_lane) $(abspath $(SETUP_DIR)/$(SRAM).lef $(BUILD)/$(LANE)/views/$(LANE).lef)
GDS_LAYOUTS_mp3c_lane = $(KIT)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
GDS_LAYOUTS_karun_mp3c = $(GDS_LAYOUTS_mp3c_lane) $(KIT)/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(abspath $(BUILD)/$(LANE)/final.gds)
# The top's merge names the lane's GDS by full path, which make must tie to
# the lane's own target.
$(abspath $(BUILD)/$(LANE)/final.gds): $(BUILD)/$(LANE)/final.gds ;
SETUP_TECH_LEF = $(shell sed -n 's/^set ::setup(tech_lef) //p' $(SETUP_DIR)/setup.tcl)
SETUP_CELL_LEF = $(shell sed -n 's/^set ::setup(cell_lef) //p' $(SETUP_DIR)/setup.tcl)

# synthesis and layout stages of one level
define level_rules
$(BUILD)/$(1)/synth.stamp: tools/synth.tcl constraints/$(1).func.sdc $(wildcard flow/settings/*.tcl) $(SETUP_FILES) $(RTL_$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): synthesis"
	$$(call synthesize,$(1),$(RTL_$(1)))

$(BUILD)/$(1)/2_floorplan.stamp: $(FLOORPLAN_SCRIPT_$(1)) $(FLOW_FILES) constraints/$(1).func.sdc $(SETUP_FILES) $(BUILD)/$(1)/synth.v $(VIEWS_$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp
	@rm -f $$@ $$(@:.odb=.def)
	$$(call layout,$(1),$(FLOORPLAN_SCRIPT_$(1)),2_floorplan)

$(BUILD)/$(1)/3_pdn.stamp: $(PDN_SCRIPT_$(1)) $(FLOW_FILES) $(SETUP_FILES) $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(stamp)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.stamp
	@rm -f $$@ $$(@:.odb=.def)
	$$(call layout,$(1),$(PDN_SCRIPT_$(1)),3_pdn)

$(BUILD)/$(1)/4_place.stamp: $(PLACE_SCRIPT) $(FLOW_FILES) constraints/$(1).func.sdc $(SETUP_FILES) $(BUILD)/$(1)/3_pdn.odb $(VIEWS_$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp
	@rm -f $$@ $$(@:.odb=.def)
	$$(call layout,$(1),$(PLACE_SCRIPT),4_place)

$(BUILD)/$(1)/5_cts.stamp: $(CTS_SCRIPT) $(STAGE_FILES) $(FLOW_FILES) constraints/$(1).func.sdc $(wildcard constraints/$(1).shift.sdc) $(SETUP_FILES) $(BUILD)/$(1)/4_place.odb $(VIEWS_$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.stamp
	@rm -f $$@ $$(@:.odb=.def)
	$$(call layout,$(1),$(CTS_SCRIPT),5_cts)

$(BUILD)/$(1)/6_route.stamp: $(GRT_SCRIPT) $(ESTIMATE_SCRIPT) $(HOLD_SCRIPT) $(ROUTE_SCRIPT) $(STAGE_FILES) $(FLOW_FILES) constraints/$(1).func.sdc $(wildcard constraints/$(1).shift.sdc) $(SETUP_FILES) $(BUILD)/$(1)/5_cts.odb $(VIEWS_$(1)) FORCE
	$$(stamp)
# Global-route timing runs one corner a session, and hold repair reads both
# corners' estimates from those sessions.
$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.stamp
	@rm -f $$@ $$(@:.odb=.def) $(BUILD)/$(1)/6_grt.odb $(BUILD)/$(1)/6_hold.odb
	$$(call layout,$(1),$(GRT_SCRIPT),6_grt)
	$$(call layout,$(1),$(ESTIMATE_SCRIPT),6_grt_fast,FLOW_STAGE=6_grt FLOW_CORNER=fast)
	$$(call layout,$(1),$(HOLD_SCRIPT),6_hold)
	$$(call layout,$(1),$(ROUTE_SCRIPT),6_route)

# final database, parasitics of each corner and the checks
$(BUILD)/$(1)/final.stamp: $(FINAL_SCRIPT) $(wildcard flow/eco/$(1)_*.tcl) $(STAGE_FILES) $(FLOW_FILES) constraints/$(1).func.sdc $(SETUP_FILES) $(BUILD)/$(1)/6_route.odb $(VIEWS_$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/final.odb $(foreach corner,$(LANE_VIEW_CORNERS),$(BUILD)/$(1)/final_$(corner).spef) &: $(BUILD)/$(1)/final.stamp
	@rm -f $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def
	$$(call layout,$(1),$(FINAL_SCRIPT),final)

$(BUILD)/$(1)/gds.stamp: $(GDS_SCRIPT) $(BUILD)/$(1)/final.odb $(GDS_LAYOUTS_$(1)) $(VIEWS_$(1)) FORCE
	$$(stamp)
$(BUILD)/$(1)/final.gds $(BUILD)/$(1)/layout.png &: $(BUILD)/$(1)/gds.stamp
	@echo "$(1): gds"
	QT_QPA_PLATFORM=offscreen klayout -zz -r $(GDS_SCRIPT) -rd def=$(BUILD)/$(1)/final.def \
	-rd out=$(BUILD)/$(1)/final.gds -rd png=$(BUILD)/$(1)/layout.png -rd tech=$(KLAYOUT_TECH) \
	-rd "lefs=$$(GDS_LEFS_$(1))" -rd "layouts=$$(GDS_LAYOUTS_$(1))" > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	|| { tail -n 30 $(BUILD)/$(1)/logs/gds.log; exit 1; }

equiv-$(1): $(BUILD)/$(1)/final.odb
	$$(call equivalence,$(1),final,$(RTL_$(1)))

early-$(1): $(BUILD)/$(1)/4_place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/4_place.def

check-floorplan-$(1): $(BUILD)/$(1)/4_place.odb
	$$(call layout,$(1),$(FLOORPLAN_CHECK_SCRIPT),check_floorplan)
	@cat $(BUILD)/$(1)/logs/check_floorplan.log
endef

# every flow script and setting that a stage may source
FLOW_FILES := $(wildcard flow/settings/*.tcl) $(wildcard flow/scan_*.tcl)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The views come from the routed lane and its extracted parasitics.
$(BUILD)/$(LANE)/views.stamp: $(ABSTRACT_SCRIPT) $(FLOW_FILES) constraints/$(LANE).func.sdc $(SETUP_FILES) $(BUILD)/$(LANE)/final.odb FORCE
	$(stamp)
$(BUILD)/$(LANE)/views/$(LANE)_%.lib: $(BUILD)/$(LANE)/views.stamp
	$(call layout,$(LANE),$(ABSTRACT_SCRIPT),abstract_$*,FLOW_CORNER=$*)

# the abstract comes with the first corner's run
$(BUILD)/$(LANE)/views/$(LANE).lef: $(BUILD)/$(LANE)/views/$(LANE)_$(firstword $(LANE_VIEW_CORNERS)).lib
	@test -f $@

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_pdn.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.odb)
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_cts.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_route.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
views: $(LANE_VIEWS)

# sign-off's feed points follow the top's straps
check-power-sources: $(BUILD)/$(TOP)/3_pdn.odb
	tclsh flow/power_sources.tcl $(BUILD)/$(TOP)/3_pdn.def signoff/$(TOP).toml

equiv: $(foreach level,$(LEVELS),equiv-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# the README's test command
test: setup
	signoff run signoff/$(TOP).toml --only lock,design,bench
	signoff run signoff/$(LANE).toml --only lock,design,bench

# slack and violation counts of the flow's final reports against signoff/pending,
# then unrouted nets and unconnected supply pins of the final databases
.PHONY: ci-gate
ci-gate: final
	python3 tests/ci_gate.py --build $(BUILD) --setup $(SETUP_DIR)/setup.tcl --pending signoff/pending $(LEVELS)
	for level in $(LEVELS); do CI_ODB=$(BUILD)/$$level/final.odb $(PNR) tests/ci_nets.tcl; done

# Coverage (from RTL freeze on) and mutants take seven to nine minutes. They
# follow the test command, because both runs write to the top's sign-off folder.
.PHONY: ci-mutants
ci-mutants: test
	signoff run signoff/$(TOP).toml --only coverage,mutants

# The test command's and the mutants' sign-off runs go first and alone: no two
# sign-off runs share the machine, and the layout steps start after them.
.PHONY: ci-layout
ci-layout: gds early check-floorplan check-power-sources equiv ci-gate

ci:
	$(MAKE) --no-print-directory ci-mutants
	$(MAKE) --no-print-directory ci-layout

# Sign-off is the command's verdict at every level and the project's own checks.
# Every part runs even after one fails, so that one run shows every miss.
signoff: gds views
	status=0; \
	signoff run signoff/$(LANE).toml || status=1; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: not signed off, see the failures above"; fi; \
	exit $$status

# cell area of each level by stage and by what added it
LEDGER_STAGES := 2_floorplan 4_place 5_cts 6_grt 6_hold 6_route final
area-ledger: gds
	@for level in $(LEVELS); do \
		for stage in $(LEDGER_STAGES); do \
			LEDGER_STAGE=$$stage FLOW_LEVEL=$$level FLOW_DIR=$(BUILD)/$$level FLOW_THREADS=$(FLOW_THREADS) \
			$(PNR) flow/area_ledger.tcl > $(BUILD)/$$level/logs/area_ledger_$$stage.log 2>&1 \
			|| { tail -n 20 $(BUILD)/$$level/logs/area_ledger_$$stage.log; exit 1; }; \
		done; \
		{ head -n 1 $(BUILD)/$$level/reports/area_ledger_final.tsv; \
		  for stage in $(LEDGER_STAGES); do tail -n +2 $(BUILD)/$$level/reports/area_ledger_$$stage.tsv; done; } \
		> $(BUILD)/$$level/reports/area_ledger.tsv; \
		echo "$$level: $(BUILD)/$$level/reports/area_ledger.tsv"; \
		awk -F'\t' '$$2 == "total" { printf "  %-12s %9.0f um2 %6.2f%% of the core\n", $$1, $$4, $$5 }' \
			$(BUILD)/$$level/reports/area_ledger.tsv; \
	done

# the release bars at both levels, the lane first since the top's levels
# check reads the lane's run, then the project's own checks
release: gds views
	status=0; \
	signoff run signoff/$(LANE).toml --release || status=1; \
	signoff run signoff/$(TOP).toml --release || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make release: not signed off, see the failures above"; fi; \
	exit $$status

clean:
	rm -rf $(SETUP_DIR) $(foreach level,$(LEVELS),$(BUILD)/$(level))
-include tests/checks.mk
include flow/handoff.mk
