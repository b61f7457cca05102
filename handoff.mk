# Hand-off views

HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

# Take each level's final layout as it stands. A prerequisite on the flow's own database target would rebuild the
# level through every stage, which make signoff does on purpose and nothing else here should.
require_final = test -f $(BUILD)/$(1)/final/$(1).odb || \
    { echo "hand-off of $(1): FAIL, $(1) has no final layout ($(BUILD)/$(1)/final/$(1).odb)"; exit 1; }

# run one step of the hand-off script, with its log in the hand-off folder
handoff = LEVEL=$(1) STEP=$(2) RESULTS=$(BUILD)/$(1) $(3) $(LAYOUT) flow/lib/handoff.tcl \
    > $(BUILD)/$(1)/handoff/$(4).log 2>&1 || (tail -30 $(BUILD)/$(1)/handoff/$(4).log; exit 1)

define handoff_rules
$(BUILD)/$(1)/handoff/inputs.sha: FORCE
	@$(call require_final,$(1))
	@$(STAMP) $$@ $(BUILD)/$(1)/final/$(1).odb flow/lib/handoff.tcl

$(BUILD)/$(1)/handoff/$(1).v $(BUILD)/$(1)/handoff/$(1).spef &: $(BUILD)/$(1)/handoff/inputs.sha
	@echo "hand-off netlist and parasitics of $(1)"
	@start=$$$$(date +%s); $(call handoff,$(1),parasitics,,parasitics) && \
	    echo "hand-off netlist and parasitics of $(1): done in $$$$(( $$$$(date +%s) - start )) s"

handoff-$(1): $(BUILD)/$(1)/handoff/$(1).v $(BUILD)/$(1)/handoff/$(1).spef \
    $(HANDOFF_MODES:%=$(BUILD)/$(1)/handoff/$(1)_%.sdc)
.PHONY: handoff-$(1)
endef

define handoff_mode_rules
$(BUILD)/$(1)/handoff/$(1)_$(2).sdc: $(BUILD)/$(1)/handoff/$(1).spef constraints/$(1)_$(2).sdc
	@echo "hand-off constraints of $(1), $(2) mode"
	@$(call handoff,$(1),constraints,MODE=$(2) MACRO_LIBS="$(MACRO_LIBS_$(1))",constraints_$(2))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_rules,$(level),$(mode)))))

# The top also goes to the chip as a block: its abstract and a timing model of each corner, each corner in a
# session of its own, since with several loaded every model takes the slow clock to output. The models come from
# the functional constraints without set_driving_cell, which would count the clock port's driver into every arc.
HANDOFF_TOP := harderwijk

# The abstract carries every supply's bump pads on M9 and the M8 strap under each.
SUPPLY_NETS := VDD VSS VDDA VSSA

# The chip keeps every third M7 track over the unit for a neighbour's buses (pitch 0.064 um, the free tracks at
# 0.144 um and every 0.192 um after), so the abstract leaves those tracks open with 0.048 um either side.
FREE_TRACKS := FREE_TRACK_LAYER=M7 FREE_TRACK_OFFSET=0.144 FREE_TRACK_PITCH=0.192 FREE_TRACK_CLEARANCE=0.048

$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_model.sdc: constraints/$(HANDOFF_TOP)_func.sdc
	@mkdir -p $(@D)
	@grep -v "set_driving_cell" $< > $@

# Stamp the partitions' views that the top is timed with, rather than name them as prerequisites, which would
# rebuild the partitions through the flow.
$(BUILD)/$(HANDOFF_TOP)/handoff/views.sha: $(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP).spef FORCE
	@$(STAMP) $@ $(foreach corner,$(HANDOFF_CORNERS),$(subst _ss.lib,_$(corner).lib,$(MACRO_LIBS_$(HANDOFF_TOP))))

$(HANDOFF_MODES:%=$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_%.sdc): $(BUILD)/$(HANDOFF_TOP)/handoff/views.sha

$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP).lef $(HANDOFF_CORNERS:%=$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_%.lib) &: \
    $(BUILD)/$(HANDOFF_TOP)/handoff/views.sha $(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_model.sdc \
    $(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP).spef
	@$(foreach corner,$(HANDOFF_CORNERS),( echo "hand-off timing model of $(HANDOFF_TOP), $(corner) corner" && \
	    $(call handoff,$(HANDOFF_TOP),model,CORNER=$(corner) SDC=$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_model.sdc \
	    CELL_LIBS="$(subst _SS_,_$(CORNER_$(corner))_,$(CELL_LIBS))" $(FREE_TRACKS) SUPPLY_PINS="$(SUPPLY_NETS)" \
	    MACRO_LIBS="$(subst _ss.lib,_$(corner).lib,$(MACRO_LIBS_$(HANDOFF_TOP)))",model_$(corner)) ) &&) true

handoff-$(HANDOFF_TOP): $(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP).lef \
    $(HANDOFF_CORNERS:%=$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_%.lib)

# partition port budgets, timed at the slow corner with the partitions' views, one mode a session
BUDGET_DIR := $(BUILD)/$(HANDOFF_TOP)/handoff/budgets

$(HANDOFF_MODES:%=$(BUDGET_DIR)/budgets_%.csv): $(BUDGET_DIR)/budgets_%.csv: $(BUILD)/$(HANDOFF_TOP)/handoff/views.sha \
    $(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP).spef constraints/$(HANDOFF_TOP)_%.sdc flow/handoff_budgets.tcl
	@echo "partition budgets of $(HANDOFF_TOP), $* mode"
	@mkdir -p $(@D)
	@$(call handoff,$(HANDOFF_TOP),budgets,MODE=$* BUDGETS=$(@D) MACRO_LIBS="$(MACRO_LIBS_$(HANDOFF_TOP))" \
	    $(foreach partition,$(PARTITIONS),VIEWS_$(partition)=$(BUILD)/$(partition)/views),budgets_$*)
	@grep -h "^partition budgets of .*: [0-9]* delays" $(BUILD)/$(HANDOFF_TOP)/handoff/budgets_$*.log

handoff-budgets: $(HANDOFF_MODES:%=$(BUDGET_DIR)/budgets_%.csv)
.PHONY: handoff-budgets

# the unit's model against flat timing at each corner, one corner a session
COMPARE_DIR := $(BUILD)/$(HANDOFF_TOP)/handoff/compare
COMPARE_LOAD := 5
COMPARE_PORTS := pa_data[0] pa_data[511] pa_valid[0] pa_start[7] pa_credit[0] pa_link[7] \
    pb_data[0] pb_data[511] pb_valid[7] pb_start[0] pb_credit[7] pb_link[0] \
    eg_ready[0] eg_ready[3] eg_data[0] eg_data[1023] eg_header[255] eg_valid[0] eg_last[3] \
    reg_req reg_write reg_addr[0] reg_wdata[31] reg_ack reg_rdata[0] reg_rdata[31]
COMPARE_MACRO_LIBS := $(sort $(foreach partition,$(PARTITIONS),$(MACRO_LIBS_$(partition))))

$(HANDOFF_CORNERS:%=$(COMPARE_DIR)/flat_%.csv): $(COMPARE_DIR)/flat_%.csv: \
    $(foreach level,$(LEVELS),$(BUILD)/$(level)/handoff/$(level).v $(BUILD)/$(level)/handoff/$(level).spef) \
    $(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_model.sdc flow/flat_port_timing.tcl
	@echo "flat port timing of $(HANDOFF_TOP), $* corner"
	@mkdir -p $(@D)
	@TOP=$(FLAT_TOP) CORNER=$* PARTITIONS="$(FLAT_PARTITIONS)" TABLE=$@ LOAD=$(COMPARE_LOAD) PORTS="$(COMPARE_PORTS)" \
	    NETLISTS="$(foreach level,$(FLAT_TOP) $(FLAT_PARTITIONS),$(FLAT_NETLIST_$(level)))" \
	    $(foreach level,$(FLAT_TOP) $(FLAT_PARTITIONS),SPEF_$(level)=$(FLAT_SPEF_$(level))) \
	    SDC=$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_model.sdc \
	    LIBS="$(subst _SS_,_$(CORNER_$*)_,$(CELL_LIBS)) $(subst _ss.lib,_$*.lib,$(COMPARE_MACRO_LIBS))" \
	    $(LAYOUT) flow/flat_port_timing.tcl > $(COMPARE_DIR)/flat_$*.log 2>&1 || (tail -20 $(COMPARE_DIR)/flat_$*.log; exit 1)
	@grep -h "^flat port timing .*: PASS" $(COMPARE_DIR)/flat_$*.log

$(COMPARE_DIR)/model_vs_flat.csv: $(HANDOFF_CORNERS:%=$(COMPARE_DIR)/flat_%.csv) \
    $(HANDOFF_CORNERS:%=$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_%.lib) flow/compare_models.py
	@$(PIN) python3 flow/compare_models.py --load $(COMPARE_LOAD) --out $@ \
	    $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_$(corner).lib \
	    --flat $(COMPARE_DIR)/flat_$(corner).csv)

handoff-compare: $(COMPARE_DIR)/model_vs_flat.csv
.PHONY: handoff-compare

# the unit's hand-off folder
# Files are linked, not copied, from where they are built. The kit has one extraction rule file, so every corner's
# parasitics of a level are one extraction under three names.
HANDOFF_UNIT := $(BUILD)/handoff
SENSOR_VIEWS := views/thermal_sensor.lef views/thermal_sensor_model.v $(HANDOFF_CORNERS:%=views/thermal_sensor_%.lib)
link_view = mkdir -p $(@D) && ln -f $(1) $@ 2>/dev/null || cp $(1) $@

# The merged GDS is taken as the gds target left it, without a prerequisite that would rebuild the layout.
MERGED_GDS := $(BUILD)/$(HANDOFF_TOP)/final/$(HANDOFF_TOP)_merged.gds
$(HANDOFF_UNIT)/$(HANDOFF_TOP).gds: FORCE
	@test -f $(MERGED_GDS) || { echo "hand-off of $(HANDOFF_TOP): FAIL, no merged GDS ($(MERGED_GDS)), see make gds"; exit 1; }
	@test $(MERGED_GDS) -ot $(BUILD)/$(HANDOFF_TOP)/final/$(HANDOFF_TOP).odb && \
	    { echo "hand-off of $(HANDOFF_TOP): FAIL, the merged GDS is older than the final layout, see make gds"; exit 1; } || true
	@cmp -s $(MERGED_GDS) $@ || { $(call link_view,$(MERGED_GDS)); }

# Check the abstract against the final layout before it is handed off.
$(HANDOFF_UNIT)/$(HANDOFF_TOP).lef: $(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP).lef flow/check_handoff_lef.py
	@$(call require_final,$(HANDOFF_TOP))
	@$(PIN) python3 flow/check_handoff_lef.py --def $(BUILD)/$(HANDOFF_TOP)/final/$(HANDOFF_TOP).def --lef $< \
	    --supplies $(SUPPLY_NETS) --free-track $(foreach setting,$(FREE_TRACKS),$(lastword $(subst =, ,$(setting))))
	@$(call link_view,$<)

$(HANDOFF_CORNERS:%=$(HANDOFF_UNIT)/$(HANDOFF_TOP)_%.lib): $(HANDOFF_UNIT)/%: $(BUILD)/$(HANDOFF_TOP)/handoff/%
	@$(call link_view,$<)

$(HANDOFF_UNIT)/thermal_sensor/%: views/%
	@$(call link_view,$<)

define unit_level_rules
$(HANDOFF_UNIT)/$(1)/$(1).v: $(BUILD)/$(1)/handoff/$(1).v
	@$$(call link_view,$$<)
$(HANDOFF_CORNERS:%=$(HANDOFF_UNIT)/$(1)/$(1)_%.spef): $(BUILD)/$(1)/handoff/$(1).spef
	@$$(call link_view,$$<)
$(HANDOFF_MODES:%=$(HANDOFF_UNIT)/$(1)/$(1)_%.sdc): $(HANDOFF_UNIT)/$(1)/%: $(BUILD)/$(1)/handoff/%
	@$$(call link_view,$$<)
UNIT_VIEWS += $(HANDOFF_UNIT)/$(1)/$(1).v $(HANDOFF_CORNERS:%=$(HANDOFF_UNIT)/$(1)/$(1)_%.spef) \
    $(HANDOFF_MODES:%=$(HANDOFF_UNIT)/$(1)/$(1)_%.sdc)
endef
$(foreach level,$(LEVELS),$(eval $(call unit_level_rules,$(level))))

# Budgets are copied whole, since their file names follow the instances.
$(HANDOFF_UNIT)/budgets.done: $(HANDOFF_MODES:%=$(BUDGET_DIR)/budgets_%.csv)
	@mkdir -p $(HANDOFF_UNIT)/budgets
	@cp $(BUDGET_DIR)/*.sdc $(BUDGET_DIR)/*.csv $(HANDOFF_UNIT)/budgets/
	@touch $@

$(HANDOFF_UNIT)/model_vs_flat.csv: $(COMPARE_DIR)/model_vs_flat.csv
	@$(call link_view,$<)

UNIT_VIEWS += $(HANDOFF_UNIT)/$(HANDOFF_TOP).gds $(HANDOFF_UNIT)/$(HANDOFF_TOP).lef \
    $(HANDOFF_CORNERS:%=$(HANDOFF_UNIT)/$(HANDOFF_TOP)_%.lib) $(SENSOR_VIEWS:views/%=$(HANDOFF_UNIT)/thermal_sensor/%) \
    $(HANDOFF_UNIT)/budgets.done $(HANDOFF_UNIT)/model_vs_flat.csv

handoff-unit: $(UNIT_VIEWS)
	@echo "hand-off of the unit in $(HANDOFF_UNIT):"
	@cd $(HANDOFF_UNIT) && find . -type f ! -name budgets.done | sort | sed "s/^\.\//    /"
.PHONY: handoff-unit

handoff: $(LEVELS:%=handoff-%) handoff-unit
.PHONY: handoff
