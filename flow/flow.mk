# Layout flow

LEVELS := merge_slice assembler harderwijk
PARTITIONS := merge_slice assembler

# kit views at the slow corner
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
VT_FLAVOURS := LVT RVT SLVT
CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# Bar the kit's weak cells, scan flops (placed by the flow) and the flops without a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

MEMORIES_merge_slice := fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32
MEMORIES_assembler := fakeram_256x64 fakeram7_256x32
MACRO_LEFS_merge_slice := $(MEMORIES_merge_slice:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIBS_merge_slice := $(MEMORIES_merge_slice:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
MACRO_LEFS_assembler := $(MEMORIES_assembler:%=$(PLATFORM_DIR)/lef/%.lef) views/thermal_sensor.lef
MACRO_LIBS_assembler := $(MEMORIES_assembler:%=$(PLATFORM_DIR)/lib/NLDM/%.lib) views/thermal_sensor_ss.lib
MACRO_LEFS_harderwijk = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition).lef)
MACRO_LIBS_harderwijk :=

# sources by level, the package first
RTL_COMMON := rtl/common/harderwijk_pkg.sv $(filter-out rtl/common/harderwijk_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_merge_slice ?= $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_assembler ?= $(RTL_COMMON) $(sort $(wildcard rtl/assembler/*.sv))
RTL_harderwijk ?= $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv rtl/assembler/*.sv rtl/top/*.sv))
BLACKBOXES_harderwijk := $(PARTITIONS)

export PLATFORM_DIR TECH_LEF CELL_LEFS CELL_LIBS DONT_USE THREADS

# scripts that each layout stage reads
COMMON_SCRIPTS := flow/lib/setup.tcl flow/lib/outline.tcl flow/lib/procs.tcl
stage_scripts = $(COMMON_SCRIPTS) flow/lib/$(2).tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/$(2).tcl) $(3)
STAMP := python3 flow/stamp.py

define level_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	@$(STAMP) $$@ $(RTL_$(1)) constraints/$(1)_func.sdc $(SYNTHESIS_SCRIPT) $(filter views/%,$(MACRO_LIBS_$(1))) \
	    -- $(CELL_LIBS) $(MACRO_LIBS_$(1)) $(DONT_USE) $(BLACKBOXES_$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis of $(1)"
	@LEVEL=$(1) NETLIST=$$@ RTL_FILES="$(RTL_$(1))" SDC=constraints/$(1)_func.sdc SDC_DIR=$(SYNTHESIS_SDC_DIR) \
	    MACRO_LIBS="$(MACRO_LIBS_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	    $(SYNTHESIZE) > $(BUILD)/$(1)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log || true

$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(1).v FORCE
	@$(STAMP) $$@ $$< constraints/$(1)_func.sdc $(call stage_scripts,$(1),floorplan,flow/lib/scan.tcl) \
	    $(filter views/% $(BUILD)/%,$(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))) -- $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))

$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/floorplan/inputs.sha
	@echo "floorplan of $(1)"
	@$(call layout,$(1),floorplan)

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/floorplan/$(1).def constraints/$(1)_func.sdc $(call stage_scripts,$(1),place,flow/lib/scan.tcl)

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/place/inputs.sha
	@echo "placement of $(1)"
	@$(call layout,$(1),place)

$(BUILD)/$(1)/clock/inputs.sha: $(BUILD)/$(1)/place/$(1).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/place/$(1).def constraints/$(1)_func.sdc $(call stage_scripts,$(1),clock)

$(BUILD)/$(1)/clock/$(1).odb: $(BUILD)/$(1)/clock/inputs.sha
	@echo "clock tree of $(1)"
	@$(call layout,$(1),clock)

check-floorplan-$(1): $(BUILD)/$(1)/place/$(1).odb
	python3 flow/check_floorplan.py $(1) $(BUILD)/$(1)/place/$(1).def $(CELL_LEFS) $(MACRO_LEFS_$(1)) $(CHECK_LEFS_$(1))

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/floorplan/$(1).odb
place-$(1): $(BUILD)/$(1)/place/$(1).odb
clock-$(1): $(BUILD)/$(1)/clock/$(1).odb
.PHONY: synth-$(1) floorplan-$(1) place-$(1) clock-$(1) check-floorplan-$(1)
endef

# run one layout stage of a level, with its log beside its results
layout = mkdir -p $(BUILD)/$(1)/$(2) && LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v \
    MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
    $(LAYOUT) flow/lib/$(2).tcl > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 || (tail -30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the top floorplan needs each partition's abstract
$(BUILD)/harderwijk/floorplan/inputs.sha: $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/floorplan/$(partition).odb)

# the check reads the partitions' own memories and sensor for their sizes
CHECK_LEFS_harderwijk = $(MACRO_LEFS_merge_slice) $(MACRO_LEFS_assembler)

synth: $(LEVELS:%=synth-%)
floorplan: $(LEVELS:%=floorplan-%)
place: $(LEVELS:%=place-%)
clock: $(LEVELS:%=clock-%)
check-floorplan: $(LEVELS:%=check-floorplan-%)
.PHONY: synth floorplan place clock check-floorplan FORCE
FORCE:
