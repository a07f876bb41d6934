SRAM clock pins and the scan clock's two pins (chan-8)
======================================================

Two misses of the own checks on top-11 traced back to the partition.
check-clocks found the two queue SRAMs' read clocks after every register of
the partition, and check-flat-timing found the queue pointer crossings short
of hold in shift:

::

   core 4.3898 u_ch0/u_queue0/u_macro/B_CLK
   core 4.5962 u_ch0/u_queue1/u_macro/B_CLK        (registers of u_ch0: 3.805 to 4.30 ns, mean 4.056)
   -0.201   slack (VIOLATED)   u_ch0/u_read0/read_gray[2] to u_ch0/u_write0/u_read_sync/meta[2], shift, slow

SRAM clock pins
---------------

The tree builder hangs each SRAM clock pin at the end of a chain of 8x delay
buffers, which it sizes against the macro's own clock insertion. Both read
clocks came out late, the second queue's behind the first's chain. A step
after the tree (``macro_clocks.tcl``) now moves each macro clock pin that lies
outside 0.25 ns before to 0.05 ns after the registers' mean up its chain, to
the buffer output nearest the mean less 0.1 ns, and removes the buffers left
without a load. The earlier read clock also gives the SRAM read path its time
back. Figures are the flow's own, at the slow corner after the tree of
chan-8, before routing:

.. list-table::
   :header-rows: 1

   * - Pin
     - Before the step
     - After
   * - ``u_queue0/u_macro/B_CLK``
     - 2.580 ns
     - 2.264 ns
   * - ``u_queue1/u_macro/B_CLK``
     - 2.717 ns
     - 2.249 ns
   * - ``u_cfgram/u_macro/A_CLK``, queues' ``A_CLK``
     - within the window, left
     - 
   * - Registers' mean, ``clk_core``
     - 2.384 ns
     - 2.384 ns

Four delay buffers went. Sign-off's worst setup moved from +0.049 ns
(chan-7) to +0.148 ns, on the same placement.

Scan clock on two pins
----------------------

The top brings each partition's core and MAC registers to one mean arrival,
so it reaches the MAC pin later than the core pin by the difference of the
partition's own insertions. The partition had repaired its shift paths with
both pins clocked together, which left the MAC registers about 1.4 ns early
and its core-to-MAC crossings with no need of hold delay, while at the top
they met the core registers' launch with only the derates' margin. The
constraints now give that offset as the MAC clock's source latency: in the
shift mode, each corner's own difference of mean insertions, and in the
flow, where a source latency takes no corner, the mean of the slow and fast
offsets with half their difference added to the crossings' hold uncertainty,
together with 0.45 ns for the top's derates and its residual balance. The
flow's scan clock is split into ``clk_scan`` and ``clk_scan_mac`` for that.

Hold repair after the tree then inserted 745 buffers (1.4% of the area).
The flow's last hold figure, -0.828 ns, is on ``scan_en`` to MAC-side scan
enables, which the flow leaves free so that shift paths get repaired. In
every sign-off mode ``scan_en`` is held by case analysis, and those paths are
not timed there, so that miss stays in the flow's report only.

Views
-----

The view check of the hand-off views found that ``set_input_transition 0``
changes nothing on a port with a driving cell, so chan-7's views carried the
clock ports' ``sg13g2_buf_4`` in every arc. chan-8's views are written with
no driving cell on the clock ports, and they also give the registers' mean
insertion per clock, which the top's balance now takes:

.. list-table::
   :header-rows: 1

   * - Slow view
     - ``clk_core`` tree path, min to max
     - ``clk_mac`` tree path, min to max
     - Mean insertion, ``clk_core`` / ``clk_mac``
   * - chan-7
     - 1.971 to 2.761 ns
     - 0.834 to 1.012 ns
     - not written
   * - chan-8
     - 1.773 to 2.278 ns
     - 0.608 to 0.764 ns
     - 2.020 / 0.613 ns

Sign-off
--------

``signoff run signoff/ubm_chan.toml`` on chan-8 gives ``SIGNOFF PASS
ubm_chan: 29 passed``. The shift mode reads the new source latency
(``clock_arrival_clk_mac_shift_slow`` equals the core's, 2.282 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - chan-7
     - chan-8
   * - Setup, worst
     - +0.049 ns
     - +0.148 ns
   * - Hold, worst
     - +0.009 ns
     - +0.009 ns
   * - Register skew (sign-off)
     - 0.52 ns
     - 0.521 ns
   * - Placed cells
     - 47,678
     - 47,755
   * - Power
     - 29.7 mW
     - 29.6 mW
   * - IR drop
     - 0.044%
     - 0.044%

Not checked here: skew over registers and macro clock pins, and the shift
crossings across the hierarchy, come from check-clocks and check-flat-timing
on a top built with these views.
