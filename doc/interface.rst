Vashkari-UBM interface
======================

This page gives every port of both levels, the transfer rules, and what
happens where two requests meet on one address or resource. Formats,
arithmetic and the burst timing are in the specification.

Top-level ports (``ubm_top``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_a``
     - in
     - 1
     -
     - 138.24 MHz, mode A
   * - ``clk_b``
     - in
     - 1
     -
     - 122.88 MHz, mode B
   * - ``clk_mac``
     - in
     - 1
     -
     - 100 MHz MAC clock
   * - ``clk_scan``
     - in
     - 1
     -
     - 25 MHz scan clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rst_mac_n``
     - in
     - 1
     - async
     - MAC-domain reset, active low
   * - ``rate_sel``
     - in
     - 1
     - async
     - requested rate, 0 = mode A, 1 = mode B
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``clk_scan``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``clk_scan``
     - scan chain outputs
   * - ``mac_data``
     - in
     - 32
     - ``clk_mac``
     - stream word
   * - ``mac_valid``
     - in
     - 1
     - ``clk_mac``
     - word valid
   * - ``mac_last``
     - in
     - 1
     - ``clk_mac``
     - last word of a packet
   * - ``mac_ready``
     - out
     - 1
     - ``clk_mac``
     - the word is taken when ``mac_valid`` and ``mac_ready`` are high at an edge
   * - ``mac_status``
     - out
     - 18
     - ``clk_mac``
     - status, see below
   * - ``afe_dac``
     - out
     - 14
     - core
     - DAC word, two's complement
   * - ``afe_gain``
     - out
     - 6
     - core
     - line-driver gain code
   * - ``afe_en``
     - out
     - 1
     - core
     - transmitter enable
   * - ``afe_ts``
     - in
     - 32
     - core
     - DOCSIS timestamp, 10.24 MHz ticks
   * - ``afe_drv_status``
     - in
     - 2
     - core
     - [0] driver fault, [1] driver warning (release 1.1 rejects every grant evaluated while the
       sampled warning is 1; release 1.0 does not read it)

.. list-table:: ``mac_status``
   :header-rows: 1

   * - Bits
     - Meaning
   * - [7:0]
     - room: bit 2c + q is high when queue q of channel c can take a full
       64-word segment
   * - [11:8]
     - drop: bit 8 + c toggles when a grant of channel c is dropped
   * - [15:12]
     - underrun: bit 12 + c toggles when a burst of channel c is cut by an
       underrun
   * - [16]
     - driver fault, the level of ``afe_drv_status[0]``
   * - [17]
     - mode flag, 1 while mode B runs

All ``mac_status`` bits are synchronized into ``clk_mac``. A toggle bit
changes at most once per event, and two events on one channel less than
four ``clk_mac`` cycles apart can show as one. Room is conservative: it may
show low for a few cycles after space was freed, never high without space.
All of ``mac_status`` is 0 while either domain is in reset.

Partition ports (``ubm_chan``)
------------------------------

Every data output is driven by a register and every data input is captured
by a register before any logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock
   * - ``clk_mac``
     - in
     - 1
     -
     - MAC clock
   * - ``rst_core_n``, ``rst_mac_n``
     - in
     - 1 each
     - async
     - resets, as at the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static, ``clk_scan``
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - ``clk_scan``
     - scan chains 4c to 4c + 3
   * - ``q_valid``
     - in
     - 1
     - ``clk_mac``
     - payload word write
   * - ``q_queue``
     - in
     - 1
     - ``clk_mac``
     - queue 0 or 1
   * - ``q_data``
     - in
     - 32
     - ``clk_mac``
     - payload word
   * - ``q_room``
     - out
     - 2
     - ``clk_mac``
     - per queue, room for 64 words
   * - ``cfg_valid``
     - in
     - 1
     - core
     - configuration write
   * - ``cfg_addr``
     - in
     - 9
     - core
     - address, see the specification's address map
   * - ``cfg_data``
     - in
     - 32
     - core
     - data
   * - ``cfg_ready``
     - out
     - 1
     - core
     - the write is taken when ``cfg_valid`` and ``cfg_ready`` are high
   * - ``ctl_load``
     - in
     - 1
     - core
     - load a descriptor, only while ``ctl_idle`` is high
   * - ``ctl_discard``
     - in
     - 1
     - core
     - with ``ctl_load``: skip the burst's payload words and send nothing
   * - ``ctl_queue``
     - in
     - 1
     - core
     - with ``ctl_load``
   * - ``ctl_coef_set``
     - in
     - 1
     - core
     - with ``ctl_load``
   * - ``ctl_profile``
     - in
     - 3
     - core
     - with ``ctl_load``
   * - ``ctl_symbols``
     - in
     - 16
     - core
     - with ``ctl_load``, payload symbols K\ :sub:`p`
   * - ``ctl_mode``
     - in
     - 1
     - core
     - with ``ctl_load``, 1 = mode B (N = 24)
   * - ``ctl_start``
     - in
     - 1
     - core
     - launch, one clock, only after a load without discard
   * - ``ctl_mu``
     - in
     - 6
     - core
     - with ``ctl_start``, the delay in 1/64 of a clock
   * - ``ctl_abort``
     - in
     - 1
     - core
     - ramp down now, a level
   * - ``ctl_idle``
     - out
     - 1
     - core
     - no burst loaded and the last window has closed
   * - ``ctl_underrun``
     - out
     - 1
     - core
     - one-clock pulse when a burst is cut by an underrun
   * - ``tx_data``
     - out
     - 16
     - core
     - channel sample d(c), 0 outside a window
   * - ``tx_active``
     - out
     - 1
     - core
     - high while ``tx_data`` carries a window sample

Partition timing. ``ctl_load`` is accepted in the clock in which it is high
while ``ctl_idle`` is high, and ``ctl_idle`` falls in the next clock.
``ctl_start`` comes one clock after the scheduler's launch edge
t\ :sub:`L`, so the partition sees it at its input register one clock later
again. The latency figures of the specification are counted from
t\ :sub:`L`.

Transfer rules
--------------

MAC stream. A word moves at each ``clk_mac`` edge with ``mac_valid`` and
``mac_ready`` high. ``mac_ready`` is low while either domain is in reset
or being cleared, and while the command FIFO is full and the current word
would go to it. A core reset reaches the MAC domain through a synchronizer,
so ``mac_ready`` falls up to three ``clk_mac`` edges after ``rst_core_n``
is asserted, and a word taken in those edges is lost. The MAC treats a core
reset like its own and resends from a packet boundary. Payload words never wait for queue space: the MAC sends a
segment only to a queue whose room bit is high, and it has room for the
whole segment.

Configuration port. ``cfg_ready`` is low in the clocks in which burst
control reads ``u_cfgram`` (profile and coefficient reads at a load, and
preamble reads during a burst), so a write waits and burst control keeps a
fixed schedule.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration write and a burst-control read of ``u_cfgram`` in the
       same clock
     - the read wins and the write waits for ``cfg_ready``
   * - Write to a profile or coefficient set after a burst that uses it was
       loaded
     - the burst keeps the values read at its load, and the write applies
       to later loads
   * - Write to the preamble store while a burst sends from it
     - a word read before the write is sent old, and one read after it new.
       The order is free, so the MAC must not rewrite a preamble that a
       pending burst uses
   * - Configuration written after a descriptor, before that descriptor is
       loaded
     - the descriptor sees the new values, because configuration is applied
       when it leaves the command FIFO and descriptors wait in the scheduler
   * - Descriptor for a busy channel
     - waits in the scheduler (four per channel, the command FIFO holds the
       rest), and is evaluated at the first tick edge after the channel is
       idle
   * - Segment to a queue that a burst is sending from
     - the ring refills behind the read pointer, and the burst reads only
       words whose write pointer has crossed
   * - Segment to a queue without room
     - words that do not fit are dropped (a MAC fault)
   * - Rate request during a burst
     - no new descriptor is loaded, the switch is made once every channel
       is idle, and descriptors are evaluated again once the new rate runs
   * - Driver fault during a burst
     - every open window ramps down, ``afe_en`` falls when the last has
       closed, and grants evaluated during the fault are dropped
   * - Driver warning (release 1.1) at a grant's evaluation
     - the grant is dropped and reported if the warning sampled one clock
       before its evaluation edge is 1, exactly as the fault sample of that
       clock would drop it; loaded bursts and open windows are not affected,
       and a warning with a fault acts as the fault
   * - Reset of one domain alone
     - every crossing is emptied on both sides, ``mac_ready`` is low until
       both sides are clear, bursts on air stop (core reset) or ramp down as
       underruns (MAC reset), see the specification
   * - Gain write during a burst
     - takes effect in the next sample that passes the gain stage, and
       ``afe_gain`` changes with the first ``afe_dac`` word at the new gain
