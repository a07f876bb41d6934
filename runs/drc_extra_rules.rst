DRC with the kit's extra rules (chan-8 and top-17)
===================================================

Sign-off runs the kit's DRC deck without its extra rules at both levels, as
the sign-off command does at a release of over 10,000 cells. An earlier
attempt with them on the partition had not finished after 33 minutes, so
the extra rules had no result. ``make drc-extra`` now runs the deck with
them: it copies each level's sign-off configuration with ``extra_rules``
on and the time-outs six times longer, and runs ``signoff run --only drc``
on it with four threads.

It ran on the GDS of chan-8 and top-17, which the clean-checkout run
(chan-9, top-18) rebuilt equal apart from dates. The runs below were made
from copies of the configurations written by hand with the same two
changes, before the target existed. The target was then run on the
partition alone (``make drc-extra DRC_EXTRA_LEVELS=ubm_chan``) and passed
again in 2112 s. It was not run on the top, which would take another three
hours.

::

   ubm_chan  PASS  drc  3 of 3 items passed, 2177 s
   ubm_top   PASS  drc  3 of 3 items passed, 9980 s
             note: black boxes, not checked inside: ubm_chan (passed in build/signoff/ubm_chan/report.json)
             note: density was not checked

.. list-table::
   :header-rows: 1

   * - Deck part
     - Partition, markers
     - Top, markers
     - Top, time
   * - Front end, back end, wells
     - 0
     - 0
     - 3 min each
   * - Extra rules, parts 1 to 3
     - 0
     - 0
     - 7 to 11 min each
   * - Extra rules, part 0
     - 0
     - 0
     - 120 min
   * - Extra rules, part 4
     - 0
     - 0
     - 163 min
   * - Extra rules, part 5
     - 0
     - 3 (M4.d)
     - 4 min

The three M4.d markers (Metal4 area under 0.144 um2) at the top lie at
(371.2, 221.7), (4085.5, 222.1) and (4074.0, 222.2) um. In the sign-off
command's copy of the layout the partition is a black box, of which only
pieces near its edge are kept. Each marker is such a piece: a via landing
pad, about 2 um inside the south edge of u_ch0 or u_ch3, whose wire the copy
leaves out. The check reported no failed item. In the partition's own run
the same shapes are whole, and M4.d gives no marker.

Density was not checked at either level, since the blocks have no fill.
The extra rules stay out of ``make signoff``, where the top's run would add
about three hours.
