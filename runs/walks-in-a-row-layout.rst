Layout runs of the rebase over waiting cells
============================================

Commit 9c3b358 changed the merge slice's filter and engine: the slide reaches 127 past the window base, a
copy after a longer run rebases the window base over waiting cells, and the engine reads every 7-bit
offset as ahead of E. These runs laid the merge slice and the top out again with ``make
final-merge_slice`` and ``make final-harderwijk`` at ``THREADS=4``, in working builds that held the
assembler's layout of commit 8fb7751, which the runs left as it was (+4.53 ps at its final stage). Figures
are the flow's own, at the slow corner for setup and the fast one for hold.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Flow
     - Global route
     - Overflow
     - Final (func SS / hold FF)
   * - floorplan and flow of 8fb7751, placed by wire length
     - -169.1, refused
     - 5
     - not run
   * - middle pin channel of 42 um, placed by wire length
     - -188.4, refused
     - 8
     - not run
   * - as the first row, a fresh global route after each repair round (probe)
     - -178.0
     - 1
     - not run
   * - placed by timing and routability (14 um channel)
     - +7.74
     - 0
     - +5.56 / +8.19; the top's global route left 2 overflowing gcells
   * - placed by timing and routability, middle channel of 42 um
     - -2.83
     - 0
     - +5.42 / +8.33; top +4.60 / +8.06; sign-off electrical refused rel_credit without a port buffer
   * - as above, ports buffered ahead of the timed placement
     - -497.1, refused
     - 622
     - not run
   * - as the fifth row, the timed placement's own port buffers kept (commit caa2ec3)
     - +3.94
     - 0
     - +6.85 / +8.57; top +5.27 / +8.02

Wires placed by length alone
----------------------------

On the new RTL the first layout missed by far at the global route, and not on the filter: the worst ends
were the cell buffer's read data into ``rel_data``, the register bus inputs, the engine's walk registers
and the bitmaps' read data. The layout tool's list of failing paths showed the cause, wire rather than
logic or skew, with the wires far slower than the best layers on a straight way would be::

    end                               slack   wire   best wire  length  distance  ps/mm  best ps/mm
    u_buffer.rel_data[140]/D         -173.8  290.3      26.0     177.3     69.3    3417     375
    u_registers.request_address[0]/D -171.7  211.3      48.2     141.9    141.8    1947     340
    cfg_rdata[18]                    -162.0  199.3      52.5     158.1    155.9    1938     337
    u_filter.d_map[29]/D             -127.5  388.8      27.8     276.2     66.1    1738     421

The repair at the global route brought its own estimate to -24 ps, but its 2,650 buffers, about 1,500 hold
buffers and 12,000 resized cells left 15,960 overflowing gcell edges for the incremental route, which the
router cleared by detours (-163 ps after the first round, -169 ps after the second). A fresh global route
after each round did no better (-178 ps). The placement was by wire length alone, so nothing drew the
ends of these late paths together. Placing by timing (weights on late nets, with its own buffering and
sizing, SLVT cells barred as for the other repairs) and by routability (cells swelled where the routes
crowd) gave -224 ps at placement instead of -686 ps, and the global route closed with no overflow.

Middle channel
--------------

With the 14 um channel the slice closed (+5.56 ps), but the top's global route then left two gcells
overflowing over slice 2 at (236.0, 158.5) um, where two nets of the top's repair buffers from the channel
below slice 2 to the one above it jogged across a gcell with no horizontal track. A second repair round
and a fresh global route left the same two. With the middle pair's channel at three pin channels (42.12
um) the filter's bitmap stages stand beside the bitmaps' pins (``d_map`` at x 211 to 220 um, the bitmap
read and write words at x 233 to 238 um, against 94 to 134 um before), the worst ``d_map`` path has
+43.0 ps, and the top routed without overflow.

Port buffers
------------

The sign-off command's electrical check on the fifth row's slice refused ``rel_credit``, an input that met
an AND gate with no buffer between. The timed placement had put a buffer of its own alone on 123 ports,
the port buffering passed those ports by, and the repair in the clock tree stage took the buffer on
``rel_credit`` out. Buffering the ports ahead of the timed placement left -497 ps and 622 overflowing
edges, so the placement stage now keeps the placement's own buffers on ports from later repairs instead.
On that layout the sign-off command's slack and electrical checks passed for both levels, but for the rows
of ``signoff/pending`` that these layouts leave without a miss (the slice's slew row and the top's minimum
period), which then left the list::

    merge_slice  PASS  slack        36 of 36 items passed
                 FAIL  electrical   13 of 14 items passed
                       fail pending/slew/*: nothing fails under the pending row merge_slice:electrical:slew/*
                 figures: period_ns=0.709 setup_slack_ns=0.005843 hold_slack_ns=0.007888
    harderwijk   FAIL  slack        45 of 46 items passed
                       fail pending/min_period/func/SS: nothing fails under the pending row
                 figures: period_ns=0.709 setup_slack_ns=0.007663 hold_slack_ns=0.006776

Not run
-------

The assembler was not laid out again. No run changed the outline, the density or the repair margins.
