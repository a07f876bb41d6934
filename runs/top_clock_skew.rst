Clock skew with the SRAM clock pins (chan-8, top-13 to top-17)
==============================================================

check-clocks on top-11 with chan-7 missed both skew targets:

::

   func_a: core skew in u_ch0 0.791 ns
   func_a: core skew across the block 1.026 ns

Three causes stacked up. The partitions' queue SRAMs' read clocks came
after every register (4.39 and 4.60 ns against registers up to 4.30 ns in
``u_ch0``). The top's own registers spanned 3.609 to 4.228 ns, because the
schedulers' timestamp gates, two levels deep, clocked 48 registers at
3.61 ns while the balance step set only each branch's mean. And the
balance took a partition's insertion as the midpoint of its view's
clock-tree-path arcs, which put the partitions' core registers 0.2 ns later
than they were (top-13 at global route: 4.13 ns measured, 4.37 ns
reckoned), so the top's registers were held at the 4.25 ns ceiling and
their mean left the band (4.33 ns).

The fixes are the partition's SRAM clock step (record *SRAM clock pins and
the scan clock's two pins*), delay cells in front of each clock gate whose
registers run more than 0.1 ns ahead of the target, and the partition's
mean register insertion written beside its views for the balance.

.. list-table:: check-clocks, slow corner, ``func_a``
   :header-rows: 1

   * - Run
     - Top registers, mean (span)
     - Within a partition
     - Across the block
     - Core / MAC insertion
   * - top-11 with chan-7
     - 4.078 (0.619)
     - 0.791
     - 1.026
     - 4.635 / 4.225
   * - top-13 with chan-7, global route
     - 4.329 (0.198)
     - 0.791
     - 0.812
     - 4.682 / 4.378
   * - top-16 with chan-8
     - 4.174 (0.337)
     - 0.505
     - 0.597
     - 4.466 / 4.427
   * - top-17 with chan-8
     - 4.144 (0.405)
     - 0.505
     - 0.600
     - 4.498 / 4.465

The partition's own span, 0.505 ns with its three SRAM clock pins inside it,
is now most of the block's. ``func_b`` reads the same skews (top-17: top
mean 4.236 ns, core insertion 4.590 ns); the full tables are in
``runs/exit_clocks.txt``.
