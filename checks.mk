# Project checks: scan shift, four-state outputs after reset, sensor keep-out, free M7 tracks and rail drops

CHECKS_DIR ?= $(BUILD)/checks
PYTHON ?= python3

include tools/scan.mk
include tools/fourstate.mk

# final netlists by level; the top's chains run through the partitions' own
SCAN_LEVELS := merge_slice assembler harderwijk
SCAN_NETLISTS_merge_slice = $(BUILD)/merge_slice/final/merge_slice.v
SCAN_NETLISTS_assembler = $(BUILD)/assembler/final/assembler.v
SCAN_NETLISTS_harderwijk = $(BUILD)/harderwijk/final/harderwijk.v $(SCAN_NETLISTS_merge_slice) $(SCAN_NETLISTS_assembler)

# routed layouts, the sensor and its keep-out
ROUTED_DEF_assembler = $(BUILD)/assembler/final/assembler.def
ROUTED_DEF_harderwijk = $(BUILD)/harderwijk/final/harderwijk.def
SENSOR_LEF := views/thermal_sensor.lef
SENSOR_HALO := 5.0
SENSOR_WIRE_ARGS_assembler =
SENSOR_WIRE_ARGS_harderwijk = --partition-def $(ROUTED_DEF_assembler) --partition u_assembler

# sensor rail: its share of the static drop inside the assembler
SENSOR_IR_DIR = $(CHECKS_DIR)/ir-assembler
SENSOR_RAIL_POWER := VDDA
SENSOR_RAIL_GROUND := VSSA
SENSOR_RAIL_VOLTS := 0.7
SENSOR_RAIL_LIMIT_PCT := 0.4

# top grid: each partition at its own sign-off run's power, the top's cells at the top's, the sensor at 1.5 mA
TOP_IR_DIR = $(CHECKS_DIR)/ir-top
TOP_IR_LIMIT_PCT := 1.6
SENSOR_RAIL_TOTAL_PCT := 2.0
SENSOR_AMPS := 0.0015
TOP_PARTITIONS := u_slice0:merge_slice u_slice1:merge_slice u_slice2:merge_slice u_slice3:merge_slice \
    u_assembler:assembler

PROJECT_CHECKS := $(SCAN_LEVELS:%=check-scan-%) fourstate check-sensor-wires-assembler check-sensor-wires-harderwijk \
    check-m7 check-sensor-ir check-top-ir

# Fail with a plain message where a level has not produced the input yet.
require_file = test -f $(1) || { echo "$(2): FAIL, $(1) does not exist: $(3)"; exit 1; }

# Run every check, keep going past a failure, and give each verdict with its time.
project-checks:
	@failed=0; summary=""; \
	for check in $(PROJECT_CHECKS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	    summary="$$summary$$(printf '    %-4s  %-30s %5d s' $$verdict $$check $$(( $$(date +%s) - start )))\n"; \
	done; \
	echo "project checks:"; printf "$$summary"; \
	[ $$failed -eq 0 ] && echo "project checks: PASS" || { echo "project checks: FAIL"; exit 1; }

# scan shift through every chain of a level's final netlist
$(SCAN_LEVELS:%=check-scan-%): check-scan-%:
	@start=$$(date +%s); folder=$(CHECKS_DIR)/scan-$*; \
	for netlist in $(SCAN_NETLISTS_$*); do \
	    $(call require_file,$$netlist,check-scan-$*,the level has no final netlist yet); \
	done; \
	rm -rf $$folder; mkdir -p $$folder; \
	$(PIN) $(PYTHON) tb/scan/cell_models.py --kit $(SCAN_CELL_KIT) --out $$folder/cells.v || exit 1; \
	$(PIN) $(PYTHON) tb/scan/scan_chains.py --top $* --out $$folder $(SCAN_NETLISTS_$*); traced=$$?; \
	[ $$traced -le 1 ] || { echo "check-scan-$*: FAIL, the netlist could not be traced"; exit 1; }; \
	echo "check-scan-$*: shifting every chain in the simulator"; \
	if $(call scan_shift,$$folder,$(SCAN_NETLISTS_$*)); then simulated=0; else simulated=1; fi; \
	grep -q "^scan shift: PASS" $$folder/shift.log || simulated=1; \
	grep -E "^scan shift: (chain [0-9]+ (cycle|FAILED)|[0-9]+ chains|PASS)" $$folder/shift.log | head -n 40; \
	grep -q "^scan shift:" $$folder/shift.log || tail -n 20 $$folder/shift.log; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$traced -eq 0 ] && [ $$simulated -eq 0 ]; then \
	    echo "check-scan-$*: PASS in $$seconds s"; \
	else \
	    echo "check-scan-$*: FAIL in $$seconds s, see $$folder/shift.log"; exit 1; \
	fi

# no signal wire below M8 over the sensor or its halo, but the sensor's own
check-sensor-wires-assembler check-sensor-wires-harderwijk: check-sensor-wires-%:
	@$(call require_file,$(ROUTED_DEF_$*),$@,$* has no routed layout yet)
	@$(call require_file,$(ROUTED_DEF_assembler),$@,the assembler, which holds the sensor, has no routed layout yet)
	@$(PIN) $(PYTHON) flow/check_sensor_wires.py --def $(ROUTED_DEF_$*) --tech-lef $(TECH_LEF) \
	    --sensor-lef $(SENSOR_LEF) --halo $(SENSOR_HALO) $(SENSOR_WIRE_ARGS_$*)

# every third M7 track of the top kept free of signal wires
check-m7:
	@$(call require_file,$(ROUTED_DEF_harderwijk),$@,harderwijk has no routed layout yet)
	@$(PIN) $(PYTHON) flow/check_m7_tracks.py --def $(ROUTED_DEF_harderwijk) --tech-lef $(TECH_LEF) \
	    --settings flow/harderwijk/setup.tcl

# The sign-off run writes the voltage of each rail's nodes at the workload's power, and the check reads them.
check-sensor-ir:
	@$(call require_file,$(ROUTED_DEF_assembler),$@,the assembler has no routed layout yet)
	@echo "check-sensor-ir: static drop of the assembler's rails, written to $(SENSOR_IR_DIR)"
	@mkdir -p $(dir $(SENSOR_IR_DIR))
	@$(PIN) signoff run signoff/assembler.toml --only ir -j $(THREADS) --out $(SENSOR_IR_DIR) \
	    > $(SENSOR_IR_DIR).log 2>&1; tail -n 4 $(SENSOR_IR_DIR).log | sed "s/^/    /"
	@$(PIN) $(PYTHON) flow/check_sensor_ir.py --maps $(SENSOR_IR_DIR)/ir --power $(SENSOR_RAIL_POWER) \
	    --ground $(SENSOR_RAIL_GROUND) --volts $(SENSOR_RAIL_VOLTS) --limit-pct $(SENSOR_RAIL_LIMIT_PCT)

# The sign-off solver sinks a partition's current at a few of its pins, so the top's core rails are also solved
# with each partition's current spread over its pins. It reads the sign-off runs' power and the assembler's rail
# maps that check-sensor-ir leaves.
check-top-ir:
	@$(call require_file,$(BUILD)/harderwijk/final/harderwijk.odb,$@,the top has no final layout yet)
	@$(call require_file,$(SIGNOFF_DIR)/harderwijk/power/instances.tsv,$@,the top's sign-off run has no power yet)
	@$(foreach level,merge_slice assembler,$(call require_file,$(SIGNOFF_DIR)/$(level)/report.json,$@,no sign-off run of $(level));)
	@mkdir -p $(TOP_IR_DIR)
	@partitions="$$($(PYTHON) -c 'import json, os, sys; print(" ".join("%s %.6f" % (name, \
	    json.load(open(os.path.join(sys.argv[1], level, "report.json")))["figures"]["power_mw"] / 1e3) \
	    for name, level in (pair.split(":") for pair in sys.argv[2:])))' $(SIGNOFF_DIR) $(TOP_PARTITIONS))" || exit 1; \
	rails="$$($(PYTHON) flow/check_sensor_ir.py --maps $(SENSOR_IR_DIR)/ir --power $(SENSOR_RAIL_POWER) \
	    --ground $(SENSOR_RAIL_GROUND) --volts $(SENSOR_RAIL_VOLTS) --limit-pct 100 \
	    | sed -n 's/^sensor rail drop: \([A-Z]*\): worst .*(\([0-9.]*\)%).*/\1 \2/p' | tr '\n' ' ')"; \
	[ -n "$$rails" ] || { echo "$@: FAIL, no assembler rail shares in $(SENSOR_IR_DIR)/ir"; exit 1; }; \
	echo "$@: partitions $$partitions W; assembler rails $$rails%"; \
	ODB=$(BUILD)/harderwijk/final/harderwijk.odb INSTANCE_POWER=$(SIGNOFF_DIR)/harderwijk/power/instances.tsv \
	PARTITION_POWER="$$partitions" ASSEMBLER_RAIL_PCT="$$rails" LIMIT_PCT=$(TOP_IR_LIMIT_PCT) \
	RAIL_LIMIT_PCT=$(SENSOR_RAIL_TOTAL_PCT) SENSOR_AMPS=$(SENSOR_AMPS) VOLTS=$(SENSOR_RAIL_VOLTS) OUT=$(TOP_IR_DIR) \
	    $(LAYOUT) flow/check_top_ir.tcl > $(TOP_IR_DIR).log 2>&1; status=$$?; \
	grep "^top grid drop: [A-Z]*[: ]" $(TOP_IR_DIR).log | grep -v " ohm$$" || tail -n 20 $(TOP_IR_DIR).log; \
	grep -q "^top grid drop: PASS" $(TOP_IR_DIR).log && [ $$status -eq 0 ]

.PHONY: project-checks $(PROJECT_CHECKS)
