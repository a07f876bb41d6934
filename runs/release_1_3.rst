Release 1.3: both levels laid out again (chan-13 to chan-19, top-22 to top-32)
==============================================================================

Release 1.3 is release 1.2's RTL (1.0 with the driver warning) with seven
port faults mended in it (specification, interface and verification notes
give the rules and the cases). Both levels were laid out again with the
1.x flow at 88e9c46 and later, ``make final-chan final-top``. The partition
is signed off (chan-16, rebuilt byte for byte as chan-17 and chan-18).
The top missed hold at one MAC input on top-26; with the route stage's
hold round, top-31 gives SIGNOFF PASS, and release 1.3 is signed off at
both levels (section *chan-18 and top-31*).

Partition outline
-----------------

The mended partition synthesizes to 43,629 cells (43,268 at release 1.0).
The floorplan script derived the outline at 52% one row taller,
1,200 x 1,432.62 um, above the locked die area of 1,714,700 um2. It now
takes a fixed core height (``PARTITION_CORE_HEIGHT``) and stops when the
cells would leave the 52 +- 3% band::

   [INFO FLW-0902] Core height 1406.16 um fixed, 1409.94 um derived, 52.1% utilization
   [INFO FLW-0900] ... die 0 0 1200.000 1428.840, core 10.080 11.340 1189.920 1417.500

With a height of 1,300 um on the same netlist it stops with
``[ERROR FLW-0903] Utilization 56.6% at the fixed core height is above the
band.`` Release 2.0 still derives its own outline.

chan-13: one read path and one tie net
--------------------------------------

chan-13 routed clean (router, ``routing`` and ``antenna`` pass). A partial
``signoff run signoff/ubm_chan.toml --record`` passed lock, design, size,
structure, crossings, bench, placement, equiv, electrical, antenna,
corners, grid, coverage, clocks, constrained, exceptions, sdc and routing,
and failed two checks (it was stopped before DRC, LVS, power and the
rest)::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 47904 loaded nets have no or partial parasitics (unrouted or open?): spare_0_low
   FAIL  slack        59 of 60 items passed
         fail setup/func_a/slow_1p08V_125C: -0.15978 ns (at least 0), u_queue0/u_macro/B_DOUT[14] to u_queue0/rd_data[14]$_DFFE_PN0P_/D

The read register ``u_queue0/rd_data[14]`` stands 230 um below and
140 um east of its macro pin, so the ``nand2_2`` ahead of it drives 175 fF
at a slew of 0.89 ns (0.73 ns of delay, 0.50 ns of setup). The macro's
clock also arrives 0.30 ns after that register's. Placement moved the
register away from the place under its pin where ``read_registers.tcl``
puts it. The extracted network of ``spare_0_low`` (the tie net of one
spare cluster) falls in two pieces: the spare flop and buffer hang off a
node that no resistor joins to the tie cell, although the router reports
the net connected.

chan-14: a post-route setup round that did not close it
-------------------------------------------------------

``flow/scripts/post_route_chan.tcl`` (the partition's
``POST_DETAIL_ROUTE_TCL``) repairs setup against the route's own
extraction with 0.2 ns in hand and routes again the nets it touched and
those of the spare clusters. At the flow's extraction the path read
-0.048 ns against the margin. ``repair_timing`` with
``-match_cell_footprint`` removed one buffer elsewhere and could neither
size nor buffer the path (RSZ-0062), and the round touched 8 nets. Sign-off
reads both misses unchanged (``signoff run --only parasitics,slack``):
setup -0.15978 ns on the same path, hold +0.029 ns, and ``spare_0_low``
still partial. The next step is a direct fix: the read register placed
under its pin again (or a buffer at the driver), and the tie net of the
spare clusters routed without pin-to-pin patches, then sign-off again.

top-22: global route overflow
-----------------------------

The top on chan-13's views (``ABSTRACT_SOURCE=6_final``) reached global
route and stopped there::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

before its antenna and repair rounds, with 20,856 cells placed. The
congestion map was not read, so the cause is not known. Release 1.0's top
(top-17) routed with the same flow; the top's new cells are few (the rate
mux's reset-age flops, one reset synchronizer, the dispatch's hold term).

Both misses of chan-13 and chan-14 are closed in chan-15; the post-route
round and its script are gone from the flow (commit f38ffd8), since it
changed nothing and extracted inside the flow's own database.

chan-15: the read register back under its pin
---------------------------------------------

The cause of the read path: timing-driven global placement left a buffer
(``u_queue0/place9543``) between the two gates ahead of
``rd_data[14]``, and ``read_registers.tcl`` pulled only two cells deep, so
the register stayed where the placer had put it, at (416.6, 994.1) um.
With ``READ_REGISTER_DEPTH = 3`` (commit 8b08b57) the pull reaches four
cells, and every read register of the three SRAMs lands within 76 um of
its pin at detailed placement (read on ``3_5_place_dp.odb``; 289 cells
moved under the pins)::

   u_queue0/_158_  nand2_1 at (268.8, 1232.3)
   u_queue0/place9543  buf_2 at (267.8, 1228.5)
   u_queue0/_159_  nand2_2 at (276.5, 1224.7)
   u_queue0/rd_data[14]  sdfrbpq_1 at (278.4, 1220.9)   (pin B_DOUT[14] at x = 259.8)

chan-15 is ``make final-chan`` at 8b08b57 with the route stage of f38ffd8
(no post-route hook). The router ended with no violation and no antenna.
``make signoff-chan SIGNOFF_RECORD=--record`` at f38ffd8 gave **SIGNOFF
PASS**, 29 checks passed and 5 not applicable
(``runs/release_1_3_chan_signoff.txt``): setup +0.178 ns, hold
+0.034 ns, 29.98 mW, 43,626 synthesized cells, cell area 667,110 um2,
wire 1.752 m. ``spare_0_low`` and every other net extract whole. Why
``spare_0_low`` extracted in two pieces in chan-13 and chan-14 was not
found: the databases were gone when this was worked, and chan-15's
different placement routed it differently. A scratch extraction of
chan-15 (own session, nothing written back) also shows all eight spare tie
nets whole, though ``dbNet::isDisconnected`` reads 1 for each of them.

top-23: the top on chan-15's placed views
-----------------------------------------

To find the top's congestion without waiting for the routed partition,
the top ran to global route on views written from chan-15's
``3_place.odb`` (a scratch folder, the flow's own stages). Global route
ended with no overflow on any layer (Metal2 26%, Metal3 36%, Metal5 28%
of the derated capacity) and the repair after it at +0.206 ns against its
0.3 ns margin. The views of a placed and of a routed partition block the
same layers (Metal1 to TopMetal1), so the top's routing room is the same;
GRT-0232 of top-22 did not come back in top-24 either, and its cause,
with chan-13's views and a database that is gone, was not found.

top-24: the top on the routed partition, three sign-off misses
--------------------------------------------------------------

top-24 is ``make final-top`` at f38ffd8 on chan-15's routed views. Global
route ended with no overflow (Metal2 26%, Metal3 36%, Metal5 28%), the
repair after it at +0.143 ns against its 0.3 ns margin, detailed routing
and the post-route round with no violation. Its sign-off, in a ``make
signoff SIGNOFF_RECORD=--record`` at f98cbed (which also passed chan-15
again, ``sim-cfgram-reset``, and sim-xcheck, sim-aba, sim-latency and
sim-scan on the two netlists), passed 27 checks, gatesim among them (24
items, from all-ones and random power-up states), and failed three, all
from release 1.3's own changes::

   FAIL  structure    fail listed: 1 [[allow]] names that match no finding: unread_input afe_drv_status[1]
   FAIL  crossings    fail unlisted/func_a: 10 crossings with no [[crossing]] entry:
                      u_clk_rate.g_stopped_clear1.g_age[4].u_reset_age (clk_a) to u_clk_rate.u_reset_sync1 (clk_b), ...
   FAIL  electrical   fail fanout/func_a/slow_1p08V_125C: 1 pins over; worst clk_a 9 (at most 8)   (all 9 mode-corner items)

The driver warning in the RTL reads ``afe_drv_status[1]``, so its
allowance goes. The rate mux's clear of its ``clk_b`` chain is a reset
crossing: it asserts at once and is released through ``clk_b``'s own two
flops, whose second stage holds 0 at the release; it is listed with that
reason (``--only crossings,structure`` on top-24 then passes). The flow
clones the mux's clock inverter next to each falling-edge register before
the tree, so the four reset-age flops took ``clk_a`` to the AND gate and
eight inverters. ``clock_balance.tcl`` now puts one ``sg13g2_buf_8``
ahead of a port's cloned inverters and stops with FLW-0985 if the port is
still over the limit (seen failing with a limit of 1 on top-24's tree
database). The make was stopped during the own checks, and the top was
laid out again from the tree (top-25).

top-25: the top with its ``clk_a`` port buffer
----------------------------------------------

top-25 is ``make final-top`` at e68adf8, from the tree stage on: the port
buffer took the eight inverters (``[INFO FLW-0984] Port clk_a: 8 inverters
moved behind clk_a_port_fanout, 2 pins left on the port``), global route
ended with no overflow and detailed routing with no violation. Steps of
``make signoff`` then ran on it (the partition's sign-off left out, since
it had passed): sim-xcheck, sim-aba, sim-latency, sim-scan (20 chains,
18,451 elements), ``sim-cfgram-reset``, the views with check-views, and
the kit's antenna deck (0 markers in 31 rules) passed. The top's sign-off
passed 27 checks (setup +0.190 ns, hold +0.026 ns; crossings, electrical,
structure, gatesim, bench, mutants, power, ir among them) and failed three::

   ERROR lvs     error inside/ubm_chan: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  drc     fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid ...' at (4814.83, 1552.92) in ubm_top ...
   FAIL  levels  fail ubm_chan: no run of its own has judged this GDS

``make final-top`` runs the partition's finish step first, which merged
the partition's GDS again at 17:58, after chan-15's sign-off had judged
the earlier file. The bytes differ, so the top took the partition as
unjudged; the same three misses and the low power figure (30.2 mW, the
partitions left out) are those of the race recorded for chan-10 and top-19.
The partition's and the top's sign-offs run again on the same databases.

Sign-off of both levels
-----------------------

``make signoff-top SIGNOFF_RECORD=--record SIGNOFF_CORES=12`` at d547f84
ran the partition's sign-off and then the top's on chan-15 and top-25,
nothing else running beside them (``runs/release_1_3_signoff.txt``)::

   SIGNOFF PASS ubm_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ubm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top reads setup +0.190 ns, hold +0.026 ns and 150.1 mW, with its
``drc``, ``lvs`` and ``levels`` passing on the partition's GDS as judged.
``record`` is not applicable in a run that writes the figures; both
levels' figures are in ``runs/signoff.csv``.

Own checks
----------

``make checks-1.3`` at 9ab26bb on chan-15 and top-25, after both
sign-offs (``runs/release_1_3_checks.txt``): check-clocks and check-sizes
pass (partition 54.7% at ``6_final``, channels 40.00 um). check-flat-timing
fails in ``shift`` at slow, setup -0.250 ns, from ``rst_core_n`` to the
reset pin of ``u_ch3/u_queue0/rd_data[23]`` against the one-period maximum
delay: 2.8 ns in the top, then the partition's reset bypass and a chain of
six ``sg13g2_buf_1`` repeaters (1.2 ns in the last) to the read registers
under the SRAM pins. Every other mode and corner passes (``func_a`` slow
setup +0.190 ns, fast hold +0.056 ns; ``shift`` fast hold +0.011 ns). The
miss is listed in ``signoff/pending``; the repeaters were not repaired in
this round, and no comparison with release 1.0's path was made.

Launch through a MAC reset, and the reset bound in shift
--------------------------------------------------------

Two changes followed the sign-off above. The scheduler counted its flush,
the MAC reset as the core domain sees it, as a change of its inputs at
every clock, so ``r_valid`` stayed low and a loaded burst could not launch
until the MAC reset had ended. It now counts the flush only while nothing
is loaded (a97283d, in 1.x and 2.0). The new phases of ``reset_mac``
(``launch_in_mac_reset``, ``four_launches_in_mac_reset``) and of 2.0's
``reset_mac_pair`` fail without it::

   FAIL  bench        17 of 18 items passed
   launch_in_mac_reset: 3400 edges in mode A, 532 errors
   ERROR ... launch_in_mac_reset edge 761: afe_dac 0 afe_gain 31 afe_en 0, expected 0 31 1

The flat check's miss in ``shift`` was a bound of the top's constraints,
not of the layout. With the synchronizers bypassed the resets reach the
``clk_scan`` registers, and the top held them to one ``clk_a`` period
(7.234 ns) while the partition's own constraints, which its flow and
sign-off follow, give one scan period (40 ns), the budget of every port in
``shift``. The top's ``shift`` file now gives the resets 40 ns into the
``clk_scan`` trees and keeps the ``clk_a`` period for ``rate_sel`` and the
rate mux's flops (aaf5102). On chan-15 and top-25 the check then passes::

   shift   slow      2.804     0.000     0.199     0.000          4.866           0.37

chan-16 and top-26: both levels from an empty build folder
----------------------------------------------------------

The build folder was emptied, and ``make final-chan`` (a97283d) rebuilt the
partition as chan-16. Its ``6_final.odb`` is byte for byte chan-15's, and
its sign-off figures are chan-15's. ``make final-top`` (238c187) laid out
the top as top-26 with the mended scheduler: global route without
overflow, detailed route without violation. ``make signoff
SIGNOFF_RECORD=--record`` at aa6dcda then passed the partition (29 checks)
and failed the top on hold at one endpoint::

   FAIL  slack        76 of 81 items passed
   fail hold/func_a/fast_1p32V_m40C: -0.039331 ns (at least 0), mac_data[25] to u_parser/word[25]$_DFF_P_/D; 1 of 7884 endpoints miss

The route stage's repair had reported ``RSZ-0033 No hold violations
found``, on the wires of the stage's first detailed routing (the next
section gives why that did not hold). With the fast Liberty alone, the
flow's own constraints and extraction show the miss (-0.06 ns). A hold ECO
stage was written to follow the route stage (``flow/scripts/hold_eco.tcl``,
``make hold-eco-top``): it reads ``5_route.odb`` with the fast corner alone,
repairs hold to a margin of 0.05 ns against the flow's constraints on its
own extraction, routes the block again from its guides and writes
``6_1_fill.odb``, from which the final report and the GDS are made again.
Its first version routed again only the nets whose pins had changed and
stopped at short diagonal jogs that the route stage had left at the
partitions' pins::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(846.48, 220.08) end=(846.72, 217.98), layer Metal3 on net ctl_load\[0\]

The second version routed every net again from the guides, as the route
stage's own repair round does. It added three hold buffers on
``mac_data[3]``, ``[24]`` and ``[26]`` (``sg13g2_buf_16``, whose input
loads the port) and four antenna diodes, and the flow's own view of hold at
fast went from -0.050 to -0.007 ns. As top-27, ``make signoff`` at 20c0e1f
gave hold +0.002 ns and setup +0.349 ns, but failed two checks on the new
wires::

   FAIL  routing      5 of 9 items passed
   fail rules/Min_Area/Metal2: 7910 in .../routing/violations.txt: _05_ at 2075.040 191.100 um, cfg_addr[13] at 1707.360 186.900 um, ...
   fail rules/Min_Area/Metal3: 1357 ...
   fail rules/Min_Area/Metal4: 678 ...
   FAIL  drc          3 of 4 items passed
   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (3249.22, 40.13) in ubm_top

The markers lie on nets across the top's strip and to the partitions'
pins. Their cause was found in the next round: the stage extracted the
block once more after routing, to report its slack, and
``extract_parasitics`` takes the router's patch shapes off the wires, so
the database that it wrote lacks them (sign-off's ``routing`` check notes
that no wire has a patch). The stage stays
in the tree as ``make hold-eco-top``, outside ``make final-top`` and
``make signoff``, and top-26 is handed off with its hold miss listed in
``signoff/pending`` (``ubm_top:slack:hold/*``). top-26 was restored from
its ``5_route.odb`` (fill, final report and GDS again; ``6_1_fill.odb``
equal to ``5_route.odb``) and signed off again with ``make signoff-top
SIGNOFF_RECORD=--record`` at 20c0e1f's sources: 29 checks pass and
``slack`` fails on the one endpoint, which reads OPEN with the pending row
(``runs/release_1_3_signoff.txt``).

.. list-table:: Release 1.3's top before and after the hold ECO (sign-off)
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Routing, DRC
     - Cell area (um2)
   * - top-26
     - +0.347
     - -0.039
     - pass
     - 438,691
   * - top-27
     - +0.349
     - +0.002
     - 9,947 router rule markers, one M2.b
     - 438,850

Own checks and simulations on chan-16 and top-26
------------------------------------------------

``make signoff`` at aa6dcda ran the own simulations on top-26 and chan-16
(sim-xcheck with 0 unknown control outputs, sim-aba with the narrowest
``clk_core`` pulse 3.617 ns, sim-latency with 10 clocks on every channel,
sim-scan on 20 chains of 18,451 elements), ``sim-cfgram-reset`` and the
views, and all passed. After top-26 was restored, ``make views
check-views`` (12 models within 0.025 ns, worst -0.0214 ns), the checks and
the kit's antenna deck ran again on it (``runs/release_1_3_checks.txt``):
check-clocks and check-sizes pass, the antenna deck gives 0 markers in 31
rules, and check-flat-timing fails on hold at fast on the endpoint that the
top's sign-off misses (-0.019 ns in ``func_a`` and ``func_b``, -0.001 ns in
``shift``). Its setup passes everywhere, with ``shift`` at slow +2.790 ns
under the corrected reset bound.

Not run
-------

No single ``make signoff`` ran from an empty build folder to its end: the
steps above ran as ``make final-chan``, ``make final-top`` and two ``make
signoff`` runs in one build folder that was empty at the start, and the
top's sign-off, views, checks and antenna deck ran once more after the ECO
was taken out. The simulations on top-26's netlist ran in the first
``make signoff``, before the ECO, and were not repeated after its restore,
which gave the same ``6_1_fill.odb`` bytes. ``make drc-extra`` did not run
on release 1.3. CI (``.ci/run`` in a clean clone with an empty ``HOME``)
passed at aa6dcda in 1,744 s and at cb1ba41 in 1,755 s.

Hold at the MAC inputs in the route stage (top-28 to top-30)
-------------------------------------------------------------

The cause of top-26's miss, read from scratch sessions on its databases
(both corners, the flow's constraints as the route stage wrote them, own
extraction):

- Both corners loaded or the fast one alone give the same reference
  register for the MAC inputs, and on top-26's final wires the flow's view
  shows the miss with both corners loaded (-0.048 ns at fast with the
  reference chosen afresh, -0.039 ns with the stage's own). The earlier
  reading, that the session mixed the corners, was wrong.
- The route stage's repair round times the first detailed routing, then
  destroys every wire and routes the block again. On the wires that it
  timed, the port net of ``mac_data[25]`` had 0.23 ns of delay at fast,
  mostly coupling (0.35 pF, 862 ohm); on the new wires it had 0.06 ns
  (0.14 pF, 240 ohm). Hold at ``u_parser/word[25]`` went from +0.176 to
  -0.039 ns. The port sits on the north edge and its buffer ``input574`` in
  the strip, 1.5 mm away.
- The flow clears ``HOLD_SLACK_MARGIN`` after global routing, so that round
  repaired hold to zero only.

top-28 (``make final-top`` at 3ab7839, the route stage from
``5_1_grt.odb``) added hold rounds after the repair round: extract, repair
hold alone with 0.1 ns in hand and both corners loaded, route again. Round 1
found the miss (-0.039 ns) and inserted 27 hold buffers; round 2 read
+0.002 ns on the same endpoint and inserted 3; the last extraction read
-0.012 ns. In the final database no buffer stands on that path, while a
scratch repair on the same database puts a ``sg13g2_dlygate4sd3_1`` at the
port's end of the wire, which survives ``detailed_placement``; where the
route stage's one went was not found. Sign-off's ``routing`` check on
top-28 (``--only routing,drc``) failed as top-27's did, with 7,919
Min_Area markers on Metal2, 1,353 on Metal3 and 670 on Metal4, and noted
that no wire has a patch. That gave the cause of both: an extraction after
the last routing takes the router's patch shapes off the wires.

The hold round therefore always routes again after its extraction
(6127915), and a step puts a ``sg13g2_dlygate4sd3_1`` at each register data
pin short of the 0.1 ns margin where setup has 1 ns to spare; at that pin
its delay does not depend on the port wire. On top-28's wires that step
gives 20 cells and takes ``u_parser/word[25]`` from -0.012 to +0.24 ns
in the flow's view, with its setup at 3.97 ns (scratch session).

- chan-17 and top-29 (``make signoff SIGNOFF_RECORD=--record`` in a clean
  clone with an empty build folder, started at 3ab7839; the top's route
  stage was stopped and started again at ed64fc1 and at 6127915): chan-17
  is byte for byte chan-16 (``6_final.odb``). In its hold round the
  delay-cell step ran after the repair, which again reported the endpoint
  mended, so the step placed no cell. Its final database had no hold
  buffer on ``mac_data[25]`` (buffers stood on ``mac_data[3]``, ``[23]``,
  ``[24]`` and ``[26]``). Its sign-off was still running when the machine
  was replaced, and the build folder went with it, so its result is not
  known.
- top-30 (``make final-top`` at 96a7bc7 in the first build folder):
  the delay cells go ahead of the repair. Its hold round put delay cells
  at ``u_parser/word[25]`` (from -0.039 ns) and at other register pins
  short of the margin, and touched 636 nets; the machine was replaced
  during the round's routing, so top-30 did not finish. top-31 is the same
  flow from an empty folder.

Adding two names to the route stage's settings list (``flow/stages.mk``)
reran the partition's route stage too, since an unset name leaves a blank
in the stage's settings file. The partition came out byte for byte the
same; the delay cell's settings are therefore set in
``flow/scripts/post_route.tcl``, which the top's route stage reads as an
input.

chan-18 and top-31: both levels from an empty build folder
----------------------------------------------------------

On a new machine, with an empty build folder (``build`` linked to a new
folder under ``/var/cache``), ``make signoff SIGNOFF_RECORD=--record`` ran
at f885458 in one go, from synthesis of both levels to the verdict, in
1 hour 38 minutes (11:52 to 13:30).

- chan-18 is byte for byte chan-16 (``6_final.odb``, MD5
  ``8fd0875346200453b57fc7bcd0260f73``), SIGNOFF PASS, 29 checks.
- top-31's route stage: the repair round touched 3 nets; the hold round's
  extraction read -0.039 ns (the same endpoint as top-26), the delay-cell
  step put 104 ``sg13g2_dlygate4sd3_1`` at register data pins short of
  0.1 ns (``u_parser/word[25]`` at -0.039 ns with 4.635 ns of setup, the
  other MAC word bits, command FIFO entries, ``u_dispatch/held``,
  synchronizer first stages and summer stages), the hold repair after it
  found 10 endpoints and inserted 2 hold buffers, and the round touched
  636 nets before the block was routed again. No cell was left out for
  want of setup. The hold repair printed ``EST-0027 no estimated
  parasitics. Using wire load models.``, so it timed the new cells' nets
  with wire loads.
- The verdict failed on the top's sign-off alone: ``slack`` failed since
  nothing missed under the pending row ``ubm_top:slack:hold/*`` ("remove
  the row"), and ``crossings`` found one unlisted crossing in ``func_a``
  and ``func_b``, ``u_clk_test.u_enable1`` (``clk_scan``) into
  ``u_clk_test.u_meta0``. The hold repair had put a delay cell
  (``hold10035``) between ``u_enable1`` and the test clock mux's
  ``u_gate1/B``, which the ``func_a`` and ``func_b`` constraints hold at 0;
  with the cell there, the constant no longer reaches ``u_request0``, and
  the enable's path into the other chain shows. It is the glitch-free mux's
  own handshake, as in the rate mux, whose crossing the sign-off
  configuration already listed. ca6ccf0 lists it as a synchroniser (a first
  try that also named ``u_enable0`` and ``u_meta1`` failed, since that pair
  is no crossing in these modes) and removes the two pending rows.
- ``signoff run signoff/ubm_top.toml --record`` on top-31 at ca6ccf0:
  SIGNOFF PASS, 30 checks; setup +0.054 ns, hold +0.095 ns, 150.63 mW,
  cell area 440,471 um2 (``runs/release_1_3_signoff.txt``).

The worst setup path is now ``u_summer/afe_gain[4]`` to the
``afe_gain[4]`` port in ``func_a`` at slow: two delay cells of the hold
repairs (``hold9517`` and ``hold10034``, 1.30 ns together) stand on it to
meet the AFE outputs' hold window, and the hold round's margin of 0.1 ns
added the second. The next, ``afe_dac[3]``, has +0.336 ns.

Every own check and simulation of the run passed (flat timing, clocks,
sizes, views and check-views, antenna deck, sim-xcheck, sim-aba,
sim-latency, sim-scan, sim-cfgram-reset; ``runs/release_1_3_checks.txt``).
check-flat-timing, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``func_a``
     - 0.086
     - 0.199
     - 1.262
     - 0.077
   * - ``func_b``
     - 0.374
     - 0.199
     - 1.549
     - 0.077
   * - ``shift``
     - 2.791
     - 0.199
     - 3.154
     - 0.077

chan-19 and top-32: one clean make signoff
------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` at ca6ccf0, in a clean clone with
an empty build folder and the locked limits beside it, exited 0 after 1
hour 45 minutes (14:22 to 16:07), with ``signoff: every level signed off
and every own check and simulation passed, or listed in signoff/pending``.
chan-19 and top-32 equal chan-18 and top-31 byte for byte (``6_final.odb``,
MD5 ``8fd0875346200453b57fc7bcd0260f73`` and
``64f817bd5103ef1738d183a3cbeefb93``), and the recorded figures in
``runs/signoff.csv`` came out unchanged. Both sign-offs compared the lock.
The step results are in ``runs/clean_signoff_1_3.txt``, the sign-off
output in ``runs/release_1_3_signoff.txt`` and the own checks in
``runs/release_1_3_checks.txt``.

DRC with the kit's extra rules
------------------------------

``make drc-extra DRC_EXTRA_LEVELS=ubm_chan`` on chan-18's GDS: ``drc``
passes (3 of 3 items, 1,628 s), beside the clean run above. The top's run
(``DRC_EXTRA_LEVELS=ubm_top`` on top-31's GDS) started at 15:55 and was
ended, unfinished, by the stop of that machine.

On the next machine it ran on top-33 (top-31's bytes, below), started at
20:25 right after ``make final-top``, before any sign-off. With no
partition report in ``build/signoff/ubm_chan``, sign-off could not take the
partition as a black box and checked its GDS flat inside the top: the
checked GDS was 170 MB against the sign-off's 108 MB. The back-end part
gave 2,048 ``metal1_pin_Offgrid`` markers in two rows (y = 1552.32 and
1552.92 um, x 804.751 to 4938.449 um), which lie on ``u_cfgram``'s macro
(``RM_IHPSG13_1P_256x32_c2_bm_bist``, at 773.28, 1298.72 um in each
partition) and so on the kit's own layout, which the partition's sign-off
takes as a black box; the top's sign-off back-end part on the same GDS,
with the partition a black box, gave none. Extra parts 0 and 4 were still
running after 3 hours 32 minutes (top-17's took 120 and 163 minutes) when
the run was stopped at 00:00, since it was not the check that the target
means and would not have ended for hours. ``make drc-extra`` now refuses
the top's run without the partition's report, and was seen to fail so with
the report moved away. The top is therefore not checked with the extra
rules on release 1.3.

chan-20 and top-33: the same layout at 31de66d
----------------------------------------------

On a new machine with an empty build folder, ``make final-top`` at 31de66d
(documents changed since ca6ccf0, no input of the flow) built both levels
in 68 minutes (19:15 to 20:23), and both ``6_final.odb`` files are byte for
byte chan-18's and top-31's (MD5 ``8fd0875346200453b57fc7bcd0260f73`` and
``64f817bd5103ef1738d183a3cbeefb93``). ``signoff run`` on each level, with
the locked limits beside the checkout: ``ubm_chan`` SIGNOFF PASS, 30 checks
(11.5 minutes), ``ubm_top`` SIGNOFF PASS, 31 checks (11.7 minutes), with
setup +0.054 ns, hold +0.095 ns and 150.63 mW at the top and +0.178 ns,
+0.034 ns and 29.98 mW in the partition, as recorded. The own simulations,
checks, views and antenna deck of ``make signoff`` were not rerun on this
machine.
