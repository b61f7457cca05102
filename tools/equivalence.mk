# Equivalence of the layout netlist with the RTL

EQUIVALENCE_STAGE ?= clock
EQUIVALENCE_BUDGET ?= 1200
EQUIVALENCE_GOLDEN_X ?= free
REFERENCE = $(PIN) gatesyn ref

# clocks and resets at the ports of each level
EQUIVALENCE_CLOCKS_merge_slice := clk_core
EQUIVALENCE_CLOCKS_assembler := clk_core clk_sensor
EQUIVALENCE_CLOCKS_harderwijk := clk_core clk_reg
EQUIVALENCE_RESETS_merge_slice := rst_n
EQUIVALENCE_RESETS_assembler := rst_n
EQUIVALENCE_RESETS_harderwijk := rst_core_n rst_reg_n

# Hold the resets for the specification's shortest core reset, 4 cycles.
EQUIVALENCE_RESET_CYCLES ?= 4

# The partitions' views are built by the flow, and the reference takes the partitions as black boxes.
equivalence_libraries = $(CELL_LIBS) $(filter-out $(BUILD)/%,$(MACRO_LIBS_$(1)))

EQUIVALENCE_TARGETS := $(LEVELS:%=equivalence-%)

equivalence: $(EQUIVALENCE_TARGETS)

$(foreach level,$(LEVELS),$(eval equivalence-$(level): $(BUILD)/$(level)/$(EQUIVALENCE_STAGE)/$(level).odb))

# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder behind build/ with its inputs in in/.
$(EQUIVALENCE_TARGETS): equivalence-%:
	@test -n "$(EQUIVALENCE_CLOCKS_$*)" -a -n "$(EQUIVALENCE_RESETS_$*)" \
	    || (echo "equivalence of $*: FAIL, no clocks or resets are listed for $*"; exit 1)
	@rm -rf $(BUILD)/$*/equivalence
	@mkdir -p $(BUILD)/$*/equivalence/in

# write the reference without scan outputs
	@echo "equivalence of $*: reference from the RTL"
	@$(REFERENCE) --top $* $(addprefix --lib ,$(call equivalence_libraries,$*)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	    --remove-port scan_out --threads $(THREADS) --findings $(BUILD)/$*/equivalence/in/findings.txt \
	    -o $(BUILD)/$*/equivalence/in/reference.v $(RTL_$*) > $(BUILD)/$*/equivalence/reference.log 2>&1 \
	    || (tail -20 $(BUILD)/$*/equivalence/reference.log; echo "equivalence of $*: FAIL, no reference"; exit 1)
	@perl -0pi -e "s/\\.scan_in\\((\\{[^}]*\\}|[^()]*)\\)/.scan_in(16'b0)/g" $(BUILD)/$*/equivalence/in/reference.v
	@grep -E "^(x|z|undriven|latch|full_case|parallel_case) " $(BUILD)/$*/equivalence/in/findings.txt \
	    | sed "s/^/equivalence of $*: reference finding: /" || true

# The chains are stitched in the layout and are not compared. Take the scan outputs and their output buffers off a
# copy of the netlist. The chains run through the partitions in a different order in the RTL and the layout, so
# both sides tie the partitions' scan inputs to 0, which scan_en at 0 leaves unread.
	@echo "equivalence of $*: copy of $(BUILD)/$*/$(EQUIVALENCE_STAGE)/$*.v without scan ports"
	@test -f $(BUILD)/$*/$(EQUIVALENCE_STAGE)/$*.v \
	    || (echo "equivalence of $*: FAIL, no netlist $(BUILD)/$*/$(EQUIVALENCE_STAGE)/$*.v"; exit 1)
	@perl -0pe 's/,\s*scan_out\)/)/; s/\n\s*scan_out,//; s/\n\s*output \[\d+:0\] scan_out;//; \
	    s/\n\s*assign scan_out\[\d+\] = [^;]*;//g; s/\n\s*\w+ \w+ \(\.A\([^()]*\),\s*\.Y\(scan_out\[\d+\]\)\);//g; \
	    s/\.scan_in\((\{[^}]*\}|[^()]*)\)/.scan_in(16\x27b0)/g' \
	    $(BUILD)/$*/$(EQUIVALENCE_STAGE)/$*.v > $(BUILD)/$*/equivalence/in/netlist.v
	@if grep -qP '(?<![.\w])scan_out\b|\.scan_in\(\{' $(BUILD)/$*/equivalence/in/netlist.v; then \
	    echo "equivalence of $*: FAIL, scan ports are left in the netlist copy"; exit 1; fi

# fill in the job
	@libraries=$$(for library in $(call equivalence_libraries,$*); do path=$$(realpath -e $$library) || exit 1; printf "'%s', " "$$path"; done) \
	&& clocks=$$(printf "'%s', " $(EQUIVALENCE_CLOCKS_$*)) \
	&& resets=$$(printf "%s: 0, " $(EQUIVALENCE_RESETS_$*)) \
	&& stages=$$(realpath -e $(BUILD)/$*/synth/stages) \
	&& sed -e "s|@TOP@|$*|g" -e "s|@LIBRARIES@|$${libraries%, }|" -e "s|@CLOCKS@|$${clocks%, }|" -e "s|@RESETS@|$${resets%, }|" \
	    -e "s|@RESET_CYCLES@|$(EQUIVALENCE_RESET_CYCLES)|" \
	    -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIVALENCE_CLOCKS_$*)),off,on)|" -e "s|@GOLDEN_X@|$(EQUIVALENCE_GOLDEN_X)|" \
	    -e "s|@STAGES@|$$stages|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/equivalence.yaml > $(BUILD)/$*/equivalence/job.yaml \
	|| (echo "equivalence of $*: FAIL, the job can't be written"; exit 1)

# prove; only exit 0 passes, and 2 (no answer within the budget) fails too
	@echo "equivalence of $*: proving with $(THREADS) threads, budget $(EQUIVALENCE_BUDGET) s"
	@cd "$$(realpath $(BUILD)/$*/equivalence)" && start=$$(date +%s); \
	$(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	verdict=$$(grep -m1 -o "Verdict: [A-Z-]* (exit [0-9])" run.log || echo "no verdict (exit $$status)"); \
	if [ $$status -ne 0 ]; then grep -E "diagnosis|Verdict" run.log | cut -c1-300 | tail -12; fi; \
	echo "equivalence of $*: $$([ $$status -eq 0 ] && echo pass || echo FAIL), $${verdict#Verdict: } in $$(( $$(date +%s) - start )) s"; \
	exit $$status

.PHONY: equivalence $(EQUIVALENCE_TARGETS)
