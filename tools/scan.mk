# Scan shift simulation with Poppy

SIMULATE ?= poppy
SCAN_CELL_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS ?= $(wildcard rtl/models/*.v) views/thermal_sensor_model.v

# Simulate the shift testbench in folder $(1) on the netlists $(2), with the cell models in $(1)/cells.v and
# the chain table that the tracer wrote there. The cell models carry no timing of their own, so paths and
# checks are off, and Poppy exits 1 when the testbench reports an error.
scan_shift = $(SIMULATE) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify +incdir+$(1) --threads $(THREADS) \
    --cache $(1)/cache tb/scan/scan_shift_tb.sv $(2) $(1)/cells.v $(SCAN_MACRO_MODELS) > $(1)/shift.log 2>&1
