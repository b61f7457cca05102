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
    $(BUILD)/$(HANDOFF_TOP)/handoff/views.sha $(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_model.sdc
	@$(foreach corner,$(HANDOFF_CORNERS),echo "hand-off timing model of $(HANDOFF_TOP), $(corner) corner" && \
	    $(call handoff,$(HANDOFF_TOP),model,CORNER=$(corner) SDC=$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_model.sdc \
	    CELL_LIBS="$(subst _SS_,_$(CORNER_$(corner))_,$(CELL_LIBS))" $(FREE_TRACKS) \
	    MACRO_LIBS="$(subst _ss.lib,_$(corner).lib,$(MACRO_LIBS_$(HANDOFF_TOP)))",model_$(corner)) &&) true

handoff-$(HANDOFF_TOP): $(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP).lef \
    $(HANDOFF_CORNERS:%=$(BUILD)/$(HANDOFF_TOP)/handoff/$(HANDOFF_TOP)_%.lib)

# The GDS stays where the final stage writes it.
handoff: $(LEVELS:%=handoff-%)
.PHONY: handoff
