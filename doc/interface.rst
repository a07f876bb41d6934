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
     - room: bit 2c + q is high while queue q of channel c holds at most
       176 words (80 free). The 16 words beyond a full 64-word segment are
       kept for words of an earlier segment that are still in the top's
       registers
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
changes at most once per event, and two events on one channel less than four
``clk_mac`` cycles apart can show as one. Room is conservative. It may show
low for a few cycles after space was freed, never high without space. All of
``mac_status`` is 0 from the first ``clk_mac`` edge after either reset
asserts until both domains are out of reset and every crossing is clear. A
reset of either domain clears the drop and underrun toggles, so they restart
at 0.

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
     - per queue, high while at most 176 words are stored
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
     - load a descriptor, only while ``ctl_idle`` is high. Release 2.0:
       without ``ctl_discard`` only while ``ctl_free`` is high, with
       ``ctl_discard`` at any time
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
   * - ``ctl_last``
     - out
     - 1
     - core
     - release 2.0: one-clock pulse after the end E of each burst, whether
       it finished, was cut or was closed by a fault
   * - ``ctl_free``
     - out
     - 1
     - core
     - release 2.0: the partition can take a load without discard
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

Release 2.0 adds two outputs, both driven by registers. A load without
discard is accepted in the clock in which it is high while ``ctl_free`` is
high, and ``ctl_free`` falls in the next clock. A discard is accepted in any
clock. ``ctl_last`` is high for exactly one clock, ``LAST_DELAY`` clocks
after every end E, and never for a discard or for a burst cancelled at its
launch. ``ctl_free`` rises once the front end is back in IDLE and the
coefficient copy has read its last tap, early enough that the scheduler can
load at a tick edge from cycle max(E, t\ :sub:`L` + ``COPY_END``) +
``FREE_DELAY`` on. The specification's section *Release 2.0* defines E and
gives these constants. The scheduler takes the gap count e from
``ctl_last``, and ``ctl_idle`` keeps its 1.x meaning.

Transfer rules
--------------

MAC stream. A word moves at each ``clk_mac`` edge with ``mac_valid`` and
``mac_ready`` high. ``mac_ready`` is low from the first ``clk_mac`` edge
after either reset asserts, so no word is taken while either domain is in
reset, and it rises only after both domains are out of reset and every
crossing is clear. A packet cut by a reset is lost, so the MAC treats a
core reset like its own and resends from a packet boundary. While the
command FIFO is full, ``mac_ready`` is low for the words that go into it,
which are the grant word of a descriptor and the data words of a
configuration packet. Headers and payload words still pass. Payload words
never wait for queue space. The MAC sends a segment only to a queue whose
room bit is high, which leaves room for the whole segment.

Configuration port. ``cfg_ready`` is low in the clocks in which burst
control reads ``u_cfgram`` (profile and coefficient reads at a load, and
preamble reads during a burst), so a write waits and burst control keeps a
fixed schedule. In release 2.0 a load reads no coefficients, and
``cfg_ready`` is also low from the start, as the partition sees it, until
the coefficient copy has read its last tap, and in the clock of a
discard's profile read.

Latencies that a testbench can rely on are bounded as follows. A count
of core clocks from a ``clk_mac`` edge is in whole core-clock periods.

.. list-table:: Latencies
   :header-rows: 1

   * - From
     - To
     - Bound
   * - ``clk_mac`` edge that takes the data word of a transmit gain
       write, with the command FIFO empty ahead of it
     - the new code on ``afe_gain``
     - 8 to 13 core clocks
   * - ``clk_mac`` edge that takes the grant word of a descriptor, with
       the command FIFO empty ahead of it and room in its scheduler
     - the descriptor held in its scheduler, and, with no other
       descriptor there, the first edge from which a tick edge can
       evaluate it. A later timing-advance write for the channel can
       postpone that edge
     - 6 to 7 core clocks, and 10 to 11
   * - A drop or an underrun, while no reset holds ``mac_status`` at 0
     - its toggle on ``mac_status``
     - 3 to 6 ``clk_mac`` cycles
   * - Core-clock edge at which the rate logic switches the clock (the
       tick edge that releases a rate change)
     - the new mode on ``mac_status[17]``
     - 6 to 8 ``clk_mac`` cycles
   * - Release of ``rst_core_n`` or ``rst_mac_n``, whichever is later
     - ``mac_ready`` high
     - 10 to 12 ``clk_mac`` cycles after the core reset's release and 5
       to 6 after the MAC reset's, whichever comes later. The core's part
       is 7 to 12 where the core clock stopped as the reset asserted (at
       power-up, or with ``clk_b`` stopped in the reset)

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
     - waits in the scheduler (four per channel, counting a loaded burst
       until its launch, and the command FIFO holds the rest), and is
       evaluated at the first tick edge after the channel is idle
   * - Segment to a queue that a burst is sending from
     - the ring refills behind the read pointer, and the burst reads only
       words whose write pointer has crossed
   * - Segment to a queue without room
     - words that find all 256 places of the queue taken are dropped (a MAC
       fault), and the stored words and later bursts are not affected
   * - Rate request during a burst
     - no new descriptor is loaded, the switch is made once every channel
       is idle, and descriptors are evaluated again once the new rate runs
   * - Driver fault during a burst
     - every open window ramps down, ``afe_en`` falls when the last has
       closed, and grants evaluated during the fault are dropped
   * - Driver warning (release 1.1) at a grant's evaluation
     - the grant is dropped and reported if the warning sampled at its
       evaluation edge is 1, as the fault sample of that edge would drop
       it. Loaded bursts and open windows are not affected, and a warning
       with a fault acts as the fault
   * - Reset of one domain alone
     - every crossing is emptied on both sides, ``mac_ready`` is low from
       the first ``clk_mac`` edge after the reset asserts until both sides
       are clear, and bursts on air stop (core reset) or are cut as
       underruns (MAC reset), see the specification
   * - Gain write during a burst
     - takes effect in the next sample that passes the gain stage, and
       ``afe_gain`` changes with the first ``afe_dac`` word at the new gain

The table above holds for release 1.3, and for release 2.0 except
where the table below gives another outcome. The table below also adds the
cases that two bursts in one channel bring.

.. list-table:: Release 2.0
   :header-rows: 1

   * - Case
     - Outcome
   * - Descriptor for a channel whose front end is busy
     - evaluated at every tick edge. While ``ctl_free`` is low it is dropped
       and reported only by the 1.x rules or by the gap rule (with e = 0
       until the front end's burst has ended), and otherwise waits for the
       next tick edge
   * - Grant closer than g\ :sub:`min` to the burst before it
     - dropped and reported at its evaluation by the gap rule, its words
       skipped. The burst before it is not affected
   * - Launch and evaluation on one channel at one tick edge
     - the next descriptor waits for the following tick edge, since the
       loaded burst leaves the head only at its launch
   * - Evaluations of several channels at one tick edge
     - each channel's scheduler evaluates its own head, and each partition
       gets at most one load or discard per tick edge. The channels are
       independent, and their copies run at the same time, each from its
       own ``u_cfgram``
   * - Discard while a burst on the same queue is loaded or being sent by
       the front end
     - the discard's word count waits and is added to the skip count when
       that burst stops, after the burst's own remaining words. Several
       such counts add up. Each burst sends exactly its own payload
   * - Discard on the other queue, or with no burst of its queue in the
       front end
     - skipped at once, ahead of any later read
   * - Discard's profile read and the coefficient copy in the same clock
     - the profile read goes first and the copy pauses for it
   * - Write to a coefficient set after the load of a burst that uses it,
       before its launch
     - the burst uses the new values (1.x: the values read at its load)
   * - Coefficient write that reaches the partition during a copy
     - waits for ``cfg_ready``, lands after the copy and applies to later
       launches
   * - Write to a profile or carrier word after a load
     - as in 1.x, the loaded burst keeps the values read at its load
   * - Driver fault with two bursts in a channel
     - every launched window gets the abort limit from the first fault edge
       after its own launch. The open window ramps down, and the later one
       opens under what is left of the limit or closes with no sample, its
       remaining words skipped. A loaded burst is dropped and reported when its
       launch edge falls within the fault, and sent when the fault has
       ended by then
   * - Driver warning while a burst is on air
     - as in release 1.1, only evaluations are rejected. The dropped
       grants' words are skipped behind the burst on air
   * - MAC reset with a burst loaded
     - the loaded burst launches at its time, sends its preamble and is cut
       at its first payload symbol as an underrun, with no payload word on
       air. A burst in its payload is cut at its next payload symbol, a
       window whose burst has ended runs to its end, and deferred counts
       are cleared
   * - Underrun in a burst with the next descriptor waiting
     - the burst is cut as in 1.x, and its end is the slot of the cut
       symbol. The next grant is evaluated against that end, so one that was
       g\ :sub:`min` or more after the burst's planned last symbol is sent
       with its own window
