Top route and timing on the layouts of the jump
===============================================

``make signoff`` of commit ca081cd laid out the merge slice and the assembler and passed their sign-off,
but the top's global route kept an overflow of 2 gcells over slice 2, so its route stage refused it and the
top, flat timing and the hand-off views were not built. This record traces that overflow and the top's
timing on the layouts that followed, which gave commits f18efa9 (floorplan) and 95ca406 (ECO).

Every top run here started from a copy of that sign-off run's build, whose partition layouts are those
of the present partition inputs, with ``make final-harderwijk`` at ``THREADS=8 CPUS=0-7`` (about 5 minutes
from the floorplan to the final layout), then ``make flat-timing`` and ``signoff run signoff/harderwijk.toml
--only slack``.

Global route overflow
---------------------

Both overflowing gcells lay at x 234.8 to 235.4 µm and y 189.8 to 190.9 µm, over slice 2, on the hop nets
``u_config_router.hop_wdata[41]`` and ``[56]`` of the register bus, from their repair buffers in channel 1
(y 113 to 115 µm) to the chain stage in channel 2 (y 215 µm). Over a partition the top routes on M7 alone,
which has no horizontal tracks, so a net that its vertical column cannot hold has nowhere to turn. The
M7 guides crossing the middle of slice 2 counted, per 20 µm of x::

    x (um)        180  200  220  240  260  280  300
    nets           56   87  100   91   82   26    0

Slice 3's release bus (``rel_*``, ``loss_*``, 340 nets) leaves its band at x 210 to 288 µm and enters the
assembler at the same x, so it fills every M7 track over slice 2 in that column. The register bus chain
stages were placed as blocks in the channels' stacks beside the targets' own registers, and the channels'
rows ran out, so each chain block started a new stack east of the widest one, at x 213.9 µm, inside that
column. West of x 180 µm the tracks over slice 2 were empty.

The chain stages now stand in a stack of their own, centred 30 µm west of the westmost target's ``cfg_``
pins (x 148.9 to 167 µm, about 12 µm west of the targets' blocks). The top's global route then had no
overflow (setup -0.2 ps at global route), and its detailed route no DRC marker.

Timing
------

On the new floorplan the flow's final timing missed setup at SS by 2.98 ps on ``eg_ready[3]`` to
``g_egress[3].u_output.queue_ready_q[0]`` and by 1.95 ps on ``pb_data[244]`` into slice 1. The sign-off
command missed by 7.6 ps on 76 lane inputs, the worst ``pb_data[489]`` into slice 3::

    FAIL  slack        44 of 45 items passed, 155 s
            fail setup/func/SS: -0.007632 ns (at least 0), pb_data[489] to u_slice3/pb_data[105]; 76 of 10507 endpoints miss

The lane path at the top is the port, one input buffer and the slice's pin, so the setup repair cannot
mend it. The ECO's first round had taken one delay buffer out of the taps of slices 1, 2 and 3, whose
registers come 15.7 to 18.4 ps after the top's mean, so each slice took the clock a step (about 15.5 ps)
earlier. Its lanes had 2.8 ps of setup left in the flow and -7.6 ps at sign-off, while their hold at FF
had 33 to 52 ps. The ECO now keeps each tap buffer whose removal would take the setup of the paths into
the partition, timed with the port margin of 8 ps, below zero::

    u_slice3: registers 18.4 ps after the top's, inputs -5.2 ps of setup, 0 of 10 delay buffers taken out
    u_assembler: registers 26.3 ps after the top's, inputs 152.8 ps of setup, 1 of 10 delay buffers taken out

The same commit corrects the hold-buffer removal for ``eg_ready``: it asked for the hold margin plus the
flat offset over constraints that carry the offset already. On its own that change left the layout as it
was, since no listed buffer had the hold to go.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Flow, setup SS / hold FF
     - Sign-off slack
     - Flat, setup SS / hold FF (func, shift)
   * - new floorplan, ECO of 2593386
     - -2.98 / +8.07
     - FAIL, -7.63 ps
     - -8.46 / -1.94, -2.44
   * - tap buffers kept where the inputs need them (95ca406)
     - +9.18 / +8.00
     - PASS, setup +0.03 ps, hold +7.52 ps
     - -5.54 / +1.82, +1.73
   * - as above, lanes with 10 ps of flat hold offset, and a step added to a tap whose inputs miss
     - +9.59 / +8.00
     - FAIL, -0.08 ps
     - -4.78 / +1.67, +1.83

In the third run no tap took the added step, because the outputs of every slice, timed with the port margin
before the first repair, had less than a step of setup. It was dropped.

What flat timing still misses
-----------------------------

With 95ca406 flat timing meets hold in both modes and every path inside the partitions, and misses setup
at SS on lane inputs only, from -5.54 ps (``pb_data[105]`` into slice 0's ``beat_data[41]``) to -1.66 ps,
on ten endpoints in all four slices. The three timers take the port budgets' reference at different
places. The flow and the sign-off command take the register nearest the mean of the top's own registers,
and the sign-off command's reference took the clock 7.9 ps later at SS (624.6 against 616.7 ps) on its own
extraction. Flat timing takes
the mean over every register of the unit, nearly all of them inside the partitions, and found its
reference in slice 3 at 630.5 ps, against 616.7 ps for the flow. It therefore reads the lanes 12 to 15 ps
worse in setup than the flow, and 10 ps worse in hold at FF. In the flow the lanes have these windows:

=========  =======================  ====================
Slice      Lane setup at SS (ps)    Lane hold at FF (ps)
=========  =======================  ====================
slice 0    +9.2                     +11.6
slice 1    +12.7                    +19.0
slice 2    +12.6                    +26.4
slice 3    +10.5                    +32.4
=========  =======================  ====================

Slice 0's window is too narrow to give flat timing both its setup and its hold by moving the slice's clock,
since a tap step moves setup by about 15.5 ps at SS and hold by about 9 ps at FF. The paths that bind sit
inside the slice: on ``pb_data[105]`` its input buffer drives an inverter pair, the second with 88 ps of
delay and a slew of 133 ps, and two hold buffers of 75 and 18 ps before ``beat_data[41]``. Each lane bit
loads two registers
(``beat_data`` and the CRC's copy ``crc_data``) whose setup and hold windows differ. A merge slice layout
in which the CRC reads ``beat_data`` (commit c9935e8, one register a bit) was tried at ``THREADS=6``: its
global route missed setup by 153.8 ps with an overflow of 1 (total -34,870 ps), far from the layouts that
close, and it was dropped. The lanes' flat setup stays open in ``signoff/pending``.

Not run here: the partitions' sign-off (their layouts did not change), the top's other sign-off checks,
and the project checks. The whole ``make signoff`` of commit 95ca406 is recorded in
``runs/top-chain-and-taps-signoff.rst``.
