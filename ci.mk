# Continuous integration

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_EARLY_STAGE ?= place

# Every level goes through detailed routing, the timing ECO and fill. The detailed route stage refuses a global
# route with overflow or far from meeting setup unless told, and CI tells it, so that every level is measured
# routed even when a change pushes the top past that floor. The misses stand in the pending list.
CI_STAGE_merge_slice ?= final
CI_STAGE_assembler ?= final
CI_STAGE_harderwijk ?= final
CI_ROUTE_ANYWAY ?= 1
FLOW_CI_TARGETS ?= $(foreach level,$(LEVELS),$(CI_STAGE_$(level))-$(level))
CI_DIR := $(BUILD)/ci
PENDING := signoff/pending

# Two jobs of six threads share twelve cores, so layout stages and sign-off runs go side by side, and the top,
# which routes last and alone, gets six threads.
CI_JOBS ?= 2
CI_THREADS ?= 6
CI_CPUS ?= 0-11

include tools/equivalence.mk

# The checks wait for the flow; CI_AFTER_FLOW= runs one alone on the present build.
CI_AFTER_FLOW ?= ci-flow

CI_STEPS := flow $(LEVELS:%=function-%) $(LEVELS:%=early-%) floorplan $(LEVELS:%=slvt-%) \
    $(LEVELS:%=equivalence-%) $(LEVELS:%=timing-%)

# Run one step and keep its verdict and time for the summary. A failed step stops nothing, so the checks of
# the partitions still run when the top fails, and the summary gives the result.
ci_step = mkdir -p $(CI_DIR)/steps; start=$$(date +%s); echo "ci: $(1) started"; \
    if ( $(2) ); then verdict=pass; else verdict=FAIL; fi; \
    line="$$verdict  $(1)  $$(( $$(date +%s) - start )) s"; \
    echo "ci: $$line"; echo "$$line" > $(CI_DIR)/steps/$(1)

# A failed project check passes CI only while the pending list names it, with its figure.
pending_row = { row=$$(grep -E "^$(1)([[:space:]]|$$)" $(PENDING) 2>/dev/null); \
    if [ -n "$$row" ]; then echo "pending: $$row"; else echo "$(1) failed and is not in $(PENDING)"; false; fi; }

# sign-off run of a level, printed after it ends; OPEN and PARTIAL pass, FAIL and ERROR fail
signoff_run = $(PIN) signoff run signoff/$(1).toml $(2) -j $(THREADS) --out $(CI_DIR)/$(3) > $(CI_DIR)/$(3).log 2>&1; \
    status=$$?; tail -n 40 $(CI_DIR)/$(3).log | sed "s/^/    /"; \
    [ $$status -eq 0 ] && tail -n 1 $(CI_DIR)/$(3).log | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"

ci:
	@rm -rf $(CI_DIR)/steps
	@mkdir -p $(CI_DIR)/steps
	@echo "ci: $(CI_JOBS) jobs of $(CI_THREADS) threads on cores $(CI_CPUS), flow to '$(FLOW_CI_TARGETS)', checks of the stages $(foreach level,$(LEVELS),$(level):$(CI_STAGE_$(level)))"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) CPUS=$(CI_CPUS) THREADS=$(CI_THREADS) ci-steps; status=$$?; \
	echo "ci: summary"; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_DIR)/steps/$$step ]; then sed "s/^/    /" $(CI_DIR)/steps/$$step; else echo "    NOT RUN  $$step"; status=1; fi; \
	    grep -q "^FAIL" $(CI_DIR)/steps/$$step 2>/dev/null && status=1; \
	done; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "ci: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$(( elapsed / 60 )) min $$(( elapsed % 60 )) s"; \
	exit $$status

# The flow goes first, since the longest chain hangs from it; the sign-off runs of the sources fill the other job.
ci-steps: $(CI_STEPS:%=ci-%)

ci-flow:
	+@$(call ci_step,flow,ROUTE_ANYWAY=$(CI_ROUTE_ANYWAY) $(MAKE) --no-print-directory -k $(FLOW_CI_TARGETS))

$(LEVELS:%=ci-function-%): ci-function-%:
	@$(call ci_step,function-$*,$(call signoff_run,$*,--only $(SIGNOFF_FUNCTION_CHECKS),function-$*))

$(LEVELS:%=ci-early-%): ci-early-%: $(CI_AFTER_FLOW)
	@$(call ci_step,early-$*,$(call signoff_run,$*,--early $(BUILD)/$*/$(CI_EARLY_STAGE)/$*.def,early-$*))

# Keep the layout as the flow step left it, so that a failed level is not built again.
CI_KEEP_FLOW = $(foreach level,$(LEVELS),$(foreach stage,place $(CI_STAGE_$(level)),-o $(BUILD)/$(level)/$(stage)/$(level).odb))

ci-floorplan: $(CI_AFTER_FLOW)
	+@$(call ci_step,floorplan,$(MAKE) --no-print-directory -k $(CI_KEEP_FLOW) check-floorplan)

$(LEVELS:%=ci-slvt-%): ci-slvt-%: $(CI_AFTER_FLOW)
	@$(call ci_step,slvt-$*,python3 flow/check_slvt.py $* $(BUILD)/$*/$(CI_STAGE_$*)/$*.def)

$(LEVELS:%=ci-equivalence-%): ci-equivalence-%: $(CI_AFTER_FLOW)
	+@$(call ci_step,equivalence-$*,$(MAKE) --no-print-directory $(CI_KEEP_FLOW) EQUIVALENCE_STAGE=$(CI_STAGE_$*) equivalence-$* \
	    || $(call pending_row,equivalence-$*))

$(LEVELS:%=ci-timing-%): ci-timing-%: $(CI_AFTER_FLOW)
	@$(call ci_step,timing-$*,$(call timing_check,$*))

# Slack, constraints that match nothing, unconstrained endpoints, global-route overflow and the router's DRC
# markers from the last stage of a level. Each miss may stand in the pending list under a key of its own,
# without a colon (flow-slack-LEVEL, flow-constraints-LEVEL, flow-unconstrained-LEVEL, flow-overflow-LEVEL,
# flow-drc-LEVEL), with its figure.
# The final stage's log holds one constraint check for each mode and corner, and a missing or unread one
# fails the step. An earlier stage checks no constraints, so flow-unconstrained fails there unless pending.
constraint_row = ^final timing of $(1), $$mode mode, $$corner corner: setup -?[0-9.]+ ps, hold -?[0-9.]+ ps, \
    [0-9]+ unconstrained endpoints, [0-9]+ other constraint warnings$$
timing_check = stage=$(CI_STAGE_$(1)); log=$(BUILD)/$(1)/$$stage/$$stage.log; \
    [ -f $$log ] || { echo "timing of $(1): no log $$log"; exit 1; }; \
    setup=$$(awk '$$1 == "worst" && $$2 == "slack" && $$3 == "max" { value = $$4 } END { print value }' $$log); \
    hold=$$(awk '$$1 == "worst" && $$2 == "slack" && $$3 == "min" { value = $$4 } END { print value }' $$log); \
    echo "$$setup $$hold" | grep -Eq '^-?[0-9.]+ -?[0-9.]+$$' \
        || { echo "timing of $(1): no worst slack in $$log"; exit 1; }; \
    unmatched=$$(grep -cE '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $$log); \
    if [ $$stage = final ]; then \
        unconstrained=0; \
        for mode in $(FINAL_MODES); do for corner in $(FINAL_CORNERS); do \
            rows=$$(grep -E "$(constraint_row)" $$log); \
            [ $$(printf '%s' "$$rows" | grep -c .) -eq 1 ] \
                || { echo "timing of $(1): no single constraint check of the $$mode mode at $$corner in $$log"; exit 1; }; \
            count=$$(( $$(echo "$$rows" | sed -E 's/.* ([0-9]+) unconstrained endpoints, ([0-9]+) other .*/\1 + \2/') )); \
            [ $$count -gt $$unconstrained ] && unconstrained=$$count; \
        done; done; \
        checked="$$unconstrained unconstrained endpoints or other constraint warnings in the worst mode and corner"; \
    else \
        unconstrained=unchecked; checked="unconstrained endpoints not checked at $$stage"; \
    fi; \
    groute=$(BUILD)/$(1)/groute/summary.txt; \
    overflow=$$(awk '$$1 == "overflow" { value = $$2 } END { print value }' $$groute 2>/dev/null); \
    echo "$$overflow" | grep -Eq '^[0-9]+$$' || { echo "timing of $(1): no global-route overflow in $$groute"; exit 1; }; \
    if [ $$stage = final ]; then \
        [ -f $(BUILD)/$(1)/final/drc.rpt ] || { echo "timing of $(1): no router DRC report"; exit 1; }; \
        markers=$$(grep -c '^violation type' $(BUILD)/$(1)/final/drc.rpt); \
    else markers=0; fi; \
    echo "timing of $(1) at $$stage: worst slack setup $$setup, hold $$hold; $$unmatched constraints that match nothing;" \
        "$$checked; global-route overflow $$overflow; $$markers router DRC markers"; \
    grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $$log | head -5 | sed "s/^/    /"; \
    failed=0; \
    for item in flow-slack:$$(awk -v setup=$$setup -v hold=$$hold 'BEGIN { print (setup < 0 || hold < 0) }') \
                flow-constraints:$$([ $$unmatched -gt 0 ] && echo 1 || echo 0) \
                flow-unconstrained:$$([ "$$unconstrained" = 0 ] && echo 0 || echo 1) \
                flow-overflow:$$([ $$overflow -gt 0 ] && echo 1 || echo 0) \
                flow-drc:$$([ $$markers -gt 0 ] && echo 1 || echo 0); do \
        key=$${item%:*}-$(1); \
        [ $${item\#*:} = 1 ] || continue; \
        row=$$(grep -E "^$$key([[:space:]]|$$)" $(PENDING) 2>/dev/null); \
        if [ -n "$$row" ]; then echo "timing of $(1): pending: $$row"; \
        else echo "timing of $(1): $$key is not in $(PENDING)"; failed=1; fi; \
    done; \
    [ $$failed -eq 0 ]

.PHONY: ci ci-steps $(CI_STEPS:%=ci-%)
