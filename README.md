# Vashkari-UBM

Vashkari-UBM is the four-channel DOCSIS 3.0 upstream burst modulator of a
cable modem chip, on IHP SG13G2. One 32-bit stream from the MAC carries
payload and configuration. Four hardened channel partitions (`ubm_chan`)
map, pre-equalize, RRC-interpolate, resample, ramp, scale and upconvert their
bursts, and the top (`ubm_top`) sums them into a 14-bit DAC word per clock at
138.24 MHz (mode A) or 122.88 MHz (mode B). Each partition holds three SRAMs,
twelve in all.

![Routed partition ubm_chan, 1,200 x 1,429 um: the queues and the configuration memory along the north edge, the datapath below](runs/ubm_chan_routed.png)

**Status: not signed off.** The partition `ubm_chan` is signed off: run
chan-7 gives `SIGNOFF PASS ubm_chan` with every check of `signoff run
signoff/ubm_chan.toml`. The top `ubm_top` is routed to GDS with the
partitions placed four times; its latest sign-off run is listed below with
what it still misses. The project's own clock check misses the skew targets
(see Open items).

RTL freeze: the RTL of commit e1b16e2 is frozen. Any later change to `rtl/`
needs a reason from a report, a review or a failing test, written in its
commit message. CI has run coverage since the freeze.

## Targets and measured results

Figures name the run (see `runs/runs.rst`) and the commit of the flow that
made them. Sign-off figures come from `signoff run` on the routed database;
the top's timing reads the partition through its Liberty views.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Testbench, 12 runs on the RTL | all pass | 18 of 18 items pass at the top, 16 of 16 in the partition | chan-7 and top-10 sign-off, 80b4e8c | closed |
| Throughput | 1,000 samples per 1,000 clocks | 1000 | sign-off bench, chan-7 | closed |
| Symbol rate, mode A | one symbol per 27 clocks | 27 | sign-off bench, chan-7 | closed |
| Coverage, lines / branches | 90% / 90% | top 98.99% / 98.38%, partition 99.31% / 98.73% | coverage runs, dc2b62a | closed |
| Mutants caught | 26 of 30, 14 of 20 | top 27 and 19, partition 28 and 17 | mutant runs, dc2b62a | bars met, survivors answered |
| Latency, ramp register to `afe_dac` | at most 11, equal on all channels | 10 on every channel | sim-latency on the RTL, e1b16e2 | closed at RTL |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | chan-7, 80b4e8c | closed |
| Partition setup / hold, all modes and corners | 0 ns | +0.049 / +0.009 ns | chan-7 | closed |
| Partition size (estimate) | about 18,500 instances | 43,268 synthesized, 47,678 placed at S = 6 | chan-7 | estimate not met, see Open items |
| Partition utilization | 52 +- 3% | 54.5% | check-sizes and sign-off, chan-7 | closed |
| Channels between partitions | at most 40 um | 40.00 um | check-sizes, top-11 | closed |
| Top's mean core register arrival, slow | 4.0 to 4.3 ns | 4.078 ns (`func_a`), 4.079 ns (`func_b`) | check-clocks, top-11, 145de17 | closed |
| Core insertion, every sink | at most 5.1 ns | 4.635 ns (an SRAM read clock) | check-clocks, top-11 | closed |
| MAC insertion | at most 4.6 ns | 4.225 ns | check-clocks, top-11 | closed |
| Skew within a partition | at most 0.6 ns | 0.51 ns over registers, 0.79 ns with the SRAM read clocks | check-clocks, top-11 | open |
| Skew across the block | at most 0.8 ns | 1.03 ns | check-clocks, top-11 | open |
| Top sign-off | SIGNOFF PASS | 28 checks pass; slack and electrical miss, and with `signoff/pending` both read OPEN (`--only slack,electrical`) | top-11, 145de17 | open |
| Top setup, all modes and corners | 0 ns | -0.010 ns (one endpoint); AFE outputs -0.097 ns | top-11 | open |
| Top hold, all modes and corners | 0 ns | -0.059 ns (AFE outputs in shift), -0.020 ns functional | top-11 | open |
| Flat timing across the hierarchy, slow and fast | 0 ns | setup met in every mode (worst +0.001 ns); hold -0.016 ns functional, -0.201 ns in shift inside the partitions | check-flat-timing, top-11 with chan-7 | open |
| Own simulations on routed netlists | pass | sim-xcheck, sim-aba (A-B-A, power-up at A and B, narrowest `clk_core` pulse 3.617 ns), sim-latency, sim-scan (20 chains) pass | top-10 with chan-7 | closed |
| Top IR drop | 1.0% | passes | sign-off ir, top-11 | closed |

## Building and testing

The project needs OpenROAD-flow-scripts, Yosys with its built-in slang
front end, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff`
command, the project's sign-off, which is installed on the build machine and
judges everything the flow builds. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI (`.ci/run` calls `make -j2 ci`): bench, mutants and coverage at both levels, the partition through placement with its floorplan and constraint checks, and the early sign-off of each level |
| `make place-chan`, `make place-top` | each level through placement |
| `make route-chan`, `make final-chan`, `make final-top` | later stages; the top takes its partition views from the routed partition |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each, the own simulations on the final netlists and the own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make check-flat-timing check-clocks check-sizes` | the own checks on the flat design |
| `make sim-xcheck sim-aba sim-latency sim-scan NETLIST=...` | the own simulations |
| `python3 model/ubm_model.py --budget` | the quantization budget |
| `python3 tests/make_cases.py` | regenerates the bench's cases from the model |

`build/` may be a link to a cache folder. Every result in it is rebuilt by
the commands above from committed files. CI (`bash .ci/run` with an empty
HOME) passed in a clean clone in 10.2 minutes at e99f97e.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, verification |
| `rtl/` | SystemVerilog: `lib/` wrappers and constants, `chan/` the partition, `top/` the top |
| `model/` | bit-exact reference model and its table generator |
| `tb/`, `tests/` | top-level testbench, its case generator and generated cases |
| `sim/` | own simulations (X check, A-B-A, latency, scan shift) |
| `checks/` | own checks on the flat design (timing across the hierarchy, clock trees, sizes) |
| `constraints/` | SDC by level and mode, and the flow SDCs |
| `flow/` | ORFS settings and the Tcl hooks for floorplan, pins, grid, scan, clock trunks and repair |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | runs table, run records, recorded sign-off figures and the layout picture |

## Open items

- The top is not signed off yet; `signoff/pending` lists the misses of run
  top-11 with their figures. Repair rounds on the routed wires do not
  converge: a third round (run top-12, stopped before its final stage) found
  23 slew and 26 capacitance misses again, as the second had, since each
  round's rerouting and antenna diodes load other long nets. Closing the top
  likely needs the long nets buffered before routing rather than after.
- Hold in scan shift across the flat design: at the top the partitions'
  two clock pins are reached about 1 ns apart, so that the registers of both
  trees meet, and the partition's queue pointer crossings, repaired with both
  pins clocked together, then miss hold by up to 0.201 ns once the 5% derates
  act on the separate clock paths (check-flat-timing, top-11). Sign-off,
  which reads the partition through its views, does not see these paths.
- Skew: the partition's registers span 0.51 ns, but the read clocks of its
  two queue SRAMs arrive up to 0.28 ns after the latest register, which
  makes 0.79 ns within a partition and 1.03 ns across the block against
  0.6 and 0.8 ns. Closing it needs the partition's tree rebuilt with the
  SRAM clock pins balanced against the registers, and the partition signed
  off again.
- The DRC deck runs without the kit's extra rules at both levels, as at a
  release of this size; with them it had not finished after 33 minutes.
- The partition is 2.6 times the requirement's size estimate even at the
  smallest RRC span (47,678 placed and 43,268 synthesized cells against
  18,500, run chan-7). Its datapath holds 91% of the cells: 24 real
  products in every clock built from plain gates, since the kit has no
  adder cell, the RRC and sine tables synthesized as 6,118 cells of logic,
  and 1,681 flops in the pre-equalizer alone. The specification gives the
  figures by unit in section *Floorplan and sizes*. The dies are therefore
  larger than planned (partition 1,200 x 1,429 um, top 4,980 x 1,679 um).
  The locked partition limit of 37,000 cells and the requirement's estimate
  disagree, and sign-off's size check passes.
- Back-to-back bursts on one channel need a gap of about 16 symbols at
  S = 6; a closer grant is dropped and reported.
- Nine mutant survivors have written reasons from reading and targeted
  simulations, not proofs (`doc/verification.rst`).
