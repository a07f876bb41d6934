Runs
====

One row for each run that decided something. Slack is the worst setup slack
at the slow corner in ``func_a`` as the flow reports it (estimated parasitics
before routing, ideal clocks before the tree), TNS its total, hold the worst
hold slack after repair. Cells count placed instances without fill, tap,
decap and spare cells. The records below the table give the cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - chan-1
     - ubm_chan, S = 8
     - 74344fa
     - placement
     - -0.091
     - -0.175
     -
     -
     -
     - 54,361
     - 950,616
   * - chan-2
     - ubm_chan, S = 6
     - c9a348e
     - placement
     - -0.291
     - -0.647
     -
     -
     -
     - 45,685
     - 862,427
   * - chan-3
     - ubm_chan, S = 6
     - c9a348e
     - global route (failed)
     - -0.016 after the tree
     -
     - +0.030
     - 114
     -
     -
     -
   * - chan-4
     - ubm_chan, S = 6
     - af0eee9
     - global route
     - -0.341
     - -1.0
     - +0.030
     - 0
     -
     - 47,705
     -
   * - top-1
     - ubm_top
     - c9a348e
     - placement
     - -2.95
     -
     -
     -
     -
     -
     -
   * - top-2
     - ubm_top
     - af0eee9
     - placement
     - -2.166
     - -169.2
     -
     -
     -
     - 14,836
     - 7,146,225
   * - top-3
     - ubm_top
     - 019c50c
     - placement
     - -0.62
     - -10.8
     -
     -
     -
     - 19,209
     -
   * - top-4
     - ubm_top
     - 4026a16
     - placement
     - -0.52
     - -1.68
     -
     -
     -
     -
     -
   * - top-5
     - ubm_top
     - e1b16e2
     - placement
     - +0.05
     - 0.0
     -
     -
     -
     -
     -
   * - top-6
     - ubm_top
     - e1b16e2
     - clock tree (failed)
     - -2.261
     -
     - -1.979
     -
     -
     -
     -
   * - chan-5
     - ubm_chan, S = 6
     - 019c50c
     - GDS, sign-off run
     - met in every mode (sign-off)
     - 0
     - -0.047 func, -0.98 shift
     - 0
     - 0 router, deck see record
     - 45,278
     -
   * - chan-6
     - ubm_chan, S = 6
     - 1a4aabb
     - GDS, sign-off run
     - +0.089 (sign-off)
     - 0
     - +0.013 func, -0.044 shift
     - 0
     - 0 router, pass deck
     - 47,739
     - 663,301
   * - chan-7
     - ubm_chan, S = 6
     - 80b4e8c
     - GDS, SIGNOFF PASS
     - +0.049 (sign-off)
     - 0
     - +0.009
     - 0
     - 0 router, pass deck
     - 47,678
     - 662,610
   * - top-8
     - ubm_top
     - 80b4e8c
     - GDS, trial sign-off (timing)
     - -0.426 (sign-off)
     -
     - -0.63 shift outputs
     - 0
     - 0 router
     -
     -
   * - top-9
     - ubm_top
     - 80b4e8c
     - GDS, sign-off run
     - -0.445 (sign-off)
     -
     - -0.21 shift outputs
     - 0
     - 0 router, pass deck
     -
     -
   * - top-10
     - ubm_top
     - bb791c7
     - GDS, sign-off run
     - -0.834 (sign-off)
     -
     - -0.035 shift outputs
     - 0
     - 0 router, pass deck, 3 antenna nets
     -
     -
   * - top-11
     - ubm_top
     - 145de17
     - GDS, sign-off run
     - -0.010 (sign-off)
     -
     - -0.059 shift outputs
     - 0
     - 0 router, pass deck
     -
     -
   * - top-12
     - ubm_top
     - 8a3f592
     - detailed routing, stopped
     -
     -
     -
     - 0
     - 23 slew and 26 capacitance misses found in round 3
     -
     -
   * - chan-8
     - ubm_chan, S = 6
     - c177cea
     - GDS, SIGNOFF PASS
     - +0.148 (sign-off)
     - 0
     - +0.009
     - 0
     - 0 router, pass deck
     - 47,755
     - 663,738
   * - top-13
     - ubm_top, chan-7 views
     - d2ba2ff
     - detailed routing, trial
     - +0.278 after the tree
     -
     - +0.022 after the tree
     - 0
     - 0 router after one repair round
     -
     -
   * - top-14
     - ubm_top
     - 1070639
     - detailed routing, stopped
     - +0.192 at global route
     -
     - +0.074 at global route
     - 0
     - stalled 50 min in the repair round's reroute
     -
     -
   * - top-15
     - ubm_top
     - a503de1
     - detailed routing, stopped
     -
     -
     -
     - 0
     - stalled in the repair round's reroute
     -
     -
   * - top-16
     - ubm_top
     - 0cc9dd4
     - GDS, sign-off run
     - +0.352 (sign-off)
     - 0
     - +0.036
     - 0
     - 0 router, pass deck
     - 20,840
     - 436,229
   * - top-17
     - ubm_top
     - c3fb70a
     - GDS, SIGNOFF PASS
     - +0.398 (sign-off)
     - 0
     - +0.016
     - 0
     - 0 router, pass deck
     - 20,803
     - 435,425
   * - chan-9
     - ubm_chan, S = 6
     - 890adcd
     - GDS, SIGNOFF PASS (``make signoff``, clean checkout)
     - +0.148 (sign-off)
     - 0
     - +0.009
     - 0
     - 0 router, pass deck
     - 47,755
     - 663,738
   * - top-18
     - ubm_top
     - 890adcd
     - GDS, SIGNOFF PASS (``make signoff``, clean checkout)
     - +0.398 (sign-off)
     - 0
     - +0.016
     - 0
     - 0 router, pass deck
     - 20,803
     - 435,425
   * - eco-1
     - ubm_top, release 1.1 ECO
     - uncommitted
     - ECO route, 2 antenna violations
     - 
     - 
     - 
     - 0
     - 0 router
     - 20,803
     - 435,425
   * - eco-2
     - ubm_top, release 1.1 ECO
     - uncommitted
     - ECO route, 3 antenna violations
     - 
     - 
     - 
     - 0
     - 0 router
     - 20,803
     - 435,425
   * - eco-3
     - ubm_top, release 1.1 ECO
     - c55c095
     - GDS, sign-off fails electrical and hold
     - +0.399 (sign-off)
     - 0
     - -0.107
     - 0
     - 0 router, pass deck
     - 20,803
     - 435,425
   * - eco-4
     - ubm_top, release 1.1 ECO
     - uncommitted
     - ECO route, sign-off hold -0.022 at fast
     - +0.399 (sign-off)
     - 0
     - -0.022
     - 0
     - 0 router
     - 20,803
     - 435,425
   * - eco-5
     - ubm_top, release 1.1 ECO
     - adab677
     - GDS, SIGNOFF PASS
     - +0.399 (sign-off)
     - 0
     - +0.016
     - 0
     - 0 router, pass deck
     - 20,803
     - 435,425
   * - chan-10
     - ubm_chan, S = 6
     - adab677, e932c34
     - GDS, SIGNOFF PASS (``make signoff``, clean checkout)
     - +0.148 (sign-off)
     - 0
     - +0.009
     - 0
     - 0 router, pass deck
     - 47,755
     - 663,738
   * - top-19
     - ubm_top
     - adab677, e932c34
     - GDS, SIGNOFF PASS (``make signoff``, clean checkout, second pass)
     - +0.398 (sign-off)
     - 0
     - +0.016
     - 0
     - 0 router, pass deck
     - 20,803
     - 435,425
   * - eco-6
     - ubm_top, release 1.1 ECO
     - adab677, e932c34
     - GDS, SIGNOFF PASS (``make signoff``, clean checkout)
     - +0.399 (sign-off)
     - 0
     - +0.016
     - 0
     - 0 router, pass deck
     - 20,803
     - 435,425
   * - chan-11
     - ubm_chan, S = 6
     - 47f21ee
     - GDS, SIGNOFF FAIL (``make signoff``, clean clone; drc and lvs read a GDS being rewritten)
     - +0.148 (sign-off)
     - 0
     - +0.009
     - 0
     - 0 router
     - 47,755
     - 663,738
   * - top-20
     - ubm_top
     - 47f21ee
     - GDS, SIGNOFF FAIL (``make signoff``, clean clone; levels, lvs, drc killed for memory)
     - +0.398 (sign-off)
     - 0
     - +0.016
     - 0
     - 0 router
     - 20,803
     - 435,425
   * - eco-7
     - ubm_top, release 1.1 ECO
     - 47f21ee
     - GDS, SIGNOFF FAIL (``make signoff``, clean clone; levels, lvs, drc on a partition GDS read mid-write)
     - +0.399 (sign-off)
     - 0
     - +0.016
     - 0
     - 0 router, 2,048 deck (off-grid pins in ``u_ch3``)
     - 20,803
     - 435,425
   * - chan-12
     - ubm_chan, S = 6
     - d4f08fe
     - GDS, SIGNOFF PASS (``make signoff``, clean clone, lock compared)
     - +0.148 (sign-off)
     - 0
     - +0.009
     - 0
     - 0 router, pass deck
     - 47,755
     - 663,738
   * - top-21
     - ubm_top
     - d4f08fe
     - GDS, SIGNOFF PASS (``make signoff``, clean clone, lock compared)
     - +0.398 (sign-off)
     - 0
     - +0.016
     - 0
     - 0 router, pass deck
     - 20,803
     - 435,425
   * - eco-8
     - ubm_top, release 1.1 ECO
     - d4f08fe
     - GDS, SIGNOFF PASS (``make signoff``, clean clone, lock compared; ``--release`` passes)
     - +0.399 (sign-off)
     - 0
     - +0.016
     - 0
     - 0 router, pass deck
     - 20,803
     - 435,425
   * - chan-13
     - ubm_chan, release 1.3
     - 88e9c46
     - GDS; sign-off partial: setup and parasitics fail
     - -0.160 (sign-off, ``func_a`` slow)
     - -0.160
     - +0.029
     - 0
     - 0 router
     - 43,629 synthesized
     - die 1,714,608
   * - chan-14
     - ubm_chan, release 1.3, post-route setup round
     - bc09dc3 with ``post_route_chan.tcl``
     - GDS; ``--only parasitics,slack`` fail
     - -0.160 (sign-off)
     - -0.160
     - +0.029
     - 0
     - 0 router
     - 48,170 placed
     - die 1,714,608
   * - top-22
     - ubm_top, release 1.3, on chan-13's views
     - 88e9c46
     - global route, GRT-0232 (congestion)
     -
     -
     -
     - stopped
     -
     - 20,856
     -
   * - chan-15
     - ubm_chan, release 1.3, read registers pulled three cells deep
     - 8b08b57, route stage f38ffd8
     - GDS, SIGNOFF PASS (``make signoff-chan SIGNOFF_RECORD=--record``, f38ffd8; again in ``make signoff`` at f98cbed)
     - +0.178 (sign-off)
     - 0
     - +0.034
     - 0
     - 0 router, pass deck
     - 43,626 synthesized
     - 667,110
   * - top-23
     - ubm_top, release 1.3, on chan-15's placed views (scratch folder)
     - 8b08b57
     - global route
     - +0.206 (after repair at global route)
     -
     -
     - 0
     -
     -
     -
   * - top-24
     - ubm_top, release 1.3, on chan-15's routed views
     - f38ffd8
     - GDS; sign-off fails structure, crossings, electrical (fanout of ``clk_a``)
     - +0.227 (sign-off)
     - 0
     - +0.005
     - 0
     - 0 router, pass deck
     - 16,532 synthesized
     - 436,144
   * - top-25
     - ubm_top, release 1.3, ``clk_a`` port buffered
     - e68adf8
     - GDS, SIGNOFF PASS (``make signoff-top SIGNOFF_RECORD=--record``, d547f84); a first sign-off at e68adf8 failed ``drc``, ``lvs``, ``levels`` on the partition's GDS merged again after its sign-off
     - +0.190 (sign-off)
     - 0
     - +0.026
     - 0
     - 0 router, pass deck
     - 16,532 synthesized
     - 435,723
   * - chan-16
     - ubm_chan, release 1.3, rebuilt from an empty build folder
     - a97283d
     - GDS, SIGNOFF PASS (``make signoff``, aa6dcda and 20c0e1f); ``6_final.odb`` byte for byte chan-15's
     - +0.178 (sign-off)
     - 0
     - +0.034
     - 0
     - 0 router, pass deck
     - 43,626 synthesized
     - 667,110
   * - top-26
     - ubm_top, release 1.3, scheduler launches through a MAC reset
     - 238c187
     - GDS; sign-off fails ``slack``: hold -0.039 ns at fast, ``mac_data[25]`` to ``u_parser/word[25]``
     - +0.347 (sign-off)
     - 0
     - -0.039
     - 0
     - 0 router, pass deck
     - 16,612 synthesized
     - 438,690
   * - top-27
     - ubm_top, release 1.3, top-26 with the hold ECO at the fast corner
     - 20c0e1f
     - GDS; sign-off fails ``routing`` (Min_Area 7,910 on Metal2, 1,357 on Metal3, 678 on Metal4, two Metal2 spacing) and ``drc`` (one M2.b); hold and the rest pass. Not handed off
     - +0.349 (sign-off)
     - 0
     - +0.002
     - 0
     - 0 router, pass deck
     - 16,612 synthesized
     - 438,850
   * - top-28
     - ubm_top, release 1.3, route stage with hold rounds on extracted wires
     - 3ab7839
     - GDS; route stage's last extraction -0.012 ns hold (``u_parser/word[25]``); sign-off ``routing`` fails (Min_Area 7,919 on Metal2, 1,353 on Metal3, 670 on Metal4: the last extraction took the patches off); not signed off further
     - not signed off
     - 
     - -0.012 (flow, both corners)
     - 0
     - 0 router
     - 16,612 synthesized
     - 
   * - chan-17
     - ubm_chan, release 1.3, from an empty build folder in a clean clone
     - 3ab7839
     - GDS; ``6_final.odb`` byte for byte chan-16's
     - as chan-16
     - 0
     - as chan-16
     - 0
     - 0 router
     - 43,626 synthesized
     - 667,110
   * - top-29
     - ubm_top, release 1.3, hold round with the repair ahead of the delay cells, in the clean clone
     - 6127915
     - route stage; the delay-cell step placed no cell, and the final database had no hold buffer on ``mac_data[25]``. Its sign-off did not finish: the machine was replaced and the build folder lost
     - not signed off
     - 
     - 
     - 
     - 
     - 16,612 synthesized
     - 
   * - top-30
     - ubm_top, release 1.3, hold round with the delay cells ahead of the repair
     - 96a7bc7
     - route stage; the hold round put delay cells at the register pins short of 0.1 ns (``u_parser/word[25]`` among them, from -0.039 ns) and touched 636 nets. Stopped in the round's routing when the machine was replaced; rebuilt as top-31
     - not finished
     - 
     - 
     - 
     - 
     - 16,612 synthesized
     - 
   * - chan-18
     - ubm_chan, release 1.3, ``make signoff`` from an empty build folder
     - f885458
     - GDS, SIGNOFF PASS, 29 checks; ``6_final.odb`` byte for byte chan-16's
     - +0.178 (sign-off)
     - 0
     - +0.034
     - 0
     - 0 router, pass deck
     - 43,626 synthesized
     - 667,110
   * - top-31
     - ubm_top, release 1.3, same ``make signoff`` (route stage of 96a7bc7)
     - f885458; sign-off entries ca6ccf0
     - GDS; 104 delay cells from the hold round. At f885458 sign-off failed ``slack`` (its pending hold row matched no miss) and ``crossings`` (the test clock mux, unlisted); at ca6ccf0, SIGNOFF PASS, 30 checks
     - +0.054 (sign-off, ``afe_gain[4]``)
     - 0
     - +0.095
     - 0
     - 0 router, pass deck
     - 16,612 synthesized
     - 440,471
   * - chan-19
     - ubm_chan, release 1.3, ``make signoff`` in a clean clone from an empty build folder
     - ca6ccf0
     - GDS, SIGNOFF PASS, 29 checks; ``6_final.odb`` byte for byte chan-18's
     - +0.178 (sign-off)
     - 0
     - +0.034
     - 0
     - 0 router, pass deck
     - 43,626 synthesized
     - 667,110
   * - top-32
     - ubm_top, release 1.3, same run
     - ca6ccf0
     - GDS, SIGNOFF PASS, 30 checks; ``6_final.odb`` byte for byte top-31's; ``make signoff`` exit 0
     - +0.054 (sign-off)
     - 0
     - +0.095
     - 0
     - 0 router, pass deck
     - 16,612 synthesized
     - 440,471
   * - chan-20
     - ubm_chan, release 1.3, ``make final-top`` from an empty build folder on a new machine
     - 31de66d
     - GDS, SIGNOFF PASS, 30 checks; ``6_final.odb`` byte for byte chan-18's
     - +0.178 (sign-off)
     - 0
     - +0.034
     - 0
     - 0 router, pass deck
     - 43,626 synthesized
     - 667,110
   * - top-33
     - ubm_top, release 1.3, same build
     - 31de66d
     - GDS, SIGNOFF PASS, 31 checks; ``6_final.odb`` byte for byte top-31's
     - +0.054 (sign-off)
     - 0
     - +0.095
     - 0
     - 0 router, pass deck
     - 16,612 synthesized
     - 440,471
   * - chan-21
     - ubm_chan, release 1.3, ``make final-top`` from an empty build folder on a new machine
     - a5e058e
     - GDS; ``6_final.odb`` byte for byte chan-18's; the strict antenna deck fails it: 18 markers on four gates (217.2 and 200.8 against 200)
     - as chan-18
     - 0
     - as chan-18
     - 0
     - 0 router
     - 43,626 synthesized
     - 667,110
   * - top-34
     - ubm_top, release 1.3, same build
     - a5e058e
     - GDS; ``6_final.odb`` byte for byte top-31's; the strict antenna deck fails it: 292 markers on 60 gates, worst 800.9 against 200 (Metal3)
     - as top-31
     - 0
     - as top-31
     - 0
     - 0 router
     - 16,612 synthesized
     - 440,471
   * - chan-22
     - ubm_chan, release 1.4 flow with the edge diodes, from synthesis in a second build folder (the same stages as chan-21 up to the tree)
     - e1070be
     - GDS; 486 edge diodes; the strict antenna deck: 10 markers on one cell, ``u_queue0/place10649``, 200.0 against 200 (Metal3)
     - not signed off
     - 
     - 
     - 0
     - 0 router
     - 43,626 synthesized
     - 
   * - top-35
     - ubm_top, release 1.4 flow with the edge diodes only, on chan-22's views
     - e1070be
     - GDS; 782 edge diodes; superseded by top-36 before its strict deck ended
     - not signed off
     - 
     - 
     - 0
     - 0 router
     - 16,612 synthesized
     - 
   * - chan-23
     - ubm_chan, release 1.4, a copy of chan-22 with its detailed-route stage run again, now with the antenna margin round
     - 81c1113
     - GDS; 7 diodes from the margin round; strict antenna deck 0 markers; SIGNOFF PASS, 29 checks (``--record``)
     - +0.154 (sign-off)
     - 0
     - +0.024
     - 0
     - 0 router
     - 43,626 synthesized
     - 669,760
   * - top-36
     - ubm_top, release 1.4, ``make final-top`` on chan-23's views (from synthesis)
     - 81c1113
     - GDS; 782 edge diodes and 1 of the margin round; 60 delay cells from the hold round; strict antenna deck 0 markers, kit's deck 0; SIGNOFF PASS, 30 checks (``--record``)
     - +0.157 (sign-off)
     - 0
     - +0.047
     - 0
     - 0 router, pass deck
     - 16,612 synthesized
     - 444,953
   * - chan-24
     - ubm_chan, release 1.4, ``make signoff`` in a clean clone from an empty build folder
     - 0a33ef9
     - GDS; ``6_final.odb`` byte for byte chan-23's; strict antenna deck 0 markers; SIGNOFF PASS, 29 checks (``--record``)
     - +0.154 (sign-off)
     - 0
     - +0.024
     - 0
     - 0 router
     - 43,626 synthesized
     - 669,760
   * - top-37
     - ubm_top, release 1.4, same run
     - 0a33ef9
     - GDS; ``6_final.odb`` byte for byte top-36's; strict antenna deck 0 markers, kit's deck 0; SIGNOFF PASS, 30 checks (``--record``); ``make signoff`` exit 0
     - +0.157 (sign-off)
     - 0
     - +0.047
     - 0
     - 0 router, pass deck
     - 16,612 synthesized
     - 444,953
   * - chan2-1
     - ubm_chan, release 2.0
     - c7e94d4 (flow a4dbebf)
     - placement
     - +0.171 (``func_a``), +1.048 (``func_b``)
     - 0
     -
     -
     -
     - 46,790
     - 879,899
   * - top2-1
     - ubm_top, release 2.0
     - a4dbebf
     - placement
     - -1.254 (``func_a``), -0.377 (``func_b``)
     - -9.087
     -
     -
     -
     -
     -
   * - top2-2
     - ubm_top, release 2.0
     - 577b1df
     - placement
     - -0.603 (``func_a``), +0.274 (``func_b``)
     - -2.797
     -
     -
     -
     -
     -
   * - top2-3
     - ubm_top, release 2.0
     - 58c3eb7
     - placement
     - -0.009 (``func_a``), +0.869 (``func_b``)
     - -0.009
     -
     -
     -
     - 19,257
     -

chan-9 and top-18 are one ``make signoff`` from a clean clone into an
empty build folder, with the own checks and simulations after sign-off
(``runs/clean_signoff.txt``). They rebuilt chan-8 and top-17 exactly: the
netlists and DEF are equal byte for byte, the SPEF and GDS apart from their
dates.

chan-10, top-19 and eco-6 are ``make signoff`` from a clean clone of
adab677 into an empty build folder, which built release 1.0 in 75 minutes
and then ran the sign-off, release 1.1 and the own checks and simulations
three steps at a time (four in the second pass). The top's sign-off ran
beside the partition's and
read its half-written folder, so it failed ``levels``, ``lvs``, ``drc``
(2,048 off-grid Metal1 pin markers inside ``u_ch3``) and ``record`` (power
30.7 mW, the partitions missing), while the partition and the ECO passed.
Commit e932c34 makes both top-level sign-offs wait for the partition's, and
a second ``make signoff`` in the same clone, pulled to e932c34, found the
flow up to date (only the GDS merges ran again) and ran every step again
(``runs/clean_signoff_1_1.txt``). The rebuilt databases equal chan-8, top-17
and eco-5: netlists and DEF byte for byte.

chan-11, top-20 and eco-7 are ``make signoff`` from a clean clone of
47f21ee into an empty build folder, with the locked limits beside it. The
flow rebuilt release 1.0 equal to its fingerprint in 87 minutes, and two
faults of the makefile then spoilt the sign-off. The ECO's synthesis asked
for the partition's views, and the flow's finish step, which merges the
GDS again even when it is up to date, rewrote the partition's GDS while the
partition's sign-off and the ECO's GDS merge read it. The partition's
``drc`` and ``lvs`` found a truncated file, the ECO's ``drc`` found 2,048
off-grid Metal1 pins inside ``u_ch3``, and both top-level runs failed
``levels`` and ``lvs`` on the partition's failed sign-off. The top's
``drc`` was killed for memory while a second clean run was building beside
it. The 1.2 views' check also ran beside their writer, since ``make views
check-views`` inherits the step's jobs, and found two typical models not
yet written. The own checks passed, check-clocks among them on both
releases. d4f08fe leaves the partition's views out of the ECO's synthesis
in ``make signoff``, and 1637e54 makes check-views wait for views.

chan-12, top-21 and eco-8 are the release 1.2 run, ``make signoff`` from
a clean clone of d4f08fe into an empty build folder with the locked limits
beside it (``runs/clean_signoff_1_2.txt``). It took 2 hours 47 minutes, 89
of them for the flow, part of it beside the end of the first run. The
rebuilt release 1.0 matched its fingerprint, every level gave SIGNOFF PASS
with the lock compared, the own simulations and checks passed on both
releases, the kit's antenna deck found no marker in either GDS, and both
views checks passed, so the target exited 0 with nothing noted as missed.
The views race of the first run was still in d4f08fe. Here both checks
started after their views were written (the views' last files at 17:14:01
and 17:39:38, the checks' first logs 8 and 6 seconds later), so it did not
act. ``signoff run signoff/ubm_top_eco.toml --release`` in the same clone
gave SIGNOFF PASS, 32 checks (``runs/release_eco_signoff.txt``).

chan-18 and top-31 are ``make signoff SIGNOFF_RECORD=--record`` at f885458
into an empty build folder on a new machine, which ran to its end in 1 hour
38 minutes and failed on the top's sign-off alone (run record *Release
1.3*). chan-19 and top-32 are ``make signoff SIGNOFF_RECORD=--record`` at
ca6ccf0 in a clean clone with an empty build folder and the locked limits
beside it: exit 0 in 1 hour 45 minutes, every level signed off, every own
check and simulation passed, and both ``6_final.odb`` files equal to
chan-18's and top-31's byte for byte (``runs/clean_signoff_1_3.txt``).
chan-20 and top-33 are ``make final-top`` at 31de66d into an empty build
folder on the next machine, again equal to chan-18 and top-31 byte for
byte, and ``signoff run`` on each level passed (run record *Release 1.3*).

The records are *Partition size and the RRC span* (chan-1 and chan-2),
*Global-route overflow at the queue channel* (chan-3 and chan-4), *Paths
across the top's strip* (top-1 to top-5) and *Top clock tree on placed
partition views* (top-6, and the tree probes top-7a to top-7c), *First sign-off run of the partition*
(chan-5 to chan-7), *Routing and first sign-off runs of the top* (top-8 to top-12), *SRAM clock
pins and the scan clock's two pins* (chan-8), *Long nets at the top*,
*AFE output window*, *Hold across the hierarchy in shift* and *Clock skew
with the SRAM clock pins* (top-13 to top-17), *DRC with the kit's extra
rules* (chan-8 and top-17), *Fingerprint of release 1.0* (chan-8 and top-17), *Release 1.1 ECO*
(eco-1 to eco-5) and *Release 2.0 through placement* (chan2-1, top2-1 to
top2-3). The ECO
runs keep every cell of top-17, so their cell count and area are top-17's. chan-5 placed at +0.14 ns with 45,278 cells,
reached +0.015 ns after the tree and routed with no violation left after the
sixth iteration of detailed routing.

chan-21 to chan-24 and top-34 to top-37 are the runs of release 1.4's
antenna repair (run record *Release 1.4*). chan-24 and top-37 are ``make
signoff SIGNOFF_RECORD=--record`` at 0a33ef9 in a clean clone with an
empty build folder and the locked limits beside it
(``runs/clean_signoff_1_4.txt``).
