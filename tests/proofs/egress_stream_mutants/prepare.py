#!/usr/bin/env python3
"""Egress stream copies for the proofs"""

import re
import sys

# mutants by name: (line, text on that line, replacement)
MUTANTS = {
    "none": None,
    "word_entry": (503, "if (word_valid_q && word_index == 2'd0) begin",
                   "if (word_valid_q && !(word_index == 2'd0)) begin"),
    "port_entry": (525, "if (rel_word_valid && port_word_index == 2'd0) begin",
                   "if (1'b1) begin"),
    "cells_awaiting": (222, "cells_awaiting_next = cells_awaiting_words - 1'b1;",
                       "cells_awaiting_next = {1'b0, cells_awaiting_words[0] ^ 1'b1};"),
    # changes the outputs, so its proof must fail
    "data_done": (516, "assign data_done = word_valid_q && word_index == 2'd3;",
                  "assign data_done = word_valid_q && !(word_index == 2'd3);"),
}

# The same mutants beside the unchanged registers. Each mutated register is checked against the real one
# wherever the rest of the stream reads it, so that every other register stays the same in both versions.
SHADOW_START = """
  logic shadow_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_reset_seen <= 1'b1;
    end
  end
"""

SHADOWS = {
    # word_target reads word_entry only in a cycle with data_done, directly and through data_closing_entry
    "word_entry": """
  entry_t word_entry_mutant;

  always_ff @(posedge clk) begin
    if (word_valid_q && !(word_index == 2'd0)) begin
      word_entry_mutant <= last_data_entry;
    end
  end

  always_comb begin
    if (shadow_reset_seen && data_done) begin
      assert (word_entry_mutant == word_entry);
    end
  end
""",
    # store_enable reads port_entry only with a word at the port after word 0
    "port_entry": """
  entry_t port_entry_mutant;

  always_ff @(posedge clk) begin
    port_entry_mutant <= last_data_next;
  end

  always_comb begin
    if (shadow_reset_seen && rel_word_valid && port_word_index != 2'd0) begin
      assert (port_entry_mutant == port_entry);
    end
  end
""",
    "cells_awaiting": """
  logic [1:0] cells_awaiting_mutant;
  logic [1:0] cells_awaiting_mutant_next;

  always_comb begin
    if (data_release && !last_port_word) begin
      cells_awaiting_mutant_next = cells_awaiting_mutant + 1'b1;
    end else if (!data_release && last_port_word) begin
      cells_awaiting_mutant_next = {1'b0, cells_awaiting_mutant[0] ^ 1'b1};
    end else begin
      cells_awaiting_mutant_next = cells_awaiting_mutant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cells_awaiting_mutant <= '0;
    end else begin
      cells_awaiting_mutant <= cells_awaiting_mutant_next;
    end
  end

  always_comb begin
    if (shadow_reset_seen) begin
      assert (cells_awaiting_mutant == cells_awaiting_words);
    end
  end
""",
    # word_entry[1] stuck at 0, which changes the outputs, so its proof must fail
    "word_entry_bit": """
  entry_t word_entry_mutant;

  always_ff @(posedge clk) begin
    if (word_valid_q && word_index == 2'd0) begin
      word_entry_mutant <= last_data_entry & 2'b01;
    end
  end

  always_comb begin
    if (shadow_reset_seen && data_done) begin
      assert (word_entry_mutant == word_entry);
    end
  end
""",
}

GATES = 5
GATE = re.compile(r"clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\(([^)]*)\),\s*"
                  r"\.test_enable\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);")


def fail(message):
    print(f"prepare: FAIL {message}")
    sys.exit(1)


source, mutant, module, target = sys.argv[1:5]
shadow = sys.argv[5:] == ["--shadow"]
if mutant not in (SHADOWS if shadow else MUTANTS):
    fail(f"unknown mutant {mutant}")
lines = open(source).read().split("\n")

# apply the mutant at its line
change = None if shadow else MUTANTS[mutant]
if change:
    number, old, new = change
    if old not in lines[number - 1]:
        fail(f"line {number} of {source} no longer holds '{old}'")
    lines[number - 1] = lines[number - 1].replace(old, new)
text = "\n".join(lines)

# Replace each gated clock by its enable on clk. Every gate's enable comes from a flop, so a flop on the
# gated clock loads at exactly the edges that follow a cycle with the enable high.
gates = GATE.findall(text)
if len(gates) != GATES:
    fail(f"found {len(gates)} clock gates, expected {GATES}")
text = GATE.sub("", text)
for enable, gated in gates:
    pattern = re.compile(r"always_ff @\(posedge " + gated + r"\) begin")
    text, count = pattern.subn(f"always_ff @(posedge clk) if ({enable} || scan_en) begin", text)
    if count != 1:
        fail(f"gated clock {gated} drives {count} blocks, expected 1")

# add the shadow before the end of the module
if shadow:
    text, count = re.subn(r"^endmodule", SHADOW_START + SHADOWS[mutant] + "\nendmodule", text, flags=re.M)
    if count != 1:
        fail("endmodule not found")

text, count = re.subn(r"^module egress_stream\b", f"module {module}", text, flags=re.M)
if count != 1:
    fail("module egress_stream not found")
open(target, "w").write(text)
form = "beside the registers" if shadow else "built in"
print(f"prepare: {target} from {source}, mutant {mutant} {form}, {len(gates)} clock gates as enables")
