Partition size and the RRC span
===============================

The first placement of ``ubm_chan`` (chan-1, RRC span S = 8) held 54,361
cells, against the requirement's estimate of 18,500 placed instances. The
synthesis report put 30,800 of the partition's 33,750 cells in the DSP
datapath: the RRC makes 2S real 12 x 12 products per clock and the
pre-equalizer one complex 16 x 11 multiply-accumulate, and this kit has no
full-adder cell, so each bit-exact product costs 600 to 750 cells.

::

   Design area 915322 um^2 48% utilization.
   Instance count before 54322, after 54453
   worst slack max -0.091

The span is the one size setting that the requirements allow, from 6 to 12,
so it was set to 6, the value nearest the estimate. Function is unchanged
apart from the span: the quantization budget at S = 6 still leaves 50.0 dB of
MER in the worst case (53.3 dB with a unit pre-equalizer), and the fixed
latency falls to 321 clocks in mode A and 288 in mode B.

.. list-table::
   :header-rows: 1

   * - Run
     - S
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ns)
   * - chan-1
     - 8
     - 54,361
     - 950,616
     - 49.7%
     - -0.091
   * - chan-2
     - 6
     - 45,685
     - 862,427
     - 52.0%
     - -0.291

The partition remains about 2.5 times the estimate, and its core is 1,180 by
1,406 um instead of the plan's 1,200 by 1,000. The utilization target of 52%
is met by sizing the outline from the synthesized cell area. The worse slack
of chan-2 is one path from the burst control's state through the delay mu
into the resampler, which the next RTL change cut by holding mu in the
datapath.
