Top level, first pass with the partitions' views
================================================

The top was placed and its clocks built on the partitions' abstracts and slow-corner timing models
(commit 1bb444d). The die was 460.0 x 560.0 um with slices 105.84 um high.

Clock tree
----------

The partitions' clock pins were reached at 258 to 275 ps and the top's registers at 609 to 638 ps, so
the partitions' own insertion delay (about 330 ps) is balanced. ``clk_reg`` arrived at 164 to 173 ps.
``clk_sensor`` reached the sensor pin in the assembler at 1047 ps and the controller's flops at 1181 ps,
which is not balanced.

Scan links in the functional mode
---------------------------------

The clock stage read WNS -485 ps (TNS -112,973). The worst paths were scan links between partitions,
whose ports keep 100 ps each in the functional mode. Because ``scan_en`` is held at 0 there and nothing
is captured from those links, the functional constraints now cut paths through the partitions' scan
ports. Shift mode times them.

Global-route overflow
---------------------

=========================================  ========  ===============
Pass                                       Overflow  WNS (ps)
=========================================  ========  ===============
top registers free in the side strips      88,346    -375
soft blockages over the side strips        44,445    -715 (hold -105)
hard blockages, 1.08 um port column kept   49,966    -537 before repair
=========================================  ========  ===============

The placer first put egress and other top registers in the 8 um side strips beside the slices, whose
only way out is vertical. With soft blockages the legalizer still put repair buffers there, and egress
nets from the assembler's north pins ran up the west strip. With hard blockages the overflow sat on the
gcells at the partitions' side edges and over slice 1, where the top has no horizontal layer: M7 is
vertical and M1 to M6 belong to the partitions. Every top net that needs a sideways move must make it in
a channel.

The egress path from ``ready_q`` to ``eg_data`` already missed by 53 ps in synthesis. The die's aspect
ratio of 1.217 failed the floorplan check (limit 1.2), because the slices grew from 41,230 to 46,890 um2
and the die width stayed at 460 um. Detailed routing, fill, the GDS merge and the top's picture were not
reached.
