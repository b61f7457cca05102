# Tool commands

# Keep every job to four threads on its own cores, since the machine is shared.
THREADS ?= 4
CPUS ?= 4-7
PIN := taskset -c $(CPUS)

SYNTHESIZE = $(PIN) gatesyn tools/synthesize.tcl
LAYOUT = $(PIN) laypnr -no_init -no_splash -threads $(THREADS) -exit
SIMULATE = $(PIN) poppy
EQUIVALENCE = $(PIN) eqcheck

# The layout tool's own commands, which the flow scripts reach through the procs of this file.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

SYNTHESIS_SCRIPT := tools/synthesize.tcl
SYNTHESIS_SDC_DIR := /opt/signoff
