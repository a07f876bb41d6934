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
register details are in the *Vashkari-UBM interface* description. Release
2.0, a derivative that sends bursts on one channel at the CMTS guard time,
holds to every section here except where its own section, *Release 2.0*,
says otherwise.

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
     - n data words, written to consecutive addresses, which wrap from
       0x1FF to 0x000 (40 words from 0x1F0 write their 17th word to tap 0
       of coefficient set 0)

Header bits outside these fields are ignored. A header of any other type, or
a count of 0, is ignored together with the rest of its packet up to
``mac_last``. The MAC sends a packet only as a whole, and starts a new
packet with the first word after ``mac_ready`` rises from a reset.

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
through both resets, whatever the moment at which a reset asserts. Only a
word that is being written at that moment may be lost. Its contents are
undefined at power-up, so the MAC writes every profile, coefficient set and
preamble that it uses.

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
burst's load (at its launch in release 2.0). A unit main tap (0x40000000 at
tap 7, zeros elsewhere) passes the symbols unchanged. The hardware makes
one complex multiply-accumulate per clock, 24 per symbol, so mode B has no
idle clock.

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
255). In mode A a tick is 13.5 clocks, so the PHY alternates 13 and 14. In
mode B it is 12. Only an edge at which ts steps up by one is a tick edge. If
``afe_ts`` changes by any other amount, the scheduler evaluates and launches
nothing until the next tick edge.

Timing advance. The channel's TA register holds the advance in 1/256 of a
tick. At evaluation it is converted with the mode flag into
TA\ :sub:`q` in 1/64 of a clock: floor(27 TA / 8) in mode A, 3 TA in mode B.

Remaining time. For a descriptor with grant start G, at an edge with
timestamp ts and fine count fine,

  D = (G - ts) mod 2\ :sup:`32`

  R = 64 (13.5 D - fine) - TA\ :sub:`q` - 64 L    (13.5 is 12 in mode B)

which is, in 1/64 of a clock, the time from this edge to the edge at which
the burst's ``ctl_start`` is due, with L the fixed latency below.

Evaluation and drop. The scheduler looks at the head descriptor of a channel
only at a tick edge (fine = 0) while the channel is idle. It drops the
descriptor, and reports it on ``mac_status``, when D is 2\ :sup:`20` or more
(the grant is past, or improbably far ahead) or R < 64 x 32 (the launch
would be less than the 32-clock set-up time away). Otherwise it loads the
descriptor into the channel, which reads the profile and copies the
coefficient set within 30 clocks. A dropped descriptor is still passed to
the channel as a discard, so that the channel skips the burst's payload
words in its queue.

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

Channel occupancy. A channel is busy from its load until the last sample of
its window has been in the ramp register, and idle from the third edge after
it. This holds in both modes, whether the window finished, was cut or was
closed by a fault. A descriptor for a busy channel waits in the scheduler.
The earlier burst's last sample is in the ramp register after edge
t\ :sub:`L` + (K + S + 7) N + 14, so its channel is idle from edge
t\ :sub:`L` + (K + S + 7) N + 17, and a tick edge at + 15 or + 16 still finds
it busy. The next evaluation edge follows within one tick, and the later
launch must be at least 32 clocks after that. Between the last symbol of one
burst and the first symbol of the next there must therefore be at least
(S + 8) N + 49 clocks plus the wait for a tick edge. At S = 6 that is 427
clocks in mode A and 385 in mode B, or with the wait 15.8 to 16.3 symbols in
mode A and 16.0 to 16.5 in mode B. A closer grant is dropped and reported.
Coefficients are copied only while the channel is idle, so a later burst
never changes the set that an earlier one is using. Release 2.0 replaces
this rule with the gap rule of section *Release 2.0*.

End of a burst, fault and underrun
----------------------------------

A fault on ``afe_drv_status[0]`` is sampled at the pin. At the first edge k
after a window's launch edge t\ :sub:`L` at which the fault is sampled as 1,
the window gets an abort limit from sample a = k + 4 - (t\ :sub:`L` + 8N + 15)
on, the sample that is in the ramp register four clocks after that edge.
Sample c >= a then has weight min(w(c), 4 x 63 - 4 (c - a)), and the window
closes after sample a + 63, or at its own end if that comes first. An open
window therefore ramps down within 64 clocks. A window that is launched but
not yet open opens under what is left of the limit, and one with
a + 63 < 0 closes with no sample. Such a window counts sample a + 63 as its
last for the occupancy of its channel, as if it were in the ramp register
after edge t\ :sub:`L` + 8N + 15 + a + 63 (edge k + 67), so the channel is
idle from the third edge after that. While the fault stays, no descriptor is
loaded or launched, and descriptors whose evaluation falls in that time are
dropped and reported. A burst that is loaded but not yet launched is
dropped and reported when its launch edge t\ :sub:`L` falls within the
fault, that is, when the fault is sampled as 1 at that edge. The scheduler
then sends ``ctl_start`` together with ``ctl_abort``, and the channel skips
the burst's payload words and returns to idle instead of starting it. A
loaded burst whose launch edge comes after the fault has ended is sent as
usual, however close to it the fault ended.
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
reported. Symbol j of a burst (counting the preamble) is strobed in its
slot, cycle t\ :sub:`L` + 3 + jN, and a word is needed by the slot of the
first symbol that takes bits from it. To be sent, a word must be taken at
the MAC port at least 36 core clocks before that slot. Between 36 and 12
clocks before it either outcome can happen, depending on the phase of
``clk_mac`` against the core clock, and a word taken later always meets an
underrun. Once a fault's limit has closed the window, the later payload
symbols are no longer needed, and no underrun is reported for them. Words
of a dropped, cut or aborted burst are skipped in the queue as they arrive,
so each burst only ever sends its own payload.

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

A block for 5-65 MHz plants can run on ``clk_a`` and ``clk_mac`` alone, with
``clk_b`` stopped from power-up. ``clk_b`` may also stop while the core
reset is asserted, and it must run whenever ``rate_sel`` may change. The
rate mux therefore also clears its ``clk_b`` chain once its ``clk_a`` chain
has seen the core reset for five falling edges, so a stopped ``clk_b``
cannot keep the core clock off. The core reset must be held low for at least
8 ``clk_a`` cycles with ``clk_a`` running. A running ``clk_b`` has cleared
its own chain well before that, so this clear never cuts a ``clk_b`` high
phase. The rate logic resets to mode A, and the core tree comes out of a
core reset on ``clk_a`` whatever ``rate_sel`` says.

Rate change. ``rate_sel`` (1 = mode B) is synchronized into the core domain.
A change stops the evaluation of descriptors within two clocks of reaching
the core domain, and is released at the first tick edge at which every
channel has been idle for one clock (from t\ :sub:`L` + (K + S + 7) N + 18
after the last burst) and nothing is loaded. Bursts already loaded run to
their end, and descriptors wait in the scheduler, where the drop rule
applies to them as usual once evaluation resumes. The scheduler evaluates no
descriptor until the mode flag shows the new rate. Because a waiting change
stops new loads, a steady stream of grants cannot hold it off. If
``rate_sel`` returns to the running rate before the switch is made, no
switch is made and evaluation resumes. The mode flag is the ``clk_b`` enable
of ``u_clk_rate``, synchronized into the core domain, so it changes after
the clock has and never ahead of it. All conversions into clocks (TA, the
fixed latency, the channel's N and carrier word) are made at evaluation with
that flag. ``mac_status`` shows the flag.

Resets. ``rst_core_n`` resets the core domain and ``rst_mac_n`` the MAC
domain. Each asserts asynchronously and releases through a two-flop
synchronizer in its own domain at each level. Each domain also takes the
other domain's reset through a synchronizer of its own, for assertion and
release, and uses it as a synchronous clear of its side of every crossing:
the command FIFO, the payload queues and ``mac_ready``. So a reset of one
domain alone empties every crossing on both sides, and the running domain
sees the clear only on its own clock edges. Either reset also resets the
MAC port's parser and ``mac_status`` at once, so ``mac_ready`` is low and
``mac_status`` is 0 from the first ``clk_mac`` edge after either reset
asserts, and no word is taken while either domain is in reset.
``mac_ready`` rises only after both domains are out of reset and every
crossing is clear.

A core reset alone stops every burst at once (``tx_data`` and ``afe_dac`` go
to 0 and ``afe_en`` low), and clears the scheduler, the top's registers and
the partitions' registers. A MAC reset alone clears the parser, the command
FIFO and the queues, and discards every descriptor that the scheduler holds,
since their payload is gone. A burst on air still sends the symbols of the
words that its read side had fetched when the reset reached the channel.
These are the word in use, which holds the next payload bit after the last
symbol strobed before the reset (the first payload word while the preamble
is sent), and at most one word after it, already read or with its read in
flight. The burst is cut at the first payload symbol that takes bits from a
word not yet fetched, as an underrun, and ramps down. The cut therefore
falls between the next payload symbol and the first one that takes bits from
the second word after the word in use, so at most 64/b payload symbols are
sent after the reset (10 in 64-QAM). A burst that is already loaded in its
channel but not yet launched is launched at its time, sends its preamble and
is cut at its first payload symbol. A burst launched at edge t\ :sub:`L` is
still loaded for a MAC reset that falls before core edge t\ :sub:`L` + 3,
may be for one that falls before t\ :sub:`L` + 4, and is on air for a later
one. Found loaded, it sends no payload symbol beyond one already strobed
(symbol 0 of a burst with no preamble, strobed at t\ :sub:`L` + 3). Since
the reset clears the underrun toggles of ``mac_status``, an underrun whose
cut comes before ``rst_mac_n`` rises is not reported, one whose cut comes
after ``mac_ready`` has risen again is, and one between the two may be
reported or not.

In ``test_mode`` every reset synchronizer is bypassed so that scan controls
every flop in the chains.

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
       ``rate_sel``, and ``set_false_path -hold`` from them. In ``shift``
       the two resets get one scan period (40 ns) to the ``clk_scan``
       registers
     - all three
     - 19 in ``func_a`` and ``func_b``: the partitions' reset inputs (8),
       the reset pins of the top's two reset synchronizers (4) and their
       bypass gates (2), and the first stages of the clock muxes' reset
       synchronizers (4) and of the ``rate_sel`` synchronizer. 3,227 in
       ``shift``: 3,213 flop reset pins, the partitions' reset inputs (8)
       and six synchronizer inputs.
     - As in the partition. ``rate_sel`` enters through its own
       synchronizer. In ``shift`` the scan clock's registers take the
       resets within one scan period, as in the partition, and only the
       clock muxes' flops keep the ``clk_a`` bound.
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

Release 2.0
-----------

Release 2.0 lets a channel take its next burst while the window of the
previous one is still being shaped, so that two bursts on one channel can
follow each other at the guard time that a CMTS leaves between grants. It is
a derivative with new RTL in the partition's control and DSP and in the
top's scheduler, and it must be built and signed off in full with the same
floorplan scripts, flow and locked limits as 1.x. It carries release 1.1's
driver warning. Every rule of the sections above holds for 2.0 unless this
section changes it.

Purpose and target
~~~~~~~~~~~~~~~~~~

In 1.x a channel is busy from a load until the last sample of its window
has passed the ramp register, so two bursts on one channel need a gap of
about 16 symbols at S = 6 (section *Timing of a burst*, channel occupancy).
CMTS burst profiles commonly set a guard time of 8 symbols for data grants,
and a 1.x channel would then lose every second grant that the CMTS places
back to back.

The gap g of two bursts A and B on one channel is the number of symbol
positions strictly between the last symbol of A and the first symbol of B.
A symbol takes two ticks, so with equal timing advances

  G\ :sub:`B` = G\ :sub:`A` + 2 (K\ :sub:`A` + g) ticks

where K\ :sub:`A` = P\ :sub:`A` + K\ :sub:`p,A` counts the preamble. The
release's target (its own, not a locked limit) is that whenever g is at
least g\ :sub:`min` = 8, both bursts are sent exactly as the arithmetic of
section *Arithmetic* defines each one alone, with its own window, ramp,
delay mu, coefficient set, carrier word and NCO phase restart. This holds in
both modes at S = 6, for any two profiles, coefficient sets, timing
advances, gains and carrier words, and for chains of such bursts. A grant
closer than g\ :sub:`min` is dropped and reported, and its payload words are
skipped.

g\ :sub:`min` must be at least S. A window starts (S/2) N samples ahead of
its first peak and ends (S/2) N - 1 after its last, so between A's last
sample and B's first there are (g + 1 - S) N clocks at the ramp register.
At g = S - 1 the two windows touch, and a timing advance raised by half a
clock between A and B launches B one clock earlier, which puts B's first
sample in the clock of A's last. At g = 8 and S = 6 there are 3N clocks
between the windows (81 in mode A, 72 in mode B), and every stage of the
DSP changes from A to B inside them. The release is built and verified at
S = 6 only.

Two contexts
~~~~~~~~~~~~

The front end of a channel (burst control, queue read, unpack and mapper)
serves one burst at a time, from its load to its end E. The DSP
(pre-equalizer, RRC, resampler, ramp, scale, NCO and mixer) holds up to two
windows, the earlier burst's, which is still being shaped, and the later
burst's, which was launched behind it. So the front end can load, launch
and send B while A's window is still in the DSP. A third burst can never
join them, since it launches at least 9N - 7 clocks after B's end, when A's
window has long closed.

Burst control has the states IDLE, SETUP, READY and RUN. 1.x's DRAIN, in
which burst control waited for its window to close, is gone: at the end E
the front end returns straight to IDLE, and the words that the burst leaves
unread go to its queue's skip count as in 1.x. The end E of a burst is the
first of these cycles:

- the slot of its last symbol
- the slot of the symbol at which an underrun cuts it
- ``ABORT_END_DELAY`` clocks after the last sample of its window was in the
  ramp register, when a fault closes the window before the last symbol, or
  for a window that never opens, after the clock in which its abort limit
  runs out

The slot of symbol j is the cycle in which burst control strobes it,
t\ :sub:`L` + ``SLOT_OFFSET`` + jN, as in 1.x. A burst that is cancelled at
its launch (a launch edge within a fault) has no end E, and its front end
returns to IDLE at once.

Two partition outputs tell the top about the front end (details in the
interface description):

- ``ctl_last`` is a one-clock pulse, ``LAST_DELAY`` clocks after every end
  E, whether the burst finished, was cut or was closed by a fault.
- ``ctl_free`` is high while the partition can take a load without discard,
  which is while the front end is IDLE and no coefficient copy is running.

``ctl_idle`` keeps its 1.x meaning: nothing loaded, no copy or discard in
progress, and no window launched or open.

.. list-table:: Timing constants of release 2.0
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - T
     - 9N - 6 clocks (237 in mode A, 210 in mode B)
     - the gap rule's limit on R/64 + e
   * - ``SLOT_OFFSET``
     - 3
     - slot of symbol j is cycle t\ :sub:`L` + 3 + jN
   * - ``LAST_DELAY``
     - 1
     - ``ctl_last`` is high in cycle E + 1 at the partition pin
   * - ``COPY_END``
     - 25
     - the coefficient copy has read its last tap in cycle
       t\ :sub:`L` + 25, when no discard delays it
   * - ``FREE_DELAY``
     - 3
     - the scheduler can load at a tick edge from cycle
       max(E, t\ :sub:`L` + ``COPY_END``) + 3 on
   * - ``ABORT_END_DELAY``
     - 1
     - E of a burst that a fault closes, after its window's last sample
   * - ``ENDED_DELAY``
     - 3
     - the scheduler counts a burst as ended from cycle E + 3 on, and a
       burst cancelled at its launch from cycle t\ :sub:`L` + 1 on

``SLOT_OFFSET`` follows from 1.x's burst control: ``ctl_start`` is high at
the scheduler's register in cycle t\ :sub:`L` + 1 and at the partition's
input register in cycle t\ :sub:`L` + 2. The other constants are design
values of the 2.0 RTL. The 2.0 model uses the same names.

Scheduler
~~~~~~~~~

The scheduler evaluates a channel's head descriptor at every tick edge
t\ :sub:`E` at which 1.x would evaluate it, whether or not the channel is
idle. That is a tick edge at which ts steps by one, with the R pipeline
ready, evaluation enabled by the rate logic, and a head descriptor waiting
with none loaded. As in 1.x, reject\ :sub:`1x` holds when there is a fault
or a warning, D is 2\ :sup:`20` or more, or R < 64 x 32. For the gap rule
the scheduler keeps

  e = t\ :sub:`E` - E

in clocks, where E is the end of the channel's most recent burst. It counts
from ``ctl_last`` and takes that pulse's delay off, so e is exact. When the
scheduler loads a burst, e is set to 0 and stays there until that burst's
``ctl_last``, since its end is still to come. e stops at a limit of at least
T, and it starts at that limit after a core reset, so a channel that has
sent no burst yet is never held by the gap rule.

.. list-table:: Evaluation of a head descriptor at a tick edge
   :header-rows: 1

   * - ``ctl_free``
     - Dropped and reported when
     - Otherwise
   * - high
     - reject\ :sub:`1x`, or R + 64 e < 64 T
     - loaded
   * - low
     - reject\ :sub:`1x`, or R + 64 e < 64 T
     - waits for the next tick edge

A drop is passed to the channel as a discard, as in 1.x. While the burst
in the front end has not reached its end, e is 0 and the rule reads
R < 64 T. The early drop then loses nothing, since at any tick edge after
that end R + 64 e is below the R of now, and a grant with R < 64 T now
could never pass the gap rule later. Once the end has passed, e counts from
it whether or not ``ctl_free`` has risen, so a grant behind a burst of one
or two symbols, whose end comes before its coefficient copy has finished,
is judged exactly as at a free channel.

A loaded burst launches at the first edge with R < 64, with 1.x's fault
rule, and stays at the head of the queue until then, so the next descriptor
is evaluated only after that launch. The rate switch still waits for
``quiet``, which is ~loaded & ``ctl_idle`` as in 1.x.

R/64 + e is the time from A's end to B's start time, the launch edge plus
mu/64 of a clock. For an A that is not cut and equal timing advances it is
(g + 1) N - 3 + mu\ :sub:`A`/64 clocks. So g = 8 gives at least 9N - 3 and
g = 7 at most 8N - 2, and T = 9N - 6 lies between them. At g = 8 a timing
advance raised by half a clock between A and B and the 13- and 14-clock
ticks of mode A still leave B at least 9N - 4 after A's end, which the rule
accepts. At g = 7, R/64 + e is at most 8N even with those steps, and B is
dropped. A grant that passes the rule launches at
t\ :sub:`LB` >= E\ :sub:`A` + 9N - 7, that is
t\ :sub:`LB` >= t\ :sub:`LA` + (K\ :sub:`A` + 8) N - 4, which is the closest
spacing that the DSP must handle.

.. list-table:: A pair at g = 8 in mode A (K\ :sub:`A` = 10, equal advances, t\ :sub:`LA` = 0)
   :header-rows: 1

   * - Event
     - Cycle
   * - A's last symbol slot, E\ :sub:`A`
     - 3 + 9 x 27 = 246
   * - B may be loaded from the first tick edge at or after
     - 246 + 3 = 249
   * - R/64 + e at that evaluation
     - about 240, against T = 237
   * - B's launch t\ :sub:`LB`
     - 246 + 240 = 486
   * - A's last window sample in the ramp register
     - 8 x 27 + 15 + 404 = 635
   * - B's first window sample in the ramp register
     - 486 + 231 = 717

At g = 7, B's start would be 27 clocks earlier, R/64 + e would be about
213, and B is dropped.

Set-up and ``u_cfgram``
~~~~~~~~~~~~~~~~~~~~~~~

A load without discard runs 1.x's set-up schedule without its coefficient
reads: it reads the profile word and the first preamble word and fetches the
first payload words. The coefficient copy, 24 reads of ``u_cfgram`` into the
pre-equalizer's ring, issues one read a clock from cycle t\ :sub:`L` + 2 and
has read its last tap in cycle t\ :sub:`L` + ``COPY_END``. It may pause for
a discard's profile read, which ranks above the copy and below every other
read. ``cfg_ready`` is low from cycle t\ :sub:`L` + 3 to t\ :sub:`L` + 26,
so a write taken at the partition's configuration port in cycle
t\ :sub:`L` + 3 or earlier is seen by the copy, and a later one lands after
it. The copy
begins after A's last multiply-accumulate, which the gap rule guarantees,
and ends long before the pre-equalizer reads its first tap for B's y[0], in
cycle t\ :sub:`L` + 6N + 9 in mode A and t\ :sub:`L` + 6N + 6 in mode B.

A burst therefore takes its coefficient set from ``u_cfgram`` as it is at
its launch, and everything else as in 1.x:

.. list-table:: When a burst takes its settings
   :header-rows: 1

   * - Setting
     - Taken at
   * - Profile word (modulation, differential encoding, P, preamble offset)
       and the payload word count
     - the load
   * - Carrier word of the burst's mode
     - the load
   * - Preamble store
     - the first word at the load, the others as the preamble is sent
   * - Coefficient set named by the descriptor
     - the launch (1.x: the load)
   * - Timing advance
     - the evaluation
   * - Channel gain and the top's transmit gain
     - as each sample passes

Discards
~~~~~~~~

In 1.x a discard (``ctl_load`` with ``ctl_discard``) arrives only while the
channel is idle, and its skip count acts ahead of any read. In 2.0 the top
drops grants while a burst is on air, and a discard's skips would then take
that burst's words. So a discard is accepted at any time, free or not,
through a path of its own. It reads the profile word and counts
ceil(K\ :sub:`p` b / 32) words. If the front end holds a burst on the same
queue that has not reached its end (SETUP, READY or RUN), the count waits in
that queue's deferred register and is added to the skip count when that
burst stops, after the burst's own remaining words. Otherwise it is added
at once. Several deferred discards on one queue add up. The skip count still
acts ahead of any read, so each burst sends exactly its own payload, and a
discard on the other queue is skipped at once. At most one load or discard
reaches a channel per tick edge, 12 clocks or more apart.

Faults
~~~~~~

A fault acts on every launched window of a channel by the 1.x rule of
section *End of a burst, fault and underrun*: at the first fault edge k
after its launch, each window gets the abort limit from sample
a = k + 4 - (t\ :sub:`L` + 8N + 15) on. The open window ramps down as in
1.x. A launched window whose ramp restart is still to come opens under what
is left of the limit, or, if the limit has run out, closes with no sample.
If its front end is still serving that burst, it sees the window closed and
stops (the abort end), and the burst's remaining words are skipped. A fault
that has ended before B's launch does not touch B. With two faults, one
while A ramps down and a new one after B's launch, B gets the limit of the
first fault edge after its own launch.

The ramp's abort limit is one counter per channel, and 1.x clears it at the
start. In 2.0 a burst between its start and its ramp restart has a small
limit counter of its own, started at the first fault edge after its start
and kept expired once it runs out. The ramp restart takes that count over,
or clears the limit when no fault edge came. The result then equals the
rule above for any fault time, wherever between A's last sample and B's
first the restart falls.

A loaded burst follows the rule of section *End of a burst, fault and
underrun*: it is dropped and reported when its launch edge falls within the
fault, and sent when the fault has ended by then.

Underrun and resets
~~~~~~~~~~~~~~~~~~~

An underrun cuts a burst as in 1.x, and its end E is the slot of the cut
symbol. A burst behind it still launches at its time, and its own window
starts from zero.

A MAC reset clears the queues as in 1.x, and with them every deferred count.
The front end's burst then drops every payload word that it holds and
fetches no more. A burst that has not reached its payload is cut at its
first payload symbol, as in 1.x, so a loaded burst still launches at its
time and sends only its preamble. A burst in its payload is cut at its next
payload symbol, without the symbols of the words that 1.x's read side has
fetched. Either cut is an underrun, reported as in 1.x. A window whose burst has
already ended runs to its end.

A core reset stops both bursts at once, as in 1.x. The driver warning
rejects evaluations only, and a rate change waits for every channel to be
idle.

DSP stage switches
~~~~~~~~~~~~~~~~~~

Each stage switches to B's context when B's data reaches it, and no stage
mixes the two bursts. One counter in the DSP, loaded with 7N + 6 at the
start, strobes both later restarts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Switches to B
     - What switches
   * - Pre-equalizer
     - at B's start, as in 1.x
     - its slot count and the valid bits of its symbol line, so that A's
       symbols count as zero for B. A's last multiply-accumulate is over by
       then, and the copy rewrites the ring after the start. The module is
       unchanged.
   * - RRC
     - edge t\ :sub:`LB` + 6N + 9
     - phase, lead, tail, window flags and control delay line. The restart
       moves from B's start to an edge after A's window has left the RRC
       and before B's lead boundaries, and the lead is shortened so that
       B's y[0] enters at the same boundary as in 1.x. The symbol line must
       hold zeros ahead of y[0], which takes at least S zero shifts between
       A's end and B's y[0], counting A's own tail shifts, for an aborted A
       too.
   * - Resampler, ramp, NCO
     - edge t\ :sub:`LB` + 7N + 9
     - mu, the ramp's rise, fall, finish and abort limit, the carrier word
       and the phase restart. mu and F are taken at B's start into pending
       registers and used from this edge on, after A's last sample has
       passed the ramp, NCO and mixer and before B's first. The
       resampler's r(-1) is 0 for B's first sample.
   * - Scale and mixer
     - no context
     - the gain is read as each sample passes

At the closest spacing A's last sample is in the ramp register no later
than t\ :sub:`LB` + 5N + 18 and B's first follows after t\ :sub:`LB` + 8N + 15.
``window_open``, which the idle and clock gating logic uses, is high while
any launched burst's window is pending or open. The DSP also tells burst
control when its latest burst's window has closed or was killed by a fault,
so that the abort end works as in 1.x.

The datapath and its pipeline stay, so the fixed latency L, the 10
registers from the ramp register to ``afe_dac``, the throughput and the AFE
window are those of 1.x.

What changes from 1.x
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.3
     - Release 2.0
   * - Bursts in a channel
     - one, from its load until its window has closed
     - one in the front end from load to end E, and up to two windows
   * - Evaluation
     - at a tick edge while the channel is idle
     - at every tick edge, with one rule while ``ctl_free`` is high and
       another while it is low
   * - Shortest gap on one channel
     - (S + 8) N + 49 clocks plus a tick, about 16 symbols
     - g\ :sub:`min` = 8 symbols, by the gap rule with T = 9N - 6
   * - Coefficient set
     - copied at the load
     - copied after the launch, ``cfg_ready`` low until the last tap
   * - Burst control states
     - IDLE, SETUP, READY, RUN, DRAIN
     - IDLE, SETUP, READY, RUN
   * - Partition outputs
     - 1.x ports
     - 1.x ports and ``ctl_last``, ``ctl_free``
   * - Load without discard
     - only while ``ctl_idle`` is high
     - only while ``ctl_free`` is high
   * - Discard
     - only while idle, skips added at once
     - at any time, skips deferred behind a burst on the same queue
   * - Fault
     - the channel's one launched or open window
     - every launched window, with the limit kept across the ramp restart
   * - MAC reset with a burst in its payload
     - sends the symbols of the words already fetched, then cut
     - cut at its next payload symbol
   * - Partition outline
     - 1,200 x 1,428.84 um
     - derived again at 52% of 2.0's synthesized cells

Size, sources and verification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second context and its tags cost about 100 to 200 flops per channel,
with their select logic. The 1.x partition places at 54.6%, and the 0.4
points left below the project's 55% hold about 137 flops with no logic, so
2.0 cannot keep the 1.x outline. The floorplan script derives the 2.0
partition outline at 52% of 2.0's own synthesized cells, as it did for 1.x,
and the top's floorplan follows. The die-area goals of the locked limits
move to the 2.0 outlines at 2.0's RTL freeze, and until then they stand as
pending for 2.0.

Release 1.3 stays buildable from the same checkout, and 2.0 changes none
of its files. The units that 2.0 changes live in ``rtl2/chan`` and
``rtl2/top`` under the module names of the units that they replace, and
2.0's file lists take 1.x's with each changed file swapped for its twin.
The 2.0 reference model is ``model/ubm_model_2.py``, which takes the
arithmetic from the 1.x model, and the 2.0 testbench is ``tb/ubm_tb_2.sv``
with cases generated into ``tests/cases_2``. The sign-off configurations
``signoff/ubm_chan_2.toml`` and ``signoff/ubm_top_2.toml`` include the same
locked limits. The workload run of the 2.0 testbench prints
``FIGURE min_gap_symbols``, the smallest gap at which both bursts of a pair
were sent (8 expected), beside 1.x's figures.
