# Tool calls of the flow. The Makefile names no tool and takes these.

SYNTH := gatesyn
PNR := laypnr -exit -no_splash
# the router's own settings, sourced by every layout stage
PNR_HOOKS := tools/pnr_hooks.tcl
SIM := poppy
EQUIV := eqcheck

# A new tool version reruns every stage.
TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; poppy --version; eqcheck --version)

# synthesis of one level: $(call synthesize,LEVEL,RTL_FILES)
# The run record makes the exit code tell how the run ended.
define synthesize
	rm -rf $(BUILD)/$(1)/stages $(BUILD)/$(1)/hints
	SETUP_DIR=$(SETUP_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=constraints/$(1).func.sdc \
	$(SYNTH) --run-record $(BUILD)/$(1)/synth.run.json tools/synth.tcl $(1) $(BUILD)/$(1) $(2) \
	> $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	grep -h 'FLOW-04[0-6]' $(BUILD)/$(1)/logs/synth.log || true
endef

# equivalence of a level's netlist at a stage (synth, final) with its RTL:
# $(call equivalence,LEVEL,STAGE,RTL_FILES)
define equivalence
	BUILD=$(BUILD) SETUP_DIR=$(SETUP_DIR) FLOW_THREADS=$(FLOW_THREADS) tools/equiv.sh $(1) $(2) $(3) \
	> $(BUILD)/$(1)/logs/equiv.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/equiv.log; exit 1; }
	grep -h 'Verdict' $(BUILD)/$(1)/logs/equiv.log
endef

# four-state simulation of a testbench:
# $(call simulate,BENCH,SOURCES,LIBRARY_FILES,DEFINES,LOG[,PLUSARGS])
# Library files give only the modules that the sources use.
define simulate
	$(SIM) sim --timescale 1ns/1ps $(addprefix -D,$(4)) $(addprefix -v ,$(3)) $(2) $(6) --top $(1) --seed 1 \
	> $(5) 2>&1 || { tail -n 30 $(5); exit 1; }
endef
