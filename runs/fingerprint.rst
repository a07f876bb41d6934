Fingerprint of release 1.0
==========================

``make fingerprint`` wrote ``eco/fingerprint_1_0.txt.gz`` from the routed release databases (chan-8 and top-17, as
rebuilt by chan-9 and top-18): every instance of
both levels with its master, place and orientation, and a hash of each of the ten base layers of both GDS files.
``make check-fingerprint`` on the same databases passed in 9.9 s (two processes, 575 MB), and again on a copy of
the top GDS that KLayout had read and written with new dates::

   ubm_chan: same as release 1.0 (224740 instances, 10 base layers)
   ubm_top: same as release 1.0 (172757 instances, 10 base layers)

With ``TOP_RESULTS`` on damaged copies of the top, every run failed:

==============================================  =================================================================
Copy of the top                                 check-fingerprint
==============================================  =================================================================
``spare_0_7`` moved one site with setLocation   ``sg13g2_dfrbpq_1 at (616800, 189000) MX`` before, (617280, ...) now
One 1 um Activ box added to ``ubm_top`` (GDS)   ``layer 1/0 Activ.drawing: hash differs``
One flop placement moved 0.48 um (GDS)          six layers differ: Activ, GatPoly, Cont, pSD, NWell, prBoundary
==============================================  =================================================================

Pins are on metal layers and are not covered, nor are GDS shape properties. A layer hash names no cell.

The check reads placements from the databases and shapes from the GDS files, so a change of the database alone
that leaves the GDS alone is seen only by the first part. ``make signoff`` runs it after rebuilding release 1.0 and
builds release 1.1 only when it passes.
