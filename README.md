# Vashkari-UBM

Vashkari-UBM is the four-channel DOCSIS 3.0 upstream burst modulator of a
cable modem chip, on IHP SG13G2. One 32-bit stream from the MAC carries
payload and configuration. Four hardened channel partitions (`ubm_chan`)
map, pre-equalize, RRC-interpolate, resample, ramp, scale and upconvert their
bursts, and the top (`ubm_top`) sums them into a 14-bit DAC word per clock at
138.24 MHz (mode A) or 122.88 MHz (mode B). Each partition holds three SRAMs,
twelve in all.

![Routed top ubm_top, 4,980 x 1,679 um, run top-37 (release 1.4): the four partitions in a row on the north side with their SRAMs, the 40 um channels between them, the top's strip of cells along the south edge and three rows of port buffers along the north edge](runs/ubm_top_routed.png)

**Status.** Release 1.4 is the release to hand off: release 1.3's RTL and
constraints, laid out with antenna diodes at every edge of a partition, an
SRAM and the block (section *Release 1.4*). One `make signoff` from a
clean checkout of 0a33ef9 (partition chan-24, top top-37) gives SIGNOFF
PASS at both levels, no marker from the strict antenna deck in either GDS,
and a pass from every own check and simulation, so release 1.4 is signed
off. Release 1.3's layout (chan-18, top-31) breaks the kit's antenna rule
on nets across those edges and is not to be used. Release 1.3 mends seven
faults that release 1.2 showed at its ports (a dead start with `clk_b`
stopped, three scheduler places instead of four, a segment that overwrote
a full queue, a loaded burst that sent fetched words at a MAC reset, a
loaded burst whose launch waited for a MAC reset to end, `mac_ready` and
`mac_status` late at a core reset, and `u_cfgram` writes cut by a core
reset), in the RTL of 1.x and in 2.0's units with the same logic. Releases
1.0 to 1.2 stay signed off as built at commit 03921c9 (section *Releases
1.0 to 1.2*); their GDS were not checked with the strict antenna deck.

Release 2.0, a derivative that sends two bursts on one channel at a gap of
8 symbols, is in progress: its specification, model, RTL, bench and flow
variant have landed and both levels are placed; its closure, sign-off and
release follow (section *Release 2.0*). `make signoff` builds and judges
release 1.4 alone.

## Release 1.4

Release 1.4 is release 1.3's RTL, constraints and sign-off SDCs laid out
again with antenna diodes at every edge that check_antennas cannot see
through. A partition's LEF abstract states no gate or diffusion area and
an SRAM's LEF leaves out the wire inside it, so nets across those edges
can break the kit's antenna rule in the GDS while the flow's check_antennas
and sign-off's `antenna` check pass. The kit's antenna deck passes them
too, since it counts a driver that only a higher metal joins. The strict
copy of the deck (`make antenna-strict`, verification notes, section
*Strict antenna deck*) judges both GDS in `make signoff`.

The flow places, before global routing (`flow/scripts/edge_diodes.tcl`),
an `sg13g2_antennanp` beside each input pin of the level and each gate
that the pin drives, beside each partition or SRAM input that no tie cell
drives (a tied SRAM input has its own tie cell, whose output diffusion is
that net's diode), and beside each gate that a partition or SRAM output
drives: 118 + 120 + 152 + 96 diodes in a partition and 97 + 103 + 472 + 110
in the top. After routing, `flow/scripts/antenna_margin.tcl` puts a diode
beside each gate whose cumulative ratio is above 90% of its limit, since
check_antennas leaves Metal1 out of that ratio and the deck counts it: 7
in the partition (the highest at 199.29 against 200 in check_antennas) and
1 in the top. The integration notes, section *Antennas*, say what the chip
must do at `ubm_top`'s outputs. The run record *Release 1.4* gives the
faults of release 1.3's layout and the runs that led to this flow.

The figures below come from one `make signoff SIGNOFF_RECORD=--record`
at 0a33ef9 in a clean clone with an empty build folder (runs chan-24 and
top-37, `runs/clean_signoff_1_4.txt`). It exited 0 after 4 hours 10 minutes. Its
`6_final.odb` files are byte for byte those of chan-23 and top-36, which
were built step by step at 81c1113, and `runs/signoff.csv` did not change.

| Item | Result | Run |
|---|---|---|
| Strict antenna deck | 0 markers in 31 rules, partition and top | chan-24, top-37 |
| Kit's antenna deck on the top's GDS | 0 markers in 31 rules | top-37 |
| Diodes | partition 522 (486 at the edges, 7 of the margin round, 29 of the flow's repair); top 812 (782, 1, 29) | chan-24, top-37 (flow's final report) |
| Partition sign-off | SIGNOFF PASS, 29 checks: setup +0.154 ns (`tx_data[15]` output, `func_a` slow), hold +0.024 ns (`ctl_mu[4]`, fast), 29.99 mW | chan-24 |
| Top sign-off | SIGNOFF PASS, 30 checks: setup +0.157 ns (`u_timestamp/u_tick/seen[5]` to a scheduler's `ctl_mu[3]`, `func_a` slow), hold +0.047 ns (`afe_dac[9]` output, `func_b` fast), 150.71 mW, IR drop 0.087% (`VDD`) | top-37 |
| Own simulations on the top-37 and chan-24 netlists | sim-xcheck, sim-aba, sim-latency, sim-scan (20 chains, 18,451 elements) pass; `sim-cfgram-reset` passes on the RTL | top-37 with chan-24 |
| Views and check-views | pass: every model within 0.025 ns of the routed block (worst -0.0204 ns, `scan_out[4]` at fast) | top-37, chan-24 |
| check-flat-timing | pass: setup +0.157 ns (`func_a` slow), hold +0.025 ns (fast, `func_a` and `func_b`); `shift` slow setup +2.757 ns | top-37 with chan-24 |
| check-clocks | pass: top mean core arrival from the pins 4.095 ns (`func_a`) and 4.084 ns (`func_b`) at slow, core insertion 4.495 ns, MAC insertion 4.340 ns, skew 0.563 ns in a partition and 0.639 ns across the block | top-37 with chan-24 |
| check-sizes | pass: partition 54.9% at `6_final`, channels 40.00 um, north margin 30.00 um | top-37 with chan-24 |

The route stage's hold round puts 60 delay cells at register pins on
top-37. The sign-off entry for the test clock mux's crossing still
matches: a delay cell (`u_clk_test/hold9792`) stands ahead of
`u_clk_test/u_gate1/B`.

## Release 1.3

Release 1.3's layout (chan-18, top-31) breaks the kit's antenna rule on
nets across the partitions' and the SRAMs' edges (section *Release 1.4*,
which replaces it); the figures below are those of its sign-off, which
does not see those nets.

Release 1.3 is release 1.2's RTL with the driver warning of 1.1 in the
tree (no ECO) and these mends, each with a case that fails on 1.2's RTL
(verification notes, sections *Runs of the testbench* and *Seen
failing*):

| Fault of 1.2 | Mend | Case |
|---|---|---|
| `clk_b` stopped from power-up could hold the rate mux's `clk_b` enable at 1 and `clk_core` off | the rate mux also clears its `clk_b` chain once the core reset has lasted five `clk_a` falling edges; the core reset is held at least 8 `clk_a` cycles | `mode_b`, `clock_b_stopped_in_reset`; `scan_clock_stopped` for gate-level starts |
| three descriptors per channel, a fourth stopped every channel | scheduler full at four, the dispatch waits a clock behind a push to the same channel | `config_during_burst`, `held_descriptors_*` |
| a segment to a full queue overwrote unread words | words that find 256 stored are dropped | `late_grants`, `segment_to_full_queue` |
| a loaded burst at a MAC reset sent its fetched words | cut at its first payload symbol, underrun reported if the cut comes after `mac_ready` rises again | `reset_mac`, `loaded_bursts_at_mac_reset` |
| a MAC reset held across a loaded burst's launch edge delayed the launch by the reset's length | a flush restarts the scheduler's R pipeline only while nothing is loaded | `reset_mac`, `launch_in_mac_reset`, `four_launches_in_mac_reset`; 2.0's `reset_mac_pair` |
| `mac_ready` and `mac_status` up to three edges late at a core reset | parser and status reset by a synchronizer of both resets on the MAC tree | `reset_core`, `core_reset_in_traffic`, and the reset check of every run |
| a core reset could move `u_cfgram`'s address under a write | its address, data and read-side controls clear on a clock edge | `make sim-cfgram-reset` (own simulation with a setup window in the macro model) |

| Item | Result | Run, commit |
|---|---|---|
| Bench on the RTL, 12 runs | 18 of 18 items at the top, 16 of 16 in the partition; 2.0's bench 18 of 18 | sign-off `bench` in `make signoff` at f885458 (chan-18, top-31) and in the top's sign-off at ca6ccf0; 2.0's in `.ci/run` |
| Mutants, default draw | top 27 of 30 and 18 of 20 (the bar of the control draw is 14); partition 27 of 30 and 20 of 20 | sign-off `mutants`, same runs |
| Coverage, lines / branches | top 99.21% / 99.02%, partition 99.59% / 99.48% | sign-off `coverage`, same runs |
| `u_cfgram` at a core reset | pass | `make sim-cfgram-reset` in `make signoff` at f885458 |
| Partition, chan-18 | SIGNOFF PASS, 29 checks: setup +0.178 ns, hold +0.034 ns, 29.98 mW; `6_final.odb` byte for byte chan-16's | `make signoff SIGNOFF_RECORD=--record` from an empty build folder at f885458 |
| Top, top-31 | SIGNOFF PASS, 30 checks: setup +0.054 ns (`afe_gain[4]`, `func_a` slow), hold +0.095 ns (`afe_dac[1]`, `func_b` fast), 150.63 mW | same run, which failed `crossings` and `slack` on two sign-off entries; `signoff run signoff/ubm_top.toml --record` at ca6ccf0; the clean run's output in `runs/release_1_3_signoff.txt` |
| Own simulations on the top-31 and chan-18 netlists | sim-xcheck, sim-aba, sim-latency, sim-scan (20 chains, 18,451 elements) pass | `make signoff` at f885458 |
| Views and check-views | pass: 12 models within 0.025 ns of the routed block (worst -0.0201 ns, `scan_out[7]` at fast) | same run |
| Kit's antenna deck on the top's GDS | 0 markers in 31 rules | same run |
| check-clocks | pass: top mean core arrival from the pins 4.036 ns (`func_a`) and 4.043 ns (`func_b`) at slow, core insertion 4.400 ns, MAC insertion 4.460 ns, skew 0.551 ns in a partition and 0.606 ns across the block; `shift` 4.333 ns (for information) | same run (`runs/release_1_3_checks.txt`) |
| check-sizes | pass: partition 54.7% at `6_final`, channels 40.00 um, north margin 30.00 um | same run |
| check-flat-timing | pass: setup +0.086 ns (`func_a` slow), hold +0.077 ns (fast, every mode); `shift` slow setup +2.791 ns | same run |

Earlier rounds of 1.3 (chan-13 to chan-17, top-22 to top-30), the hold miss
of top-26 at `mac_data[25]` and how the route stage now repairs it, are in
the run record *Release 1.3*.

The two new survivors of the default draws (burst control's
`u_mem_word_gate.enable` stuck at 1, top 98 and partition 22) load the
word that the wrapper's read register holds between reads, so every extra
load takes the same word; this reason rests on reading the RTL, with no
test or proof.

## Releases 1.0 to 1.2

Releases 1.0 to 1.2 are built at commit 03921c9, whose `make signoff`
rebuilds release 1.0 from its frozen RTL, makes the 1.1 ECO on the routed
top and writes the 1.2 views. The commands named in this section are those
of that commit. The ECO's scripts and patch (`eco/`), the 1.0 fingerprint
(`checks/fingerprint.mk` and its scripts) and the ECO's sign-off
configuration (`signoff/ubm_top_eco.toml`) stay in the tree, outside the
build and CI, since release 1.3 carries the driver warning in its RTL and
needs no ECO.

### Release 1.0

Release 1.0 is the design, constraints and flow of commit c3fb70a, which
the clean-checkout run rebuilt at 890adcd (the flow's files differ from
c3fb70a's in comments only). Commit 4989e94 added a phase to the
`reset_core` run of the testbench (the verification notes, section
*Mutants*); the design is unchanged. The release's figures come from these
runs:

| Level | Run | Flow commit | Sign-off |
|---|---|---|---|
| `ubm_chan` | chan-8, rebuilt as chan-9 | c177cea (views from 1070639), 890adcd | `signoff run --release`: SIGNOFF PASS, 30 checks (at 4989e94) |
| `ubm_top` | top-17, rebuilt as top-18 | c3fb70a, 890adcd | `signoff run --release`: SIGNOFF PASS, 31 checks (at 4989e94); recorded figures in `runs/signoff.csv` |

The release runs' check lines are in `runs/release_signoff.txt`, and the
exit criteria's reports (clocks per mode, flat timing, the own
simulations) in `runs/exit_*.txt`. `make views` delivers, from these
databases, the GDS of `ubm_top` with the partitions merged and of
`ubm_chan`, LEF abstracts of both with their supply pins, Liberty models of
`ubm_top` for `func_a`, `func_b` and `shift` at slow, typical and fast, the
partition's Liberty views, the netlist, SPEF for each corner, and the SDC
of each mode with a note of the chip-level context. `make check-views`
holds each model to the routed block within 25 ps. The integration notes
list each view with its use.

At 03921c9, `make signoff` rebuilt every result of releases 1.0 to 1.2
from a clean checkout.

### Release 1.1

Release 1.1 acts on `afe_drv_status[1]`, the line driver's warning, which
release 1.0 leaves unread. One core-clock register samples it, and while the
sample is 1 every grant that a scheduler evaluates is rejected as during a
fault (dropped, reported and its payload skipped), while loaded bursts
launch and open windows end as usual (the specification's section *End of
a burst, fault and underrun*).

The 1.0 RTL, constraints and flow stayed as they were, so make rebuilt
release 1.0. `eco/release_1_1.patch` carries the RTL, reference model, case
generator and testbench change, which `make eco-sources` applies to a copy
in `build/eco/src`. `eco/warning_eco.tcl` is the ECO: on a copy of the
routed 1.0 top it connects spare cells found by query (a port buffer with
two inverters for antenna gate area, delay stages, the warning register on
an ungated leaf of the core tree, and a mux or an inverter and nor2 into
each scheduler's reject term), routes the touched nets again, and checks
antennas before fill. `make eco-final` runs it as the flow variant `eco`
and writes the final report and GDS. Before that, `make signoff` compares
the rebuilt 1.0 with the committed fingerprint `eco/fingerprint_1_0.txt.gz`
(each cell's master, place and orientation, and a hash of each base layer)
and stops release 1.1 on a difference. `signoff/ubm_top_eco.toml` signs the
ECO off with the same locked limits, against the patched RTL and its
synthesized netlist, with a `[frozen]` table whose start is the routed
1.0 top.

| Item | Result | Run, commit |
|---|---|---|
| Sign-off of `ubm_top_eco` | SIGNOFF PASS, 31 checks; figures recorded in `runs/signoff.csv` | eco-5, adab677; eco-6 (`make signoff`, clean clone), e932c34 |
| `signoff run --release` on `ubm_top_eco` | SIGNOFF PASS, 32 checks | eco-5 at 6322388 (`runs/release_eco_signoff.txt`) |
| Own checks and simulations on 1.1 | sim-xcheck, sim-aba, sim-latency, sim-scan (20 chains) pass; check-flat-timing (setup +0.176, hold +0.010 ns) and check-sizes pass; check-clocks, counting from the source, misses the `func_b` band as 1.0 does (from the pins, as release 1.2 counts, it passes) | eco-6 |
| Frozen figures | 0 cells added, removed, resized or moved; 149 nets rerouted; base layers, placement, pins, pin order, outline and ports kept; one clock sink added (the register, listed under `except`) | eco-5 |
| Setup / hold, all modes and corners | +0.399 / +0.016 ns, as in 1.0 | eco-5 |
| `afe_drv_status[1]` to its register | setup +0.703 ns (`func_a`), +0.979 ns (`func_b`) at slow; hold +0.081 ns at worst at fast | eco-5, `make eco-paths` |
| Fault into the reject terms, slow `func_a` | worst +1.170 ns (2.108 ns in 1.0) | eco-5 against top-17 |
| Fingerprint of 1.0 | `make check-fingerprint` passes on chan-8 and top-17, and fails on a copy with one cell moved one site | b969c0c |
| Testbench on the patched copy | 12 runs pass; the 1.0 RTL fails 4 of them | eco-5 sign-off bench; verification notes, section *Driver warning (release 1.1)* |

The run record is *Release 1.1 ECO* (`runs/eco_warning.rst`). `make
eco-views` writes the 1.1 hand-off views into `build/eco/views`: the top's
from the ECO database, where the warning input now has its arcs in the
Liberty models, and the partition's as released. They passed `make
check-views` on eco-5 (worst difference -18.7 ps against 25 ps). The kit's
antenna deck, which sign-off's DRC leaves out, finds no marker in the ECO's
GDS (`make eco-antenna-deck`).

At 03921c9, `make final-chan final-top` builds release 1.0, `make
eco-synth eco-final` then builds release 1.1 on its routed top, and `make
signoff` does both and signs off `ubm_chan`, `ubm_top` and `ubm_top_eco`.

### Release 1.2

Release 1.2 changes no cell, wire or RTL of release 1.1. It moves the
reference of every clock figure to the clock port pins, as the
specification counts the AFE clock pin's 4.0 ns from our port pin.

- check-clocks takes each sink's latency less its clock port pin's arrival
  for the same mode, corner and edge, and prints the pin arrivals, the leg
  from each pin to the first trunk buffer, and the source-counted mean and
  latest sink beside the pin-counted ones. Every mode SDC puts an
  `sg13g2_buf_4` driving cell on the clock ports, whose delay (0.079 ns at
  `clk_a` and 0.121 ns at `clk_b` at slow) the source-counted figures
  included. The run record is *Clock figures from the port pins*
  (`runs/clock_port_pins.rst`).
- The hand-off views are written with no driving cell on a clock port and
  the driver's measured slew at each clock pin instead (integration notes,
  *Timing views*). `make views check-views` writes and checks release 1.0's
  views, and `make eco-views` the 1.2 views from the 1.1 database, where the
  warning input keeps its arcs. A model written with the driver left in
  fails the check on every top model (eco-6, integration notes, *Views
  handed off*).
- The sign-off SDCs, the flow and the locked limits are unchanged. Sign-off
  counts its mean from the source on both sides of each port check.
- `make signoff` signs off every level that it builds, runs the own checks
  and simulations on each release's database and writes the 1.2 views. It
  notes each miss as RELEASE/CHECK and fails on any that `signoff/pending`
  does not list.
- A first clean run of `make signoff` (chan-11, top-20 and eco-7 at
  47f21ee) failed on two races in the makefile. The ECO's synthesis had the
  flow's finish step merge the partition's GDS again while the partition's
  sign-off read it, and `make views check-views` ran the check beside the
  writer. d4f08fe fixes the first and 1637e54 the second (runs table,
  *Runs*). The release run at d4f08fe still held the second, which did not
  act there, since both checks started after their views were written.
- The bench gained tests for the survivors of the mutant draws with seeds
  2 and 3 (verification notes, *Draws with seeds 2 and 3*), and
  `eco/release_1_1.patch` was rebased onto it.

| Item | Result | Run, commit |
|---|---|---|
| `make signoff`, clean clone, empty build folder, locked limits beside it | exit 0; SIGNOFF PASS for `ubm_chan` (30 checks), `ubm_top` (31) and `ubm_top_eco` (32); lock compared; fingerprint passes; own checks and simulations pass on 1.0 and 1.1; 1.0 and 1.2 views pass check-views; kit antenna deck 0 markers on both GDS | chan-12, top-21, eco-8 at d4f08fe (`runs/clean_signoff_1_2.txt`) |
| `signoff run --release` on `ubm_top_eco` | SIGNOFF PASS, 32 checks (25 minutes, beside the run above) | d4f08fe (`runs/release_eco_signoff.txt`) |
| Top's mean core arrival, slow, from the pin | `func_a` 4.160 ns, `func_b` 4.222 ns (4.239 and 4.343 from the source) | check-clocks, top-21 with chan-12 and eco-8 |
| check-clocks on a band of 4.3 to 4.5 ns | fails on both modes (4.160 and 4.222 ns outside the band) and exits non-zero | top-20 with chan-11, 47f21ee |
| check-views, worst difference against 25 ps | top -14.2 / -17.0 / -18.7 ps at slow / typical / fast, partition -2.0 to -2.2 ps, on both the 1.0 and the 1.2 views | chan-12, top-21 (1.0) and eco-8 (1.2) |
| Mutant draws, seeds 2 and 3 | top 29 and 29 of 30, 17 and 19 of 20; partition 29 and 28, 20 and 19; release 1.1's patched copy 29 and 29, 17 and 19; ten survivors with written reasons | `signoff run --only mutants --seed 2` and `--seed 3`, 47f21ee |

## Release 2.0 (in progress)

Release 1.x takes a channel's next burst only when the channel is idle, so
two bursts on one channel need about 16 symbols between them, and a CMTS
that leaves the usual guard time of 8 symbols loses every second grant on
a channel. Release 2.0 holds two bursts in a channel, the later one in the
front end while the earlier one's window is still in the DSP, so that a
grant 8 or more symbols after the burst before it is sent exactly, and a
closer one is dropped and reported (g_min = 8). The specification's
section *Release 2.0* gives the rules, the timing constants and every
point where 2.0 differs from 1.x, and the design review's *Release 2.0
review* the six findings G1 to G6 with their tests.

2.0's changed units are in `rtl2/` and `constraints2/` under the 1.x
module names, and its file lists take the 1.x lists with those twins
swapped in; release 1.x keeps its bytes, which `make check-release-1`
compares with `checks/release_1_hashes.txt`. The model is
`model/ubm_model_2.py`, the bench `tb/ubm_tb_2.sv` with the cases of
`tests/make_cases_2.py` in `tests/cases_2/`, the sign-off configurations
`signoff/ubm_chan_2.toml` and `signoff/ubm_top_2.toml` on the same locked
limits, and the flow variant builds into `build/flow2`.

| Item | Result | Run, commit |
|---|---|---|
| Bench on the 2.0 RTL (12 runs, 27 cases) | 18 of 18 items pass at the top and 16 of 16 in the partition; `min_gap_symbols` 8, 1,000 samples per kclk, 27 clocks per symbol; 33 s of simulation | `signoff run --only lock,design,bench` on both 2.0 configurations, 58c3eb7 |
| Reference model tests | 23 pass, each seen failing on a wrong model | `python3 model/test_model_2.py`, 58c3eb7 |
| 1.x's bench on 1.x's RTL | 18 of 18 items pass at the top, 16 of 16 in the partition; 1.x's 85 files equal their hash list | `signoff run --only bench` on `ubm_top` and `ubm_chan`, `make check-release-1`, 58c3eb7 |
| Mutants, default draw | top 24 of 30 (bar 26, missed) and 19 of 20; partition 26 of 30 and 20 of 20 | `signoff run --only mutants` on both 2.0 configurations, 3f3c88a |
| Mutants, seeds 2 and 3 | top 29 and 29 of 30, 18 and 19 of 20; partition 29 and 28 of 30, 20 and 18 of 20 | `--only mutants --seed 2` and `--seed 3`, 3f3c88a |
| Coverage of the 2.0 RTL, lines / branches | top 99.45% / 99.22%, partition 99.87% / 99.69% (bars 90%); the one 2.0 branch left is burst control's clamp of a preamble length above 768 | `signoff run --only coverage` on both 2.0 configurations, 58c3eb7 |
| Synthesized partition | 44,808 cells and 3,849 flops against 1.x's 43,268 and 3,697 (by unit in *Release 2.0 through placement*) | chan2-1, c7e94d4 |
| Partition outline at 52% of its own cells | 1,200 x 1,466.64 um (1.x 1,200 x 1,428.84), 46,790 placed cells, 51.6% | chan2-1, c7e94d4 |
| Top outline | 4,980 x 1,716.64 um | top2-3, 58c3eb7 |
| Placed timing, slow, OCV, uncertainty, scan and clock gates | partition `func_a` +0.171, `func_b` +1.048, `shift` +16.670 ns; top `func_a` -0.009 (-0.1%), `func_b` +0.869, `shift` +0.797 ns | chan2-1, top2-3 (`runs/release_2_placement.rst`) |
| `signoff run --early` on both placed levels | SIGNOFF PARTIAL, the best verdict of an early run (lock, sdc, constrained, exceptions pass) | chan2-1, top2-3 |
| check-sizes on both placed levels | pass: 51.6%, channels 40 um, north margin 30 um | chan2-1, top2-3 |

![Placed top of release 2.0, run top2-3](runs/ubm_top_2_placed.png)

Open in 2.0:
- Closure, routing, sign-off and release: none of it has run.
- The die-area goals in the locked limits are 1.x's outlines. 2.0's are
  larger (partition 1,759,968 um2, top 8,548,867 um2), and the goals move
  to them at 2.0's RTL freeze; until then both rows stand in
  `signoff/pending`.
- The top's default mutant draw catches 24 of 30 against the bar of 26
  (`ubm_top_2:mutants:all` in `signoff/pending`). Its six survivors change
  nothing that a port shows: four registers that lose their reset but are
  rewritten before anything reads them, the DSP's ramp restart moved one
  clock inside its margin, and the rate switch's mode test, which the mode
  flag always meets within a tick (verification notes, section *Release
  2.0*). The other five draws meet both bars, and their survivors have
  written reasons. Phases added for survivors of a first round of draws
  catch five of them (same section).
- The placed top fails the project's keep-out check (65 cells inside the
  partitions' 20 um halo: scan-out buffers in the north rows and repeaters
  in the channels). The released 1.x top fails it the same way (73 cells);
  CI does not place the top, so the check had not run on a placed top
  since top-3.
- Weaknesses known: no case places a tick edge exactly on the
  cycle at which a free context or an end becomes visible to the scheduler,
  which the RTL's own directed checks covered; the generator's MAC reset
  and crossing times are estimates that the cases leave a few clocks of
  room around.

## Targets and measured results

The table holds the figures of release 1.4, from one `make signoff` at
0a33ef9 in a clean clone (the partition chan-24 and the top top-37). Each
figure names its run (see the runs table, *Runs*). Sign-off figures come
from `signoff run` on the routed database. The top's sign-off reads the
partition through its Liberty views, and check-flat-timing reads both
netlists with their extraction. Releases 1.0 to 1.3 keep their figures in
their own sections.

| Target | Required | Measured | Run, where measured | State |
|---|---|---|---|---|
| Testbench, 12 runs on the RTL | all pass | 18 of 18 items at the top, 16 of 16 in the partition | sign-off `bench`, chan-24 and top-37 | closed |
| Throughput | 1,000 samples per 1,000 clocks | 1000 | sign-off `bench`, top-37 | closed |
| Symbol rate, mode A | one symbol per 27 clocks | 27 | sign-off `bench`, top-37 | closed |
| Coverage, lines / branches | 90% / 90% | top 99.21% / 99.02%, partition 99.59% / 99.48% | sign-off `coverage`, same runs | closed |
| Mutants caught | 26 of 30, 14 of 20 | top 27 and 18, partition 27 and 20 | sign-off `mutants`, same runs | closed |
| Latency, ramp register to `afe_dac` | at most 11, equal on all channels | 10 clocks (channel 0 alone; all channels equal, sim-latency passes) | sim-latency, top-37 with chan-24 | closed |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | chan-24 | closed |
| Partition setup / hold, all modes and corners | 0 ns | +0.154 / +0.024 ns | chan-24 | closed |
| Partition size (estimate) | about 18,500 instances | 43,626 synthesized at S = 6 | chan-24 | estimate not met, see Open items |
| Partition utilization | 52 +- 3% | 54.9% at `6_final` | check-sizes, chan-24 | closed |
| Outline | partition 1,714,700 um2, top 8,360,700 um2 | 1,714,600 and 8,360,600 um2 | sign-off goals, chan-24 and top-37 | closed |
| Channels between partitions | at most 40 um | 40.00 um | check-sizes, top-37 | closed |
| Top's mean core register arrival, slow, from the clock port pin | 4.0 to 4.3 ns | 4.095 ns (`func_a`), 4.084 ns (`func_b`) | check-clocks, top-37 with chan-24 | closed |
| Core insertion, every sink, from the pin | at most 5.1 ns | 4.495 ns (`func_a`) | check-clocks, top-37 with chan-24 | closed |
| MAC insertion, from the pin | at most 4.6 ns | 4.340 ns | check-clocks, top-37 with chan-24 | closed |
| Skew within a partition, registers and SRAM clock pins | at most 0.6 ns | 0.563 ns | check-clocks, top-37 with chan-24 | closed |
| Skew across the block | at most 0.8 ns | 0.639 ns | check-clocks, top-37 with chan-24 | closed |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top-37 | closed |
| Top setup / hold, all modes and corners | 0 ns | +0.157 / +0.047 ns | top-37 | closed (hold narrow at the `afe_dac[9]` output) |
| Flat timing across the hierarchy, slow and fast | 0 ns | setup +0.157 ns, hold +0.025 ns | check-flat-timing, top-37 with chan-24 | closed |
| Own simulations on routed netlists | pass | sim-xcheck, sim-aba, sim-latency, sim-scan (20 chains, 18,451 elements) pass | top-37 with chan-24 | closed |
| Antenna rule in the GDS, strict deck | no marker | 0 markers at both levels | `make antenna-strict`, chan-24 and top-37 | closed |
| Top IR drop | 1.0% | 0.087% on `VDD` (1.05 mV), 0.084% on `VSS` | sign-off `ir`, top-37 | closed |
| DRC with the kit's extra rules | no marker | not run on release 1.4 (see Open items) | | open |
| Top power | | 150.7 mW | sign-off `power`, top-37 | |
| One `make signoff` from a clean checkout | exit 0 | exit 0 after 4 h 10 min | chan-24 and top-37, 0a33ef9 | closed |

## Building and testing

The project needs OpenROAD-flow-scripts, Yosys with its built-in slang
front end, Verilator, Icarus Verilog, KLayout, Python 3, SymbiYosys and the
`signoff` command, the project's sign-off, which is installed on the build
machine and judges everything the flow builds. The IHP SG13G2 kit is read
from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls `make -j2 ci`): bench, mutants and coverage at both levels, the partition through placement with its floorplan and constraint checks, and the early sign-off of each level; for release 2.0 the lock, design, bench, mutants and coverage at both levels, the partition through placement and the early sign-off of the placed partition and of the top's netlist; and the hash check of 1.x's files |
| `make place-chan`, `make place-top` | each level through placement |
| `make route-chan`, `make final-chan`, `make final-top` | later stages; the top takes its partition views from the routed partition, and the top's route stage ends with a hold round on extracted wires (`flow/scripts/post_route.tcl`) |
| `make signoff` | release 1.4: both levels from a clean checkout to GDS, then `signoff run` on each, the own simulations on the final netlists and `sim-cfgram-reset` on the RTL, the own checks, the hand-off views with their check, the kit's antenna deck and its strict copy. Each miss is noted as RELEASE/CHECK, and the target fails on any that `signoff/pending` does not list |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, Liberty for each mode and corner, netlist, SPEF, SDC), and each Liberty model against the routed block's port timing |
| `make check-flat-timing check-clocks check-sizes` | the own checks on the flat design |
| `make sim-xcheck sim-aba sim-latency sim-scan NETLIST=...` | the own simulations |
| `make sim-cfgram-reset`, `make sim-cfgram-reset-2` | core resets against a write to `u_cfgram`, with a macro model that has a setup window, on the 1.x and 2.0 RTL |
| `make antenna-deck` | the kit's antenna deck on the top's GDS |
| `make antenna-strict` | the kit's antenna deck made strict (a diode or driver counts only from the layer whose metal joins it to the gate) on each level's GDS, the top's with its partitions merged; any marker fails (about 12 minutes for the partition, 30 for the top) |
| `make mutant-equiv` | the equivalence proof of a mutant survivor |
| `make drc-extra` | the DRC deck with the kit's extra rules at both levels (about three hours); the top's run needs the partition's sign-off report in `build/signoff/ubm_chan` and refuses to start without it |
| `make runs/ubm_top_routed.png` | the picture of the routed top |
| `python3 model/ubm_model.py --budget` | the quantization budget |
| `python3 tests/make_cases.py` | regenerates the bench's cases from the model |
| `make place-chan-2`, `make abstract-chan-2`, `make place-top-2` | release 2.0 through placement in `build/flow2` (the top on the placed partition's views); `make files-2` prints 2.0's file lists |
| `make designs-2`, `make check-release-1` | writes 2.0's design files from the 1.x ones and the bench's runs; compares 1.x's RTL, bench, cases, model and constraints with their hash list |
| `python3 tests/make_cases_2.py`, `python3 model/test_model_2.py` | regenerates 2.0's cases from the 2.0 model, and runs the model's tests |

`build/` may be a link to a cache folder. Every result in it is rebuilt by
the commands above from committed files. `.ci/run` passed in a clean clone
with an empty `HOME` at 0a33ef9 in 2,270 s, beside the sign-off steps of
the clean `make signoff` run (1,187 s alone at 81c1113), with release
2.0's function runs, placed partition and early sign-off; the 2.0 top's
default mutant draw reads OPEN there, as `signoff/pending` lists it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, verification |
| `rtl/` | SystemVerilog: `lib/` wrappers and constants, `chan/` the partition, `top/` the top |
| `rtl2/`, `constraints2/` | release 2.0's changed units and partition SDCs, which take the place of their 1.x namesakes |
| `model/` | bit-exact reference model and its table generator |
| `tb/`, `tests/` | top-level testbench, its case generator and generated cases, and the mutant equivalence runs |
| `sim/` | own simulations (X check, A-B-A, latency, scan shift) |
| `checks/` | own checks on the flat design (timing across the hierarchy, clock trees, sizes) and on the GDS (the strict antenna deck) |
| `constraints/` | SDC by level and mode, and the flow SDCs |
| `flow/` | ORFS settings and the Tcl hooks for floorplan, pins, grid, scan, clock trunks, antenna diodes and repair |
| `views/` | scripts of the hand-off views and their check |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/` | release 1.1's ECO scripts and patch and the 1.0 fingerprint, outside the build (they run at 03921c9) |
| `runs/` | runs table, run records, recorded sign-off figures and the layout pictures |

## Open items

- Hold is narrow at the fast corner: +0.047 ns at the top's `afe_dac[9]`
  output in `func_b` and +0.024 ns at the partition's `ctl_mu[4]` (top-37,
  chan-24).
- The strict antenna deck is the kit's deck with four changes (its
  generator is `checks/antenna_strict.sh`); no other tool was run to
  confirm its figures. It runs on each level's GDS with the top's
  partitions merged, and the GDS of releases 1.0 to 1.2 (and the 1.1 ECO)
  were not checked with it.
- The diode beside an input port stands in the nearest free row, which on
  the top is up to 96 um from its pin (`afe_ts[26]`), and a partition's
  `test_mode` pin lies between two SRAMs, 192 um from the nearest row. The
  diodes at the gates behind those pins protect the gates.
- check-flat-timing leaves pins of antenna diodes out as endpoints (a
  clockless `set_max_delay` from the reset ports ended a path at a diode,
  -0.071 ns in `shift` on top-36); the changed check was not run again on
  a bad input.
- The kit's DRC deck with its extra rules (`make drc-extra`) has not run on
  release 1.4 at either level.
- The route stage's hold round places 60 delay cells on top-37, chosen on
  one extraction and timed after the last routing only by the flow's final
  report and sign-off; its hold repair times the new cells' nets with wire
  loads (`EST-0027`). On top-28 a hold buffer that the repair reported on
  the `mac_data[25]` path was not in the final database; why was not found.
- The sign-off entry for the test clock mux's crossing (`u_clk_test.u_enable1`
  into `u_clk_test.u_meta0`) exists because the hold repair puts a delay
  cell ahead of the gate that the `func_a` and `func_b` constraints hold at
  0 (`hold9792` on top-37). A layout without that cell shows no such crossing,
  and sign-off would then fail the entry as matching nothing; the entry and
  the constraint's point (`u_clk_test/u_gate1/B` rather than the flop's
  output) go together and were not changed further.
- The hold ECO of top-27 (`make hold-eco-top`, outside the build, which runs
  at 20c0e1f) failed sign-off's Min_Area rules because it extracted after
  its last routing; it is not needed by the handed-off layout.
- Why the tie net `spare_0_low` of chan-13 and chan-14 extracted in two
  pieces was not found: those databases were gone when it was worked, and
  chan-15, placed differently, extracts every net whole. A repeat would
  show in sign-off's `parasitics` check.
- Why top-22 stopped at global route (GRT-0232) on chan-13's views was not
  found; top-23 (placed views) and top-24 and top-25 (routed views of
  chan-15) routed with no overflow.
- A power-up with the `clk_b` enable at 1 is reached only by sign-off's
  gate-level runs (`gatesim`, which passed on top-24 to top-27 and top-31) and by
  `clock_b_stopped_in_reset` from the ports; Verilator's RTL runs start
  their flops at 0.
- The read request and address of `u_cfgram` at a core reset have no test.
- Release 2.0 is placed but not closed, routed or signed off; its own open
  items, among them the top's default mutant draw and the die-area goals,
  are listed in section *Release 2.0*.
- `make signoff` starts its steps in list order as job slots free, so the
  antenna deck and the simulations run beside the sign-offs, and the run
  takes longer than its critical path.
- `func_b` runs 0.062 ns behind `func_a` at every core sink from the pins
  at slow (0.104 ns from the sources), inside the band. The `clk_b` port
  net is longer and the flow's balance step reads `clk_a` alone. A future
  full build of the top should balance both legs from the pins at
  sign-off's maximum RC (integration notes, *Clock relations*). Release
  1.0's tree stays as released.
- The hand-off views keep the constraints' driving cell on every input
  other than a clock. If a model's input arcs include that cell's delay, as
  its clock arcs did before release 1.2, chip timing counts it again, so
  input setup looks worse and input hold better than they are. This was
  not measured. The partition's views hold their clock arcs at the
  driver's slew, larger than the top's tree gives them, and check-views
  times both sides without derates.
- Release 1.1's warning register (the metal-only ECO) is not a scan flop,
  so scan does not test it there. In release 1.3 it is a scan flop in a
  chain like the other core registers.
- No mutant of the default draw falls in the warning logic; hand-made
  variants stand in (the verification notes, section *Driver warning
  (release 1.1)*).
- Sign-off runs the DRC deck without the kit's extra rules at both levels,
  as at a release of this size. `make drc-extra` runs it with them. Both
  levels passed on release 1.0's GDS (chan-8 and top-17, 36 minutes and
  2.8 hours, run record *DRC with the kit's extra rules*). On release 1.3
  the partition passes (chan-18, 27 minutes), and the top is not checked
  with the extra rules: one run was ended by a machine's stop, and one on
  top-33 started before the partition's sign-off, so it checked the
  partition flat, gave 2,048 `metal1_pin_Offgrid` markers on the kit's
  SRAM layout inside `u_cfgram`'s macro and was stopped unfinished after
  3.5 hours (run record *Release 1.3*). The target now refuses that case.
  It stays out of `make signoff` for its time.
- The partition is 2.6 times the requirement's size estimate even at the
  smallest RRC span (47,755 placed and 43,268 synthesized cells against
  18,500, run chan-8). Its datapath holds 91% of the cells: 24 real
  products in every clock built from plain gates, since the kit has no
  adder cell, the RRC and sine tables synthesized as 6,118 cells of logic,
  and 1,681 flops in the pre-equalizer alone. The specification gives the
  figures by unit in section *Floorplan and sizes*. The dies are therefore
  larger than planned (partition 1,200 x 1,429 um, top 4,980 x 1,679 um).
  The locked partition limit of 37,000 cells and the requirement's estimate
  disagree, and sign-off's size check passes.
- Back-to-back bursts on one channel need a gap of about 16 symbols at
  S = 6 in 1.x; a closer grant is dropped and reported. Release 2.0 takes
  them at 8 symbols.
- Six survivors of the default draw and eleven of the draws with seeds 2
  and 3 have written reasons from reading and simulations, and no test or
  proof (the verification notes, sections *Mutants* and *Survivors of these
  draws*). Most are registers that lose their reset, which no port shows
  because the register is cleared or rewritten before anything reads it.
  One survivor of the default draw is proved equivalent.
- The partition's flow leaves 0.83 ns of hold on `scan_en` to its MAC-side
  scan enables, which the flow times and every sign-off mode holds constant
  (run record *SRAM clock pins and the scan clock's two pins*).
- The flow's stage settings files change when a variable that one level
  leaves unset joins a stage's list, so such an edit reruns the other level
  too on an incremental build. A clean build is not affected.
- Weakness found by reading, with no case: in 2.0 a payload symbol whose
  slot falls in the first three core clocks after a MAC reset reaches the
  partition is still sent, one symbol later than the specification's cut.
- An underrun whose cut comes before `rst_mac_n` rises is not reported,
  since the reset clears the toggles (specification, section *Clocks,
  modes and resets*); no bench case checks that the report is missing.
- Latency bounds of the interface that the benches do not reach at their
  ends: `mac_ready` 12 `clk_mac` cycles after a core reset's release was
  seen only in scratch runs with a forced clock phase (the benches give 10
  and 11), and a MAC reset released last was not simulated in mode B. The
  gain write behind 8 to 24 configuration words (27 core clocks) has no
  case. In the new `reset_mac` phases, the burst that launches 2 clocks
  into the MAC reset passes without the mend too; the later ones catch it.
