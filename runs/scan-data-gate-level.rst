Scan data in the gate-level runs of every level
===============================================

The testbench drives new random bits on all 16 ``scan_in`` bits in every cycle and asserts that
``scan_en`` and ``test_mode`` stay 0. This backs the functional mode's false paths on the chain links:
if a stitched chain reached a functional flop, a gate-level run would fail. The sign-off command's
gate-level runs take one level as a netlist and its neighbours as RTL. The partitions' RTL tied
``scan_out`` to 0, so at the assembler's level its chains took slice 2's constant 0, and at the top's
level its own segment took slice 0's. Only the merge slice's run, in which all four slices are netlists,
carried the random bits into its chains.

Cause and fix
-------------

The chains run through slice 3, slice 2, the assembler, slice 1 and slice 0, then the top's segment.
Any partition in RTL cut the chain. The partitions now pass ``scan_in`` to ``scan_out`` in RTL under a
parameter, ``SCAN_PASS``, which is 1 by default (commit 644fb2a). The bench does not set it.

Synthesis sets ``SCAN_PASS`` to 0 for both partitions (``PARAMETERS_merge_slice`` and
``PARAMETERS_assembler`` in ``flow/flow.mk``). The layout replaces the driver of ``scan_out`` with the
last flop of each chain in any case. A first trial synthesized the pass-through: the merge slice came
out with 71,132 cells instead of 70,549, with a different mapping of the filter, and its global route
ended with an overflow of 1,108 and -227.4 ps, where run 47 had 0 and +9.1 ps. With the parameter at 0
the three synthesized netlists are byte for byte those of run 47 (``cmp`` on each), and the flow found
every later stage up to date, so the layouts of run 47 stand.

The sign-off configurations already list ``scan_in*`` and ``scan_out*`` under ``[[inserted]]``, so
``scan_out`` is not compared between the RTL and the netlists. The project's equivalence check removes
``scan_out`` from its reference, as before.

Before and after
----------------

The gate-level builds of the last whole sign-off run were repeated with the sign-off command's own
Verilator command lines (``gatesim/final/build.log.cmd`` of the assembler and of the top), once with the
RTL before the change and once after, each with one extra file bound into the testbench. That file
counts the core cycles in which the first chain input of the level in question changes:

.. code-block:: systemverilog

   module scan_probe;
     int changes = 0;
     logic [15:0] last = '0;
     always @(posedge harderwijk_tb.dut.clk_core) begin
       if (harderwijk_tb.dut.u_assembler.scan_in !== last)
         changes++;
       last = harderwijk_tb.dut.u_assembler.scan_in;
     end
     final $display("PROBE u_assembler.scan_in changed in %0d cycles", changes);
   endmodule
   bind harderwijk_tb scan_probe probe();

At the top's level the probe reads ``u_u_slice0.scan_out``, the input of the top's own segment (the
sign-off build renames the partition instances). Each build ran ``+test=latency +seed=2`` from the first
random start, 10,238 cycles:

.. list-table::
   :header-rows: 1

   * - Level, final netlist
     - Probed net
     - RTL of 8b3baf8
     - RTL of 644fb2a
   * - assembler
     - ``u_assembler.scan_in``
     - changed in 0 cycles
     - changed in 10,236 cycles
   * - harderwijk
     - ``u_u_slice0.scan_out``
     - changed in 0 cycles
     - changed in 10,236 cycles

Both runs passed before and after. In the assembler's final netlist each ``scan_in`` bit reaches the
scan input of the first flop of its chain, so the bits now reach every level's chains.

What was not run
----------------

The probe is not part of the repository or of any make target, and it ran on one bench run at two
levels. The merge slice's level was not probed, because its four slices are netlists there and the
earlier reading of its build already showed the bits entering slice 3's chains. The whole gate-level
check of the sign-off command ran on this RTL in the ``make signoff`` run recorded in the README.
