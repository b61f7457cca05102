# Sign-off of every level, and flat timing across the hierarchy

SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_LEVELS := merge_slice assembler harderwijk

# flat timing: the top's netlist with each partition's, every level's parasitics, the top's constraints
FLAT_DIR ?= $(BUILD)/flat/timing
FLAT_TOP := harderwijk
FLAT_PARTITIONS := merge_slice assembler
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
$(foreach level,$(FLAT_TOP) $(FLAT_PARTITIONS),\
    $(eval FLAT_NETLIST_$(level) ?= $(BUILD)/$(level)/handoff/$(level).v)\
    $(eval FLAT_SPEF_$(level) ?= $(BUILD)/$(level)/handoff/$(level).spef))
FLAT_INPUTS = $(foreach level,$(FLAT_TOP) $(FLAT_PARTITIONS),$(FLAT_NETLIST_$(level)) $(FLAT_SPEF_$(level)))

# every cell and macro view of a corner; the memories have one view for both
FLAT_MACRO_LIBS := $(sort $(foreach partition,$(FLAT_PARTITIONS),$(MACRO_LIBS_$(partition))))
FLAT_LIBS_slow = $(CELL_LIBS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast = $(subst _SS_,_FF_,$(CELL_LIBS)) $(subst _ss.lib,_ff.lib,$(FLAT_MACRO_LIBS))

# one session of a mode and a corner; the script gives its verdict, and the log keeps the rest
flat_session = TOP=$(FLAT_TOP) MODE=$(1) CORNER=$(2) PARTITIONS="$(FLAT_PARTITIONS)" \
    NETLISTS="$(foreach level,$(FLAT_TOP) $(FLAT_PARTITIONS),$(FLAT_NETLIST_$(level)))" \
    $(foreach level,$(FLAT_TOP) $(FLAT_PARTITIONS),SPEF_$(level)=$(FLAT_SPEF_$(level))) \
    SDC=constraints/$(FLAT_TOP)_$(1).sdc LIBS="$(FLAT_LIBS_$(2))" REPORT=$(FLAT_DIR)/flat_$(1)_$(2).rpt \
    $(LAYOUT) flow/flat_timing.tcl > $(FLAT_DIR)/flat_$(1)_$(2).log 2>&1; \
    status=$$?; grep -E "^flat timing .*: (FAIL|PASS|.*setup .* hold)" $(FLAT_DIR)/flat_$(1)_$(2).log \
    || tail -n 20 $(FLAT_DIR)/flat_$(1)_$(2).log; [ $$status -eq 0 ]

define flat_rules
flat-timing-$(1)-$(2): $$(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@$$(call flat_session,$(1),$(2))
.PHONY: flat-timing-$(1)-$(2)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

# Run every mode and corner, each in a session of its own, and keep going past a failure.
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),( $(call flat_session,$(mode),$(corner)) ) || failed=1; )) \
	[ $$failed -eq 0 ] && echo "flat timing: PASS" || { echo "flat timing: FAIL"; exit 1; }

# Sign off one level and print its verdict. Only SIGNOFF PASS counts as signed off, so an open item fails here.
# SIGNOFF_FLAGS can narrow a run while working (--only timing).
SIGNOFF_FLAGS ?=

# Each level may take cores of its own (SIGNOFF_CPUS_merge_slice=0-5).
define signoff_rules
SIGNOFF_CPUS_$(1) ?= $(CPUS)
SIGNOFF_THREADS_$(1) ?= $(THREADS)
signoff-$(1):
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff of $(1): running, log in $(SIGNOFF_DIR)/$(1).log"
	@taskset -c $$(SIGNOFF_CPUS_$(1)) signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $$(SIGNOFF_THREADS_$(1)) \
	    --out $(SIGNOFF_DIR)/$(1) \
	    > $(SIGNOFF_DIR)/$(1).log 2>&1; \
	verdict=$$$$(tail -n 1 $(SIGNOFF_DIR)/$(1).log); \
	case "$$$$verdict" in \
	    "SIGNOFF PASS"*) echo "signoff of $(1): $$$$verdict";; \
	    "SIGNOFF OPEN"*) grep -E "^ *FAIL " $(SIGNOFF_DIR)/$(1).log | head -n 20; \
	        echo "signoff of $(1): $$$$verdict"; echo "signoff of $(1): open items leave it not signed off"; exit 1;; \
	    *) tail -n 30 $(SIGNOFF_DIR)/$(1).log | sed "s/^/    /"; echo "signoff of $(1): not signed off"; exit 1;; \
	esac
.PHONY: signoff-$(1)
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_rules,$(level))))

# Rebuild every level, write the views and the hand-off, sign off each level, then run the project's own checks
# and flat timing. Every step runs even after a failure, so that one run shows all that is open.
signoff_step = start=$$(date +%s); echo "signoff: $(1) started"; \
    if $(MAKE) --no-print-directory $(2); then verdict=pass; else verdict=FAIL; failed=1; fi; \
    summary="$$summary$$(printf '    %-4s  %-24s %6d s' $$verdict '$(1)' $$(( $$(date +%s) - start )))\n"

# The levels are signed off one after another, each on all the cores. The merge slice's run took 43 GB of the
# machine's 48 GB at its peak (make signoff on c829622), so two partitions side by side would be ended by the
# memory killer.
signoff:
	@failed=0; summary=""; \
	$(call signoff_step,layout to final,-k final views gds); \
	$(call signoff_step,hand-off views,-k handoff); \
	$(call signoff_step,signoff of merge_slice,signoff-merge_slice); \
	$(call signoff_step,signoff of assembler,signoff-assembler); \
	$(call signoff_step,signoff of harderwijk,signoff-harderwijk); \
	$(call signoff_step,project checks,project-checks); \
	$(call signoff_step,flat timing,flat-timing); \
	echo "signoff: summary"; printf "$$summary"; \
	if [ $$failed -eq 0 ]; then echo "signoff: PASS, every level signed off, project checks and flat timing pass"; \
	else echo "signoff: FAIL, not signed off"; exit 1; fi

.PHONY: flat-timing signoff
