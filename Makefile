# Harderwijk-PLC build

BUILD ?= build

all: clock check-floorplan

include tools/tools.mk
include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
include checks.mk
include handoff.mk
include signoff.mk
include ci.mk

.PHONY: all
