Top clock tree on placed partition views
========================================

top-5 placed with +0.05 ns of setup slack and no negative total. The clock
tree stage on that database (top-6) then stopped in hold repair:

::

   [INFO RSZ-0046] Found 829 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -3.893 | -1071.154 | u_ch3/ctl_profile[2]
      final |       0 |    4143 |            0 |    +0.9% |  -1.979 | -312.816 | u_ch3/cfg_data[23]
   [ERROR RSZ-0060] Max buffer count reached.

Setup after the tree was -2.261 ns, on the gating check of
``u_clk_rate/u_gate0``. The worst hold misses end on partition inputs. The
partition's views at this stage come from its placed database, which has no
clock tree. The likely cause, not yet checked path by path, is that the
views' clock arcs and the top's tree disagree about when the partitions'
input registers are clocked, by about as much as the misses.

Not yet fixed. The next run writes the partition's views from its routed
database, one corner to a session, and builds the top's tree with the
partitions' clock pins as sinks whose insertion delay comes from those
views, as the plan asks. The top stays at placement until then.
