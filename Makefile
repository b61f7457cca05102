# Harderwijk-PLC build

BUILD ?= build

# the flow scripts and ASAP7 platform of the machine
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

all: final-merge_slice final-assembler views groute-harderwijk check-floorplan handoff-merge_slice handoff-assembler

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
include checks.mk
include handoff.mk
include signoff.mk
include ci.mk

.PHONY: all
