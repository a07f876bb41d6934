Long nets at the top (top-13 to top-16)
=======================================

top-11 left slew, capacitance and setup misses on the top's long nets after
two repair rounds on the routed wires, and a third round (top-12) found as
many again:

::

   fail slew: 7 pins over 2.507 ns at slow, worst wire10432/A 3.888 ns
   fail capacitance: output662/X 622.8 fF, input599/X 651.3 fF (in shift) against 600 fF
   fail setup/func_a/slow: -0.010 ns, u_rate/mode_previous to g_channel[3].u_scheduler/count[2]

Cause
-----

The nets that carried the misses are the strip's longest: the scan ports
from the north edge down the 40 um channels to the partitions' pins on
their south edge, the MAC bus down the central channel, and the strip-wide
controls. They reached routing with too little buffering because the
flow's wire estimate was low. ``flow/scripts/wire_estimate.py`` compares
the estimate (each net's routed length per layer times the layer's
capacitance) with top-11's extraction (``6_final.spef``), on the twenty
nets with the most extracted capacitance:

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed length
     - Extracted, fF/mm
     - Platform estimate, fF/mm
     - New estimate, fF/mm
   * - Metal2
     - 17,738 um
     - 220 to 244
     - 169
     - 235
   * - Metal3
     - 12,069 um
     - 187 to 239
     - 183
     - 180
   * - Metal4
     - 10,592 um
     - 218 to 242
     - 166
     - 205
   * - Metal5
     - 7,403 um
     - 152 to 216
     - 86
     - 200

The extracted figure of a layer is attributed in proportion to each net's
estimate, so it moves with the estimate, and the table gives both readings.
Over the twenty nets the platform's estimate was 27.4% low on average and
59.7% low at worst; the new one is 4.5% low on average and 10.2% at worst.
The new values were fitted on these same nets and the hundred worst, so the
second figure is no independent test; the extraction of the next routed
run is. The platform's resistance was 2.5 ohm/um on Metal2 and 1.5 on
Metal3, where the extraction gives about 0.5, so the estimate of long nets
was too slow as well, and setup read worse before routing than after.

Fix
---

- ``wire_rc_top.tcl`` sets the top's estimate per layer from the fit
  (``LAYER_PARASITICS_FILE``), for every stage.
- A repair at placement with a maximum wire length of 1 mm puts repeaters
  on the long nets before the flow's own repair, which sets no length.
- Antennas are repaired at global route (five rounds), ahead of detailed
  routing, so the diodes no longer come after the last repair.
- The strip-wide controls get the same repeaters and fanout repair. No RTL
  change was made for them.
- Three rows north of the partitions (top-17), for the scan ports' buffers.
- The post-route round is one bounded round, with 15% margins against the
  extraction, since sign-off's slow corner reads 12% more capacitance than
  it.

What the runs showed
--------------------

top-13 tried the fix on chan-7's views. Repair at placement found 9 long
wires and inserted 71 buffers on 91 nets, and global routing had no
overflow (23.5% of the resources), with TopMetal1 almost unused (0.7%). The
antenna repair at global route took 70 violations to none in five rounds.
After detailed routing and extraction the repair round found 13 slew, 1
fanout and 19 capacitance misses against its 30% margins (39 nets touched),
which it then rerouted.

top-14 and top-15 (chan-8's views) repeated that, and the incremental
detailed route of the touched nets then stalled in its guides-tiles
iteration with 51 and 30 violations left, for over 50 and 25 minutes. Both
runs were stopped. The round now routes every wire again from the updated
guides (top-16).

top-16's repair round, with 15% margins against the extraction, found 3
slew and 1 fanout misses and touched 35 nets. Its sign-off met capacitance,
fanout and every timing check, and missed slew on 7 pins:

::

   fail slew/func_a/slow_1p08V_125C: 7 pins over; worst wire10295/A 4.015 ns (at most 2.507), ANTENNA_47/A 4.015 ns

All seven were the first repeaters after the partitions' scan outputs. The
partitions' scan pins face north, under the top's scan ports, but the margin
north of the partitions had no rows, so each scan net ran from the pin
down a channel to a repeater in the strip (``net656``: 1,459 um of Metal2
and 870 of Metal3, 541 fF), driven by the partition's own port buffer. The
cut-rows step now adds three rows there (top-17). The same extraction also
tested the estimate on nets it was not fitted on: over top-16's twenty
worst nets it read 10.9% low on average (21.5% at worst), the platform's
46.7% (65.9%), and Metal5 came out at 229 fF/mm, so its estimate went to
225.

top-17's repair round found no slew or capacitance miss, only one hold
buffer, and touched 4 nets. Over its twenty worst nets the estimate reads
1.8% low on average and 15.4% at worst (the platform's 53.2% and 64.2%).

.. list-table::
   :header-rows: 1

   * - Run
     - Long wires at placement
     - Repair round after routing
     - Sign-off slew / capacitance
     - Setup / hold (sign-off)
   * - top-11
     - not repaired
     - two rounds
     - 7 pins (3.888 ns) / 2 pins (651 fF)
     - -0.010 / -0.059 ns
   * - top-16
     - 9 long wires, 71 buffers
     - 3 slew, 1 fanout, 35 nets
     - 7 pins (4.015 ns) / met
     - +0.352 / +0.036 ns
   * - top-17
     - 3 long wires, 76 buffers
     - 1 hold buffer, 4 nets
     - met / met
     - +0.398 / +0.016 ns

The figures of top-17 are those of its quick sign-off of slack and
electrical; the full run is recorded in *Runs*.
