# Four-state check of the control outputs after reset, with Poppy

SIMULATE ?= poppy
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_SEED ?= 1
FOURSTATE_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

FOURSTATE_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/assembler/*.sv rtl/top/*.sv)
FOURSTATE_SOURCES := rtl/common/harderwijk_pkg.sv \
  $(filter-out rtl/common/harderwijk_pkg.sv,$(filter %_pkg.sv,$(FOURSTATE_RTL))) \
  $(filter-out %_pkg.sv,$(FOURSTATE_RTL)) \
  $(wildcard rtl/models/*.v) views/thermal_sensor_model.v $(FOURSTATE_CELLS) tb/fourstate_tb.sv

.PHONY: fourstate

# Poppy exits 1 on $error, so an unknown output fails the target.
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(FOURSTATE_SOURCES) > $(FOURSTATE_DIR)/files.f
	@echo "fourstate: simulating from X with seed $(FOURSTATE_SEED)"
	$(SIMULATE) sim -f $(FOURSTATE_DIR)/files.f --timescale 1ns/1ps --top fourstate_tb --seed $(FOURSTATE_SEED) \
	  --cache $(FOURSTATE_DIR)/cache > $(FOURSTATE_DIR)/fourstate.log 2>&1 \
	  || (tail -n 20 $(FOURSTATE_DIR)/fourstate.log; exit 1)
	@grep "^fourstate:" $(FOURSTATE_DIR)/fourstate.log
