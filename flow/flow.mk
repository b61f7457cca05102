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
MACRO_LIBS_harderwijk = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)_ss.lib)

# The views of the blocks that a level places, other than the kit's memories, at every corner. Every stage
# reads them, so a stage is redone when one of them changes.
PARTITION_VIEWS_assembler := views/thermal_sensor.lef $(foreach corner,ss tt ff,views/thermal_sensor_$(corner).lib)
PARTITION_VIEWS_harderwijk = $(MACRO_LEFS_harderwijk) \
    $(foreach corner,ss tt ff,$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)_$(corner).lib))
BLOCK_GDS_harderwijk = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final/$(partition).gds)

# sources by level, the package first
RTL_COMMON := rtl/common/harderwijk_pkg.sv $(filter-out rtl/common/harderwijk_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_merge_slice ?= $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv))
RTL_assembler ?= $(RTL_COMMON) $(sort $(wildcard rtl/assembler/*.sv))
RTL_harderwijk ?= $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv rtl/assembler/*.sv rtl/top/*.sv))
BLACKBOXES_harderwijk := $(PARTITIONS)

export PLATFORM_DIR TECH_LEF CELL_LEFS CELL_LIBS DONT_USE THREADS

# scripts that each layout stage reads
COMMON_SCRIPTS := flow/lib/setup.tcl flow/lib/outline.tcl flow/lib/procs.tcl flow/lib/pins.tcl $(LAYOUT_HOOKS)
stage_scripts = $(COMMON_SCRIPTS) flow/lib/$(2).tcl flow/$(1)/setup.tcl $(wildcard flow/$(1)/$(2).tcl) $(3)
STAMP := python3 flow/stamp.py
PICTURE = QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -no_splash -exit

# RTL parameters that synthesis sets. Each partition passes its chains through in RTL, and the layout drives
# scan_out from the stitched chain, so synthesis leaves the pass-through out.
PARAMETERS_merge_slice := SCAN_PASS=0
PARAMETERS_assembler := SCAN_PASS=0

define level_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	@$(STAMP) $$@ $(RTL_$(1)) constraints/$(1)_func.sdc $(SYNTHESIS_SCRIPT) $(filter views/%,$(MACRO_LIBS_$(1))) \
	    -- $(CELL_LIBS) $(filter-out $(BUILD)/%,$(MACRO_LIBS_$(1))) $(DONT_USE) $(BLACKBOXES_$(1)) $(PARAMETERS_$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "synthesis of $(1)"
	@LEVEL=$(1) NETLIST=$$@ RTL_FILES="$(RTL_$(1))" SDC=constraints/$(1)_func.sdc SDC_DIR=$(SYNTHESIS_SDC_DIR) \
	    MACRO_LIBS="$(filter-out $(BUILD)/%,$(MACRO_LIBS_$(1)))" BLACKBOXES="$(BLACKBOXES_$(1))" PARAMETERS="$(PARAMETERS_$(1))" \
	    $(SYNTHESIZE) > $(BUILD)/$(1)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth/synth.log || true

$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(1).v FORCE
	@$(STAMP) $$@ $$< constraints/$(1)_func.sdc $(call stage_scripts,$(1),floorplan,flow/lib/scan.tcl) views/thermal_sensor.lef \
	    $(filter views/% $(BUILD)/%,$(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))) -- $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))

$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/floorplan/inputs.sha
	@echo "floorplan of $(1)"
	@$(call layout,$(1),floorplan)

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/floorplan/$(1).def constraints/$(1)_func.sdc $(call stage_scripts,$(1),place,flow/lib/scan.tcl) \
	    $(PARTITION_VIEWS_$(1))

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/place/inputs.sha
	@echo "placement of $(1)"
	@$(call layout,$(1),place)

$(BUILD)/$(1)/clock/inputs.sha: $(BUILD)/$(1)/place/$(1).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/place/$(1).def constraints/$(1)_func.sdc $(call stage_scripts,$(1),clock) $(CLOCK_INPUTS_$(1)) \
	    $(PARTITION_VIEWS_$(1))

$(BUILD)/$(1)/clock/$(1).odb: $(BUILD)/$(1)/clock/inputs.sha
	@echo "clock tree of $(1)"
	@$(call layout,$(1),clock)

$(BUILD)/$(1)/groute/inputs.sha: $(BUILD)/$(1)/clock/$(1).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/clock/$(1).def constraints/$(1)_func.sdc \
	    $(call stage_scripts,$(1),groute,$(wildcard flow/$(1)/groute.tcl)) $(GROUTE_INPUTS_$(1)) $(PARTITION_VIEWS_$(1))

$(BUILD)/$(1)/groute/$(1).odb: $(BUILD)/$(1)/groute/inputs.sha
	@echo "global route of $(1)"
	@$(call layout,$(1),groute)
	@grep -h "^global route overflow after repair" $(BUILD)/$(1)/groute/groute.log

$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/groute/$(1).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/groute/$(1).def $(BUILD)/$(1)/groute/summary.txt constraints/$(1)_func.sdc \
	    $(call stage_scripts,$(1),route,$(wildcard flow/$(1)/groute.tcl)) $(GROUTE_INPUTS_$(1)) $(PARTITION_VIEWS_$(1))

$(BUILD)/$(1)/route/$(1).odb: $(BUILD)/$(1)/route/inputs.sha
	@echo "detailed route of $(1)"
	@$(call layout,$(1),route)

$(BUILD)/$(1)/eco/inputs.sha: $(BUILD)/$(1)/route/$(1).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/route/$(1).def constraints/$(1)_func.sdc $(call stage_scripts,$(1),eco,flow/lib/hold_buffers.tcl) $(PARTITION_VIEWS_$(1))

$(BUILD)/$(1)/eco/$(1).odb: $(BUILD)/$(1)/eco/inputs.sha
	@echo "timing ECO of $(1)"
	@mkdir -p $(BUILD)/$(1)/eco
	@$(call eco_round,$(1),1,setup,$(BUILD)/$(1)/route/$(1).odb,$(BUILD)/$(1)/eco/round_1.odb)
	@$(call eco_round,$(1),2,hold,$(BUILD)/$(1)/eco/round_1.odb,$(BUILD)/$(1)/eco/round_2.odb)
	@$(call eco_round,$(1),3,setup,$(BUILD)/$(1)/eco/round_2.odb,$(BUILD)/$(1)/eco/round_3.odb)
	@$(call eco_round,$(1),4,hold,$(BUILD)/$(1)/eco/round_3.odb,$(BUILD)/$(1)/eco/$(1).odb)

$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/eco/$(1).odb FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/eco/$(1).def $(FINAL_MODES:%=constraints/$(1)_%.sdc) \
	    $(call stage_scripts,$(1),final,flow/lib/final_timing.tcl) $(PARTITION_VIEWS_$(1))

$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/final/inputs.sha
	@echo "final layout of $(1)"
	@$(call layout,$(1),final)
	@$(foreach corner,$(FINAL_CORNERS),$(foreach mode,$(FINAL_MODES),$(call final_timing,$(1),$(mode),$(corner)) &&)) true
	@( $(call final_summary,$(1)) ) >> $(BUILD)/$(1)/final/final.log
	@sed -n "/^final timing, each mode and corner/,$$$$ p" $(BUILD)/$(1)/final/final.log

doc/images/$(1).png: $(BUILD)/$(1)/final/$(1).odb flow/picture.tcl
	@echo "picture of $(1)"
	@mkdir -p doc/images
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/final/$(1).def IMAGE=$$@ LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1))" \
	    $(PICTURE) flow/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1 || (tail -20 $(BUILD)/$(1)/final/picture.log; exit 1)

$(BUILD)/$(1)/final/$(1)_merged.gds: $(BUILD)/$(1)/final/$(1).odb $(BLOCK_GDS_$(1)) flow/merge_gds.py
	@echo "GDS merge of $(1)"
	@$(PIN) python3 flow/merge_gds.py $(BUILD)/$(1)/final/$(1).gds $$@ $(BLOCK_GDS_$(1)) > $(BUILD)/$(1)/final/merge.log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/final/merge.log; exit 1)

check-floorplan-$(1): $(BUILD)/$(1)/place/$(1).odb
	python3 flow/check_floorplan.py $(1) $(BUILD)/$(1)/place/$(1).def $(CELL_LEFS) $(MACRO_LEFS_$(1)) $(CHECK_LEFS_$(1))

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/floorplan/$(1).odb
place-$(1): $(BUILD)/$(1)/place/$(1).odb
clock-$(1): $(BUILD)/$(1)/clock/$(1).odb
groute-$(1): $(BUILD)/$(1)/groute/$(1).odb
route-$(1): $(BUILD)/$(1)/route/$(1).odb
eco-$(1): $(BUILD)/$(1)/eco/$(1).odb
final-$(1): $(BUILD)/$(1)/final/$(1).odb
image-$(1): doc/images/$(1).png
.PHONY: synth-$(1) floorplan-$(1) place-$(1) clock-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) image-$(1) check-floorplan-$(1)
endef

# a partition's hand-off views: its abstract, and a timing model for each corner, each corner in a session of its own
# A session with several corners gives every model the slow corner's clock to output. The models are written from
# the functional constraints without set_driving_cell, which would count the clock port's driver into every arc.
define view_rules
$(BUILD)/$(1)/views/$(1)_views.sdc: constraints/$(1)_func.sdc
	@mkdir -p $$(@D)
	@grep -v "set_driving_cell" $$< > $$@

$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/views/$(1)_views.sdc FORCE
	@$(STAMP) $$@ $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/views/$(1)_views.sdc flow/lib/views.tcl $(COMMON_SCRIPTS) flow/$(1)/setup.tcl $(wildcard flow/$(1)/abstract.tcl)

$(BUILD)/$(1)/views/$(1)_ss.lib: $(BUILD)/$(1)/views/inputs.sha $(BUILD)/$(1)/views/$(1)_views.sdc
	@echo "views of $(1)"
	@$(foreach corner,ss tt ff,$(call view,$(1),$(corner)) &&) true

views-$(1): $(BUILD)/$(1)/views/$(1)_ss.lib
.PHONY: views-$(1)
endef

CORNER_ss := SS
CORNER_tt := TT
CORNER_ff := FF
view = LEVEL=$(1) CORNER=$(2) RESULTS=$(BUILD)/$(1) SDC=$(BUILD)/$(1)/views/$(1)_views.sdc \
    CELL_LIBS="$(subst _SS_,_$(CORNER_$(2))_,$(CELL_LIBS))" MACRO_LIBS="$(subst _ss.lib,_$(2).lib,$(MACRO_LIBS_$(1)))" \
    MACRO_LEFS="$(MACRO_LEFS_$(1))" $(LAYOUT) flow/lib/views.tcl > $(BUILD)/$(1)/views/views_$(2).log 2>&1 \
    || (tail -30 $(BUILD)/$(1)/views/views_$(2).log; exit 1)

$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition))))

# run one layout stage of a level, with its log beside its results
layout = mkdir -p $(BUILD)/$(1)/$(2) && LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v \
    MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
    FAST_LIBS="$(subst _SS_,_FF_,$(CELL_LIBS)) $(subst _ss.lib,_ff.lib,$(MACRO_LIBS_$(1)))" \
    $(LAYOUT) flow/lib/$(2).tcl > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 || (tail -30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1)

# a layout session with one corner alone (ss, tt or ff), as sign-off times them
one_corner = LEVEL=$(1) RESULTS=$(BUILD)/$(1) CORNER=$(2) CELL_LIBS="$(subst _SS_,_$(CORNER_$(2))_,$(CELL_LIBS))" \
    MACRO_LIBS="$(subst _ss.lib,_$(2).lib,$(MACRO_LIBS_$(1)))" MACRO_LEFS="$(MACRO_LEFS_$(1))"

# one round of the timing ECO: setup at the slow corner, hold at the fast one
ECO_CORNER_setup := ss
ECO_CORNER_hold := ff
eco_round = $(call one_corner,$(1),$(ECO_CORNER_$(3))) ECO_ROUND=$(2) ECO_STEP=$(3) ECO_INPUT=$(4) ECO_OUTPUT=$(5) \
    $(LAYOUT) flow/lib/eco.tcl > $(BUILD)/$(1)/eco/round_$(2).log 2>&1 || (tail -30 $(BUILD)/$(1)/eco/round_$(2).log; exit 1)

# the final layout's timing and constraint check in one mode at one corner
# The final stage's log ends with each mode and corner and the worst of them, because its own session times
# both corners together in the functional mode, with one reference register for the port budgets, and reads up
# to 2 ps apart from sign-off. The timer's warnings go along, so that constraints which match nothing in any
# mode show there.
FINAL_MODES := func shift
FINAL_CORNERS := ss tt ff
final_timing_logs = $(foreach corner,$(FINAL_CORNERS),$(FINAL_MODES:%=$(BUILD)/$(1)/final/timing_%_$(corner).log))
final_timing = $(call one_corner,$(1),$(3)) MODE=$(2) $(LAYOUT) flow/lib/final_timing.tcl \
    > $(BUILD)/$(1)/final/timing_$(2)_$(3).log 2>&1 || (tail -30 $(BUILD)/$(1)/final/timing_$(2)_$(3).log; exit 1)
final_summary = echo "final timing, each mode and corner timed alone:"; \
    grep -h "^final timing of $(1), " $(final_timing_logs); \
    grep -h "^\[WARNING STA-" $(final_timing_logs) | sort -u; \
    awk '$$$$1 == "worst" && $$$$2 == "slack" && ($$$$3 == "max" || $$$$3 == "min") { if (!($$$$3 in worst) || $$$$4 < worst[$$$$3]) worst[$$$$3] = $$$$4 } \
        END { print "worst slack max " worst["max"]; print "worst slack min " worst["min"] }' $(final_timing_logs)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the top floorplan needs each partition's views, which come from its final layout
$(BUILD)/harderwijk/floorplan/inputs.sha: $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)_ss.lib)

# the top's tree delays each partition's clock pin by the mean arrival that the partition's views give
CLOCK_INPUTS_harderwijk = $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition)_ss.clock)

# the top's global route settings time the shift mode too
GROUTE_INPUTS_harderwijk = constraints/harderwijk_shift.sdc

# the check reads the partitions' own memories and sensor for their sizes
CHECK_LEFS_harderwijk = $(MACRO_LEFS_merge_slice) $(MACRO_LEFS_assembler)

synth: $(LEVELS:%=synth-%)
floorplan: $(LEVELS:%=floorplan-%)
place: $(LEVELS:%=place-%)
clock: $(LEVELS:%=clock-%)
groute: $(LEVELS:%=groute-%)
route: $(LEVELS:%=route-%)
eco: $(LEVELS:%=eco-%)
final: $(LEVELS:%=final-%)
views: $(PARTITIONS:%=views-%)
images: $(LEVELS:%=image-%)
gds: $(BUILD)/harderwijk/final/harderwijk_merged.gds
check-floorplan: $(LEVELS:%=check-floorplan-%)
.PHONY: synth floorplan place clock groute route eco final views images gds check-floorplan FORCE
FORCE:
