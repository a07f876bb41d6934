Verification
============

Vashkari-UBM is verified against the bit-exact reference model
(``model/ubm_model.py``). The top-level testbench ``tb/ubm_tb.sv`` was
written from the specification and the interface description, not from the
RTL. It reads cases that ``tests/make_cases.py`` generates from the model
into ``tests/cases/`` and compares every ``afe_dac``, ``afe_gain`` and
``afe_en`` sample of each phase with the model. The same bench tests the
partitions where they stand, as ``dut.u_ch0`` to ``dut.u_ch3``.

Runs of the testbench
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=workload``
     - Mode A, all four channels on air at once in 64-QAM, bursts longer
       than a queue, so the rings refill on air. Prints
       ``FIGURE samples_per_kclk`` and ``FIGURE clocks_per_symbol``.
   * - ``test=mode_b``
     - The same kind of traffic in mode B with the mode-B carrier words.
   * - ``test=modulations``
     - QPSK to 64-QAM with and without differential encoding, and the
       longest preamble of 768 symbols.
   * - ``test=ta_sweep``
     - Timing-advance fractions of 0, 0.25, 0.5 and 0.75 clock and an odd
       tick count in mode A, first-peak timing and samples exact.
   * - ``test=late_grants``
     - Descriptors evaluated just below and just above the drop limit, a
       grant in the past, a grant just after a timestamp wrap, and skipping
       of the dropped bursts' payload.
   * - ``test=reset_core``
     - ``rst_core_n`` alone in mid-traffic, then a burst sent at the first
       cycle that ``mac_ready`` allows.
   * - ``test=reset_mac``
     - ``rst_mac_n`` alone in mid-traffic: the burst on air ramps down as an
       underrun, and the next burst is exact.
   * - ``test=rate_change``
     - A rate request during a burst in mode A, bursts in mode B, then back
       to A, each exact with its own N and carrier word.
   * - ``test=gain_step``
     - Transmit-gain steps during bursts (``afe_gain`` changes with the first
       word at the new gain), and one burst on all four channels at once
       with its first peak at the same edge on each.
   * - ``test=fault``
     - A driver fault during bursts: the ramp-down, ``afe_en``, grants
       dropped during the fault, ``mac_status[16]``.
   * - ``test=config_during_burst``
     - Configuration writes during a burst leave it unchanged, and two
       bursts on one channel at the shortest supported gap with different
       coefficient sets are both exact.
   * - ``test=scan_clock_stopped``
     - Power-up and bursts with ``clk_scan`` never running and
       ``test_mode`` low.

Where the model can't know the exact cycle, as for a reset in mid-traffic
or the point of an underrun, the bench checks the stated properties
instead. In mode A, R at a tick edge takes only some values, so
``late_grants`` uses R = 1981 and 2045 (dropped) and 2049 and 2113 (kept)
around the limit of 2048.

Own simulations
---------------

Four checks that the sign-off command doesn't make run in Icarus from
``sim/sim.mk``, each on the RTL or on a netlist (``NETLIST=``).

.. list-table::
   :header-rows: 1

   * - Target
     - What it shows
   * - ``sim-xcheck``
     - Four-state run: no control output of the top or the partitions is
       X or Z after reset, over one burst.
   * - ``sim-aba``
     - Mode A to B to A and B to A between bursts, with no ``clk_core``
       pulse under 3.25 ns, the bursts bit-exact, a launch due one clock
       after a tick edge at which a rate request waits, and power-up with
       ``rate_sel`` at A and at B.
   * - ``sim-latency``
     - The latency from each channel's ramp register to ``afe_dac`` is equal
       on all channels and at most 11 clocks, and each gain step leaves with
       the first sample at the new power.
   * - ``sim-scan``
     - Every chain is traced and shifted from ``scan_in`` to ``scan_out``
       after the test entry sequence, no clock-mux flop or mux reset
       synchronizer is on a chain, and no chain ends on a synchronizer's
       first stage.

Each was seen to fail once on a broken copy: a removed reset (xcheck), a
rate release that ignores the idle channels and a mux without its
cross-lock (aba), an extra register on one channel and ``afe_gain`` one
stage early (latency), and a mux flop spliced into a chain (scan). The kit's
flop models change Q in the same time step as their clock, so the netlist
runs give Q a delay of 50 ps in a build copy of the cell models. All runs
are zero-delay, so the pulse check sees the logic, not real cell delays.

Mutants
-------

Four mutants of the top-level draw survive. No input sequence at the top
ports shows any of them, for the reasons below, so they have no test of
their own.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``ubm_dsp_preeq``: the symbol line is never reset
     - The line is read only through its valid bits, which are reset and
       cleared at every burst start, and the operand register loads zero
       wherever the valid bit is low.
   * - ``ubm_top_rate``: ``mode == rate_select`` stuck at 1 in the release
     - The term matters only when a tick edge comes before the mode flag
       has followed the previous release. The flag follows within four core
       edges, and ticks are at least ten edges apart even across the switch.
   * - ``ubm_chan``: ``q_valid_in`` is never reset
     - The input register is loaded at every ``clk_mac`` edge, and a MAC
       reset holds the queue's write side in reset for the two edges at
       which it reloads the parser's 0.
   * - ``ubm_chan_burst``: ``~symbol_cut`` stuck at 1 in ``advance``
     - A cut always ends the burst, and everything the extra advance moves
       is reloaded or cleared at the next load before it is read again.

These reasons rest on reading the RTL and on targeted simulations of the
mutants (31 case variants), not on a proof.

Later draws, after the transport registers were added to the top, left
survivors that have no answer yet. Both levels still pass their bars (top
26 of 30 and 19 of 20, partition 26 of 30 and 15 of 20 in the same run), but
each of these still needs a better test or a written reason:

- top: bit 2 of the count of ``ubm_top_cfg_buffer`` stuck at 1. The buffer
  then replays its four entries to the partition, and the bench writes no
  address twice with different values inside four writes, so the replays
  are not seen.
- partition: ``finished`` stuck at 0 in ``ubm_dsp_ramp``; ``used[1]`` stuck
  at 0 in the room compare of ``ubm_chan_queue_write``; ``rd_pending``
  stuck at 1 in ``ubm_sram_2p``; bit 4 of ``coef_index`` stuck at 1 in the
  ring write decode of ``ubm_dsp_preeq``; ``partial_valid`` never reset in
  ``ubm_dsp_mixer`` and ``ubm_dsp_scale``; ``~need_next | next_valid`` stuck
  at 1 in ``ubm_chan_unpack``; ``plan_profile`` stuck at 0 in the read plan
  of ``ubm_chan_burst``; ``synced`` never reset in ``ubm_reset_sync``.

What is not verified
--------------------

- A timestamp that steps by anything but one tick. The scheduler then
  needs a few clocks to recompute R, and a launch that falls in them leaves
  late.
- A loaded burst when ``rst_mac_n`` alone is asserted: it is launched,
  sends its preamble and is cut at its first payload symbol.
- Writes to the channel gain or the preamble store during a burst, whose
  outcome the interface description leaves to the MAC.
- ``test_mode`` in the top-level bench. Scan is covered by ``sim-scan`` on
  the stitched netlist.
