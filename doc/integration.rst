Vashkari-UBM integration notes
==============================

Vashkari-UBM is handed to chip integration as one hard block, ``ubm_top``,
4,980 by 1,678.84 um, which contains four placements of the hardened
channel partition ``ubm_chan``. Release 1.4 is the one to hand off:
release 1.3's RTL with antenna diodes at every edge (section *Antennas*),
built and signed off by one ``make signoff`` from a clean checkout (runs
chan-24 for the partition and top-37 for the top, each with SIGNOFF PASS).
Release 1.3's layout (chan-18, top-31) breaks the antenna rule across
those edges and is not to be used. Measured figures name
their run (see the runs table). Most were measured on release 1.0's runs
chan-8 and top-17, and pin maps and arrivals on the earlier runs top-11 and
chan-7, and they say so; the floorplan, the pin plan and the trees are the
same in release 1.3, except where this document says otherwise. Figures without a
run are settings of the flow or rules of the specification.

Floorplan
---------

Partition. The three SRAMs of a partition set its width. ``u_queue0``
(702.8 x 137.0 um) and ``u_cfgram`` (416.6 x 118.8 um) stand side by side on
the north edge with 60 um between them, which gives a core 1,180 um wide.
``u_queue1`` hangs under ``u_queue0`` with a pin channel of 100 um, and
stands 60 um in from the west edge so that the channel is open at both
ends. All three are R0, so their pins face south towards the logic, and the
flow places the read registers, with the up to three gates and buffers
ahead of each, just outside the 40 um halo below the pins (all within
76 um of their pin in run chan-15).
The height then follows from the cell area:

  core height = (cell area x 1.06 + macro area) / 0.52 / core width

where 1.06 allows for the tree, repair and hold buffers that placement and
the tree add, and 0.52 is the utilization target. With 584,210 um2 of cells
after scan replacement and 242,022 um2 of macros, the core is 1,180 by
1,406 um, and the partition 1,200 by 1,428.84 um (run chan-2, 52.0%).
Release 1.3 keeps that outline: its flow fixes the core height at
1,406.16 um and stops if the cells leave the 52 +- 3% band (587,249 um2
of cells after scan, 52.1%, run chan-15).

The plan's estimate was about 1,200 by 1,000 um for 18,500 instances. At the
smallest RRC span the partition holds about 45,700 placed cells, because the
datapath makes 12 real products and one complex multiply-accumulate in
every clock (run record *Partition size and the RRC span*).

Top. The four partitions stand in a row on the north side, ``u_ch0`` west to
``u_ch3`` east, all R0, 40 um apart and 30 um in from the west, north and
east edges. Their lower left corners are at x = 30, 1,270, 2,510 and
3,750 um and y = 220 um (run top-11). The top's own logic fills the strip of
220 um below them, which the partitions' signal and clock pins face. The
width is four partitions, three channels and two margins (4 x 1,200 +
3 x 40 + 2 x 30 = 4,980 um), and the height is the strip, a partition and
the north margin (220 + 1,428.84 + 30 = 1,678.84 um). Three rows of cells
run along the north margin, 5 um above the partitions, so that buffers for
the north pins can sit between those pins and the partitions' scan pins
(top-17).

Pins
~~~~

Every signal pin of both levels is a 0.2 by 0.72 um rectangle on Metal2 at
the north or south edge. No pin lies on the west or east edge. The pin
script fixes the region of each group, and within it the pin placer keeps
each bus together and in bit order, so positions inside a region can move
between runs. The tables give the regions as the abstracts of run top-11
and run chan-7 show them, with x measured from the west edge.

.. list-table:: Pins of ``ubm_top`` (157 signal pins, run top-11)
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - north, above ``u_ch0``'s scan pins
     - 743.5 to 802.1
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - north, above ``u_ch1``'s scan pins
     - 1,983.8 to 2,042.4
   * - ``mac_data``, ``mac_valid``, ``mac_last``, ``mac_ready``,
       ``mac_status``, ``scan_en``, ``test_mode``, ``scan_in[19:16]``,
       ``scan_out[19:16]``
     - north, over the channel between ``u_ch1`` and ``u_ch2``
       (centre 2,490)
     - 2,370.7 to 2,609.8
   * - ``scan_in[11:8]``, ``scan_out[11:8]``
     - north, above ``u_ch2``'s scan pins
     - 3,224.2 to 3,282.7
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - north, above ``u_ch3``'s scan pins
     - 4,463.5 to 4,522.1
   * - ``afe_*``, ``clk_a``, ``clk_b``, ``clk_mac``, ``clk_scan``,
       ``rst_core_n``, ``rst_mac_n``, ``rate_sel``
     - south, centre, beside the summer
     - 2,340.0 to 2,639.5

.. list-table:: Pins of ``ubm_chan`` (run chan-7)
   :header-rows: 1

   * - Pins
     - Edge
     - x (um)
   * - ``scan_*``, ``test_mode``
     - north, in the gap between ``u_queue0`` and ``u_cfgram``
     - 713.8 to 773.3
   * - ``clk_core``, ``clk_mac``
     - south, centre
     - 595.7 and 596.6
   * - every other port
     - south
     - 317.3 to 1,169.8

The top's abstract blocks every layer from Metal1 to TopMetal2 over the
whole die except 10.08 um at the west and east edges, so chip wiring must
not cross the block. Its supply pins are described below.

Layers. The partition routes signals on Metal2 to Metal5, and the top on
Metal2 to TopMetal1. The partition's grid is Metal1 rails and TopMetal1
straps, which are also its supply pins, with Metal5 straps (2 um wide,
16 um pitch) across each SRAM's Metal4 supply pins. The top adds a TopMetal2
grid that joins the partitions' TopMetal1 pins.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its pins are the top's
TopMetal2 straps, 33 of ``VDD`` and 33 of ``VSS``, each 5 um wide and
running east to west from x = 10.08 to 4,969.92 um. Each net repeats every
50 um, and the two nets lie 10 um apart (the lowest ``VSS`` strap at
y = 18.84 um, the lowest ``VDD`` strap at y = 28.84 um). Below them the top
has TopMetal1 straps (3 um wide, 75 um pitch) that feed the Metal1 rails
of its strip, and the TopMetal2 straps meet each partition's TopMetal1 pins
where they cross. A partition has 30 ``VDD`` and 30 ``VSS`` pins, upright
TopMetal1 straps 3 um wide on a 40 um pitch.

The requirement's static IR-drop limit of 3% per rail is shared out as 2.0%
inside a partition and 1.0% at the top, since the drops add. Both levels
are measured with every supply pin held at the ideal supply, so the chip's
grid must connect to every TopMetal2 strap, and its own drop up to those
pins comes on top of the figures below.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - ``ubm_chan``
     - 2.0%
     - 0.036% on ``VSS`` (0.437 mV), 0.034% on ``VDD`` (0.412 mV)
     - chan-24
   * - ``ubm_top``
     - 1.0%
     - 0.087% on ``VDD`` (1.05 mV), 0.084% on ``VSS`` (1.01 mV)
     - top-37

At the testbench's workload activity the block draws 150.7 mW, 120.0 mW of
it in the four partitions (sign-off, top-37).

Antennas
--------

The LEF abstracts of ``ubm_top`` and ``ubm_chan`` state no antenna
values: no gate area behind an input pin and no diffusion behind an
output. A chip's check_antennas therefore sees neither the gates nor the
wires inside the block. In release 1.4 each net across an edge carries its
own diodes (``sg13g2_antennanp``), placed before global routing by
``flow/scripts/edge_diodes.tcl`` at each level:

- one beside each input pin of the level, in the nearest free row, and
  one beside each gate that the pin drives;
- in the top, one beside each input pin of a partition, outside its 20 um
  halo, and one beside each gate that a partition output drives;
- in a partition, one beside each SRAM input that no tie cell drives (a
  tied input has its own tie cell, whose output is that net's diode), and
  one beside each gate that an SRAM output drives.

After routing, ``flow/scripts/antenna_margin.tcl`` puts a diode beside
each gate whose cumulative ratio on a layer is above 90% of the limit,
since check_antennas leaves Metal1 out of that ratio and the kit's deck
counts it. The kit's antenna deck, made strict so that a diode or a driver
counts only from the layer whose metal joins it to the gate (``make
antenna-strict``), judges both GDS; its figures for release 1.4 are in the
README.

For the chip: a wire into an input of ``ubm_top`` meets, inside the block,
a diode at the pin's net and another at each gate behind it, so the gates
of the block need nothing from the chip. An output's driver joins its pin
only through the block's own wires, up to the pin's layer (Metal2 or
Metal3), so each chip gate that an output of ``ubm_top`` drives needs its
own diode beside it, or a check that counts the block's driver only from
the layer where the chip's metal reaches the pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Period
     - Setup / hold uncertainty
     - Reaches
   * - ``clk_a``
     - chip PLL, 138.24 MHz
     - 7.2338 ns
     - 0.2171 / 0.05 ns
     - core tree in ``func_a``
   * - ``clk_b``
     - chip PLL, 122.88 MHz, asynchronous to ``clk_a``
     - 8.1380 ns
     - 0.2442 / 0.05 ns
     - core tree in ``func_b``
   * - ``clk_mac``
     - MAC fabric, 100 MHz
     - 10.0 ns
     - 0.30 / 0.05 ns
     - MAC tree in ``func_a`` and ``func_b``
   * - ``clk_scan``
     - test controller, 25 MHz
     - 40.0 ns
     - 1.20 / 0.05 ns
     - both trees in ``shift``

The core tree starts at ``u_clk_rate``, a glitch-free mux of ``clk_a`` and
``clk_b`` that the rate logic selects, followed by ``u_clk_test``, a second
glitch-free mux that selects ``clk_scan`` while ``test_mode`` is high. The
MAC tree starts at ``u_clk_mac_test``, a plain mux, since ``test_mode`` is
static. Each glitch-free mux moves from one input to the other through two
enable flops on the falling edge of each input, so both inputs must run for
a switch to finish. ``clk_a`` and ``clk_b`` must therefore both run whenever
``rate_sel`` may change. The mux never puts out a pulse shorter than half
the faster period (3.62 ns against the requirement's 3.25 ns), and the
zero-delay simulation of the netlists of run top-11 saw 3.617 ns at the
narrowest. Outside test ``clk_scan`` may stay stopped.

The flow gives each falling-edge flop of the mux its own copy of the clock
inverter. In release 1.3 the four reset-age flops of ``u_clk_rate`` made
that eight copies on ``clk_a``, so the port drives the AND gate
``u_clk_rate/u_gate0`` and one ``sg13g2_buf_8``
(``clk_a_port_fanout``) ahead of the eight inverters, two pins within the
fanout limit of 8 (run top-25).

Clock relations
~~~~~~~~~~~~~~~

The AFE's clock pin is on the chip's tree, which reaches it 4.0 ns after
our ``clk_a`` and ``clk_b`` ports. The top keeps the mean clock arrival at
its own core registers between 4.0 and 4.3 ns at the slow corner, so our
registers are clocked up to 0.3 ns after the AFE's. The requirement gives
the AFE budgets at the AFE clock pin (65% of the period, 0.3 ns hold), and
our constraints restate them against the register nearest our mean
arrival. Each figure is the requirement's, moved by those 0.3 ns where
that is the worse case.

.. list-table:: Port budgets against our mean register arrival
   :header-rows: 1

   * - Ports
     - Mode
     - Inputs, min to max
     - Outputs, min to max
   * - ``afe_*``
     - ``func_a``
     - 0.0 to 4.70 ns
     - -0.3 to 5.00 ns
   * - ``afe_*``
     - ``func_b``
     - 0.0 to 5.29 ns
     - -0.3 to 5.59 ns
   * - ``mac_*``
     - ``func_a``, ``func_b``
     - 0.0 to 4.0 ns
     - -0.3 to 4.0 ns
   * - every port
     - ``shift``
     - 0.0 to 16.0 ns
     - -0.3 to 16.0 ns

The MAC budgets count from the mean arrival at our MAC registers, which the
balance sets to the core target (4.15 ns at slow), and the scan budgets
from the mean arrival of our registers in ``shift``. The chip's tree must
therefore deliver:

- ``clk_a`` and ``clk_b`` at our ports 4.0 ns ahead of the AFE clock pin.
- ``clk_mac`` at the MAC's stream registers at the mean arrival of our MAC
  registers, which the MAC budgets assume.
- ``clk_scan`` from the test controller, with ``scan_in``, ``scan_en`` and
  ``scan_out`` timed on it as above.
- Every clock port with at least the drive of ``sg13g2_buf_4``, which the
  constraints assume at every input.

The clocks need no phase relation to each other, because every crossing
between them goes through a synchronizer or a Gray-coded pointer.

Every clock figure of ours is counted from the clock's port pin, since the
requirement puts the AFE clock pin 4.0 ns after that pin. The mode SDCs
put an ``sg13g2_buf_4`` driving cell on every input, clock ports too, and
that modelled chip driver lies ahead of the pin. Our clock check
(``make check-clocks``) takes each sink's latency less its port pin's
arrival, both midway between early and late, and prints the source-counted
figures beside. With sign-off's slow SPEF (maximum RC) on top-17 with
chan-8, the pin arrivals are 0.079 ns at ``clk_a``, 0.121 ns at ``clk_b``,
0.035 ns at ``clk_mac`` and 0.084 ns at ``clk_scan``. From the pins, the
mean arrival at our core registers is 4.160 ns in ``func_a`` and 4.222 ns
in ``func_b``, the latest core sink 4.630 ns, the latest MAC sink 4.556 ns,
and skew 0.521 ns within each partition over its registers and SRAM clock
pins and 0.627 ns across the block, all at slow, against the band of 4.0
to 4.3 ns, insertion targets of 5.1 and 4.6 ns and skews of 0.6 and 0.8 ns.
Release 1.1's database (eco-5) gives the same figures. Counted from the
source, as release 1.0 and 1.1 listed them, the means were 4.239 and
4.343 ns (run record *Clock figures from the port pins*).

Sign-off's port budgets need no correction for this. Sign-off counts its
mean arrival from the clock's source on both sides of each port check, so
its mean is our L plus the pin's arrival, and the AFE clock pin sits at
that arrival plus 4.0 ns. The SDC windows were restated for the
strictest L anywhere in the band, so they stay on the safe side for any L
between 4.0 and 4.3 ns from the pin, and the AFE figures of ``func_b``
stand as measured.

The two legs. From the source, ``func_b`` runs 0.104 ns behind ``func_a``
at every sink at slow, since the gap lies ahead of the tree. The ``clk_b``
pin is further from the rate mux than the ``clk_a`` pin, and its net
carries 0.091 pF against 0.059 pF. The modelled driver is 0.042 ns slower
there, and its slew at the pin (0.166 ns against 0.114 ns) slows the rate
mux's input gate by 0.050 ns. The output gate's B arc is 0.012 ns slower
than its A arc. Every later stage is shared.

.. list-table:: Leg from the port pin to the first trunk buffer, slow, maximum RC, ns from the source (top-17)
   :header-rows: 1

   * - Stage
     - ``func_a``
     - ``func_b``
   * - port pin
     - 0.079
     - 0.121
   * - ``u_clk_rate/u_gate0``, ``u_gate1``
     - 0.240
     - 0.332
   * - ``u_clk_rate/u_merge``
     - 0.468
     - 0.572
   * - ``u_clk_test/u_gate0``
     - 0.664
     - 0.768
   * - ``u_clk_test/u_merge``
     - 0.865
     - 0.969
   * - ``clk_core_root_0``
     - 1.037
     - 1.141

From the pin the gap is 0.062 ns at slow and 0.018 ns at fast. The flow's
balance step reads only ``clk_a``, from its source, on the flow's nominal
extraction, and sets the top's mean there to 4.15 ns. A future full build
of the top should balance on both legs with sign-off's maximum RC, counted
from the port pins, and set the mean of the two modes at the centre of the
band, which at today's gap puts ``func_a`` near 4.12 ns and ``func_b`` near
4.18 ns. Placing the ``clk_b`` pin beside the rate mux, or buffering its
net at the pin, would remove most of the gap. Release 1.0's flow stays as
released.

Partition clock pins. The top's balance brings each partition's core and
MAC registers to one mean arrival. The partition's own tree takes longer to
its core registers than to its MAC registers, so the top reaches the
partition's ``clk_mac`` pin later than its ``clk_core`` pin, by the
difference of the partition's own mean insertions. In the functional modes
this offset is harmless, because the two clocks are unrelated. In ``shift``
both pins carry ``clk_scan``, and the crossings between the two trees (the
queue pointers' synchronizers and the chains' lockup latches) become paths
of one clock with hold checks. We read the pin arrivals with OpenSTA from
the routed top of run top-11, with its extracted parasitics, the timing
views of chan-7 and no derates:

.. list-table:: Arrival at the partitions' clock pins (run top-11), ns
   :header-rows: 1

   * - Mode
     - Corner
     - ``clk_core`` pins
     - ``clk_mac`` pins
     - ``clk_mac`` later by
   * - ``func_a``
     - slow
     - 2.02 to 2.06
     - 3.21 to 3.28
     - 1.16 to 1.26
   * - ``func_a``
     - fast
     - 0.95 to 0.98
     - 1.46 to 1.49
     - 0.49 to 0.53
   * - ``shift``
     - slow
     - 1.74 to 1.78
     - 3.40 to 3.47
     - 1.62 to 1.73
   * - ``shift``
     - fast
     - 0.84 to 0.87
     - 1.54 to 1.56
     - 0.67 to 0.71

The partition's constraints now carry this offset. In
``constraints/ubm_chan/shift.sdc`` the MAC clock has a source latency equal
to the partition's mean core insertion less its mean MAC insertion at the
corner being timed, and paths between the two clocks keep 0.50 ns of hold
uncertainty, 0.45 ns more than the clocks' own 0.05 ns. The 0.45 ns covers
the 5% derates on the top's separate paths to the two pins (about 1.8 and
3.5 ns at slow, so 0.27 ns) and up to about 0.2 ns that the balance leaves
between the two means. The flow's constraints (``flow.sdc``) time every
mode at once and a source latency takes no corner, so they give the MAC
pin the mean of the slow and fast offsets and add half their difference to
the crossings' hold uncertainty. The partition of chan-8 is built and
signed off with these constraints. In ``shift`` the top also keeps the two
pins as far apart as in the functional modes (see *Trees*), so the offset
holds in every mode.

Trees
~~~~~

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
registers is about 4.15 ns, inside the 4.0 to 4.3 ns band. A partition's
registers are counted at its pin's arrival plus the mean register
insertion that the partition's views give, so partition registers, top
registers and the SRAM clock pins arrive together. The MAC branches are set
to the same target. The 21 AFE output registers have a branch of their own,
which the balance sets 0.2 ns after the core target (the specification's
section *AFE window*). Each clock gate whose registers run more than
0.1 ns ahead of the target gets delay cells in front of its clock pin.
Before the rest, delay cells go in front of every ``clk_scan`` load of the
test mux, until a partition's MAC pin follows its core pin in ``shift`` by
as much as in the functional modes (within 0.014 ns in top-17), since
``clk_scan`` skips the rate mux.

Inside the partition the tree builder works alone. The kit's fanout limit
of 8 sets a cluster size of 8 at the leaves, and the partition uses 4x and
8x buffers with a buffer distance of 100 um at the root. After the tree,
each SRAM clock pin is moved along its delay chain to 0.1 ns ahead of the
registers' mean arrival (chan-8).

Resets and test entry
---------------------

``rst_core_n`` resets the core domain and ``rst_mac_n`` the MAC domain. Each
asserts asynchronously and releases through a two-flop synchronizer in its
own domain at each level, and every clock mux flop has a reset synchronizer
of its own on that flop's input clock. A power-up therefore runs as
follows:

1. With ``test_mode`` low, start ``clk_a`` and ``clk_mac`` and assert both
   resets. ``clk_b`` is needed only for mode B. In a block for 5-65 MHz
   plants it may stay stopped from power-up, and it may also stop while the
   core reset is asserted. Hold ``rst_core_n`` low for at least 8 ``clk_a``
   cycles with ``clk_a`` running. The rate mux then also clears its
   ``clk_b`` chain, so a stopped ``clk_b`` cannot keep the core clock off.
2. Release both resets. Each domain also sees the other's reset, so either
   may be released first.
3. ``mac_ready`` rises once both domains are out of reset and every
   crossing is clear. The MAC starts a new packet with the first word after
   that.
4. The MAC writes every profile, coefficient set and preamble that it will
   use. Every register resets to 0, but ``u_cfgram`` is not reset, and its
   contents are undefined at power-up. Later resets keep its contents,
   whatever the moment at which they assert, and only a word that is being
   written at that moment may be lost.

The rate logic resets to mode A, so the core tree comes out of a core reset
on ``clk_a`` whatever ``rate_sel`` says. If ``rate_sel`` is high, the switch
to ``clk_b`` follows the rate rule below at the first tick edge, so
``afe_ts`` must be ticking.

A reset of one domain alone empties every crossing on both sides, and the
running domain sees the clear only on its own clock edges. A core reset
alone stops every burst at once (``afe_dac`` goes to 0 and ``afe_en`` low)
and clears the scheduler and every register of both levels. A MAC reset
alone clears the parser, the command FIFO and the queues and discards every
descriptor that the scheduler holds. A burst on air still sends the symbols
of the words that its read side had fetched before the reset, which are the
word in use and at most one more, and is cut as an underrun at the first
payload symbol that takes bits from a word not yet fetched. A burst that is
loaded but not yet launched is launched at its time, sends its preamble and
is cut at its first payload symbol. A burst launched at edge t\ :sub:`L` is
still loaded for a MAC reset that falls before core edge t\ :sub:`L` + 3,
and in some cases before t\ :sub:`L` + 4, and then sends no payload symbol
beyond one already strobed. The reset clears the underrun toggles, so a cut
before ``rst_mac_n`` rises is not reported, and one after ``mac_ready`` has
risen again is (the specification's section *Clocks, modes and resets*).
``mac_ready`` is low from the first ``clk_mac`` edge after either reset
asserts, so no word is taken during a reset, but the packet that a reset
cuts is lost. The MAC therefore treats a core reset like its own and resends
from a packet boundary.

Test entry. Assert both resets with ``test_mode`` high while ``clk_scan``
runs, then release them. ``test_mode`` changes only while both resets are
asserted, on the way into test and out of it. While it is high, every
reset synchronizer is bypassed, so that scan controls every flop in the
chains, and ``u_clk_test`` holds its functional enable chain cleared.
``scan_en`` drives the test enable of every clock gate
(``sg13g2_slgcp_1``).

There are twenty chains. Chains 0 to 15 are the partitions' four each, on
``scan_in[4c+3:4c]`` and ``scan_out[4c+3:4c]`` of partition c, and chains
16 to 19 are the top's. They are stitched by placement, with a lockup latch
(``sg13g2_dllrq_1``) wherever a chain passes between the MAC tree and the
core tree, and no chain ends on a synchronizer's first stage. The clock
muxes' flops and their reset synchronizers stay off the chains. In run
top-11 the chains hold 920 to 930 flops each, 18,437 flops and 7 lockup
latches in all, and the scan shift simulation shifted every chain intact.

Rate switch
-----------

``rate_sel`` (1 = mode B) is asynchronous and is synchronized into the core
domain. Rates change only between bursts, and the block enforces this
itself:

- A change stops the evaluation of descriptors within two clocks of
  reaching the core domain.
- The switch is released at the first tick edge at which every channel has
  been idle for one clock and nothing is loaded. Bursts already loaded run
  to their end, and a steady stream of grants cannot hold the switch off,
  because a waiting change stops new loads.
- Descriptors wait in the scheduler until the mode flag shows the new rate,
  and then meet the drop rule as usual. A grant that fell due during the
  switch is therefore dropped and reported.

The mode flag is the ``clk_b`` enable of ``u_clk_rate``, synchronized into
the core domain, so it changes after the clock has and never ahead of it.
Every conversion into clocks (the timing advance, the fixed latency, the
channel's N and carrier word) is made at evaluation with that flag.
``mac_status[17]`` shows it.

Bursts on one channel
---------------------

A channel is busy from the load of a burst until the last sample of its
window has passed the ramp register, and turns idle at the third edge after
that sample was in the register. A descriptor for a busy channel waits in
the scheduler. It is evaluated at the first tick edge at which the channel
is idle, and its launch must then be at least 32 clocks away. Between the
last symbol of one burst and the first symbol of the next on the same
channel there must therefore be at least (S + 8) N + 49 clocks plus the wait
for a tick edge. At S = 6 that is 427 clocks in mode A and 385 in mode B
before the wait, or with it 15.8 to 16.3 symbols in mode A and 16.0 to 16.5
in mode B. A closer grant is dropped at its evaluation and reported on its
channel's drop bit of ``mac_status``, and its payload words are skipped in
the queue. The scheduler also drops a grant whose launch is less than 32
clocks away at its first evaluation, or which is past or 2\ :sup:`20` ticks
or more ahead (the specification's section *Timing of a burst*).

Driver warning
--------------

``afe_drv_status[1]``, the line driver's warning, is sampled in one
core-clock register (``u_timestamp/warning``), which resets to 0 with the
synchronized core reset. While the sample is 1, every grant that a
scheduler evaluates is rejected as during a fault: dropped, reported on the
channel's drop bit of ``mac_status``, and passed to the channel as a
discard, so its payload words are skipped. A burst that is already loaded
still launches, an open window runs to its end with the ordinary ramp, and
``afe_en``, ``afe_gain`` and the ``mac_status`` map do not change. A
warning together with a fault acts as the fault. The AFE should therefore
raise the warning when the line driver can finish the bursts already
granted but should take no new ones.

The warning input has the same budget as the rest of the AFE inputs:
4.70 ns (``func_a``) or 5.29 ns (``func_b``) after the mean arrival of our
core registers, and held until that edge. The register is in the RTL, so
the flow places it beside its pin like the other AFE input registers (68 um
from the pin in top-31), its hold repair puts a delay cell after the port,
and the scan step puts it in a chain like any other core register. The
path's slack in the top's sign-off of the handed-off run is:

.. list-table:: ``afe_drv_status[1]`` to the warning register (run top-31)
   :header-rows: 1

   * - Mode
     - Setup slack at slow
     - Hold slack at fast
   * - ``func_a``
     - 0.666 ns
     - 0.187 ns
   * - ``func_b``
     - 0.941 ns
     - 0.187 ns
   * - ``shift``
     - 21.117 ns
     - 0.174 ns

The views model the warning input with its own setup and hold arcs, like
``afe_drv_status[0]``, with 0.024 pF of input capacitance at slow against
0.018 pF on ``afe_drv_status[0]`` (top-31).

Timing across the hierarchy
---------------------------

``make check-flat-timing`` times ``ubm_top`` with the partition's netlist
linked under ``u_ch0`` to ``u_ch3``, in every mode at the slow and fast
corners. ``make check-clocks`` takes the same flat design and measures the
clock arrival at every register and SRAM clock pin. It holds the clock
targets in ``func_a`` and ``func_b`` at slow, and reports ``shift`` and the
fast corner for information.

On the final databases each level is read from its own sign-off folder,
``CHECK_SIGNOFF_CHAN`` and ``CHECK_SIGNOFF_TOP`` (by default
``build/signoff/ubm_chan`` and ``build/signoff/ubm_top``), so the checks see
the wires that sign-off times. The slow corner reads
``parasitics/slow_1p08V_125C.spef`` of both levels, extracted with maximum
RC, and the fast corner reads ``parasitics/fast_1p32V_m40C.spef``, with
minimum RC. The netlist is ``layout/final.v`` from the same folder. Sign-off
writes its SPEF without the escaped slash that the flow's ``6_final.spef``
keeps inside names such as ``clknet_0_g_channel[0].u_scheduler/entry_clk[0]``
(916 names at the top and 1,500 in the partition), so each SPEF is read with
the netlist that was written beside it. The log of each check names the SPEF
that it read for each level and corner.

The checks never fall back to the flow's nominal SPEF. They fail when:

- a level's sign-off folder, its netlist or the SPEF of a corner is missing
  or empty,
- the folder's ``report.json`` does not list the checked ``6_final.odb``
  (by SHA-256) among its inputs,
- a SPEF names a net or pin that the netlist lacks,
- a driver with a load has no parasitics, or only part of them
  (``report_parasitic_annotation``).

Drivers without a load, such as spare cells, unused SRAM outputs and the
tree's dummy loads, are counted in the log and pass (1,844 in top-17 with
chan-8).
Before the final stage (``STAGE=3_place`` to ``5_route``) no sign-off
exists, so the checks estimate or extract one set of parasitics from the
database for both corners and say so in a note.

On release 1.3 (top-31 with chan-18, sign-off's SPEF) the check gives:

.. list-table:: check-flat-timing on release 1.3, worst slack in ns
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

The tables below give release 1.0's figures twice, first with the flow's
nominal SPEF and then with sign-off's, on the same databases (top-17 with
chan-8). TNS is 0 in every case. Release 1.0's constraints held the resets
in ``shift`` to one ``clk_a`` period, and release 1.3's give them one scan
period into the ``clk_scan`` registers.

.. list-table:: check-flat-timing, worst slack in ns, nominal SPEF / sign-off SPEF
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Setup across a partition pin
     - Hold across a partition pin
   * - ``func_a``
     - slow
     - 0.435 / 0.312
     - 0.122 / 0.127
     - 0.981 / 0.656
     - 0.490 / 0.481
   * - ``func_a``
     - fast
     - 1.454 / 1.424
     - 0.035 / 0.010
     - 4.533 / 4.665
     - 0.188 / 0.191
   * - ``func_b``
     - slow
     - 0.722 / 0.665
     - 0.122 / 0.127
     - 1.858 / 1.533
     - 0.490 / 0.481
   * - ``func_b``
     - fast
     - 1.741 / 1.711
     - 0.035 / 0.010
     - 5.410 / 5.542
     - 0.188 / 0.191
   * - ``shift``
     - slow
     - 0.599 / 0.177
     - 0.122 / 0.127
     - 0.599 / 0.177
     - 0.490 / 0.481
   * - ``shift``
     - fast
     - 3.217 / 3.220
     - 0.035 / 0.010
     - 4.501 / 4.682
     - 0.188 / 0.191

Setup and hold are met everywhere. The worst hold at fast moves into the
partition, from ``u_ch0/cfg_data_in[30]`` to the data pin of
``u_ch0/u_cfgram/u_macro`` (0.010 ns), and the worst setup in ``shift`` is
the set_max_delay path from ``rst_core_n`` into ``u_ch2``'s reset tree
(0.177 ns). Its 13 cells and their wires take 0.40 ns (6.5%) longer with
maximum RC.

.. list-table:: check-clocks from the clock's source, ns, nominal SPEF / sign-off SPEF
   :header-rows: 1

   * - Figure
     - Limit
     - ``func_a`` slow
     - ``func_b`` slow
     - ``func_a`` fast
   * - Mean arrival at the top's core registers
     - 4.0 to 4.3 at slow
     - 4.144 / 4.239
     - 4.236 / 4.343
     - 1.875 / 1.828
   * - Latest core sink
     - 5.1
     - 4.498 / 4.647
     - 4.590 / 4.751
     - 2.040 / 1.966
   * - Latest MAC sink
     - 4.6
     - 4.465 / 4.591
     - 4.465 / 4.591
     - 2.070 / 2.003
   * - Core skew within a partition
     - 0.6
     - 0.505 / 0.521
     - 0.505 / 0.521
     - 0.200 / 0.196
   * - Core skew across the block
     - 0.8
     - 0.600 / 0.627
     - 0.600 / 0.627
     - 0.257 / 0.246

The table counts from the clock's source, as release 1.0 did. With
sign-off's maximum RC the top's core registers arrive 0.10 ns later in both
modes, and counted that way ``func_b`` missed the band by 0.043 ns. Counted
from the port pins, as the requirement counts and as check-clocks now
does, the means are 4.160 and 4.222 ns, the latest core sink 4.630 ns and
the latest MAC sink 4.556 ns, and check-clocks passes on top-17 with
chan-8 (see *Clock relations*). In ``shift``, which is reported for
information, the latest MAC sink comes to 4.583 ns from the pin (4.667 ns
from the source, 4.535 ns from the source with the nominal SPEF). At fast,
``func_b`` gives the same skews as ``func_a``. The nominal figures at fast
come from the same clock check run with the fast libraries and the nominal
SPEF.

Timing views
------------

Every Liberty view that we hand off counts its clock arcs from the clock
port pin, as the specification counts its clock figures. The chip drives
our clock ports from its own tree, so chip timing would count a driver
ahead of the pin twice if the views held one. The views are therefore
written with no driving cell on a clock port. Each clock port gets instead the slew, rise and fall,
that the constraints' ``sg13g2_buf_4`` gives it on the routed net at that
corner. Inputs other than clocks keep the driving cell.

OpenSTA can't take a driving cell off a port, and ``set_input_transition``
changes nothing on a port that has one. The view sessions therefore read
the SDC through ``read_view_sdc`` in ``views/load.tcl``, which keeps the
driving cell off the clock ports, and then set the slews. A session of its
own (``views/clock_slew.tcl``) measures them before each model, with the
SDC as written and the same SPEF, and reads the slew at each clock port.
The partition's slews are measured with the flow's setting, which drives
every input. The slews come out the same in every mode of the top, since
the driving cell and the nets are the same.

.. list-table:: Slew at the clock pins in the views, ns, rise / fall (1.0 databases, chan-10/top-19 and chan-12/top-21)
   :header-rows: 1

   * - Level
     - Pin
     - slow
     - typ
     - fast
   * - ``ubm_top``
     - ``clk_a``
     - 0.107 / 0.089
     - 0.070 / 0.056
     - 0.047 / 0.039
   * - ``ubm_top``
     - ``clk_b``
     - 0.153 / 0.129
     - 0.100 / 0.082
     - 0.067 / 0.056
   * - ``ubm_top``
     - ``clk_mac``
     - 0.061 / 0.051
     - 0.039 / 0.031
     - 0.026 / 0.021
   * - ``ubm_top``
     - ``clk_scan``
     - 0.113 / 0.096
     - 0.074 / 0.060
     - 0.049 / 0.041
   * - ``ubm_chan``
     - ``clk_core``
     - 0.197 / 0.163
     - 0.126 / 0.098
     - 0.078 / 0.062
   * - ``ubm_chan``
     - ``clk_mac``
     - 0.233 / 0.193
     - 0.148 / 0.114
     - 0.089 / 0.070

The 1.1 database (eco-6 and eco-8), from which the 1.2 views are written, gives the same slews to within 0.1 ps (at
``clk_a``).

Partition views of the flow. The flow writes its own views of the
partition for the top's build (``flow/scripts/abstract.tcl``), one corner
to a session, from the routed partition with its extracted parasitics and
propagated clocks. Each clock pin carries the partition's insertion as
clock-tree-path arcs (at slow 1.77 to 2.28 ns on ``clk_core`` and 0.61 to
0.76 ns on ``clk_mac``, chan-10). Beside them the flow writes each clock's
mean register insertion per corner, which the top's balance takes. CI,
which does not route, writes them from the placed partition and drops
those arcs. These views give the clock pins an ideal edge
(``set_input_transition 0``) and no driving cell. The top was built and
signed off with them, so the top's models still contain them and the flow
keeps writing them unchanged.

They hold no driver delay. Our view session, given a zero slew at both
clock pins, wrote a slow view of chan-10 equal to the flow's line for line
apart from the library name. The hand-off views ``ubm_chan_CORNER.lib``
are written by ``make views`` from the same routed partition and SPEF, with
the same constraints (``flow.sdc`` with ``::ubm_view`` and the tree built,
propagated clocks, no source latency), but at the driver's slew. At slow
that slew delays the partition's clock by 0.086 to 0.098 ns on
``clk_core`` and 0.092 to 0.102 ns on ``clk_mac``, so the hand-off views'
setup arcs are that much smaller than the flow's and their hold and
clock-to-output arcs that much larger. In a separate session on chan-10 we
also wrote a slow view with the driving cell left on both clock pins, as
chan-7's views had it. It came out a further 0.115 to 0.118 ns later on
``clk_core`` and 0.127 to 0.128 ns later on ``clk_mac``, and 0.20 to
0.23 ns later than the flow's views. The 0.14 ns given earlier for
``clk_core`` therefore does not hold for chan-10, whose views have no
driver delay.

Note that ``write_timing_model`` gives scalar arcs, so each view holds its
clock arcs at the one slew it was written with. Inside the top, the top's
own tree drives the partitions' clock pins with less slew than the driver
would: at slow in ``func_a`` 0.066 to 0.069 ns rise at the ``clk_core``
pins and 0.075 to 0.079 ns at the ``clk_mac`` pins (top-19, read in a
separate session in the views' setting). A hierarchical netlist timed with
the hand-off views therefore sees the partitions' clocks somewhat later
than the routed top has them.

RC corner. Every Liberty view of both levels is written with nominal wires,
whatever its cell corner. The partition's sessions for each corner read the
flow's ``6_final.spef``, one file for all three. The flow's final report
extracts it with OpenRCX as process corner 0 (``define_process_corner
-ext_model_index 0``) of the platform's ``rcx_patterns.rules``, a link to
``IHP_rcx_patterns.rules``. That rules file holds one density model, which
the kit's LibreLane configuration uses as its nominal ruleset. The top's
models are written the same way from an extraction of their own. The layer
values of the platform's ``setRC.tcl``, which the flow's ``load_design``
sources, serve estimated parasitics only, so they never reach a view that
reads a SPEF. We found this by reading ``flow/scripts/abstract.tcl``,
``views/extract.tcl``, ``views/model.tcl`` and the flow's ``load.tcl``,
``read_liberty.tcl`` and ``final_report.tcl``, and the logs of the chan-8
and top-17 view sessions.

.. list-table:: Parasitics behind each Liberty view
   :header-rows: 1

   * - Views
     - Written by
     - Parasitics
     - RC rule
   * - ``ubm_chan_slow.lib``, ``ubm_chan_typ.lib``, ``ubm_chan_fast.lib``
       of the flow (``build/flow/ubm_chan/abstract``)
     - ``flow/scripts/abstract.tcl``, one corner to a session, on the
       routed partition
     - the flow's ``6_final.spef`` of the partition, at every corner
     - nominal, ``IHP_rcx_patterns.rules`` at process corner 0
   * - ``ubm_chan_CORNER.lib`` handed off (``build/views``)
     - ``views/model.tcl``, one corner to a session, on the routed
       partition
     - the same ``6_final.spef``
     - the same
   * - ``ubm_top_MODE_CORNER.lib`` (``build/views``)
     - ``views/model.tcl``, one mode and corner to a session, with the
       flow's ``ubm_chan_CORNER.lib`` for the partitions
     - ``ubm_top_CORNER.spef`` from ``views/extract.tcl``, equal at every
       corner
     - nominal, the same rules at process corner 0 in every session
   * - sign-off, for comparison
     - ``signoff``
     - ``parasitics/CORNER.spef`` in each level's sign-off folder
     - maximum RC at slow, minimum RC at fast

Sign-off therefore times both levels with other wires than the views hold,
and chip timing with these views sees the block's wires at nominal RC in
every corner. Across the flat hierarchy the change from nominal to
sign-off's RC costs 0.123 ns of setup at slow in ``func_a`` and 0.025 ns of
hold at fast (see *Timing across the hierarchy*).

Views handed off
----------------

``make views`` writes the hand-off views into ``build/views`` from the final
databases of both levels, and ``make check-views`` checks them. Nothing in
that folder is committed. Its ``README`` lists the files, the reference
point of the clock arcs with the slew set at each clock pin, and the
chip-level context that the constraints assume: the AFE clock pin 4.0 ns
down the chip's tree from our clock port, our core registers' mean arrival
kept between 4.0 and 4.3 ns, ``sg13g2_buf_4`` on every input and 20 fF on
every output. The targets are in ``views/views.mk``.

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
       at slow, typ and fast, clock arcs from the port pins
     - chip timing with the block as one cell
   * - ``ubm_chan_CORNER.lib``
     - timing model of the partition at slow, typ and fast, clock arcs
       from its clock pins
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
delays. Each model session follows the session that measures its clock
slews. A session of the top reads the routed top with the flow's partition
view of the same corner, then the mode's SDC as the partition's views do
(tree built, ``::ubm_view`` set) with the clock ports set as above, then
the SPEF that it extracted with the kit's rules, and propagates the clocks
with no source latency. The kit's rules have one process corner, so the
three SPEF files are equal, and they match the flow's own ``6_final.spef``
line for line apart from the date. Every model therefore holds nominal
wires (see *Timing views*). The SPEF must be read after the SDC. OpenSTA
keeps each net's reduced parasitics with the port load of the first timing
update, and the SDC's reference registers make one, so the model writer,
which sets the 20 fF aside, would count the load twice: models written that
way came out 56 ps late at ``afe_gain[0]`` at slow. The partition's
sessions read the routed partition and its ``6_final.spef`` in the same
order.

A model holds no port delays, port loads or derates, so the chip's own
constraints add those. Each clock-to-output arc is the latest arrival. The
earliest, which a hold check at the AFE would need, is not in the model.
The SDCs take their reference registers from ``at_mean_arrival`` in the
sign-off command's ``sdc.tcl``, so they are read with the routed database.

Against the models of releases 1.0 and 1.1, which kept the driving cell on
the clock ports, every clock arc of the top moves by the driver's delay
less the small change that the slew makes in the first gate. Setup arcs
grow by that much, and hold and clock-to-output arcs shrink by it, so the
old models made input setup and output hold look better than they are.

.. list-table:: Change of the top's clock arcs from the models with the driving cell, ns (1.0 databases, chan-10/top-19)
   :header-rows: 1

   * - Clock
     - Mode
     - slow
     - fast
   * - ``clk_a``
     - ``func_a``
     - 0.064
     - 0.025
   * - ``clk_b``
     - ``func_b``
     - 0.091
     - 0.032
   * - ``clk_mac``
     - ``func_a``, ``func_b``
     - 0.028
     - 0.012
   * - ``clk_scan``
     - ``shift``
     - 0.068 to 0.069
     - 0.026 to 0.027

At ``clk_a`` at slow, for example, the setup arcs of ``afe_ts`` and
``afe_drv_status`` are 0.064 ns larger and the clock-to-output of
``afe_dac``, ``afe_gain`` and ``afe_en`` 0.064 ns smaller than before.
The 1.1 database gives the same figures at slow between the failing run
below and the 1.2 views. The figure once given for ``clk_a`` (0.12 ns) was
not found on these databases. The partition's hand-off views move against
the flow's by the figures in *Timing views*.

The check reads each model back in OpenROAD beside its level's LEF, where
every signal pin must be a port of the model with the same direction and
every port a pin, and places it in a wrapper with the routed level's port
loads. From the instance's arcs it takes the setup and hold of each input
and the clock-to-output of each output, for every clock edge and data edge.
The same figures are taken from the routed level with the flow's SPEF, in
the same mode and corner and with the same clock ports, no driving cell
and the slews that ``make views`` measured (the top under the mode's SDC,
the partition under ``flow.sdc`` as for its views). For an input the figure
is the latest and earliest arrival at each capture register less the
port's own arrival and the capture clock's latency, plus the register's
setup or hold time. For an output it is the latest arrival from each clock
edge. Both sides are timed without derates, since the model has none. The
check fails on a difference beyond the tolerance, on a port or figure that
only one side has, on an unparsed line and on an arc of any other kind. It
also fails when the top's GDS lacks the four ``ubm_chan`` placements, or an
abstract lacks a ``VDD`` or ``VSS`` pin with a shape.

Inputs are timed from the mode's input delays. The model writer instead
times every input from an arrival of OpenSTA's default input clock, which
no exception between clocks matches. The partition's flow constraints make
the hold between ``clk_core`` and ``clk_mac`` false, and ``scan_en``, timed
on ``clk_core``, also reaches the MAC registers, so the routed side has no
hold of ``scan_en`` at ``clk_mac`` where the model has one. The routed side
takes such a figure from the default input clock as the model writer does.

The tolerance is 25 ps, a ninth of the smallest setup uncertainty
(0.2171 ns in ``func_a``) and half the hold uncertainty. It allows for the
one known error of the models: their output tables put the port load at the
driver and leave out the resistance of the wire ahead of it, so outputs on
long wires come out early. On ``scan_out[4]`` to ``[7]``, nets of about
280 fF, that is 20 ps. The double-counted load above would have failed it.

``make views check-views`` passes on both databases with every model
within 19 ps. The worst differences are the long ``scan_out`` nets of the
top, as before. ``afe_drv_status[1]``, the warning input of release 1.1,
keeps its setup and hold arcs in every 1.1 model (at ``clk_a``, ``clk_b``
and ``clk_scan``), and they match the routed top to 0.1 ps.

.. list-table:: Models against the routed levels, worst differences in ps, slow / typ / fast
   :header-rows: 1

   * - Run
     - Models
     - Figures
     - Setup, hold
     - AFE and MAC outputs
     - Any output
   * - 1.0 databases, chan-10/top-19
     - ``ubm_chan``
     - 514
     - 0.1
     - -0.1 / -0.1 / -0.2 (``q_room``)
     - -2.0 / -2.2 / -2.2 (``ctl_idle``)
   * - 1.0 databases, chan-10/top-19
     - ``ubm_top``, ``func_a`` and ``func_b``
     - 402
     - 0.1
     - -1.6 / -1.5 / -1.3
     - -14.2 / -17.0 / -18.7 (``scan_out``)
   * - 1.0 databases, chan-10/top-19
     - ``ubm_top``, ``shift``
     - 480
     - 0.1
     - -1.5 / -1.4 / -1.3
     - -14.2 / -17.0 / -18.7 (``scan_out``)
   * - 1.1 database, eco-6
     - ``ubm_chan``
     - 514
     - 0.1
     - -0.1 / -0.1 / -0.2 (``q_room``)
     - -2.0 / -2.2 / -2.2 (``ctl_idle``)
   * - 1.1 database, eco-6
     - ``ubm_top``, ``func_a`` and ``func_b``
     - 406
     - 0.1
     - -1.8 / -1.6 / -1.5
     - -14.2 / -17.0 / -18.7 (``scan_out``)
   * - 1.1 database, eco-6
     - ``ubm_top``, ``shift``
     - 484
     - 0.1
     - -1.8 / -1.6 / -1.4
     - -14.2 / -17.1 / -18.7 (``scan_out``)

Both runs used the same partition (chan-10), so its three views are the
same in both. The clean ``make signoff`` of release 1.2 wrote and checked
both sets again (views of chan-12 and top-21, and 1.2 views of eco-8), and
every worst difference came out the same to 0.1 ps. With the two runs side by side, ``make views`` took 6.5 and
5.6 minutes and ``make check-views`` 8.1 minutes each. The 1.0 run
includes the GDS merges that ``final-chan`` and ``final-top`` repeat.

A negative difference is a model earlier than the routed level. The input
figures agree to 0.1 ps because both sides take them from the same graph of
the same database, so this part of the check guards against a model of the
wrong mode, corner, database or clock-port setting rather than against an
error of the model writer.

The check was seen to fail on models that keep the driving cell.
``make views check-views VIEW_CLOCK_DRIVER=1`` on the 1.1 database (eco-6)
wrote the top's models as releases 1.0 and 1.1 had them, and the check
failed all nine, while the partition's views passed. At slow in ``func_a``
398 of the 406 figures were outside. The rest are the clock-to-output of
four ``scan_out`` pins at ``clk_mac``, where the driver's 28 ps and the
models' long-wire error partly cancel. At fast, where the driver is
quicker, 145 were still outside. From the report of ``func_a`` at slow::

  setup        afe_ts[0]          clk_a     rise  rise    -2.9574   -2.8937  -0.0637 OUTSIDE
  hold         afe_drv_status[1]  clk_a     rise  rise     3.2796    3.2161   0.0635 OUTSIDE
  clock_to_out afe_dac[0]         clk_a     rise  fall     5.6769    5.6138   0.0631 OUTSIDE
  ubm_top_func_a_slow.lib against routed_ubm_top_func_a_slow.txt: 406 records, worst difference
    -0.0777 ns (setup rst_core_n clk_b fall rise), tolerance 0.025 ns, 398 problems

It also fails on a model of the wrong mode or corner (1.0 databases). The
``func_b`` model held to the ``func_a`` timing at slow (``make check-views
VIEW_CHECKS=ubm_top_func_b_slow:ubm_top_func_a_slow``) fails with 410
problems, since its arcs hang on ``clk_b`` where the routed top's are on
``clk_a``, and the partition's fast view held to its slow timing
(``ubm_chan_fast:ubm_chan_slow``) fails with 468, by up to 2.58 ns at
``tx_data[15]``.

The check does not compare the clock-tree-path arcs, and it times both
sides without derates, so the chip's derates on the models' arcs are not
checked against the 5% derated routed levels.

Open items
----------

Release 1.4 gives SIGNOFF PASS at both levels (chan-24 and top-37), the
strict antenna deck finds no marker in either GDS, and the project's own
checks and simulations pass on both netlists, all in one ``make signoff``
from a clean checkout. What remains:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run)
     - Cause, and what follows
   * - Hold at the DAC outputs
     - +0.047 ns at fast in ``func_b``, ``u_summer/afe_dac[9]`` to its
       port (top-37); setup +0.157 ns at slow in ``func_a`` (top-37)
     - Met, with 0.047 ns left against the AFE's hold window.
   * - Mode gap of the core clock
     - ``func_b`` 0.062 ns behind ``func_a`` from the pins at slow (4.222
       against 4.160 ns, top-17 with chan-8)
     - The ``clk_b`` pin net is longer and the balance reads ``clk_a``
       alone. Inside the band. A future full build should balance both
       legs (see *Clock relations*).
   * - DRC deck
     - Sign-off runs without the kit's extra rules, as at a release of
       this size. With them (``make drc-extra``) both levels of release
       1.0 pass, in 36 minutes and 2.8 hours (chan-8, top-17), and release
       1.3's partition passes (chan-18); release 1.4 was not checked with
       them at either level
     - Checked outside sign-off, whose runs keep them out for their time.
       Open for release 1.4.
   * - Partition size
     - 47,755 placed and 43,268 synthesized cells against the requirement's
       estimate of 18,500 (chan-8)
     - The datapath holds 91% of the cells (the specification's section
       *Floorplan and sizes*), so both dies are larger than planned. The
       locked partition limit of 37,000 cells and the estimate disagree,
       and sign-off's size check passes.
   * - Bursts on one channel
     - at least about 16 symbols apart at S = 6
     - A closer grant is dropped and reported (see *Bursts on one
       channel*).
   * - Mutant survivors
     - six of seven in the default draw and eleven in the draws with seeds
       2 and 3, without a test or proof
     - Each has a written reason from reading and simulations with the
       mutant on (*Verification*, sections *Mutants* and *Survivors of these
       draws*); one of the default draw is proved equivalent. Every draw
       meets both bars.
   * - Hold at the fast corner
     - +0.016 ns at the top, +0.009 ns in the partition (sign-off),
       +0.010 ns across the hierarchy with sign-off's minimum RC
       (check-flat-timing, top-17 with chan-8)
     - Met, with little margin; the chip's own derates on our models are not
       checked here.
   * - Hand-off views
     - scalar clock arcs at the driver's slew; no derates in the check;
       the driving cell kept on data inputs
     - The partitions' views hold their clock arcs at the slew of the
       constraints' driver, which is larger than the top's tree gives
       them, and check-views times both sides without derates (see
       *Views handed off*). Every input other than a clock keeps the
       constraints' driving cell. If a model's input arcs include its
       delay, as the clock arcs did, chip timing counts it again and sees
       input hold better than it is. That delay was not measured.
