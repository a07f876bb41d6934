Paths across the top's strip
============================

The top's own logic lies in a strip 4,980 um long below the partitions. The
first placement (top-1) missed by 2.95 ns on a path from one channel's
scheduler, through the rate logic in the middle, to another channel's
scheduler:

::

   g_channel[0].u_scheduler/loaded$_DFF_PN0_/Q   0.81
   u_rate/_24_/Y                                 4.86
   g_channel[3].u_scheduler/_1514_/Y             7.17
   g_channel[3].u_scheduler/count[2]$_DFF_PN0_/D 9.60   slack -2.95

The rate release combined the four idle flags and fed the result back as the
schedulers' evaluation enable within one clock. A waiting rate change now
stops evaluation from a register, and the release uses registered idle
flags (the specification's rate-change rule was changed to match, and the
bench passed unchanged).

top-2 then missed by 2.17 ns (TNS -169 ns) on the dispatch of the command
FIFO: a partition's ``cfg_ready`` decided in the same clock whether the head
moved, and the head fed the other partitions' write ports and the
schedulers' queues across the die. Everything that goes to a channel now
leaves the middle from a register and arrives in a register beside the
channel. Partition writes go through a buffer of four beside each partition,
paid for by credits, and a scheduler's queue counts as full at three so that
its registered flag can lag by a clock. The partition also holds mu in its
datapath instead of taking it from the burst control's state.

Bench 18 of 18 after both changes. top-3 then placed at -0.62 ns, TNS
-10.8 ns:

::

   u_timestamp/ts[0]$_DFF_PN0_/Q           0.39
   place8648/X (sg13g2_buf_2)              1.71
   u_timestamp/_375_/Y (sg13g2_nor4_1)     3.39
   place7520/X (sg13g2_buf_1)              5.95
   g_channel[0].u_scheduler/ctl_mu[0]/D    7.19   slack -0.62

The timestamp's pin register drives the four schedulers, so its bits reached
the tick comparator 1.3 ns late through placement buffers. The comparator
now has a pin register of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
   * - top-1
     - -2.95
     -
   * - top-2
     - -2.166
     - -169.2
   * - top-3
     - -0.62
     - -10.8
   * - top-4
     - -0.52
     - -1.68

top-4 moved the miss to the summer's four-input adder, fed by the transport
registers below each partition, up to 2.4 mm away (``u_summer/sum[16]``,
-0.52 ns). The plan kept two pipeline stages of the 11-clock latency budget
for this: a second transport register on every channel now feeds the adder,
the latency from the ramp register to ``afe_dac`` is 10 clocks on every
channel, and the fixed latency L grows by one clock, which the scheduler
and the model take up, so the first peak still leaves exactly TA before the
tick edge. The bench's cases were regenerated from the model and pass.
