# Vashkari-UBM

Vashkari-UBM is the four-channel DOCSIS 3.0 upstream burst modulator of a
cable modem chip, on IHP SG13G2. One 32-bit stream from the MAC carries
payload and configuration. Four hardened channel partitions (`ubm_chan`)
map, pre-equalize, RRC-interpolate, resample, ramp, scale and upconvert their
bursts, and the top (`ubm_top`) sums them into a 14-bit DAC word per clock at
138.24 MHz (mode A) or 122.88 MHz (mode B). Each partition holds three SRAMs,
twelve in all.

![Routed partition ubm_chan, 1,200 x 1,429 um: the queues and the configuration memory along the north edge, the datapath below](runs/ubm_chan_routed.png)

**Status: not signed off.** The partition `ubm_chan` is routed to GDS and has
had its first whole `signoff run` (run chan-5): it passes bench, gate-level
simulation, coverage, mutants, equivalence, crossings, routing, antennas,
grid, power, IR drop and LVS, and setup in every mode at every corner, and
misses hold at partition inputs and in scan shift, one SRAM pin's slew and
two unbuffered scan outputs. The top `ubm_top` is placed with setup met
(run top-5), but its clock tree has not been built yet (run top-6), so the
top and the block-wide clock targets are open.

## Targets and measured results

Figures name the run (see `runs/runs.rst`) and the commit that made them.
Placement figures use estimated parasitics and ideal clocks; partition
sign-off figures come from `signoff run signoff/ubm_chan.toml` on the routed
database.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Testbench, 12 runs on the RTL | all pass | 18 of 18 items pass | signoff bench, e1b16e2 | closed at RTL |
| Throughput | 1,000 samples per 1,000 clocks | 1000 | signoff bench, e1b16e2 | closed at RTL |
| Symbol rate, mode A | one symbol per 27 clocks | 27 | signoff bench, e1b16e2 | closed at RTL |
| Coverage, lines / branches | 90% / 90% | top 99.0% / 98.3%, partition 99.3% / 98.7% | signoff coverage, ac12e89 | closed at RTL |
| Mutants caught | 26 of 30, 14 of 20 | top 26 and 19, partition 26 and 15 | CI run, 89ec955 | bars met, survivors listed |
| Latency, ramp register to `afe_dac` | at most 11, equal on all channels | 10 on every channel | sim-latency on the RTL, e1b16e2 | closed at RTL |
| Shortest `clk_core` pulse, A-B-A | at least 3.25 ns | 3.617 ns (zero-delay) | sim-aba on placed netlists, ac12e89 | open until routed |
| Partition size (estimate) | about 18,500 instances | 45,278 cells at S = 6 | chan-5, 019c50c | estimate not met, see notes |
| Top's own size (estimate) | about 11,000 instances | 19,209 cells with the partitions as blocks | top-3, 019c50c | estimate |
| Partition utilization | 52% | 51.7% placed, 55.6% after the tree | check-sizes, chan-5 | open after the tree |
| Channels between partitions | at most 40 um | 40.00 um | check-sizes, top-5 | closed at placement |
| Partition setup, slow, all modes | 0 ns | met in func_a, func_b and shift | signoff, chan-5 | closed |
| Partition hold, all modes | 0 ns | -0.047 ns at inputs (func), -0.98 ns (shift) | signoff, chan-5 | open |
| Partition routing, antennas, LVS | clean | clean | signoff, chan-5 | closed |
| Partition DRC | clean | see the runs table | signoff, chan-5 | see runs |
| Partition IR drop | 2.0% | passes | signoff, chan-5 | closed |
| Top setup, slow, `func_a` | 0 ns, routed | +0.05 ns at placement | top-5, e1b16e2 | open |
| Core skew, per partition / block | 0.6 / 0.8 ns | not measured on the flow's tree | | open |
| Insertion, core / MAC | 5.1 / 4.6 ns | not measured on the flow's tree | | open |
| Top IR drop | 1.0% | not run | | open |

## Building and testing

The project needs OpenROAD-flow-scripts, Yosys with its built-in slang
front end, Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff`
command, the project's sign-off, which is installed on the build machine and
judges everything the flow builds. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: bench and mutants at both levels, the partition through placement with its floorplan and constraint checks, and the early sign-off of each level |
| `make place-chan`, `make place-top` | each level through placement |
| `make route-chan`, `make final-chan`, `make final-top` | later stages |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the own simulations on the final netlists |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make sim-xcheck sim-aba sim-latency sim-scan NETLIST=...` | the own simulations |
| `python3 model/ubm_model.py --budget` | the quantization budget |
| `python3 tests/make_cases.py` | regenerates the bench's cases from the model |

`build/` may be a link to a cache folder. Every result in it is rebuilt by
the commands above from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, verification |
| `rtl/` | SystemVerilog: `lib/` wrappers and constants, `chan/` the partition, `top/` the top |
| `model/` | bit-exact reference model and its table generator |
| `tb/`, `tests/` | top-level testbench, its case generator and generated cases |
| `sim/` | own simulations (X check, A-B-A, latency, scan shift) |
| `constraints/` | SDC by level and mode, and the flow SDCs |
| `flow/` | ORFS settings and the Tcl hooks for floorplan, pins, grid, scan and repair |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | runs table, run records and the layout picture |

## Open items

- The partition is about 2.5 times the requirement's size estimate even at
  the smallest RRC span; the dies are therefore larger than planned
  (partition 1,200 x 1,429 um, top 4,980 x 1,679 um).
- The top has no clock tree, routing or sign-off run yet: its tree needs the
  routed partition's views (run top-6).
- The partition's hold at its input ports and in scan shift, one SRAM pin's
  slew and two unbuffered scan outputs are open (`signoff/pending`).
- Back-to-back bursts on one channel need a gap of about 16 symbols at
  S = 6; a closer grant is dropped and reported.
- RTL freeze has not been declared.
