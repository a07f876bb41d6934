Vashkari-UBM specification
==========================

Vashkari-UBM is the four-channel DOCSIS 3.0 upstream burst modulator of the
cable modem chip, built on IHP SG13G2. One 32-bit valid/ready stream from the
MAC carries burst payload and configuration. Four identical channel
partitions (``ubm_chan``) map, equalize, shape, resample, ramp, scale and
upconvert their bursts, and the top (``ubm_top``) sums them into one 14-bit
DAC word per clock. The block runs at 138.24 MHz in mode A (5-65 MHz plants)
and 122.88 MHz in mode B (5-42 MHz plants). Each channel sends 5.12 Msym/s,
one symbol every N clocks, with N = 27 in mode A and N = 24 in mode B.

This page is the specification that the RTL, the reference model
(``model/ubm_model.py``) and the testbench are written from. Port and
register details are in the *Vashkari-UBM interface* description.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
   * - Channel partition
     - ``ubm_chan``
     - ``u_ch0`` to ``u_ch3``, west to east
     - 18,500 placed instances
   * - Top
     - ``ubm_top``
     -
     - 11,000 instances of its own

The partition is hardened once and placed four times. Its RTL has no
parameter that the top overrides. The planned sizes are the requirement's
estimates. The RRC span S, the one size setting it allows, is set to 6, the
smallest value, and the partition still places 47,678 cells (run chan-7),
since its datapath makes 12 real products and a complex multiply-accumulate
in every clock. Section *Floorplan and sizes* gives the size by unit.

Data flow
---------

The MAC interface in the top (``clk_mac``) parses packets. Payload segments
go straight to the addressed partition's queue write port (``q_*``).
Descriptors and configuration words cross to the core domain in one command
FIFO, so that they keep the order in which the MAC sent them. On the core
side, configuration words are written into the partitions (``cfg_*``) or
into the top's own registers, and descriptors wait in the grant scheduler
until their channel is idle.

In each partition, burst control takes a descriptor, reads the burst
profile and copies the selected coefficient set into a register ring, then
waits for ``ctl_start``. On the start it sends the profile's preamble from
``u_cfgram`` and then the payload from the named queue, one symbol every N
clocks, through the mapper, the pre-equalizer and the RRC interpolator. The
resampler, ramp, scale and NCO mixer then produce one real sample per clock
on ``tx_data``. The top registers the four ``tx_data`` words, adds them,
applies the digital gain, rounds, clips and drives ``afe_dac``.

Packet formats
--------------

Every packet starts with a header word and ends with ``mac_last`` on its
final word. Bits [31:28] of the header give the type.

.. list-table:: Header words
   :header-rows: 1

   * - Type
     - [31:28]
     - Fields
     - Words that follow
   * - Descriptor
     - 1
     - [27:26] channel, [25] queue, [24] coefficient set, [23:21] profile,
       [15:0] payload symbol count K\ :sub:`p` (1 to 65535)
     - one: grant start G in timestamp ticks
   * - Payload segment
     - 2
     - [27:26] channel, [25] queue, [6:0] word count n (1 to 64)
     - n payload words
   * - Configuration
     - 3
     - [27:26] channel, [24] top register, [22:16] word count n (1 to 64),
       [8:0] start address
     - n data words, written to consecutive addresses

A header of any other type, or a count of 0, is ignored together with the
rest of its packet up to ``mac_last``. The MAC sends a packet only as a
whole, and starts a new packet with the first word after ``mac_ready``
rises from a reset.

Payload bits are taken from each word LSB first, and a symbol of b bits
takes the next b bits, crossing into the next word where needed. The last
word of a burst may have unused upper bits. A burst of K\ :sub:`p` symbols
at b bits per symbol uses ceil(K\ :sub:`p` b / 32) words of its queue.

Configuration address map
-------------------------

Each channel has a 9-bit address space. Addresses 0x000 to 0x0FF are the
words of ``u_cfgram``.

.. list-table:: ``u_cfgram`` map
   :header-rows: 1

   * - Address
     - Contents
   * - 0x00 to 0x17
     - coefficient set 0, tap k at 0x00 + k: [31:16] real, [15:0] imaginary,
       signed Q1.14
   * - 0x18 to 0x2F
     - coefficient set 1, tap k at 0x18 + k
   * - 0x30 to 0x37
     - profiles 0 to 7
   * - 0x38 to 0x3F
     - unused
   * - 0x40 to 0xFF
     - preamble store, 3072 QPSK symbols: symbol j in word 0x40 + j/16, bits
       [2(j mod 16) + 1 : 2(j mod 16)]

.. list-table:: Profile word
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - modulation: 0 QPSK, 1 8-QAM, 2 16-QAM, 3 32-QAM, 4 64-QAM (5 to 7 are
       taken as 64-QAM)
   * - [3]
     - differential encoding of the payload
   * - [13:4]
     - preamble length P in symbols (0 to 768; larger values are taken as 768)
   * - [25:14]
     - preamble offset in symbols within the store (0 to 3071; the preamble
       wraps from symbol 3071 to symbol 0)

The registers of a channel are 0x100 carrier word for mode A, 0x101 carrier
word for mode B, 0x102 channel gain ([11:0], 2048 = 1.0) and 0x103 timing
advance ([21:0], in 1/256 of a tick). The first three live in the partition
and the timing advance lives in the top's scheduler. Writes to other
addresses are ignored. The top's own register at top address 0 is the
transmit gain: [9:0] digital gain (256 = 1.0) and [21:16] the line-driver
gain code for ``afe_gain``.

All registers reset to 0. ``u_cfgram`` is not reset and keeps its contents
through both resets. Its contents are undefined at power-up, so the MAC
writes every profile, coefficient set and preamble that it uses.

Symbol stream
-------------

A burst of profile p has K = P + K\ :sub:`p` symbols: the P preamble symbols,
then the payload. Preamble symbols are QPSK, never differentially encoded,
and taken from the store starting at the profile's offset.

Each symbol value v of b bits (b = 2, 3, 4, 5, 6 for QPSK to 64-QAM) is
split into a quadrant q = v[1:0] and a point index r = v[b-1:2]. With
differential encoding the transmitted quadrant is (q\ :sub:`prev` + q) mod 4,
where q\ :sub:`prev` is the transmitted quadrant of the previous payload
symbol and starts at 0 for the first payload symbol. The point (a, c) in the
first quadrant comes from r, and the quadrant rotates it by quarter turns,
so the constellation is invariant under a quarter turn and differential
decoding needs no phase reference.

.. list-table:: First-quadrant points and scale
   :header-rows: 1

   * - Modulation
     - (a, c) from r
     - Scale s
   * - QPSK
     - (1, 1)
     - 512
   * - 8-QAM
     - r = 0: (1, 1); r = 1: (3, 1)
     - 296
   * - 16-QAM
     - (1 + 2 r[0], 1 + 2 r[1])
     - 229
   * - 32-QAM
     - r = 0 to 7: (1,1), (3,1), (1,3), (3,3), (5,1), (5,3), (1,5), (3,5)
     - 162
   * - 64-QAM
     - (1 + 2 r[1:0], 1 + 2 r[3:2])
     - 112

Quadrant 0 gives (a, c), 1 gives (-c, a), 2 gives (-a, -c) and 3 gives
(c, -a). The mapper's output is I = s times the first coordinate and Q = s
times the second, in signed 11 bits. The scales hold the mean symbol power
near 2 x 512\ :sup:`2` for every modulation. Symbols outside the burst
(index below 0 or at K and above) are zero.

Arithmetic
----------

All signals are two's complement. ``>>>`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat_w(x)`` limits x to the signed
range of w bits. ``round(x)`` is the nearest integer, with halves rounded
away from zero. Every stage below is exact and the reference model follows
it bit for bit.

Pre-equalizer. A 24-tap T-spaced complex FIR with its main tap at tap 7
(the eighth). For burst symbol n (0 to K-1),

  y[n] = sat_12( ( sum over k = 0..23 of c[k] x[n + 7 - k] ) >>> 14 )

for the real and imaginary parts, with complex products (c\ :sub:`re`
x\ :sub:`re` - c\ :sub:`im` x\ :sub:`im`, c\ :sub:`re` x\ :sub:`im` +
c\ :sub:`im` x\ :sub:`re`). The sum is exact before the shift. c is the
coefficient set named by the descriptor, as it was in ``u_cfgram`` at the
burst's load. A unit main tap (0x40000000 at tap 7, zeros elsewhere) passes
the symbols unchanged. The hardware makes one complex multiply-accumulate
per clock, 24 per symbol, so mode B has no idle clock.

RRC interpolator. A polyphase interpolator by N with span S symbols
(S = 6, set by ``RrcSpan`` in ``ubm_params``, even, 6 to 12 allowed) and
rolloff 0.25. Its output in window
sample c (c = 0, 1, ...), with m = c div N and phase p = c mod N, is

  r(c) = sat_13( ( sum over k = 0..S-1 of h_N[p + kN] y[m - k] ) >>> 11 )

for each of the real and imaginary parts. The table h_N has SN entries,
h_N[i] = round(2047 g(t\ :sub:`i`) / g(0)) with t\ :sub:`i` = (i - SN/2) / N
symbols and g the root-raised-cosine impulse response for rolloff 0.25.
The tables for both modes are generated by ``model/rrc_tables.py`` into
``rtl/chan/ubm_rrc_rom.sv``. The first symbol's peak lies at c = (S/2) N.

Resampler. With the burst's delay mu (0 to 63, in 1/64 of a clock),

  z(c) = r(c) + ( ( r(c-1) - r(c) ) mu ) >>> 6,   r(-1) = 0

which delays the burst by mu/64 of a clock by linear interpolation.

Ramp. The window of a burst has W = (K + S - 1) N samples, c = 0 to W-1.
The ramp weight is w(c) = min(256, 4c, 4(W - 1 - c)), and the ramp output
is e(c) = (z(c) w(c)) >>> 8 in signed 13 bits. The ramp output register
is the reference point for latency.

Scale. f(c) = sat_13( (e(c) G) >>> 11 ) with the channel gain G (12 bits,
2048 = 1.0), read when the sample passes.

NCO and mixer. The phase is phi(c) = c F mod 2\ :sup:`32`, restarting at 0
with every window, where F is the channel's carrier word for the burst's
mode (0x100 in mode A, 0x101 in mode B), read at the burst's load. The
carrier frequency is F f\ :sub:`clk` / 2\ :sup:`32`. With u = phi[31:22],
the quarter-wave table T[i] = round(2047 sin(2 pi (i + 0.5) / 1024)) for
i = 0 to 255 gives sin and cos of u (sin(u) = T[u] for u < 256, T[511 - u]
below 512, and the negatives for the second half; cos(u) = sin(u + 256)).
The channel sample is

  d(c) = sat_14( ( f\ :sub:`re`\ (c) cos(c) - f\ :sub:`im`\ (c) sin(c) ) >>> 11 )

and ``tx_data`` is d(c) sign-extended to 16 bits, and 0 outside a window.

Summer, gain and clip (top). With the four channel samples of one clock and
the digital gain D (10 bits, 256 = 1.0),

  afe_dac = sat_14( ( (d\ :sub:`0` + d\ :sub:`1` + d\ :sub:`2` + d\ :sub:`3`) D + 128 ) >>> 8 )

Quantization budget
-------------------

The reference model measures the MER that the fixed-point chain leaves
against a floating-point chain for 64-QAM, with a unit pre-equalizer and
with a typical equalizer, at S = 6, in both modes. The figures are printed by
``model/ubm_model.py --budget`` and recorded in the section *Measured
quantization budget* below. DOCSIS 3.0 asks for a transmit MER of at least
about 40 dB at the modulator, and the widths above were chosen to stay
above that with margin.

Measured quantization budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below were printed by ``python3 model/ubm_model.py --budget``.
It sends one burst of 600 random 64-QAM symbols through one channel at
S = 6, with mu = 21, a 30 MHz carrier, G = 2048 and D = 256. The burst goes
once through the bit-exact chain and once through the same chain in
floating point, which has the same nominal gains but no rounding,
saturation or table quantization. Both outputs pass an ideal receiver (mix
down, matched RRC filter, one sample per symbol), and the MER is taken over
symbols 24 to 575 after fitting one complex gain, as the carrier and gain
recovery of a receiver would. The typical pre-equalizer inverts an echo at
-20 dB one symbol late and one at -30 dB one symbol early.

.. list-table::
   :header-rows: 1

   * - Mode
     - Pre-equalizer
     - MER
     - MER without the gain fit
     - SNR of the ``afe_dac`` samples
     - Peak ``afe_dac``
   * - A
     - unit
     - 53.3 dB
     - 53.2 dB
     - 50.2 dB
     - 1361
   * - A
     - typical
     - 50.0 dB
     - 49.9 dB
     - 48.2 dB
     - 1444
   * - B
     - unit
     - 53.6 dB
     - 48.6 dB
     - 48.0 dB
     - 1333
   * - B
     - typical
     - 50.1 dB
     - 47.1 dB
     - 46.7 dB
     - 1451

The worst case leaves about 10 dB of margin over the 40 dB target, so the
widths stand. With the floating-point arithmetic kept and only the RRC and
sine tables quantized, the MER is 67 dB in mode A and 79 dB in mode B, so
nearly all of the error comes from the truncating shifts. The bias of half
an LSB that every ``>>>`` leaves is three quarters of its error power, and
the biases of successive stages add in phase. This is why the typical
pre-equalizer, whose products are no longer exact, costs about 3 dB against
the unit main tap. In mode B the 30 MHz carrier word is a multiple of
2\ :sup:`22`, so every phase falls exactly on a table point, and the half
step in T turns the constellation by pi/1024. A receiver takes this out,
which is why mode B loses 5 dB only without the gain fit.

Timing of a burst
-----------------

Timestamp. ``afe_ts`` is sampled at every core-clock edge. The tick boundary
of value G is the first edge at which the sampled timestamp equals G. The
timestamp unit keeps ts, the last sampled value, and fine, the number of
edges since ts last changed (0 at the edge where it changed, saturating at
255). In mode A a tick is 13.5 clocks, so the PHY alternates 13 and 14; in
mode B it is 12.

Timing advance. The channel's TA register holds the advance in 1/256 of a
tick. At evaluation it is converted with the mode flag into
TA\ :sub:`q` in 1/64 of a clock: floor(27 TA / 8) in mode A, 3 TA in mode B.

Remaining time. For a descriptor with grant start G, at an edge with
timestamp ts and fine count fine,

  D = (G - ts) mod 2\ :sup:`32`

  R = 64 (13.5 D - fine) - TA\ :sub:`q` - 64 L    (13.5 is 12 in mode B)

which is, in 1/64 of a clock, the time from this edge to the edge at which
the burst's ``ctl_start`` is due, with L the fixed latency below.

Evaluation and drop. The scheduler looks at the head descriptor of a
channel only at an edge where ts changes (fine = 0) while the channel is
idle. It drops the descriptor, and reports it on ``mac_status``, when D is
2\ :sup:`20` or more (the grant is past, or improbably far ahead) or
R < 64 x 32 (the launch would be less than the 32-clock set-up time away).
Otherwise it loads the descriptor into the channel, which reads the profile
and copies the coefficient set within 30 clocks. A dropped descriptor is
still passed to the channel as a discard, so that the channel skips the
burst's payload words in its queue.

Launch. A loaded burst launches at the first edge t\ :sub:`L` at which
R < 64. Its delay is mu = R at that edge, or 0 where R is negative. R falls
by 64 each clock, so the launch comes ceil of the advance early and the
fraction is a delay, never an advance. In mode A a tick change moves R by
96 after a 13-clock tick and by 32 after a 14-clock tick, because the PHY
rounds 13.5 clocks to whole clocks. The first R below 64 can then be as low
as -32, and the clamp leaves the peak at most half a clock late, which is
the resolution of the PHY's own tick edges.

Fixed latency. The channel's window sample c is in the ramp output register
after edge t\ :sub:`L` + 8N + 15 + c, and at ``afe_dac`` after edge
t\ :sub:`L` + 8N + 25 + c. The first symbol's peak, c = (S/2) N, therefore
reaches ``afe_dac`` after edge t\ :sub:`L` + L with

  L = (8 + S/2) N + 25

which is 322 clocks in mode A and 289 in mode B at S = 6. The 8N is the
pre-equalizer's look-ahead to its main tap (seven symbols) plus one symbol
for the multiply-accumulate. With the delay mu, the peak leaves exactly
TA before the tick boundary of G, to 1/64 of a clock.

Latency to the pins. From the ramp output register to ``afe_dac`` the path
has 10 registers on every channel: scale 2, mixer 2 (the second is
``tx_data``), two transport registers in the top, adder 1, gain 2 and clip 1.
The requirement allows 11. The second transport register is one of the two
stages that the plan kept for timing closure: the partitions lie up to
2.4 mm from the adder, and one clock could not hold both that wire and the
four-input add. Every channel has both registers, far or near. The line-driver code ``afe_gain`` follows the
same stages after the gain register, so a new code appears in the same
clock as the first ``afe_dac`` word computed with the new digital gain.

``afe_en`` is high in every clock in which ``afe_dac`` carries a window
sample of any channel, and low otherwise.

Channel occupancy. A channel is busy from its load until the last sample
of its window has been in the ramp register, and idle from the next edge.
A descriptor for a busy channel waits in the scheduler. The earlier burst's
last sample is in the ramp register after edge t\ :sub:`L` + (K + S + 7) N
+ 14, the next evaluation edge follows within one tick, and the later
launch must be at least 32 clocks after that. Between the last symbol of
one burst and the first symbol of the next there must therefore be at least
(S + 8) N + 47 clocks plus the wait for a tick edge, 15.7 to 16.3 symbols in
mode A and 16.0 to 16.5 in mode B at S = 6. A closer grant is dropped and
reported. Coefficients are copied only while the channel is idle, so a
later burst never changes the set that an earlier one is using.

End of a burst, fault and underrun
----------------------------------

A fault on ``afe_drv_status[0]`` is sampled at the pin. Every channel whose
window is open then ramps down: the sample that reaches the ramp register
four clocks after the sampling edge has weight min(w(c), 4 x 63) and each
following sample 4 less, and the window closes when the weight reaches 0.
While the fault stays, no descriptor is loaded or launched, and descriptors
whose evaluation falls in that time are dropped and reported. A burst that
is loaded but not yet launched when the fault starts is unloaded by
``ctl_abort``: the channel skips its payload words, returns to idle, and the
grant is reported as dropped.
``mac_status`` shows the fault as a level.

Release 1.1 also acts on the driver warning, ``afe_drv_status[1]``. It is
sampled at the pin by one core-clock register, which resets to 0 with the
core reset, exactly as the fault is, so a warning sample reaches the
schedulers at the same edge as a fault sample of the same clock would. While
the sampled warning is 1, every descriptor that a scheduler evaluates is
rejected as during a fault: it is dropped, reported on its channel's drop
toggle, and passed to the channel as a discard, so its payload words are
skipped in the queue. Unlike a fault, the warning leaves everything else
alone. A burst that is already loaded launches when due, an open window runs
to its end with the ordinary ramp, and ``afe_en``, ``afe_gain`` and the
``mac_status`` map do not change. A warning together with a fault acts as
the fault. In release 1.0 the warning is not read.

A payload symbol whose word has not crossed into the core domain when it is
needed is an underrun. The burst is then cut at that symbol, as if K had
ended there, and the window closes with the ordinary ramp. The underrun is
reported. Words of a dropped, cut or aborted burst are skipped in the queue
as they arrive, so each burst only ever sends its own payload.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Reaches
   * - ``clk_a``
     - 7.2338 ns
     - 0.2171 / 0.05 ns
     - core tree in ``func_a``
   * - ``clk_b``
     - 8.1380 ns
     - 0.2442 / 0.05 ns
     - core tree in ``func_b``
   * - ``clk_mac``
     - 10.0 ns
     - 0.30 / 0.05 ns
     - MAC tree in ``func_a`` and ``func_b``
   * - ``clk_scan``
     - 40.0 ns
     - 1.20 / 0.05 ns
     - both trees in ``shift``

The core tree starts at ``u_clk_rate``, a glitch-free mux of ``clk_a`` and
``clk_b`` selected by the rate logic, followed by ``u_clk_test``, a second
glitch-free mux that selects ``clk_scan`` when ``test_mode`` is high. The MAC
tree starts at ``u_clk_mac_test``, a plain clock mux, since ``test_mode`` is
static. Each glitch-free mux has one enable chain per input, two flops on
the falling edge of that input, each chain cleared only while the other
input's enable is low. The output is the OR of each input ANDed with its
enable, so it never carries a pulse shorter than half the faster period
(3.62 ns, against the 3.25 ns that the requirement allows).

Each mux flop is reset by a synchronizer of its own, clocked by that flop's
input clock, for both assertion and release, so the mux comes out of reset
with its selected input running. In ``u_clk_test`` the ``clk_scan`` enable
chain is also cleared asynchronously while ``test_mode`` is low, and the
functional chain while it is high, so each mode starts with only its own
clocks running. ``test_mode`` changes only while both resets are asserted.

Rate change. ``rate_sel`` (1 = mode B) is synchronized into the core domain.
A change stops the evaluation of descriptors within two clocks of reaching
the core domain, and is released at the first tick edge at which every
channel is idle and nothing is loaded. Bursts already loaded run to their
end, and descriptors wait in the scheduler, where the drop rule applies to
them as usual once evaluation resumes. The scheduler evaluates no
descriptor until the mode flag shows the new rate. Because a waiting change
stops new loads, a steady stream of grants cannot hold it off. The mode flag is the
``clk_b`` enable of ``u_clk_rate``, synchronized into the core domain, so it
changes after the clock has and never ahead of it. All conversions into
clocks (TA, the fixed latency, the channel's N and carrier word) are made
at evaluation with that flag. ``mac_status`` shows the flag.

Resets. ``rst_core_n`` resets the core domain and ``rst_mac_n`` the MAC
domain. Each asserts asynchronously and releases through a two-flop
synchronizer in its own domain at each level. Each domain also takes the
other domain's reset through a synchronizer of its own, for assertion and
release, and uses it as a synchronous clear of its side of every crossing:
the command FIFO, the payload queues and ``mac_ready``. So a reset of one
domain alone empties every crossing on both sides, and the running domain
sees the clear only on its own clock edges. ``mac_ready`` is low while
either domain is in reset or being cleared.

A core reset alone stops every burst at once (``tx_data`` and ``afe_dac`` go
to 0 and ``afe_en`` low), and clears the scheduler, the top's registers and
the partitions' registers. A MAC reset alone clears the parser, the command
FIFO and the queues, and discards every descriptor that the scheduler
holds, since their payload is gone. A burst on air then meets an underrun
and ramps down. A burst that is already loaded in its channel but not yet
launched is launched at its time, sends its preamble and is cut at its
first payload symbol. In ``test_mode`` every reset synchronizer is bypassed so
that scan controls every flop in the chains.

AFE window
----------

The AFE interface is timed against the mean arrival of our core registers,
which the chip tree and the top's balance keep between 4.0 and 4.3 ns at
the slow corner, so that the AFE clock pin 4.0 ns down the chip tree sees
the 65% budgets of the requirement. That mean, and every other clock figure
of ours, is counted from our clock port pin, where the requirement starts
the chip tree's 4.0 ns, and not from a driver that the constraints put
ahead of the pin. Each budget then leaves a window between an AFE
register's clock and its pin, after the clock uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode
     - Outputs, latest at the pin (slow)
     - Outputs, earliest at the pin (fast)
     - Inputs, pin to register (slow)
     - Inputs, pin to register (fast)
   * - ``func_a``
     - 7.2338 - 0.2171 - 5.00 = 2.017 ns
     - 0.30 + 0.05 = 0.35 ns
     - at most 7.2338 - 0.2171 - 4.70 = 2.317 ns, less setup
     - at least 0.05 ns, plus hold
   * - ``func_b``
     - 8.1380 - 0.2442 - 5.59 = 2.304 ns
     - 0.35 ns
     - at most 8.1380 - 0.2442 - 5.29 = 2.604 ns, less setup
     - at least 0.05 ns, plus hold
   * - ``shift``
     - 40.0 - 1.20 - 16.0 = 22.8 ns
     - 0.35 ns
     - at most 22.8 ns, less setup
     - at least 0.05 ns, plus hold

Each time counts from the mean register arrival at that corner. An AFE
register clocked d later than the mean adds d to its outputs' side of the
window and takes it from its inputs'. The 5% derates act on the clock paths
that the register and the mean's reference do not share, about 3 ns at slow
and 1.4 ns at fast from the centre of the trunk, so each side also loses
about 0.3 ns at slow and 0.14 ns at fast.

The 21 output registers (``afe_dac``, ``afe_gain``, ``afe_en``) sit at
their pins with one driver each, so that the wire adds little, and hang on
one clock branch of their own, which the balance step sets d = 0.2 ns after
the core target at slow (about 0.08 ns at fast). From the register the path
to the pin is then about 0.34 + 0.15 ns at slow (clock to output, driver)
and 0.14 + 0.06 ns at fast:

- Setup, ``func_a``: 0.2 + 0.3 + 0.49 = 0.99 ns against 2.017 ns, so up to
  1.0 ns of hold delay fits.
- Hold, fast: 0.08 - 0.14 + 0.20 = 0.14 ns against 0.35 ns, so each output
  needs about 0.21 ns of delay at fast. One ``sg13g2_dlygate4sd3_1`` gives
  0.24 ns at fast and 0.62 ns at slow, which leaves 0.4 ns of setup in
  ``func_a``.

The same figures hold in ``shift``, whose hold bound is the same and whose
clock takes the same tree. A larger d would save the delay cell but takes
from the skew budget (0.8 ns across the block). The input registers
(``afe_ts`` and ``afe_drv_status``) sit at their pins on the ordinary tree,
where a pin-to-register path of about 0.3 ns meets both sides.

Scan
----

Twenty chains: chains 0 to 15 are the four partitions' four each, and 16 to
19 are the top's. Chains are stitched by placement, with a lockup latch
wherever a chain passes between the MAC tree and the core tree. No chain
ends on a synchronizer's first stage. The clock muxes' flops and their reset
synchronizers stay off the chains. Clock gates use ``sg13g2_slgcp_1`` with
``scan_en`` on the test enable. Test entry: assert both resets with
``test_mode`` high while ``clk_scan`` runs, then release.

Timing exceptions
-----------------

Each level has one SDC per mode (``func_a``, ``func_b`` and ``shift`` in
``constraints/ubm_chan`` and ``constraints/ubm_top``). The tables below list
every exception in them with the endpoints that it reaches in each mode. We
counted the endpoints with OpenSTA in OpenROAD at the slow corner, with
recovery and removal checks on, on the routed database of run chan-7 for
the partition and of run top-11 for the top, which reads the partition
through the Liberty views of chan-7. An endpoint counts when a path that the
exception's filters match ends there before any cut is applied, and a
``-hold`` cut counts hold paths only. The constraints are those of commit
c177cea. Its partition ``shift`` file adds the MAC pin's source latency and
the crossings' hold uncertainty to the one that chan-7 signed off with,
which changes no count.

.. list-table:: Exceptions of ``ubm_chan`` (run chan-7)
   :header-rows: 1
   :widths: 28 12 35 25

   * - Exception
     - Modes
     - Endpoints in each mode
     - Reason
   * - ``set_max_delay`` of one core period with ``-ignore_clock_latency``
       from ``clk_core`` to ``clk_mac`` and back, and ``set_false_path
       -hold`` on both pairs
     - ``func_a``, ``func_b``
     - 22 towards ``clk_mac``: the first synchronizer stages of both read
       pointers (18), three ``scan_out`` ports and one scan input where a
       chain passes onto the MAC tree. 19 towards ``clk_core``: the first
       stages of both write pointers (18) and one ``scan_out`` port.
     - The clocks are unrelated. Only Gray-coded queue pointers cross, each
       into a two-flop synchronizer, and the limit keeps the bits of one
       pointer within a period of each other.
   * - ``set_false_path -to scan_out``
     - ``func_a``, ``func_b``
     - the 4 ``scan_out`` ports, which lose every check
     - Outside shift the last flop of a chain carries functional data that
       nothing reads at ``scan_out``. The ports are timed in ``shift``.
   * - ``set_max_delay`` of one period (40 ns in ``shift``) with
       ``-ignore_clock_latency`` from ``rst_core_n`` and ``rst_mac_n``, and
       ``set_false_path -hold`` from them
     - all three
     - 14 in ``func_a`` and ``func_b``: the reset pins of the four reset
       synchronizers (8), their test bypass gates (4) and two antenna
       diodes. 3,852 in ``shift``: 3,680 flop reset pins, 166 flop data
       inputs and 4 SRAM enables that a reset clears or blocks (queue
       pointers, skip counts, the unpacker's word count), and the two
       antenna diodes.
     - The resets assert asynchronously, and their ports have no clock. In
       the functional modes they reach only their synchronizers. In
       ``shift`` the synchronizers are bypassed, and the resets change only
       at test entry, before any chain is loaded.
   * - ``set_case_analysis 0`` on ``test_mode``, ``scan_en`` and
       ``scan_in``
     - ``func_a``, ``func_b``
     - none
     - Scan flops, clock gates and reset synchronizers work as in the RTL.
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - ``shift``
     - 3,672 flop reset pins, which the bypass takes off their clock. The
       reset limit above times them again.
     - Shift, with the reset synchronizers bypassed.

In ``shift`` both clock pins of the partition carry the scan clock, so its
two clocks share one waveform and their crossings are timed in full, setup
and hold. The MAC pin's source latency and the 0.5 ns of hold uncertainty
on the crossings are not exceptions.

.. list-table:: Exceptions of ``ubm_top`` (run top-11)
   :header-rows: 1
   :widths: 28 12 35 25

   * - Exception
     - Modes
     - Endpoints in each mode
     - Reason
   * - ``set_max_delay`` of the faster period with
       ``-ignore_clock_latency`` between the core clock and each other
       clock, both ways, and ``set_false_path -hold`` on the same pairs
     - all three
     - 103 in ``func_a`` (32 from ``clk_a``, 71 to it) and 102 in
       ``func_b``: the command FIFO's output register (56 bits of
       ``u_dispatch/held``), its pointer synchronizers (4 each way), ten
       status flag synchronizers, the reset and mode synchronizers between
       the domains, the first stages of the clock muxes' enable chains, the
       20 ``scan_out`` ports and three scan inputs where chains pass onto
       the MAC tree. 14 in ``shift``, on the clock muxes' own flops and the
       mode synchronizer.
     - The four clocks are unrelated. Every crossing goes through a
       synchronizer or the Gray-pointer command FIFO, whose output register
       loads a word only after the synchronized write pointer shows it
       written. In ``shift`` the test mux's flops on the rate side are held
       cleared by ``test_mode``.
   * - ``set_false_path -to scan_out``
     - ``func_a``, ``func_b``
     - the 20 ``scan_out`` ports, which lose every check
     - As in the partition.
   * - ``set_max_delay`` of one ``clk_a`` period with
       ``-ignore_clock_latency`` from ``rst_core_n``, ``rst_mac_n`` and
       ``rate_sel``, and ``set_false_path -hold`` from them
     - all three
     - 19 in ``func_a`` and ``func_b``: the partitions' reset inputs (8),
       the reset pins of the top's two reset synchronizers (4) and their
       bypass gates (2), and the first stages of the clock muxes' reset
       synchronizers (4) and of the ``rate_sel`` synchronizer. 3,227 in
       ``shift``: 3,213 flop reset pins, the partitions' reset inputs (8)
       and six synchronizer inputs.
     - As in the partition. ``rate_sel`` enters through its own
       synchronizer.
   * - ``set_max_delay 3.6`` with ``-ignore_clock_latency`` to
       ``u_clk_rate/u_meta0/D`` and ``u_clk_rate/u_meta1/D``
     - ``func_a``, ``func_b``
     - the 2 first stages of the rate mux's enable chains. The one on the
       running clock is launched and captured by that clock.
     - These flops sample the select on the falling edge of their input
       clock, ahead of the tree, while the select leaves a register at the
       end of the core tree. The path is bounded like a crossing, by half
       the mode A period without tree latency, and keeps its hold check.
   * - ``set_case_analysis 0`` on one gate's enable in each clock mux
       (``u_clk_rate/u_gate0/B`` or ``u_gate1/B``, ``u_clk_test/u_gate0/B``
       or ``u_gate1/B``)
     - all three (in ``shift`` only the test mux)
     - the clock gating check of that gate, 1 each
     - Selects the mode's clock. A constant on a mux's select would stop at
       its enable flops.
   * - ``set_case_analysis`` on ``test_mode``, ``scan_en`` and ``scan_in``
       (0 in ``func_a`` and ``func_b``, 1 on the first two in ``shift``)
     - all three
     - 1 in ``func_a`` and ``func_b``: the first stage of the test mux's
       scan-side enable chain, which ``test_mode`` holds cleared. 3,211 in
       ``shift``: 3,209 flop reset pins and two synchronizer inputs, which
       the bypass takes off their clock and the limits above time again.
     - As in the partition.

Only two kinds of endpoint in these tables are launched and captured by one
clock. The ``scan_out`` ports have no reader in the functional modes. The
first stage of the running clock's enable chain in the rate mux is a
synchronizer input, which keeps a limit and its hold check. Every other
path between two registers of one clock keeps its setup and hold checks,
and the only endpoints that lose every check are the ``scan_out`` ports in
``func_a`` and ``func_b``.

The sign-off reports count the same endpoints, added over the three modes.
They count a crossing's limit and its hold cut apart, and the reset ports'
hold cut on the endpoints of their limit, although those paths carry no
hold check. This gives their 7,932 excepted endpoints against 33,733 timed
ones (the timed endpoints of the three modes added) in the partition, and
7,012 against 33,576 at the top. The resets in ``shift`` make 7,704 and
6,454 of them.

No SDC disables a timing arc. The timer itself turns off the arcs that a
mode's constants block and, as is its default, the reset-to-output arcs of
the resettable flops, whose reset pins are timed by recovery and removal
checks. The flow's own SDCs (``flow.sdc`` at each level) serve placement,
the tree and repair only, and sign-off does not read them. They keep the
functional exceptions, cut every path from ``test_mode``, and hold clocks
that share a tree apart with ``set_clock_groups``, so that repair sees all
modes at once.

Floorplan and sizes
-------------------

The floorplan, the derivation of the partition's size, the macro placement
and the pin plan are in the *Vashkari-UBM integration notes*, section
*Floorplan*.

Size by unit
~~~~~~~~~~~~

At S = 6 the partition synthesizes to 43,268 cells and places 47,678 (run
chan-7), 2.6 times the requirement's estimate of 18,500 placed instances
that this specification first took over. The partition's size is therefore
47,700 placed instances. The table splits the synthesized netlist of run
chan-7 by unit, as ``yosys stat -liberty`` counts it on the hierarchy with
the slow-corner Liberty. The netlist is taken before scan replacement, and
its area is standard-cell area, to which the three SRAMs add 242,022 um2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Flops
     - Area (um2)
     - Share of cells
   * - RRC interpolator: products, sums and symbol line
     - ``u_dsp.u_rrc``
     - 15,053
     - 647
     - 174,881
     - 34.8%
   * - RRC coefficient tables (six)
     - ``u_dsp.u_rrc.g_tap[*].u_rom``
     - 5,174
     - 0
     - 44,145
     - 12.0%
   * - Pre-equalizer
     - ``u_dsp.u_preeq``
     - 9,460
     - 1,681
     - 157,227
     - 21.9%
   * - Mixer
     - ``u_dsp.u_mixer``
     - 2,576
     - 92
     - 28,747
     - 6.0%
   * - Scale
     - ``u_dsp.u_scale``
     - 2,527
     - 92
     - 27,455
     - 5.8%
   * - Resampler
     - ``u_dsp.u_resampler``
     - 1,572
     - 80
     - 18,129
     - 3.6%
   * - Ramp
     - ``u_dsp.u_ramp``
     - 1,505
     - 62
     - 16,594
     - 3.5%
   * - NCO
     - ``u_dsp.u_nco``
     - 352
     - 56
     - 5,240
     - 0.8%
   * - Sine table
     - ``u_dsp.u_nco.u_rom``
     - 944
     - 0
     - 8,341
     - 2.2%
   * - Datapath control
     - ``u_dsp``
     - 33
     - 7
     - 626
     - 0.1%
   * - Burst control
     - ``u_burst``
     - 1,248
     - 307
     - 23,991
     - 2.9%
   * - Queue pointers and their synchronizers
     - ``u_read0``, ``u_read1``, ``u_write0``, ``u_write1``
     - 1,164
     - 236
     - 19,449
     - 2.7%
   * - Payload unpacker
     - ``u_unpack``
     - 531
     - 88
     - 8,529
     - 1.2%
   * - SRAM wrappers, without the macros
     - ``u_queue0``, ``u_queue1``, ``u_cfgram``
     - 420
     - 99
     - 8,518
     - 1.0%
   * - Mapper
     - ``u_mapper``
     - 415
     - 56
     - 5,793
     - 1.0%
   * - Reset synchronizers and the partition's own logic
     - ``ubm_chan``
     - 153
     - 116
     - 6,001
     - 0.4%
   * - Configuration
     - ``u_config``
     - 141
     - 78
     - 4,472
     - 0.3%
   * - Partition
     -
     - 43,268
     - 3,697
     - 558,139
     - 100%

The datapath takes 39,196 cells (91%), and the control, queues and
configuration only 4,072. Three things make the datapath large:

- Products. In every clock the RRC makes 12 real 12 x 12 products, the
  pre-equalizer four 16 x 11 products for its complex multiply-accumulate,
  and the scale, mixer, resampler and ramp eight more. The kit has no
  full-adder or half-adder cell, so every adder is built from XOR, NAND and
  AOI gates, and the partition holds 7,026 XOR and XNOR cells.
- Constant tables. The six RRC tables (one tap each, for every phase of
  both modes) and the quarter-wave sine table are built as logic, 6,118
  cells or 14% of the partition.
- Registers. The 3,697 flops take 32% of the cell area. The pre-equalizer
  holds 1,681 of them, 768 in its ring of 24 complex coefficients.

The RRC span moves the size most. Run chan-1 at S = 8 placed 8,676 cells
more than run chan-2 at S = 6, about 4,300 per symbol of span, which is why
we use the smallest span that the requirement allows.
