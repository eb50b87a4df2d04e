# Tools of the flow. Every other file refers to them through these variables.

# Layout: laypnr takes OpenROAD's commands and runs the flow's steps and hooks
LAYOUT_EXE := $(shell command -v laypnr)

# Hold repair after the leaf trim (flow/route_hold.tcl) pads only the endpoints under its margin. By default
# laypnr also pads endpoints that meet the margin, which gave the compact derivative 773 buffers at a 12 ps
# margin where 30 served.
export ROUTED_HOLD_REPAIR_ARGS = -hold_missed_only

# Synthesis: $(call synthesize,OUT_DIR,SDC,SOURCES)
define synthesize
gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synthesis.log 2>&1 || { tail -20 $(1)/synthesis.log; exit 1; }
grep -E '^Note: \[FLOW-04[0-6]\]|^(Warning|Error)' $(1)/synthesis.log || true
endef

# Equivalence of a placed netlist with the RTL, scan held off, with the RTL's macros set as DEFINES (NAME=VALUE):
# $(call prove_equal,WORK_DIR,NETLIST,SYNTH_DIR,SOURCES,DEFINES)
prove_equal = EQUIVALENCE_DEFINES="$(5)" tools/equivalence.sh $(1) $(2) $(3) $(4) || { rm -f $(1)/report.json; exit 1; }

# Four-state simulation of a testbench: $(call simulate_four_state,FILE_LIST,TOP,LOG)
define simulate_four_state
poppy sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# One run of a testbench in the four-state simulator: $(call simulate_run,FILE_LIST,TOP,PLUSARGS,LOG)
define simulate_run
poppy sim -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# Equivalence of units with an earlier release's RTL, clock gates read as enables:
# $(call prove_units_release,WORK_DIR,GOLDEN_RTL_DIR,UNITS,SOURCES)
prove_units_release = tools/equivalence_units.sh $(1) $(2) $(3) -- $(4)
