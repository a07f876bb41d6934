Release 1.1 ECO
===============

Release 1.1 makes the schedulers reject grants while the driver warning
``afe_drv_status[1]`` is high. We made it as a metal-only ECO on the routed
release 1.0 top (top-17, rebuilt as top-18): ``eco/warning_eco.tcl``
connects spare cells by query, routes the touched nets again and checks
antennas, and the flow's final report and GDS steps follow as the variant
``eco``. Five runs, eco-1 to eco-5, led to the released database. Each
started from the same copy of the routed 1.0 top.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco-1
     - Port buffer and antenna gates (nand2, a21oi) on the pin net, one
       mux for the eastern and one for the western schedulers, each
       moving its reject inputs off the fault nets
     - 0 DRC, 2 antenna violations: ``net8204``, the fault net that runs
       west to scheduler 0's launch term, routed again once it lost
       scheduler 1's reject pin (Metal3 ratio 529 against 200), and the
       new 500 um net to scheduler 0's reject gate
   * - eco-2
     - As eco-1, with ``repair_antennas -jumper_only`` after global route
     - 3 violations, two of them on neighbouring nets that detailed
       routing had moved (``command_in[30]``, ``u_status/underrun_toggle[2]``)
   * - eco-3
     - No fault net that feeds a launch term loses a pin: scheduler 0's
       own fault buffer takes the OR at its input, schedulers 1 to 3 take
       the warning at their reject gate's output (inverter and nor2)
     - 0 DRC, 0 antenna violations. Sign-off fails ``electrical``: the
       nand2 and a21oi on the pin net are logic at the port. It fails
       ``slack`` on hold from ``afe_drv_status[1]`` to the register, by
       0.107 ns (``func_b``, slow) to 0.071 ns (``shift``, fast)
   * - eco-4
     - Inverters as the pin's antenna gates, which sign-off counts as
       port buffers, so schedulers 2 and 3 go back to a mux; a spare mux
       as a delay stage, and a clock leaf chosen near 0.15 ns ahead of
       the mean arrival within 400 um
     - ``electrical`` passes. Hold misses by 0.022 ns at fast only
   * - eco-5
     - Two more inverting spares (a21oi, o21ai, inputs joined) in the
       register's input path
     - SIGNOFF PASS, 31 checks; released

Only eco-5's database is kept, and ``make eco-final`` rebuilds it; the
others are described from their logs.

Spare cells used
----------------

The spare clusters are those that the 1.0 flow placed after global
placement: eight clusters at four points along the strip, each with one
``nand2_2``, ``nor2_2``, ``inv_2``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``,
``buf_4`` and ``dfrbpq_1``. Places are lower-left corners in um.

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
     - Role
   * - ``spare_6_6`` (``buf_4``)
     - 3096.0, 189.0
     - port buffer of ``afe_drv_status[1]``, 646 um of route from the pin
   * - ``spare_6_2``, ``spare_2_2`` (``inv_2``)
     - 3093.6, 162.5 and 3081.1, 192.8
     - gate area on the pin's net, outputs unused
   * - ``spare_6_5`` (``mux2_1``), ``spare_6_3`` (``a21oi_1``),
       ``spare_6_4`` (``o21ai_1``)
     - 3124.3, 177.7 and 3104.2, 166.3 and 3106.6, 166.3
     - delay stages for the register's hold
   * - ``spare_6_7`` (``dfrbpq_1``)
     - 3111.8, 189.0
     - warning register, on ``clknet_leaf_72_clk_core_quarter2_clock``
       (four sinks before, driver 339 um away, 0.057 ns ahead of the mean
       at slow) and reset net ``net7470`` of the core reset tree (five
       loads before)
   * - ``spare_2_5`` (``mux2_1``)
     - 3117.1, 185.2
     - fault OR warning into the reject gates of schedulers 2 and 3, and
       into scheduler 0's own fault buffer ``place8207``
   * - ``spare_2_6`` (``buf_4``)
     - 3124.8, 189.0
     - drives the warning 1.3 mm west to scheduler 1
   * - ``spare_1_2`` (``inv_2``), ``spare_1_1`` (``nor2_2``)
     - 1852.3, 181.4 and 1864.3, 170.1
     - NOR(NOT(reject gate), warning) after scheduler 1's reject gate

One 1.0 cell changes its connection: ``g_channel[0].u_scheduler/place8207``,
the ``buf_2`` that drove only scheduler 0's reject input, takes the mux's
output in place of ``fault``, so its 1.3 mm wire stays as released.

The script touched 17 nets and routed them again. Detailed routing also
moved wires of neighbouring nets to clear its own violations, so sign-off's
``frozen`` counts 149 nets rerouted. Its other figures are 0 cells added,
removed, resized or moved. Base layers, placement, pins, pin order, outline
and ports are unchanged, and the clock tree differs only by the register,
which the configuration lists under ``except``.

Antennas
--------

``check_antennas`` found no violation after the ECO's detailed route of
eco-5 (round 0 of up to three), and sign-off's ``antenna`` passes. The
kit's antenna deck (``antenna.drc``), which sign-off's DRC leaves out, found
no marker in the ECO's GDS (``make eco-antenna-deck``, 28 minutes), nor in
top-17's GDS before it (26 minutes). The stricter copy of the deck that the
kit's notes give was not run.

Timing
------

Sign-off of eco-5 gives setup +0.399 ns and hold +0.016 ns over all modes
and corners, both as in top-17. The table gives the worst path through each
scheduler's reject term (the pins that read it), from the fault register and
from the warning register, before (top-17, sign-off run ``ubm_top``) and
after (eco-5), with sign-off's extraction of each corner. ``make eco-paths``
writes them.

.. list-table:: Setup slack at slow (ns)
   :header-rows: 1

   * - Mode
     - Scheduler
     - Fault, 1.0
     - Fault, 1.1
     - Warning, 1.1
   * - ``func_a``
     - 0 / 1 / 2 / 3
     - 2.675 / 2.108 / 2.522 / 3.167
     - 1.170 / 1.946 / 1.592 / 2.249
     - 1.822 / 3.400 / 2.255 / 3.013
   * - ``func_b``
     - 0 / 1 / 2 / 3
     - 3.552 / 2.985 / 3.399 / 4.044
     - 2.047 / 2.823 / 2.469 / 3.127
     - 2.699 / 4.278 / 3.132 / 3.890
   * - ``shift``
     - 0 / 1 / 2 / 3
     - 34.458 / 33.891 / 34.305 / 34.950
     - 32.953 / 33.729 / 33.375 / 34.033
     - 33.605 / 35.184 / 34.038 / 34.796

.. list-table:: Hold slack at fast (ns), the same in every mode
   :header-rows: 1

   * - Scheduler
     - Fault, 1.0
     - Fault, 1.1
     - Warning, 1.1
   * - 0 / 1 / 2 / 3
     - 0.419 / 0.729 / 0.696 / 0.618
     - 0.924 / 0.768 / 0.971 / 0.874
     - 0.676 / 0.448 / 0.717 / 0.643

The OR costs the fault paths more than the 0.3 to 0.6 ns that the design
review expected: 1.5 ns at scheduler 0, whose path now runs from the fault
register 500 um east to the mux and back through ``place8207``, and 0.2 to
0.9 ns at the others. The worst, 1.170 ns, is still far from the limit.

The input path from ``afe_drv_status[1]`` to the register has 0.703 ns of
setup slack at slow in ``func_a`` and 0.979 ns in ``func_b``, and 0.084,
0.081 and 0.090 ns of hold slack at fast in ``func_a``, ``func_b`` and
``shift``.

Checks on the ECO database
--------------------------

On eco-5 with chan-8, each corner read with sign-off's own extraction of
both levels (``make eco-checks``, 18 minutes):

- check-flat-timing passes: setup +0.176 ns (``shift``, slow), hold
  +0.010 ns (fast), the same worst paths as on top-17.
- check-clocks misses the top's mean core arrival in ``func_b`` at slow,
  4.343 ns against 4.0 to 4.3 ns, exactly as on top-17, which the ECO
  leaves alone. Every other clock target is met.
- check-sizes passes.
- ``make eco-sims`` passed sim-xcheck, sim-aba, sim-latency and sim-scan
  (20 chains, 18,444 elements) on eco-3's database, in 16 minutes. The
  clean-checkout run eco-6 repeated them, and the three own checks above,
  on the released database with the same results
  (``runs/clean_signoff_1_1.txt``).

``make eco-views`` wrote the 1.1 views from eco-5 and passed its check
(worst difference -18.7 ps against 25 ps). The warning input has setup and
hold arcs in every top model, and 0.090 pF of input capacitance at slow.

Not run: the stricter copy of the antenna deck from the kit's notes, and
``--release`` on anything but the final commit.
