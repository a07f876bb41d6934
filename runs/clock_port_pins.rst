Clock figures from the port pins (release 1.2)
==============================================

check-clocks on top-17 with chan-8, with sign-off's extraction of each
corner, listed one miss of releases 1.0 and 1.1:

::

   func_b: mean arrival at the top's core registers 4.343 ns, outside 4.0 to 4.3
   FAIL check-clocks: 1 of the clock targets missed

The check counted every latency from the clock's source. Every mode SDC
puts an ``sg13g2_buf_4`` driving cell on all inputs, clock ports included,
and OpenSTA places that cell's delay on the arcs from the port to its
loads. The requirement counts the AFE clock pin's 4.0 ns from our port pin,
so the band holds the mean counted from the pin. check-clocks now takes
each sink's latency less its clock port pin's arrival in the same mode and
corner, for the rising edge, both midway between early and late. It reads
the pin's arrival from the ``(in)`` line of the expanded clock path of a
register on the tree, since the port's own vertex reads 0, and prints it
with the leg from the pin to the first trunk buffer and the source-counted
mean and latest sink beside the new figures.

.. list-table:: Arrival at the clock port pins, ns (top-17 with chan-8; eco-5 within 0.1 ps)
   :header-rows: 1

   * - Clock
     - Mode
     - Slow, maximum RC
     - Fast, minimum RC
   * - ``clk_a``
     - ``func_a``
     - 0.0785
     - 0.0306
   * - ``clk_b``
     - ``func_b``
     - 0.1206
     - 0.0451
   * - ``clk_mac``
     - ``func_a``, ``func_b``
     - 0.0348
     - 0.0131
   * - ``clk_scan``
     - ``shift``
     - 0.0841
     - 0.0300

.. list-table:: check-clocks at slow, ns, from the source / from the pin
   :header-rows: 1

   * - Figure
     - Limit
     - ``func_a``
     - ``func_b``
     - ``shift`` (information)
   * - Mean arrival at the top's core registers
     - 4.0 to 4.3
     - 4.239 / 4.160
     - 4.343 / 4.222
     - 4.261 / 4.177
   * - Latest core sink
     - 5.1
     - 4.647 / 4.568
     - 4.751 / 4.630
     - 4.670 / 4.586
   * - Latest MAC sink
     - 4.6
     - 4.591 / 4.556
     - 4.591 / 4.556
     - 4.667 / 4.583
   * - Skew within a partition, across the block
     - 0.6, 0.8
     - 0.521, 0.627
     - 0.521, 0.627
     - 0.521, 0.627

The release 1.1 database (eco-5) gives the same figures, bar one more top
register in each mean (4.160 and 4.222 ns from the pin). The clean ``make
signoff`` of release 1.2 (top-21 with chan-12, and eco-8) gave every figure
above again, to the last digit printed. check-clocks
passes on both releases, so the ``check-clocks`` row left
``signoff/pending`` and no clock ECO was made. With a band of 4.3 to
4.5 ns (``make check-clocks TOP_ARRIVAL_BAND="4.3 4.5"``) the same check
fails on both modes and exits non-zero, as it must. That run read the
databases and sign-off extraction of run top-20 with chan-11, which equal
release 1.0's fingerprint::

   func_a: mean arrival at the top's core registers 4.160 ns, outside 4.3 to 4.5
   func_b: mean arrival at the top's core registers 4.222 ns, outside 4.3 to 4.5
   FAIL check-clocks: 2 of the clock targets missed

The two legs
------------

``func_b`` runs 0.104 ns behind ``func_a`` from the source at every trunk
buffer and so at every sink. From the pin the gap is 0.062 ns. The stages
at slow, midway between early and late:

.. list-table:: Leg from the port pin to the first trunk buffer, slow, ns
   :header-rows: 1

   * - Stage
     - ``func_a`` (``clk_a``)
     - ``func_b`` (``clk_b``)
     - Gap
   * - port pin (driving cell)
     - 0.079
     - 0.121
     - 0.042
   * - rate mux input gate (``u_gate0``, ``u_gate1``)
     - 0.240
     - 0.332
     - 0.092
   * - rate mux output gate (``u_merge``, pins A and B)
     - 0.468
     - 0.572
     - 0.104
   * - test mux (``u_clk_test/u_gate0``, ``u_merge``)
     - 0.865
     - 0.969
     - 0.104
   * - ``clk_core_root_0``
     - 1.037
     - 1.141
     - 0.104

The ``clk_b`` port net carries 0.077 pF of wire against 0.045 pF on
``clk_a`` (0.091 and 0.059 pF in all), since its pin lies further from the
rate mux. The modelled driver is therefore 0.044 ns slower there and gives
0.166 ns of slew at the pin against 0.114 ns, which slows the rate mux's
input gate by 0.050 ns. The output gate's B arc adds 0.012 ns over its A
arc. Beyond the rate mux both modes share every cell. At fast the gap is
0.032 ns from the source and 0.018 ns from the pin. The flow's balance step
reads ``clk_a`` alone, from its source, on the flow's nominal extraction
(target 4.15 ns), so ``func_b`` landed 0.092 ns later there (4.236 ns) and
maximum RC added about 0.10 ns in both modes.

What was not done: the legs were read on top-17 only (eco-5 shares them);
the fix for a future full build is stated in the integration notes
(*Clock relations*) and was not tried, since release 1.0's tree is frozen.
