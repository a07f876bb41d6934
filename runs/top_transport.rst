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

Bench 18 of 18 after both changes. The next placement is top-3.
