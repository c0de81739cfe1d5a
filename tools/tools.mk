FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR FLOW_THREADS

# Repair of the routed layout, run at the end of detailed routing.
FLOW_ROUTE_HOOK ?= tools/hooks/route.tcl
export FLOW_ROUTE_HOOK

# Placing and routing of small edits of a routed layout, as ECO steps make them.
FLOW_EDIT_HOOK ?= tools/hooks/edits.tcl
export FLOW_EDIT_HOOK

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# $(call synthesize,LOG) runs tools/synth.tcl, which takes SYNTH_TOP,
# SYNTH_FILES, SYNTH_SDC, SYNTH_DIR, SYNTH_MACRO_LIBS and SYNTH_BLACKBOXES
# from the environment and writes SYNTH_DIR/SYNTH_TOP.v.
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# $(call pnr_step,SCRIPT,LOG) runs one OpenROAD-style Tcl stage script.
pnr_step = $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS) -log $(2) $(1) > /dev/null

# $(call simulate,FILELIST,TOP,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# $(call prove_equal,JOB)
prove_equal = $(EQUIV_TOOL) --config $(1)

# A missing tool fails at once.
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
