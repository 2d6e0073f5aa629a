# Tools of the flow and their command lines

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# $(call synthesize,LOG): tools/synth.tcl takes its settings from the environment
synthesize = $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# $(call layout,SCRIPT,LOG): one stage script in a fresh session. Stages from the clock tree on
# read the tool's own options from the hooks file.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
layout = $(LAYOUT) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# $(call reference,TOP,OUT,FILES,REMOVED_PORTS,LOG): the RTL as a reference for the equivalence check
reference = $(SYNTHESIS) ref --top $(1) $(foreach lib,$(CELL_LIBS_SS) $(MACRO_LIBS),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) --threads $(THREADS) -o $(2) $(3) > $(5) 2>&1 \
	|| { tail -n 30 $(5); exit 1; }

# $(call equivalence_check,TOP,FOLDER,RTL,NETLIST,SYNTH_FOLDER,CLOCKS,HELD_LOW,LEFT_OUT)
# The netlist is proved against the RTL with the ports LEFT_OUT taken off both and the inputs
# HELD_LOW at 0, guided by the synthesis stages. eqcheck refuses a path through a symbolic
# link and inputs in its working folder, so it runs in the real folder with its inputs in in/.
equivalence_check = mkdir -p $(2)/in && \
	$(call reference,$(1),$(2)/in/ref.v,$(3),$(8),$(2)/reference.log) && \
	$(PYTHON) scripts/drop_ports.py $(4) $(2)/in/net.v $(8) && \
	rm -rf $(2)/in/stages && cp -r $(5)/stages $(2)/in/stages && \
	sh tools/equivalence_job.sh $(2)/job.yaml $(1) "$(6)" "$(7)" $(EQUIVALENCE_LIBS) && \
	cd $$(cd $(2) && pwd -P) && \
	{ $(EQUIVALENCE) --config job.yaml > check.log 2>&1 || { tail -n 30 check.log; exit 1; }; }

# ---- simulations and flat timing of scripts/checks.mk

# Four-state simulation from X with the cells' timing off. The check fills in its file list, bench
# top and plusargs. Netlists from Liberty carry no time unit, so one is given for them.
GATE_SIMULATION = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) --seed 1 \
	-f {files} --top {top} {plusargs}

# One session of a timing script in OpenROAD's commands
FLAT_TIMER = $(LAYOUT) -exit -no_splash -threads $(THREADS) {script}
