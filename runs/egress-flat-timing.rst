Flat timing on the egress ports
===============================

Flat timing times the top's netlist with each partition's netlist and parasitics against the top's own
constraints. Its port budgets count from the register nearest the mean clock arrival, and in flat timing
that register lies in a partition, since the partitions hold 129,000 of the unit's 137,000 registers. The
top's own timing, in the flow and at sign-off, takes an egress register in the north strip, because the
egress streams hold 5,424 of the top's 7,751 register clock pins. The make signoff run of commit 3710d41
(``runs/walks-in-a-row-signoff.rst``) missed flat timing on two egress ports while the top's own timing
passed. This record traces both misses and gives the change to the top's timing ECO that mends them
(commit 6334b59).

Every run here used ``THREADS=4 CPUS=10-13`` on this machine. The merge slice and the top were laid out
again from the RTL of 3710d41 (``make final-merge_slice views-merge_slice``, 633 s, then ``make
final-harderwijk views``, 584 s) with the assembler's layout as it stood. They gave the figures of the
sign-off record again (slice +6.85 and +8.57 ps, top +5.27 and +8.02 ps), and ``make flat-timing`` gave
its four lines to the hundredth of a ps.

Cause
-----

The two references take the clock at the same time at SS, and 14 to 17 ps apart at FF. Each mean is
the midpoint of early and late arrival, over every register that the timing sees:

=========================  ===================================  =====================================
Mode, corner               Flat timing, mean and reference      Top alone, mean and reference
=========================  ===================================  =====================================
func, SS                   533.87 ps, ``u_slice0`` register     534.47 ps, ``g_egress[2]`` register
func, FF                   339.25 ps, ``u_assembler`` register  355.46 ps, ``g_egress[3]`` register
shift, FF                  339.31 ps, ``u_slice2`` register     356.52 ps, ``g_egress[3]`` register
=========================  ===================================  =====================================

The setup miss on ``eg_data[974]`` therefore does not come from a later clock in the north strip. Both
count the output from an early arrival of about 495 ps. What differs is the clock reconvergence
pessimism that each gives back. The top's reference shares the trunk, the north tap, its three delay
buffers and the tree down to ``clkbuf_1_1__f_clock_tap_north`` with ``shown_q[9]``, and flat timing's
shares only the trunk down to the stop of channel 4::

    top alone, func, SS
       3.78 1204.05 ^ g_egress[2].u_output.front_entry[1][314]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      53.01 1236.06   clock reconvergence pessimism
              20.54   slack (MET)

    flat, func, SS
                 21.92    1.16 1204.87 ^ u_slice0/g_lane[0].u_lane.queue_flow[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                         29.69 1213.56   clock reconvergence pessimism
                                 -1.96   slack (VIOLATED)

Over all 1,288 egress outputs the top read 15.2 to 41.4 ps more slack than flat timing. The figure
depends on how far each launching register shares the north tree with the top's reference. It depends
as much on the partition in which flat timing finds its reference, because each partition's tap leaves
the trunk at its own stop: slice 3 at channel 1, slice 2 and the assembler at channel 2, slice 1 at
channel 3 and slice 0 at channel 4. Slice 3's reference gives 18 ps less back than slice 0's.

The hold miss is the time at FF alone. Neither timing gives back pessimism between an input delay's
reference and the capturing register, and flat timing's reference takes the clock 17.35 ps earlier in
shift (313.91 against 331.26 ps), so every ``eg_ready`` copy reads 17.34 ps worse (14.34 ps in func).
``queue_ready_q[2]`` and ``queue_ready_q[15]`` of stream 2 had +17.3 and +17.8 ps in the top alone. The
partitions' clock paths (LVT delay buffers and trees) shrink more from SS to FF than the top's, so the
flat reference comes early at FF only.

Two other mends were judged on these paths and not run. A larger fixed setup margin on the egress outputs
would have to cover both spreads, about 60 ps, and would repair outputs that flat timing reads with room
to spare. A north tap with one delay buffer less would move the north strip's registers, and with them the
top's reference, about 14 ps earlier at SS. The ECO's partition trim would then find the partitions about
10 ps late against the top's mean, enough to take a delay buffer out of most of them, which takes most of
the gain on the outputs away and moves every lane budget as well. A fixed hold margin on ``eg_ready`` does
serve, since its offset is the same for all 128 copies.

Change
------

``port_margins`` in ``flow/harderwijk/eco.tcl`` adds two constraints to the timing of every ECO round:

* Every lane and egress output is timed also from the clock pin of each of the five partitions, with its
  budget and the 8 ps margin, shifted so that each counts from the early arrival of the top's own reference
  register. The repair then sees the common path that a flat reference in any partition would share, and
  the worst of them binds, whichever register flat timing or the top alone picks.
* ``eg_ready`` is timed for hold 16 ps earlier (``flat_hold_offset``), so the hold rounds keep the copies
  16 ps past the 8 ps margin.

The final stage's timing and the constraints in ``constraints/`` are not changed. A first version counted
only the egress outputs from the partitions. Flat timing then passed, but it took its reference from slice
3 and read ``pb_credit[2]`` of slice 1 at +2.73 ps, about 12 ps below the top alone, so the lane outputs
were added. In that run the hold repair padded the stream 2 copies with one buffer ahead of
``hold15365``, which cost all 11 copies behind it about 29 ps of setup at SS. In the run that was kept it put
one buffer after ``hold15365``, in front of the three copies that missed.

Results
-------

The ECO stage ran three times with the change and wrote the same layout each time, and the final stage
and flat timing ran twice with the same figures. The ECO and final stages took 96 to 121 s, flat timing
100 to 118 s with the hand-off netlist and parasitics, and each ``signoff run signoff/harderwijk.toml
--only slack,electrical`` 265 to 276 s. Slacks are in ps:

=================================  ========================  ==========================================
Check                              Before (3710d41 layout)   After (commit 6334b59)
=================================  ========================  ==========================================
flat, func, SS setup               -1.96 (``eg_data[974]``)  +4.53 (inside the assembler, as before)
flat, func, FF hold                +1.95 (``eg_ready[2]``)   +8.02 (a scan link in the north strip)
flat, shift, SS setup and hold     +3,485.76 and +24.23      +3,485.82 and +24.37
flat, shift, FF hold               -0.07 (``eg_ready[2]``)   +8.02 (a scan link in the north strip)
flat, func, FF setup               +144.86                   +154.52
flat, egress outputs, SS setup     -1.96                     +16.43 (``eg_data[695]``)
flat, ``eg_ready``, FF hold        -0.07 (shift)             +14.18 (func), +14.23 (shift)
flat, ``eg_ready``, SS setup       +7.28                     +4.86 (``eg_ready[0]``)
flat, lane outputs, SS setup       not read                  +33.17 (``pb_credit[2]``)
top flow, SS setup and FF hold     +5.27 and +8.02           +4.53 and +8.02
top sign-off, setup and hold       +7.66 and +6.78           +6.19 and +6.79
top sign-off, output setup         +49.6 (``eg_data[974]``)  +87.2 (``eg_data[695]``)
=================================  ========================  ==========================================

The top's design area stays at 211,002 µm² (211,003 before, 86%), and the router reports no violation.
The first setup round repaired 374 endpoints against 158 before. The third round started 0.04 ps short of
its 4 ps aim and sized the input buffer of ``eg_ready[0]`` down from BUFx6f to BUFx3, which left that
stream's copies near the aim. The worst path of the top alone is now ``eg_ready[0]`` into
``g_egress[0].u_output.queue_ready_q[8]``, with +4.53 ps in the flow and +6.19 ps at sign-off.
``eg_ready`` keeps no setup margin, as before.

Not checked
-----------

* The new merge slice. The ECO's partition references and the hold offset do not use the slice's figures,
  but the top reference's early arrival stands in for flat timing's, and the trim leaves the partitions
  within about half a delay step (9 ps) of the top's mean, which the 8 ps port margin mostly covers.
* No whole ``make signoff`` was run, and ``make ci``, the hand-off budgets and the model comparison were
  not run. The top's sign-off ran only its slack and electrical checks. The README and ``signoff/pending``
  still give the figures of 3710d41.
* The ECO's hold buffer removal still asks for the flat offset on top of the hold slack it reads. On an
  ``eg_ready`` path the offset is now in that slack already, so such a buffer is kept unless 40 ps of hold
  remain. No listed buffer stood on an ``eg_ready`` path in these runs.
