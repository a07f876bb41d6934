Vashkari-UBM integration notes
==============================

Vashkari-UBM is handed to chip integration as one hard block, ``ubm_top``,
which contains four placements of the hardened channel partition
``ubm_chan``. This page gives the floorplan and how its sizes were derived,
the clock, power and scan structure, and the views that ``make views``
collects. Figures name the run that produced them (see the runs table).

Floorplan
---------

Partition. The three SRAMs of a partition set its width. ``u_queue0``
(702.8 x 137.0 um) and ``u_cfgram`` (416.6 x 118.8 um) stand side by side on
the north edge with 60 um between them, which gives a core 1,180 um wide.
``u_queue1`` hangs under ``u_queue0`` with a pin channel of 100 um, and
stands 60 um in from the west edge so that the channel is open at both
ends. All three are R0, so their pins face south towards the logic, and the
read registers are placed by the flow just outside the 40 um halo below the
pins. The height then follows from the cell area:

  core height = (cell area x 1.06 + macro area) / 0.52 / core width

where 1.06 allows for the tree, repair and hold buffers that placement and
the tree add, and 0.52 is the utilization target. With 584,210 um2 of cells
after scan replacement and 242,022 um2 of macros, the core is 1,180 by
1,406 um, and the partition 1,200 by 1,428.84 um (run chan-2, 52.0%).

The plan's estimate was about 1,200 by 1,000 um for 18,500 instances. At the
smallest RRC span the partition holds about 45,700 placed cells, because the
datapath makes 12 real products and one complex multiply-accumulate in
every clock (run record *Partition size and the RRC span*).

Top. The four partitions stand in a row on the north side, ``u_ch0`` west to
``u_ch3`` east, 40 um apart and 30 um below the north edge. The top's own
logic fills a strip of 220 um below them. The die is 4,980 by 1,678.84 um.

.. list-table:: Pins
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - ``ubm_chan``
     - north, in the gap between ``u_queue0`` and ``u_cfgram``
     - ``scan_*``, ``test_mode``
   * - ``ubm_chan``
     - south, centre
     - ``clk_core``, ``clk_mac``
   * - ``ubm_chan``
     - south
     - every other port
   * - ``ubm_top``
     - north, above each partition's scan pins
     - ``scan_in`` and ``scan_out`` bits 4c to 4c + 3
   * - ``ubm_top``
     - north, over the channel between ``u_ch1`` and ``u_ch2``
     - ``mac_*``, ``scan_en``, ``test_mode``, bits 16 to 19 of the scan ports
   * - ``ubm_top``
     - south, centre
     - ``afe_*``, ``clk_*``, ``rst_*``, ``rate_sel``

Layers. The partition routes signals on Metal2 to Metal5. Its grid is Metal1
rails and TopMetal1 straps (3 um wide, 40 um pitch), which are also its
supply pins, with Metal5 straps (2 um, 16 um pitch) across each SRAM's
Metal4 supply pins. The top adds TopMetal1 signals and a TopMetal2 grid
(5 um wide, 50 um pitch) that joins the partitions' TopMetal1 pins.

The requirement's static IR-drop limit of 3% per rail is shared out as 2.0%
inside a partition and 1.0% at the top, since the drops add.

Clocks
------

Each top tree is built in two parts. Before the tree builder runs, the
core root (the output of ``u_clk_test``) and the MAC root (the output of
``u_clk_mac_test``) each drive an H-trunk of 16x buffers, at most 650 um
apart, along the top's strip to four taps, one under each partition's clock
pins. A tap drives the partition's pin through a buffer of its own, and the
top's sinks in that quarter of the strip through another. The tree builder
is given only those quarter nets and the gated nets below them, so it
leaves the trunks and the clock muxes' own flops alone. The muxes' enable
flops must stay near the root, because their enables have to settle
within half a period at the gating cells.

After the tree, delay cells go in front of the quarter and partition
buffers, at the slow corner, until the mean arrival at the top's own core
registers is about 4.15 ns, inside the 4.0 to 4.3 ns band that the AFE
port budgets rest on (the specification's section *Clocks, modes and
resets*). A partition's registers are counted at its pin's arrival plus the
mean insertion of its slow timing view, so partition registers, top
registers and the SRAM clock pins arrive together. The MAC branches are
set to the latest of them.

Inside the partition the tree builder works alone. The kit's fanout limit
of 8 sets a cluster size of 8 at the leaves, and the partition uses 4x and
8x buffers with a buffer distance of 100 um at the root.

Scan
----

Each partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``,
stitched by placement, with a lockup latch (``sg13g2_dllrq_1``) wherever a
chain passes between the MAC tree and the core tree. The top has four more
on bits 16 to 19. The 16 flops of the clock muxes and their reset
synchronizers are off the chains. To enter test, assert both resets with
``test_mode`` high while ``clk_scan`` runs, then release them. ``test_mode``
changes only while both resets are asserted.

Timing views
------------

The partition's Liberty views are written one corner to a session, from an
SDC without driving cells on the clock ports, so that the fast view keeps
its own clock-to-output. They come from the routed partition with its
extracted parasitics and propagated clocks, so each clock pin carries the
partition's insertion as clock-tree-path arcs (at the slow corner 1.98 ns
to the earliest register and 2.77 ns to the latest, run chan-6). CI, which
does not route, writes them from the placed partition and drops those arcs.

Views handed off
----------------

``make views`` writes the hand-off views into ``build/views`` from the final
databases of both levels, and ``make check-views`` checks them. Nothing in
that folder is committed. Its ``README`` lists the files and the chip-level
context that the constraints assume: the AFE clock pin 4.0 ns down the
chip's tree from our clock port, our core registers' mean arrival kept
between 4.0 and 4.3 ns, ``sg13g2_buf_4`` on every input and 20 fF on every
output.

.. list-table:: Views
   :header-rows: 1

   * - Files
     - Contents
     - Use
   * - ``ubm_top.gds``, ``ubm_chan.gds``
     - the flows' ``6_final.gds``, the top's with the partition merged in
       (``ubm_chan`` placed four times, with its own outline and SRAMs)
     - chip assembly
   * - ``ubm_top.lef``, ``ubm_chan.lef``
     - abstracts from ``write_abstract_lef -bloat_occupied_layers``: pins,
       every used layer as an obstruction, ``VDD`` and ``VSS`` on
       TopMetal2 (top) and TopMetal1 (partition)
     - chip floorplan and routing
   * - ``ubm_top_MODE_CORNER.lib``
     - timing model of the block for ``func_a``, ``func_b`` and ``shift``
       at slow, typ and fast
     - chip timing with the block as one cell
   * - ``ubm_chan_CORNER.lib``
     - the partition's models that the top was built with
     - timing the hierarchical netlist
   * - ``ubm_top.v``
     - hierarchical netlist, the ``ubm_chan`` module ahead of ``ubm_top``
     - simulation and timing at chip level
   * - ``ubm_top_CORNER.spef``, ``ubm_chan.spef``
     - parasitics of each level
     - timing the netlist
   * - ``ubm_top_MODE.sdc``
     - the mode constraints of the top
     - chip constraints, and reading back the models' context

The models are written by OpenROAD's ``write_timing_model``, one corner to a
session, because with several corners loaded the fast model takes the slow
delays. Each session reads the routed top with the partition's model of the
same corner, then the mode's SDC as the partition's views do (tree built,
``::ubm_view`` set, clocks propagated, no source latency), then the SPEF that
it extracted with the kit's rules. The kit's rules have one process corner,
so the three SPEF files are equal, and they match the flow's own
``6_final.spef`` line for line apart from the date. The SPEF must be read
after the SDC. OpenSTA keeps each net's reduced parasitics with the port
load of the first timing update, and the SDC's reference registers make one,
so the model writer, which sets the 20 fF aside, would count the load twice:
models written that way came out 56 ps late at ``afe_gain[0]`` at slow.

A model holds no port delays, port loads or derates, so the chip's own
constraints add those. Each clock-to-output arc is the latest arrival. The
earliest, which a hold check at the AFE would need, is not in the model.
The SDCs take their reference registers from ``at_mean_arrival`` in the
sign-off command's ``sdc.tcl``, so they are read with the routed database.

The check reads each model back in OpenROAD beside ``ubm_top.lef``, where
every signal pin must be a port of the model with the same direction and
every port a pin, and places it in a wrapper with the routed top's port
loads. From the instance's arcs it takes the setup and hold of each input
and the clock-to-output of each output, for every clock edge and data edge.
The same figures are taken from the routed top with the flow's SPEF under
the mode's SDC, in the same corner: for an input, the latest and earliest
arrival at each capture register less the port's own arrival and the
capture clock's latency, plus the register's setup or hold time; for an
output, the latest arrival from each clock edge. Both sides are timed
without derates, since the model has none. The check fails on a difference
beyond the tolerance, on a port or figure that only one side has, on an
unparsed line and on an arc of any other kind. It also fails when the top's
GDS lacks the four ``ubm_chan`` placements, or an abstract lacks a ``VDD`` or
``VSS`` pin with a shape.

The tolerance is 25 ps, a ninth of the smallest setup uncertainty
(0.2171 ns in ``func_a``) and half the hold uncertainty. It allows for the
one known error of the models: their output tables put the port load at the
driver and leave out the resistance of the wire ahead of it, so outputs on
long wires come out early. On ``scan_out[4]`` to ``[7]``, nets of about
280 fF, that is 20 ps. The double-counted load above
would have failed it.

.. list-table:: Models against the routed top (runs top-11 and chan-7), worst differences in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Figures
     - Setup, hold
     - AFE outputs
     - MAC outputs
     - Any output
   * - ``func_a``
     - slow / typ / fast
     - 402
     - 0.1
     - -3.6 / -4.0 / -4.3
     - -6.9 / -8.2 / -8.7
     - -18.2 / -19.2 / -19.7 (``scan_out[5]``)
   * - ``func_b``
     - slow / typ / fast
     - 402
     - 0.1
     - -3.6 / -4.0 / -4.3
     - -6.9 / -8.2 / -8.7
     - -18.3 / -19.2 / -19.7 (``scan_out[5]``)
   * - ``shift``
     - slow / typ / fast
     - 480
     - 0.1
     - -3.6 / -3.9 / -4.3
     - -6.8 / -8.2 / -8.7
     - -18.3 / -19.2 / -19.7 (``scan_out[5]``)

A negative difference is a model earlier than the routed top. Every one of
the nine models passes. The input figures agree to 0.1 ps because both sides
take them from the same graph of the same database, so this part of the
check guards against a model of the wrong mode, corner or database rather
than against an error of the model writer.

The check was seen to fail on the wrong models. The ``func_b`` model held
to the ``func_a`` timing at slow (``make check-views
VIEW_CHECKS=func_b_slow:func_a_slow``) fails with 410 problems, since its
arcs hang on ``clk_b`` where the routed top's are on ``clk_a``::

  ubm_top_func_b_slow.lib against routed_func_a_slow.txt: 402 records, ..., 410 problems
    missing clock_to_out afe_en clk_a rise fall: in the routed timing, not in the model
    missing clock_to_out afe_en clk_b rise fall: in the model, not in the routed timing

The fast ``func_a`` model held to the slow timing fails on all 402 figures,
by up to 6.65 ns at ``scan_out[8]``.

Two things are left open. The clock ports keep the constraints'
``sg13g2_buf_4`` driving cell in every arc of these models and of the
partition's views: ``set_input_transition 0`` does not override a driving
cell in OpenSTA. At the slow corner that cell adds 0.12 ns at ``clk_a`` of
the top and 0.14 ns at ``clk_core`` of the partition, ahead of the tree that
actually drives the pin.
And the comparison times both sides without derates, so the chip's derates
on the model's arcs are not checked against the 5% derated routed top.
