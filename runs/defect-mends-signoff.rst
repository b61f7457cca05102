Sign-off of the defect mends
============================

``make signoff THREADS=14 CPUS=0-13 SIGNOFF_FLAGS=--record`` ran once on a clean checkout of commit
99352f3, on this machine, with nothing else running. The commit's RTL, constraints and flow are those of
9a23277, the last of the layout runs in ``runs/defect-mends-layout.rst``. The rebuild gave that run's
merge slice again, byte for byte in its final DEF, the assembler of run 47 (its RTL did not change), and
the top that the layout record describes. Flow figures at SS after each ECO: merge slice +7.27 ps,
assembler +4.53 ps, top -9.32 ps; hold at FF +8.21, +8.16 and +8.07 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF
     - Power
     - IR drop
     - Mutants (all / control)
     - RTL runs
   * - ``merge_slice``
     - SIGNOFF PASS, 27 passed
     - +7.64 / +5.70 ps
     - 151.2 mW
     - 0.88%
     - 27 of 30 / 18 of 20
     - 35.8 s
   * - ``assembler``
     - SIGNOFF PASS, 27 passed
     - +4.68 / +8.10 ps
     - 81.0 mW
     - 1.02%
     - 29 of 30 / 17 of 20
     - 39.2 s
   * - ``harderwijk``
     - @@TOP_VERDICT@@
     - @@TOP_TIMING_SHORT@@
     - @@TOP_POWER@@
     - @@TOP_IR_TOOL@@
     - @@TOP_MUTANTS@@
     - @@TOP_RTL_S@@

The merge slice synthesizes to 76,850 cells (70,549 in release 1.0) and places 100,796. Its mutant
survivors are new but for ``own_plane_b``::

    note: survivor 5 (all): rtl/slice/loss_merge.sv:42: u_loss.last_grant[2] inverted in 'last_grant[(l + LANE_COUNT - step) % LANE_COUNT] && pending[l]', in the logic of u_loss.grant
    note: survivor 30 (all): rtl/slice/duplicate_filter.sv:723: u_filter.r_deadline_margin[15] stuck at 0 (Yosys's $sub, pin Y, bit 15 of 16)
    note: survivor 31 (all): rtl/slice/duplicate_filter.sv:388: u_filter.w_flow[0] stuck at 1 in 'w_flow == engine_base_flow', in the logic of u_filter.engine_base_pending (Yosys's $eq, pin A, bit 0 of 8)
    note: survivor 93 (control): rtl/slice/duplicate_filter.sv:96: u_filter.own_plane_b stuck at 1
    note: survivor 100 (control): rtl/slice/loss_merge.sv:75: u_loss.grant[2] stuck at 1 as the condition of 'end else if (grant[l] && i < DEPTH - 1) begin', in the logic of u_loss.queue_flow

Survivor 30 leaves the overdue deadline floor unused: no bench phase makes a copy wait for its grant
until its deadline has passed, which needs the cell buffer full. Survivor 31 weakens the void of a direct
E write's base compare when the filter writes the same flow in between. Survivors 5 and 100 change the
loss merge's order between lanes, which no phase measures. None has a test yet.

The assembler's sign-off measured its RTL runs at 39.2 s against the command's 40 s aim, 0.8 s from
it, after the new bench phases.

@@TOP_SECTION@@
