# Vashkari-UBM

Vashkari-UBM is the four-channel DOCSIS 3.0 upstream burst modulator of a
cable modem chip, on IHP SG13G2. One 32-bit stream from the MAC carries
payload and configuration. Four hardened channel partitions (`ubm_chan`)
map, pre-equalize, RRC-interpolate, resample, ramp, scale and upconvert their
bursts, and the top (`ubm_top`) sums them into a 14-bit DAC word per clock at
138.24 MHz (mode A) or 122.88 MHz (mode B). Each partition holds three SRAMs,
twelve in all.

![Placed partition ubm_chan](runs/ubm_chan.png)

**Status: not signed off.** Both levels are placed; the partition has been
through clock-tree synthesis and global routing. Routing, GDS and the full
sign-off run of either level have not been completed, so every layout and
sign-off timing target below is still open.

## Targets and measured results

Figures name the run (see `runs/runs.rst`) and the commit that made them.
Placement figures use estimated parasitics and ideal clocks.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Testbench, 12 runs on the RTL | all pass | 18 of 18 items pass | signoff bench, 019c50c | closed at RTL |
| Throughput | 1,000 samples per 1,000 clocks | 1000 | signoff bench, 019c50c | closed at RTL |
| Symbol rate, mode A | one symbol per 27 clocks | 27 | signoff bench, 019c50c | closed at RTL |
| Coverage, lines / branches | 90% / 90% | top 99.0% / 98.3%, partition 99.3% / 98.7% | signoff coverage, ac12e89 | closed at RTL |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff mutants, ac12e89 | closed at RTL |
| Latency, ramp register to `afe_dac` | at most 11, equal on all channels | 9 on every channel | sim-latency on placed netlists | closed before routing |
| Shortest `clk_core` pulse, A-B-A | at least 3.25 ns | 3.617 ns (zero-delay) | sim-aba on placed netlists | open until routed |
| Partition size (estimate) | about 18,500 instances | 45,685 cells at S = 6 | chan-2, c9a348e | estimate not met, see notes |
| Top's own size (estimate) | about 11,000 instances | 14,836 cells with the partitions as blocks | top-2, af0eee9 | estimate |
| Partition utilization | 52% | 52.0% | chan-2, c9a348e | closed at placement |
| Channels between partitions | at most 40 um | 40 um | top-2, af0eee9 | closed at placement |
| Setup, slow, `func_a` (partition) | 0 ns, routed | -0.341 ns at global route | chan-4, af0eee9 | open |
| Setup, slow, `func_a` (top) | 0 ns, routed | -2.166 ns at placement | top-2, af0eee9 | open |
| Hold, slow and fast, all modes | 0 ns, routed | not routed | | open |
| Core skew, per partition / block | 0.6 / 0.8 ns | not measured | | open |
| Insertion, core / MAC | 5.1 / 4.6 ns | not measured | | open |
| Static IR drop | 2.0% partition, 1.0% top | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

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
- Routing, GDS, full sign-off, clock skew and insertion, IR drop, DRC and LVS
  have not run at either level.
- Back-to-back bursts on one channel need a gap of about 16 symbols at
  S = 6; a closer grant is dropped and reported.
- RTL freeze has not been declared.
