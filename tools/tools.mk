# Tool calls

THREADS ?= 8
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesize: $(call synthesize,top,file list,constraints,output folder)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }

# Run a layout stage script: $(call layout,script,log)
layout = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) -log $(2) $(1) > $(2).out 2>&1 \
	|| { grep -v '^\[INFO' $(2) | tail -20; exit 1; }

# Check a layout log for constraints that matched nothing: $(call check_log,log)
check_log = tools/hooks/check_log.sh $(1)

# Simulate: $(call simulate,file list,top,arguments)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) $(3)

# Prove a netlist equal to the RTL: $(call equivalence,top,file list,netlist,synthesis folder,work folder)
equivalence = tools/hooks/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(THREADS)

# Simulate a netlist with the kit's cell models and no delays: $(call simulate_gates,file list,top,arguments)
simulate_gates = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify $(3)

# Write the activity of one window, in ps: $(call activity_window,scope,from,to,output)
activity_window = --activity $(4) --activity-scope $(1) --activity-from $(2) -timeout $(3)

# Run a check script in a layout session: $(call layout_check,script)
layout_check = $(LAYOUT_TOOL) -exit -no_init -threads 4 $(1)
