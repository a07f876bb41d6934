Release 1.4: antenna diodes at the edges (chan-21 to chan-24, top-34 to top-37)
================================================================================

Release 1.3's GDS breaks the kit's antenna rule on nets that cross the edge
of a partition or an SRAM. Release 1.4 is the same RTL and constraints laid
out again with diodes at those edges and a margin round after routing, and
one ``make signoff`` from a clean checkout judges it.

Cause
-----

Release 1.3 was rebuilt at a5e058e into an empty build folder (chan-21
and top-34, ``6_final.odb`` byte for byte chan-18's and top-31's), and the
kit's antenna deck was run on both GDS with its diode and driver terms
counted only from the layer whose metal joins them to the gate (``make
antenna-strict``). Both levels fail::

    chan-21:markers: FAIL, 18 markers in 49 rules of build/antenna-strict/ubm_chan.lyrdb
    top-34:markers: gate at (2301.1,282.95): Ant.b_Metal3, cumulative ratio 800.9
    top-34:markers: FAIL, 292 markers in 323 rules of build/antenna-strict/ubm_top.lyrdb

The top's 60 gates sit behind partition input pins (worst
``u_ch1/cfg_data[24]``, 800.9 against 200 on Metal3). A partition's LEF
abstract states no gate area behind its pins and an SRAM's LEF leaves out
the wire inside it, so the flow's check_antennas and sign-off's ``antenna``
check see nothing on those nets. The kit's deck passes them too, since it
counts the driver's diffusion for every layer, even where only a higher
metal joins it. In the partition, two of the four gates are inputs of
``u_cfgram``'s SRAM (217.2, Metal4) and two are ``hold12746`` at 200.8 on
Metal3, where check_antennas reads 196.9 because it leaves Metal1 out of
the cumulative ratio.

Fix
---

``flow/scripts/edge_diodes.tcl`` runs ahead of global routing. It puts an
``sg13g2_antennanp`` beside each input pin of the level and each gate that
the pin drives, beside each partition or SRAM input that no tie cell
drives, and beside each gate that a partition or SRAM output drives. A
first version marked the diodes dont_touch, and repair_design then stopped
at global route (``RSZ-3006``), so they are plain cells. With the edge
diodes alone the partition (chan-22, flow at e1070be) left one gate::

    gate u_queue0/place10649: Ant.b_Metal3, cumulative ratio 200.0 (check_antennas 199.29)

repair_antennas applies its ``-ratio_margin`` to partial ratios only, so
``flow/scripts/antenna_margin.tcl`` reads each gate's cumulative ratios
from check_antennas after detailed routing, puts a diode beside every gate
above 90% of a limit and routes the changed nets again, in up to two
rounds. On chan-22's routed database it added 7 diodes and rerouted 8 nets
to no violation, and its second round found no gate above the margin.

Diodes also changed ``check-flat-timing``. The reset ports' clockless
``set_max_delay`` ended a path at a diode's pin (``rst_core_n`` to
``u_ch0/antenna_margin_1_4/A``, -0.071 ns in ``shift`` at slow on top-36),
which has no timing check in the kit's Liberty, so the check now leaves
diode pins out as endpoints.

Runs
----

chan-21 and top-34 (release 1.3 rebuilt at a5e058e) have ``6_final.odb``
MD5 ``8fd0875346200453b57fc7bcd0260f73`` and
``64f817bd5103ef1738d183a3cbeefb93``, those of chan-18 and top-31. chan-22
and top-35 carry the edge diodes alone. chan-23 is a copy of chan-22's
build folder with its detailed-route stage run again at 81c1113 (MD5
``2269c649b592394005c5de73979a5166``), and top-36 is ``make final-top`` at
81c1113 on chan-23's views (MD5 ``6acd305e3bb63119f9364fdaa4d19572``). Each
sign-off, own check and simulation ran on them one by one and passed
(``runs/release_1_4_checks.txt``).

chan-24 and top-37 are one ``make signoff SIGNOFF_RECORD=--record`` at
0a33ef9 in a clean clone with an empty build folder and the locked limits
beside it (``runs/clean_signoff_1_4.txt``). A first such run, started on
the previous machine, was ended with that machine during its sign-off
steps and left no verdict, so this one started again from an empty folder. It
exited 0 after 4 hours 10 minutes: the partition's ``6_final.odb`` was
written after 57 minutes and the top's after 3 hours, and ``.ci/run`` ran
beside the sign-off steps for 38 minutes. Both ``6_final.odb`` files are
byte for byte those of chan-23 and top-36, and ``--record`` left
``runs/signoff.csv`` unchanged. Both levels gave SIGNOFF PASS (29 and 30
checks), the strict antenna deck found 0 markers in either GDS and the
kit's deck 0 in the top's, and every own check and simulation passed, so
``signoff/failed`` stayed empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - chan-21 / top-34 (release 1.3)
     - chan-24 / top-37 (release 1.4, clean ``make signoff``)
   * - Strict antenna deck, top
     - 292 markers on 60 gates, worst 800.9
     - 0 markers in 31 rules
   * - Strict antenna deck, partition
     - 18 markers on four gates, worst 217.2
     - 0 markers in 31 rules
   * - Diodes, partition / top
     - not counted
     - 522 / 812: 486 / 782 at the edges, 7 / 1 of the margin round, 29 / 29 of the flow's repair
   * - Partition setup / hold
     - +0.178 / +0.034 ns
     - +0.154 / +0.024 ns
   * - Top setup / hold
     - +0.054 / +0.095 ns
     - +0.157 / +0.047 ns
   * - Top power
     - 150.63 mW
     - 150.71 mW

Not checked
-----------

- The strict deck is the kit's deck with four changes; no other tool was
  run to confirm its figures, and the GDS of releases 1.0 to 1.2 were not
  checked with it.
- The DRC deck with the kit's extra rules did not run on release 1.4.
- The changed ``check-flat-timing`` was not run again on a bad input.
- The GDS of chan-24 and top-37 were not compared with those of chan-23
  and top-36, which are not on this machine; only the ``6_final.odb``
  files were. The top's picture drawn from top-37's GDS is byte for byte
  the one drawn from top-36's.
