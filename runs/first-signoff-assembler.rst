First whole sign-off run of the assembler
=========================================

The sign-off command ran every check on the assembler's routed database of the flow's run 7 (commit
26b7d13 with the layout built from the RTL of fe577af), on two threads, in 2 hours 19 minutes. It was the
first whole run at any level.

Result
------

Seventeen checks passed, among them slack (36 of 36 items, setup +6.3 ps, hold +7.4 ps at the worst
corner and mode), drc, lvs, placement, grid, routing, crossings, equiv, electrical, sdc, constrained and
exceptions. The run ended in SIGNOFF FAIL on these items::

    FAIL  structure    unread_input: 10 unread inputs ...: cfg_wdata[23], ... and 5 more
                       drivers: 16 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
    FAIL  rtl          registers: 4 of 25006 registers' next states differ from the RTL: g_stream[0].u_stream.eg_last, ...
    FAIL  clocks       slew/func/TT: 75.735 ps (at most 60), u_flow_counters.g_stream[2].u_pipeline.write_value[56]$_DFF_P_/CLK; 60 of 25006 pins over
    ERROR bench, coverage, gatesim, mutants, power, ir
                       the bench does not build: ... Cannot find file containing module: 'fakeram7_256x34'
    ERROR record       runs/signoff.csv has no row for assembler

Causes and fixes
----------------

=================  ==============================================================  ===================================
Item               Cause                                                           Fix
=================  ==============================================================  ===================================
bench and the      The bench runs the whole unit, and the assembler's sign-off     ``[[macro]]`` entries with their
checks behind it   configuration had no model of the slices' memories.             models in the assembler's
                                                                                   configuration
unread_input       The register bus is 32 bits wide at every level, and the        listed under ``[[allow]]`` with
                   assembler's widest register holds 23 bits. ``test_mode`` has    the reason
                   no use inside the assembler.
drivers            The scan stitcher took each ``scan_out`` port off its tie but   the stitcher now removes that
                   left the buffer that synthesis had put behind the tie. Its      buffer too
                   net kept the port's name, so the written netlist drove the
                   port twice.
rtl                The database predates the reset of ``eg_last`` in commit        none needed: the next layout is
                   fe577af.                                                        built from the present RTL
clocks             60 clock pins of one flow-counter pipeline see 75.7 ps of       open
                   slew at the typical corner, against 60 ps.
record             No figures have been recorded yet.                              open
=================  ==============================================================  ===================================

The same run showed the partition's scan ports as not compared by the equivalence check (``scan_out``),
since it compares with ``scan_en`` and ``test_mode`` at 0. The project's scan shift check covers the chains.
