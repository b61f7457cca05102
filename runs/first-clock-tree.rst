First clock tree at every level
===============================

The flow ran synthesis, floorplan, placement, clock tree and repair at LANES = 2 at all three levels
(commit 3e91be5). Hold passed everywhere; setup did not.

============  ======  ========  ======  ====================
Level         WNS     TNS       Hold    Tree latency
============  ======  ========  ======  ====================
merge_slice   -124    -22,548   +6.8    481 to 501
assembler     -102    -13,717   +11.6   364 to 378
harderwijk    -323    -4,451    +2.9    499 to 861
============  ======  ========  ======  ====================

The worst paths, from the clock stage's logs::

    merge_slice  g_lane[1].u_lane.crc_data[32] -> g_lane[1].u_lane.judge_good        -123.8
    assembler    g_stream[0].u_stream.data_q[8] -> scan_out[15]                      -101.5
    harderwijk   eg_ready[3] -> g_egress[3].u_output.u_skid_gate.u_cell/ENA          -322.6

Three causes were found. The CRC close of the lane receiver has too many levels for one cycle, which
synthesis already showed (-112 ps). Clock-gate enables lose the insertion delay after the gate: the gates
sit up to 275 ps earlier in the tree than their flops, and the top's tree was 20 levels deep. The
partitions' scan outputs were timed in the functional mode against the 425 ps port budget.

Fixes that followed: the CRC close and other long RTL paths gain a pipeline stage, every clock-gate enable
comes straight from a flop, ``eg_ready`` is registered before it reaches logic, the partitions' scan ports
get a 100 ps budget in the functional mode, and the trees are rebuilt with BUFx12f buffers from a clock
pin in the middle of the edge that faces the assembler.
