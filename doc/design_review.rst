Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and read only the requirements and the plan. Each finding came with a
worked failing case. A second reading of the plan later added the cases
S1 to S5. The table gives each case, its severity, the fix that the
specification now carries, and the test or run that covers it. A test
named ``test=...`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After ``rst_core_n`` the clock muxes' enable flops wait for a
       synchronizer on ``clk_core``, which those flops stop, so the core
       domain never leaves reset.
     - fatal
     - Each mux flop has a reset synchronizer of its own on its own input
       clock.
     - ``test=reset_core`` passes on the RTL; ``sim-aba`` powers up with
       ``rate_sel`` at A and at B and passes on the routed netlists of
       run top-17 (with chan-8)
   * - R2
     - A reset of one domain alone lets the other side read a jumping Gray
       pointer and pop stale descriptors, and ``mac_ready`` stays high.
     - serious
     - Either reset clears both sides of every crossing and ``mac_ready``,
       each side on its own clock edges.
     - ``test=reset_core``, ``test=reset_mac``
   * - R3
     - A launch due just after a rate switch starts across the switch with
       an advance converted in the old clock.
     - serious
     - The switch is released only with every channel idle and nothing
       loaded, descriptors are evaluated only once the new rate runs, and
       every conversion uses the mode flag.
     - ``test=rate_change`` passes; ``sim-aba`` passes on the routed
       netlists of run top-17, bursts exact against the model, narrowest
       ``clk_core`` pulse 3.617 ns (cells without delay, Q after 0.1 ns)
   * - R4
     - A descriptor that arrives after its launch time is kept and blocks
       the channel until the timestamp wraps, or leaves late.
     - serious
     - Drop and report a grant with R below 32 clocks or D of 2\ :sup:`20`
       ticks or more, compared modulo 2\ :sup:`32`.
     - ``test=late_grants``
   * - R5
     - Scan cannot control the clock muxes' inverted-clock flops, and a
       shifted 0 stops the core tree.
     - serious
     - The mux flops and their reset synchronizers stay off the chains,
       and test entry resets with ``test_mode`` high.
     - ``sim-scan`` shifts all 20 chains on the routed netlists of run
       top-17, and its chain check was seen failing on a mux flop spliced
       into a chain
   * - R6
     - A fractional advance applied as a delay after a whole-clock advance
       leaves the burst up to two clocks late.
     - serious
     - Launch at the first edge with R below 64 and delay by mu = R, so
       the start is ceil(TA) early and the fraction a delay.
     - ``test=ta_sweep``
   * - R7
     - A 380-word frame against a 256-word queue blocks the single stream
       and the other channels underrun.
     - serious
     - Queues are rings refilled on air, segments are at most 64 words and
       ``mac_status`` shows room per queue.
     - ``test=workload``
   * - R8
     - The AFE input window for register arrivals from 4.0 to 5.1 ns needs
       1.0 ns of path at the fast corner and allows 1.5 ns at the slow one.
     - fatal
     - The top's mean core register arrival is kept within 4.0 to 4.3 ns,
       which gives the locked windows.
     - ``check-clocks`` holds the band and was seen failing outside it:
       4.144 ns in ``func_a`` and 4.236 ns in ``func_b`` on the routed top
       (run top-17); sign-off timing on ``afe_*`` in both modes at every
       corner, see the top's sign-off record
   * - R9
     - Case analysis on a mux's select port does not pass its synchronizer
       flops, so every clock stays on the core tree.
     - minor
     - Case analysis on the gating cells' enable pins, each with a comment.
     - ``signoff run --early`` in CI
   * - R10
     - A lockup latch only from the MAC tree to the core tree leaves a hold
       risk in the other direction.
     - minor
     - A lockup latch at every change of tree in either direction.
     - ``sim-scan`` passes; hold in ``shift`` is met in the partition's
       sign-off (run chan-7, SIGNOFF PASS)
   * - S1
     - Power-up with ``test_mode`` low and ``clk_scan`` stopped: the scan
       enable of ``u_clk_test`` is never cleared, so ``clk_core`` never
       starts.
     - fatal
     - The scan chain of ``u_clk_test`` is cleared asynchronously while
       ``test_mode`` is low and the functional chain while it is high.
     - ``test=scan_clock_stopped``
   * - S2
     - Payload of a dropped or cut burst stays in its queue and is sent in
       the next burst on that queue.
     - serious
     - A dropped burst is passed to the channel as a discard, and words of
       dropped, cut and aborted bursts are skipped as they arrive.
     - ``test=late_grants``, ``test=reset_mac``
   * - S3
     - After a rate change a burst leaves on a carrier scaled by the clock
       ratio.
     - serious
     - One carrier word per rate for each channel, chosen at load by the
       mode flag.
     - ``test=rate_change``, ``test=mode_b``
   * - S4
     - A reset of one domain changes the other domain's signals
       asynchronously, so a running state machine can see a torn value.
     - serious
     - Each domain takes the other's reset through its own synchronizer and
       uses it as a synchronous clear.
     - ``test=reset_core``, ``test=reset_mac``; crossings check in sign-off
   * - S5
     - Set-up of the next burst overwrites coefficients that the previous
       burst still uses.
     - serious
     - Coefficients are copied only while the channel is idle, after the
       previous window has closed, and the shortest supported gap is
       stated. A closer grant is dropped and reported.
     - ``test=config_during_burst``

The fix for S5 limits back-to-back bursts on one channel to a gap of
(S + 8) N + 49 clocks plus up to one tick, about 16 symbols at S = 6, between
the last symbol of one burst and the first of the next. A burst profile with a shorter guard
time therefore loses every second grant on that channel. This is listed as
an open weakness in the README. Release 2.0 brings the gap down to 8
symbols (section *Release 2.0 review*).

Closure items
-------------

The routed design raised five more items on its way to sign-off. Each
names the run that closes it and its run record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Failing case
     - Fix
     - Closed by
   * - C1
     - The top's long nets (scan ports, MAC bus, strip-wide controls)
       reached routing short of buffering: slew, capacitance and one setup
       miss after routing, and repair rounds on the routed wires did not
       converge (top-11, top-12).
     - Wire estimate set from extraction, repeaters past 1 mm at placement,
       antennas repaired at global route, one bounded post-route round,
       rows north of the partitions for the scan ports' buffers.
     - Capacitance, setup and fanout met in top-16; slew on the
       partitions' scan-out nets met in top-17, which sign-off passes
       (*Long nets at the top*)
   * - C2
     - The AFE outputs missed setup at slow and hold at fast on different
       registers (top-11).
     - Window derived in the specification, each register at its pin on one
       clock branch 0.2 ns after the core target.
     - top-16 and top-17: every AFE port met in all three modes at three
       corners (*AFE output window*)
   * - C3
     - The queue SRAMs' read clocks came after every register of their
       partition, past the skew limits (check-clocks, top-11).
     - SRAM clock pins moved up their delay chains to the registers' mean
       less 0.1 ns, gated subtrees balanced at the top.
     - chan-8 and check-clocks on top-17: 0.505 ns within a partition,
       0.600 ns across the block (*SRAM clock pins and the scan clock's
       two pins*)
   * - C4
     - Hold in shift across the hierarchy on the partitions' pointer
       crossings (check-flat-timing, top-11).
     - The partition's constraints carry the top's pin offset, and the
       top's test mux delays ``clk_scan`` as the rate mux delays the
       functional clocks.
     - check-flat-timing on top-16 and top-17 with chan-8 (*Hold across
       the hierarchy in shift*)
   * - C5
     - The repair round's incremental detailed route stalled (top-14,
       top-15).
     - The round routes every wire again from the updated guides.
     - top-16 and top-17 routed to GDS with no violation

All five fixes are in the flow that one ``make signoff`` ran from a clean
checkout (runs chan-9 and top-18). It rebuilt chan-8 and top-17 exactly,
and both levels passed sign-off with the own checks and simulations.

Release 1.1 review
------------------

The release 1.1 change (the driver warning, made as a metal-only ECO on the
routed top) was read against the requirements, the plan's section on
release 1.1 and the released project by a reviewer who had no part in it.
The function showed no fault, since the 1.0 scheduler already keeps the
reject term apart from the launch term of ``drop`` and from ``ctl_abort``.
Three faults were shown, and the plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The unread pin has no port buffer and no diode, and every spare
       cluster is at least 650 um of route from it. A wire to one spare
       flop's D input would have an antenna ratio of about 1,190 against
       200, and sign-off wants a buffer at each port that switches.
     - fatal
     - The pin drives a spare ``buf_4`` as its port buffer, and the
       spare inverters of the two nearest clusters join its net for gate
       area (sign-off counts inverters as port buffers, other gates as
       logic at the port). The ECO script checks antennas before fill.
     - Sign-off ``antenna`` and ``electrical`` on the ECO database (run
       eco-5). The kit's antenna deck runs in sign-off's ``drc``
       (*Release 1.1 ECO*)
   * - E2
     - The core-tree net nearest each spare cluster is a partition's trunk
       buffer, 2.3 ns ahead of the top registers' mean. A port register
       there misses sign-off's bound around the mean and input setup; a
       full leaf given a ninth sink breaks the fanout limit of 8.
     - serious
     - The warning register takes an ungated top-register leaf with at most
       seven sinks, within 0.3 ns of the mean in ``func_a`` and ``func_b``,
       and its reset from the synchronized core reset.
     - Sign-off ``clocks`` and ``slack`` on the ECO database in every mode
       at slow and fast, the input path of ``afe_drv_status[1]`` in the run
       record, and check-clocks on the ECO database (run eco-5)
   * - E3
     - ``[frozen]`` compares the ECO with a rebuild of 1.0 made by the
       installed tools, so a tool that moved or resized one cell would leave
       every check passing while the new metal no longer fits the released
       base layers.
     - serious
     - ``make signoff`` compares the rebuilt 1.0 partition and top with a
       committed fingerprint of release 1.0 before the ECO, and stops
       release 1.1 on a difference.
     - ``make check-fingerprint`` passes on chan-8 and top-17 and fails on a
       copy with one spare flop moved by one site (*Fingerprint of
       release 1.0*)

The slack of the ``fault`` paths into the far schedulers, on which the OR
was expected to add 0.3 to 0.6 ns at slow, was timed before and after the
change (*Release 1.1 ECO*).

Release 1.2 review
------------------

Release 1.1 and 1.0 left one listed miss of our clock check, the top's
mean core arrival in ``func_b`` at 4.343 ns against the band of 4.0 to
4.3 ns. The plan under review was a metal-only clock ECO that shortened
``clk_b``'s path into the rate mux. A reviewer who had no part in the
change read the requirements, the plan and the released records. The first
finding changed the plan: the band is read from the clock port pins first,
and the ECO is made only if ``func_b`` still misses from there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - check-clocks counted each latency from the clock's source, which
       includes the ``sg13g2_buf_4`` driving cell that the mode SDCs put
       on every input, clock ports too. The requirement counts the AFE's
       4.0 ns from our port pin, so a mask change would have been made for
       a measurement error. The same driver sat in the clock arcs of the
       top's Liberty models, where chip timing would count it twice.
     - serious
     - check-clocks takes each sink's latency less its clock port pin's
       arrival and prints both. The hand-off models are written with no
       driving cell on the clock ports and the driver's slew at the pin.
     - check-clocks on top-17 with chan-8 and on eco-5, and in the clean
       ``make signoff`` (top-21 with chan-12, eco-8): ``func_b`` 4.222 ns
       and ``func_a`` 4.160 ns from the pin, and a failure on a band of 4.3
       to 4.5 ns (*Clock figures from the port pins*). check-views on the 1.0 and 1.2 views, timed the
       same way (integration notes, *Views handed off*)
   * - F2
     - A swap of the like pins of the rate mux's output gate gives each
       clock the other's arc, moves ``func_a`` later by the arc difference
       and would take it to 4.28 to 4.30 ns from the source.
     - serious
     - The swap is ruled out, and any change to a cell that both legs
       share comes with ``func_a``'s figures before and after.
     - Not taken: ``func_b`` is inside the band from the pin, so no ECO
       was made
   * - F3
     - The router moves neighbouring wires, and the ``clk_b`` leg lies
       within 150 um of both trunk roots and the ``clk_mac`` leg. The
       latest MAC sink was 9 ps inside its 4.6 ns limit counted from the
       source. The draft also left ``clock_tree`` out of the kept items.
     - serious
     - The leg is routed with every other net held, ``clock_tree`` is kept
       with the leg's cells under ``except``, and ``func_a``, ``shift``,
       MAC insertion and the AFE figures are given before and after.
     - Not taken, as F2. From the pin the latest MAC sink is 4.556 ns
   * - F4
     - The fallback (one cell changed) could not pass a table that keeps
       base layers and placement with goals of no changed cell.
     - serious
     - The fallback gets a table of its own, stated in the release notes.
     - Not taken, as F2
   * - F5
     - ``make signoff`` took its exit status from steps that did not name
       the release, and one pending row could not list one release's miss
       and describe another's.
     - serious
     - ``make signoff`` signs off every level it builds, runs the own
       checks and simulations on each release, notes each miss as
       RELEASE/CHECK and fails on any that ``signoff/pending`` does not
       list under that key.
     - One ``make signoff`` from a clean clone with an empty build folder
       and the locked limits beside it (runs chan-12, top-21, eco-8;
       ``runs/clean_signoff_1_2.txt``)

The reviewer also checked that the gap between the modes is the same at
every sink's first, last and mean arrival, so it lies ahead of the tree,
and that the rate mux's ``clk_b`` enable chain and gate hang on the same
net with about 4 ns of gating setup. Our reading of the two legs, stage by
stage, is in the integration notes (*Clock relations*).

Release 2.0 review
------------------

The plan of release 2.0, the specification's section *Release 2.0* in its
first form, was read before any 2.0 design work by a reviewer who had no
part in it, together with the requirements, the rest of the specification,
the integration notes and the 1.x RTL of burst control, queue read, DSP
stages, configuration and scheduler. The reviewer hunted faults in ordinary
operation, at limits, errors and mode changes, and against the budgets, and
showed six. The specification now carries each fix. Unless a row says
otherwise, a case runs in mode A at S = 6 (N = 27) with g = 8, A being the
earlier burst on a channel and B the later one. The cases named are those of
the release 2.0 testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The scheduler cannot apply the g\ :sub:`min` drop, since the
       preamble length P (0 to 768 symbols) is in the profile word in
       ``u_cfgram`` and the top holds only the payload count. With
       P\ :sub:`A` = 768, a top that assumes P = 0 loads B at g = 2 and the
       windows overlap by 81 samples, and one that assumes 768 drops every
       g = 8 pair with a short preamble.
     - serious
     - The partition pulses ``ctl_last`` after each end E, a cut or abort
       end included, and raises ``ctl_free`` only after it and after the
       copy. The scheduler counts e = t\ :sub:`E` - E from ``ctl_last`` and
       drops a grant with R + 64 e < 64 T, T = 9N - 6.
     - ``g1_end_strobe``: P\ :sub:`A` of 0 and 768 with B at g = 7 and 8,
       both modes, and once with A cut by an underrun (drop, then send)
   * - G2
     - A dropped later burst corrupts the earlier one's payload, since the
       skip count acts ahead of any read and 1.x sends a discard only to an
       idle channel. A on queue 0 (64-QAM, 188 words) is on air when the
       warning rises, and B (queue 1) and C (queue 0, 38 words) are dropped
       at the next two tick edges. C's 38 skips take A's words 3 to 40, A
       sends C's words at its end, and the count balances, so nothing is
       reported.
     - serious
     - A discard is accepted at any time through its own path. Its count
       waits in a deferred register of its queue while a burst on that
       queue holds the front end, and is added to the skip count when that
       burst stops, after the burst's own remaining words.
     - ``g2_skips``: A on air on queue 0, later bursts on both queues
       dropped by warning, past grant and the gap rule at A's first, middle
       and last word, A exact with no underrun, and the next queue-0 burst
       sending its own words. Also ``warning_pair``
   * - G3
     - A fault misses a burst that is launched but has not reached the ramp
       register, which for 231 clocks after its launch is neither the open
       window nor the loaded burst. A fault from t\ :sub:`LB` + 40 to
       t\ :sub:`LB` + 140 closes A and leaves B to go on air in full. One
       lasting past t\ :sub:`LB` + 231 opens B under a fresh limit and sends
       64 samples at weights up to 124/256 with ``afe_en`` high during the
       fault.
     - serious
     - The abort limit starts at the fault edge in every launched window. B
       keeps a limit counter of its own until its ramp restart takes it
       over. A burst whose limit runs out before its first sample never
       opens, its front end stops at the abort end, and its words are
       skipped.
     - ``g3_fault_sweep_a`` and ``_b``: fault start from t\ :sub:`LB` - 20 to
       t\ :sub:`LB` + 240 in steps of 10 clocks, lengths 50 and 300 clocks,
       both modes, against the model
   * - G4
     - The added logic does not fit the 1.x outline at the required
       utilization. 1.x places the partition at 54.6% against 52% with a
       tolerance of 3 points, and the 0.4 points left are 6,600 um2, about
       137 flops with no logic, so the first plan's 55 to 56% fails the
       requirement and the project's size check.
     - serious
     - The floorplan script derives the 2.0 partition outline at 52% of
       2.0's own synthesized cells, the top follows, and the die-area goals
       of the locked limits move to the 2.0 outlines at its RTL freeze. They
       stand as pending for 2.0 until then.
     - check-sizes on the placed 2.0 partition and top, and both
       ``die_area_um2`` goals at 2.0's sign-off
   * - G5
     - The plan aborted a loaded burst when a fault started, while the 1.x
       model and RTL drop it only when its launch edge falls within the
       fault. With a 100-clock fault 5,000 clocks before B's launch, 1.x
       sends B, so the 1.x specification disagreed with its own model.
     - minor
     - One rule, the model's, in the specification (corrected for 1.x as
       well) and in the 2.0 model.
     - ``g5_loaded_fault``: faults ending one clock before, at and one clock
       after B's launch edge
   * - G6
     - g\ :sub:`min` = S - 1 is not safe. A timing advance raised by half a
       clock between A and B launches B one clock earlier, and at g = 5 B's
       first sample then shares a clock with A's last.
     - minor
     - g\ :sub:`min` is at least S, and is 8 at S = 6.
     - ``pairs``: timing-advance steps of +0.5 and -0.5 clock at g = 7 and 8

The target itself is covered by ``back_to_back`` (g = 7, 8, 9 and 16 in
both modes), ``chains`` (four or more bursts at g\ :sub:`min` with P = 0 and
768, the shortest payloads, both queues) and ``pairs`` (bursts that differ
in modulation, differential encoding, preamble, coefficient set with a
write between the two loads, timing advance, gain and carrier word). Ends
and errors with two bursts in a channel are covered by ``underrun_pair``,
``warning_pair`` and ``reset_mac_pair``. The workload run prints
``FIGURE min_gap_symbols``.

Every case named here passes in the 2.0 bench (``signoff run --only bench``
on both 2.0 configurations at 58c3eb7, 18 of 18 items), and check-sizes
passes on the placed 2.0 partition and top (runs chan2-1 and top2-3). The
die-area goals of G4 wait for 2.0's sign-off, and ``reset_mac_pair`` fails
on the 1.x RTL as expected (``make sim-reset-mac-1x``).

The reviewer also checked these points and found them to hold. At g = 8 the
two bursts' pre-equalizer work does not meet, since B's first
multiply-accumulate comes after A's last, so mode B needs no spare clock.
The coefficient copy has g N + 1 = 193 clocks in mode B for its 24 reads. In
a chain of one-symbol bursts each evaluation still comes at least 60 clocks
(mode B) or 70 (mode A) before its launch. The fixed latency, the 10
registers from the ramp register to ``afe_dac`` and the rate switch's wait
on ``ctl_idle`` are unchanged. The reviewer did not read the unpack, mapper,
parser, dispatch, rate or summer units, the testbench or the constraints.
