Top timing ECO margins (runs 41 to 46)
======================================

The top's whole sign-off run on run 40 missed setup at SS by 1.66 ps on five plane B lanes into slice 3
(``pb_data[424]`` to ``u_slice3/pb_data[40]``), where the flow's own final timing read the same path
+5.8 ps. Flat timing on run 40 missed hold at FF by 2.09 ps on ``eg_ready[0]`` to the north strip's
``ready_q[13]`` and ``ready_q[14]``. Runs 41 to 46 try margins in the top's timing ECO against both. Each
starts from run 40's routed top (the layouts of commit 5fc78f6) and redoes only the ECO and the final stage,
which takes about 4 minutes on 8 threads. The figures are the flow's final timing (``timing_ss.txt``,
``timing_ff.txt``), without any margin.

Causes
------

Sign-off times each port path against the register nearest the mean clock arrival, which it picks on its
own extraction. The flow's ECO sessions pick their own, and on run 40 the two differ by 7.5 ps on the lane
paths into slice 3. The ECO aimed at 4 ps, so the lanes passed in the flow and failed at sign-off.

Flat timing counts the port budgets from the mean over every register of the unit, most of them inside
the slices. At FF the slices' own trees, built of LVT cells, shrink more than the top's trunk, whose stages
are wire-loaded, so the unit's mean comes early against the north strip's registers. The same hold path
read in the top alone on run 40::

    g_egress[0].u_output.ready_q[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  400.06  414.91   14.85 (MET)

and in flat timing -2.09 ps, 16.9 ps worse. Without derates the north strip's registers take the clock at
541 ps at SS and 363 ps at FF (0.67), while flat timing's reference, a slice register, comes at 312 ps at
FF. The ``eg_ready`` paths already carry three hold buffers each (about 105 ps at SS), and their setup at
SS keeps 16.5 to 38.8 ps (``queue_ready_q`` of streams 2 and 0).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - ECO margins (beside 4 ps setup and 8 ps hold)
     - Rounds
     - SS setup (TNS)
     - FF hold
   * - 40 (reference)
     - none
     - 4
     - +5.8
     - +8.0
   * - 41
     - every port's budget +8 ps setup, ``eg_ready`` min delay -12 ps
     - 5
     - -70.5 (-2,141.5)
     - +8.0
   * - 42
     - every port +8 ps setup, 17 ps more hold uncertainty on the 128 ``eg_ready`` copies' clock pins
     - 5
     - -107.5 (-3,762.1)
     - +8.0
   * - 43
     - as 42 with 12 ps
     - 5
     - -262.6 (-7,755.9)
     - +7.8
   * - 44
     - every port +8 ps setup
     - 5
     - -4.1 (-9.4)
     - +7.3
   * - 45
     - lanes and egress outputs +8 ps setup
     - 5
     - -5.7 (-5.7)
     - +8.0
   * - 46
     - lanes and egress outputs +8 ps setup
     - 4
     - +3.7
     - +8.0

In runs 41 to 43 the hold rounds put their buffers on the ``eg_ready`` nets ahead of every copy, not in
front of the few copies that missed. In run 42 the fourth round added 44 hold buffers, the FF corner's worst
setup slack fell from 129.3 to 9.6 ps, and at SS the copies then missed by up to 107 ps::

    g_egress[3].u_output.queue_ready_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1143.80 1251.28 -107.47 (VIOLATED)

A hold buffer gains about half as much at FF as it costs at SS, so the 17 ps that flat timing asks for at
FF would take 35 to 40 ps of setup at SS, more than the copies keep. A margin on ``eg_ready``'s setup
also made the third round's repair speed up those nets, which the fourth round's hold repair undid with
long buffer chains (run 44: -71.2 ps at the start of the fifth round).

A fifth round of setup repair after the last hold round (runs 44 and 45) ended 0.3 to 1.2 ps short of its
4 ps aim, and the final stage's antenna jumpers and reroute then took 7 to 8 ps more: in run 44 on the
assembler's words into the north strip (-4.1 ps on ``g_egress[2].u_output.front_entry[1][193]``), in run 45
on an ``eg_ready`` copy (-5.7 ps on ``g_egress[2].u_output.ready_q[8]``).

Result
------

The ECO keeps four rounds and repairs the lane paths (``pa_`` and ``pb_``, in and out) and the egress
outputs 8 ps past their budgets, in the flow's sessions alone. ``eg_ready`` keeps its plain budget. Run 46
reads +3.7 ps at SS and +8.0 ps hold at FF. Flat timing's hold on ``eg_ready`` is not mended by the ECO;
it follows from the clock tree's scaling across corners, and the attempts above show that the data path
cannot absorb it. It stays listed with its figure. Whether the lane margin closes sign-off's setup was not
read on run 46: the top was laid out again with the new merge slice instead (see the README).
