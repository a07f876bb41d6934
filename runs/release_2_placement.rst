Release 2.0 through placement (chan2-1, top2-1 to top2-3)
=========================================================

Release 2.0 was placed at both levels with the 1.x flow, floorplan, grid,
clock and repair scripts, its own file lists and build folder
(``make place-chan-2 place-top-2``, ``build/flow2``). The top reads the
2.0 partition's views written from its placed database. Timing below is
``flow/scripts/report_modes.tcl`` on ``3_place.odb``: each mode's sign-off
SDC (scan flops, clock gates, 5% OCV and the setup uncertainty), the slow
corner, placement parasitics and ideal clocks.

Partition outline
-----------------

The floorplan script derives the outline from the synthesized cells at
52%, so the 2.0 partition grew by the area of its own logic:

.. list-table::
   :header-rows: 1

   * -
     - 1.x (chan-8)
     - 2.0 (chan2-1)
   * - Synthesized cells (``yosys stat``, slow Liberty, before scan)
     - 43,268
     - 44,808
   * - Flops
     - 3,697
     - 3,849
   * - Standard-cell area, before scan
     - 558,139 um2
     - 578,548 um2
   * - Partition outline
     - 1,200 x 1,428.84 um
     - 1,200 x 1,466.64 um
   * - Placed cells, utilization
     - 45,239, 51.8% (CI placement)
     - 46,790, 51.6%
   * - Top outline
     - 4,980 x 1,678.84 um
     - 4,980 x 1,716.64 um

By unit, 2.0 adds 706 cells to the queue pointers (the two per-queue held
skip counts and their adders), 151 to the datapath control (the restart
counter, pending carrier and delay), 147 to burst control, 71 to the ramp
and 160 to the RRC. The pre-equalizer, which has no 2.0 unit, came out 356
cells larger from synthesis alone. The top's own cells rose from 16,633 to
16,778, 22 in each scheduler.

Placed timing
-------------

top2-1 placed at -1.254 ns in ``func_a`` (-17% of the period). Its worst
paths ran in channel 3's scheduler from the ``ended`` flag through the gap
test's choice and the reject term to the queue count:

::

   ended$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1)   0.197 pF  1.173 ns
   _1669_/Y (sg13g2_inv_2)                   0.185 pF  1.080 ns
   _1674_/Y (sg13g2_nand2_1)                 0.183 pF  1.365 ns
   ...
   count[2]$_DFF_PN0_/D                      arrival 7.896, required 6.641, slack -1.254

The flag and the gap registers sat beside the partition's pins at
x = 4,430 um, the rest of the scheduler at x = 3,480 to 3,600 um, and the
path crossed that gap three times in one clock. 577b1df registers
``ctl_free`` and ``ctl_last`` at the scheduler and registers the gap test's
choice into one flag, so the evaluation reads a local register (the
scheduler sees both signals a clock later, which the specification's
constants now give).

top2-2 placed at -0.603 ns. The worst path was 1.x's: the head pointer's
select fanned out through six buffers (2.6 ns) to the 53-bit entry mux
ahead of the distance adder. A registered copy of the head's grant broke
the bench (16 of 18), because the limit flags are taken a clock after
``base`` and rely on the pipeline's spare clock. 58c3eb7 instead drives the
mux from a one-hot copy of the head pointer, which changes no timing of the
logic.

.. list-table::
   :header-rows: 1

   * - Level, run
     - ``func_a`` (7.2338 ns)
     - ``func_b`` (8.1380 ns)
     - ``shift`` (40 ns)
   * - ``ubm_chan`` 2.0, chan2-1
     - +0.171 ns
     - +1.048 ns
     - +16.670 ns
   * - ``ubm_top`` 2.0, top2-1 (a4dbebf)
     - -1.254 ns
     - -0.377 ns
     - +1.453 ns
   * - ``ubm_top`` 2.0, top2-2 (577b1df)
     - -0.603 ns
     - +0.274 ns
     - +0.100 ns
   * - ``ubm_top`` 2.0, top2-3 (58c3eb7)
     - -0.009 ns (-0.1%)
     - +0.869 ns
     - +0.797 ns
   * - ``ubm_top`` 1.x, top-5, for comparison
     - +0.05 ns
     -
     -

Each figure is the worst over the mode's clocks (``clk_mac`` is above
+1.8 ns everywhere). The partition's worst paths are 1.x's RRC products
(``g_tap[3].coef`` to ``product_re``). top2-3's worst are 1.x's summer add
(``staged[0]`` to ``sum[17]``, -0.009 ns) and then the 2.0 scheduler
(``u_tick/seen[7]`` to ``gap_short``, +0.074 ns). In ``shift`` the worst
are the reset ports to the summer's transport registers. Both levels are
therefore within 5% of each period in every mode, before the tree and
timing repair.

Checks on the placed levels
---------------------------

- ``signoff run --early`` on both placed databases: SIGNOFF PARTIAL, the
  best verdict of an early run (lock, sdc, constrained and exceptions pass
  at both levels).
- check-sizes at ``3_place`` on both 2.0 levels: utilization 51.6% against
  52 +- 3, channels 40.00 um, north margin 30.00 um, pass.
- ``check_floorplan.tcl`` on the 2.0 partition: pass (four chains of 958
  flops, utilization 51.7%).
- ``check_floorplan.tcl`` on the 2.0 top: fails, 65 cells inside the
  partitions' 20 um keep-out (scan-out buffers in the north rows, 5 um above
  the partitions, and long-wire repeaters in the 40 um channels). The
  released 1.x top (top-21's placement) fails it the same way with 73 cells.
  CI never places the top, so the check had not run on a placed top since
  top-3. It stays open: the check and the flow disagree on whether the
  halo binds cells after global placement.

Not run: the clock tree, routing and sign-off of either 2.0 level.
