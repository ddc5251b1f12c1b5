# Checks of the project's own, beside sign-off

CHECKS_DIR ?= $(BUILD)/checks
CHECKS = tests/checks
CHECK_LOGS = $(CHECKS_DIR)/logs
CHECK_THREADS ?= 4
FLAT_TIMER ?= $(PNR)
CELL_MODELS = $(KIT)/libs.ref/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL = $(KIT)/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

# the latest layout stage of a level, or the one named by CHECK_STAGE_<level> or CHECK_STAGE
latest_stage = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE),$(firstword $(foreach stage,final 6_route 5_cts 4_place,$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage)))),none)

.PHONY: checks check-export check-scan check-unknowns check-handover check-flat-timing check-flat-runs
.PHONY: check-utilization check-clock-skew check-correlation

checks: check-scan check-unknowns check-handover check-flat-timing check-utilization check-clock-skew check-correlation

# Netlist, parasitics, scan chains and areas of a level's latest stage
define export_level
	@echo "export: $(1) at $(call latest_stage,$(1))"
	@FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) SETUP_DIR=$(SETUP_DIR) FLOW_THREADS=$(CHECK_THREADS) \
	CHECKS_DIR=$(CHECKS_DIR) CHECK_STAGE=$(call latest_stage,$(1)) $(PNR) $(CHECKS)/export.tcl \
	> $(CHECK_LOGS)/export_$(1).log 2>&1 || { tail -n 20 $(CHECK_LOGS)/export_$(1).log; exit 1; }
endef

# The lane goes first, because the top's chains pass through it.
check-export:
	@mkdir -p $(CHECK_LOGS)
	$(call export_level,$(LANE))
	$(call export_level,$(TOP))

# scan shift through every chain, the lane alone and the top with its lanes
check-scan: check-export
	python3 $(CHECKS)/scan_shift.py $(LANE) --checks-dir $(CHECKS_DIR) --chains 1
	python3 $(CHECKS)/scan_shift.py $(TOP) --checks-dir $(CHECKS_DIR) --chains 8

# four-state run of the top's RTL, with both resets released together and with the
# control reset released first
check-unknowns:
	@mkdir -p $(CHECK_LOGS)
	$(call simulate,unknowns_tb,$(RTL_$(TOP)) $(SRAM_MODEL) $(CHECKS)/unknowns_tb.sv,$(CELL_MODELS),FUNCTIONAL UNIT_DELAY=,$(CHECK_LOGS)/unknowns.log)
	$(call simulate,unknowns_tb,$(RTL_$(TOP)) $(SRAM_MODEL) $(CHECKS)/unknowns_tb.sv,$(CELL_MODELS),FUNCTIONAL UNIT_DELAY=,$(CHECK_LOGS)/unknowns_control_first.log,+control_first)
	@grep '^unknowns:' $(CHECK_LOGS)/unknowns.log $(CHECK_LOGS)/unknowns_control_first.log
	@grep -qx 'UNKNOWNS PASS' $(CHECK_LOGS)/unknowns.log
	@grep -qx 'UNKNOWNS PASS' $(CHECK_LOGS)/unknowns_control_first.log

# The control port's hand-over, set at power-up to a leftover that would write a
# known word, with port 0 of every SRAM watched: the control reset ending first with
# a register access in the core reset, the core reset ending first, and the control
# reset ending first with no access
HANDOVER_SOURCES = $(RTL_$(TOP)) $(SRAM_MODEL) $(CHECKS)/handover_tb.sv

check-handover:
	@mkdir -p $(CHECK_LOGS)
	$(call simulate,handover_tb,$(HANDOVER_SOURCES),$(CELL_MODELS),FUNCTIONAL UNIT_DELAY=,$(CHECK_LOGS)/handover_control_access.log,+order=control_access)
	$(call simulate,handover_tb,$(HANDOVER_SOURCES),$(CELL_MODELS),FUNCTIONAL UNIT_DELAY=,$(CHECK_LOGS)/handover_core.log,+order=core)
	$(call simulate,handover_tb,$(HANDOVER_SOURCES),$(CELL_MODELS),FUNCTIONAL UNIT_DELAY=,$(CHECK_LOGS)/handover_control_quiet.log,+order=control_quiet)
	@grep -h '^handover:\|^HANDOVER' $(CHECK_LOGS)/handover_control_access.log $(CHECK_LOGS)/handover_core.log $(CHECK_LOGS)/handover_control_quiet.log
	@grep -qx 'HANDOVER PASS' $(CHECK_LOGS)/handover_control_access.log
	@grep -qx 'HANDOVER PASS' $(CHECK_LOGS)/handover_core.log
	@grep -qx 'HANDOVER PASS' $(CHECK_LOGS)/handover_control_quiet.log

# The bench's wide-freeze run alone, in the simulator. Sign-off's bench runs it after
# the carry run. WIDE_FREEZE=control or WIDE_FREEZE=wide runs one of its parts alone.
WIDE_FREEZE ?= both
BENCH_TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' designs/$(TOP).json)
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(TOP).json)

.PHONY: check-wide-freeze
check-wide-freeze:
	@mkdir -p $(CHECK_LOGS)
	$(call simulate,$(BENCH_TOP),$(RTL_$(TOP)) $(SRAM_MODEL) $(BENCH_FILES),$(CELL_MODELS),FUNCTIONAL UNIT_DELAY=,$(CHECK_LOGS)/wide_freeze.log,+test=wide_freeze +wide_freeze=$(WIDE_FREEZE) +ctl_phase=0)
	@grep '^wide freeze' $(CHECK_LOGS)/wide_freeze.log
	@grep -qx 'BENCH PASS' $(CHECK_LOGS)/wide_freeze.log

# flat timing, one session a mode and corner
check-flat-runs: check-export
	@for mode in func shift; do for corner in slow fast; do \
		echo "flat timing: $$mode at $$corner"; \
		SETUP_DIR=$(SETUP_DIR) CHECKS_DIR=$(CHECKS_DIR) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
		FLOW_THREADS=$(CHECK_THREADS) $(FLAT_TIMER) $(CHECKS)/flat_timing.tcl > $(CHECK_LOGS)/flat_$${mode}_$$corner.log 2>&1 \
		|| { tail -n 20 $(CHECK_LOGS)/flat_$${mode}_$$corner.log; exit 1; }; \
	done; done

check-flat-timing: check-flat-runs
	python3 $(CHECKS)/flat_slack.py --checks-dir $(CHECKS_DIR)

check-clock-skew: check-flat-runs
	python3 $(CHECKS)/clock_skew.py --checks-dir $(CHECKS_DIR)

# the cells of all levels and the SRAMs over the top's core
check-utilization: check-export
	python3 $(CHECKS)/utilization.py --checks-dir $(CHECKS_DIR)

# global route against extraction, and the stages' losses
check-correlation:
	python3 $(CHECKS)/correlation.py --build $(BUILD) $(LANE) $(TOP)

# Capacitance shares of the estimates, fitted to the extraction of the routed
# levels. The shares printed go into flow/setup.tcl by hand, with the build.
.PHONY: fit-rc congestion-map
fit-rc:
	@mkdir -p $(CHECK_LOGS)
	@for level in $(LEVELS); do \
		echo "fit-rc: $$level"; \
		FLOW_LEVEL=$$level FLOW_DIR=$(BUILD)/$$level SETUP_DIR=$(SETUP_DIR) FLOW_THREADS=$(CHECK_THREADS) \
		FLOW_SDC=constraints/$$level.func.sdc $(PNR) flow/fit_rc.tcl > $(CHECK_LOGS)/fit_rc_$$level.log 2>&1 \
		|| { tail -n 20 $(CHECK_LOGS)/fit_rc_$$level.log; exit 1; }; \
	done
	python3 flow/fit_rc.py --build $(BUILD) --setup $(SETUP_DIR) $(LEVELS)

# the global router's overflow over the top's SRAMs and lanes
congestion-map:
	python3 flow/congestion_map.py --def $(BUILD)/$(TOP)/6_route.def --report $(BUILD)/$(TOP)/reports/6_grt_congestion.rpt \
		--lef $(SETUP_DIR)/$(SRAM).lef --lef $(BUILD)/$(LANE)/views/$(LANE).lef --out $(BUILD)/$(TOP)/congestion.png
