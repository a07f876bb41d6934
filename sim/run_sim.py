#!/usr/bin/env python3
"""Runs one of the project's own simulations in Icarus on the RTL or on netlists, and prints its verdict last."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import netlist as gates

ROOT = Path(__file__).resolve().parents[1]
SIM = ROOT / "sim"
BUILD = ROOT / "build" / "sim"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
FLOW_RESULTS = ROOT / "build" / "flow" / "{0}" / "results" / "ihp-sg13g2" / "{0}" / "base"

# Each check: its cases and plusargs
CHECKS = {
    "xcheck": (["xcheck"], ["+check_x"]),
    "aba": (["aba_a", "aba_b"], ["+check_clock", "+clock_changes=2"]),
    "latency": (["latency"], ["+check_latency"]),
}

# The kit's flop and latch models change Q in the same time step as the clock edge, so a flop behind a deeper branch
# of a zero-delay clock tree takes the new value of its driver. Q and Q_N get a delay in a build copy of the model.
Q_DELAY_NS = "0.05"


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")


def kit_cells():
    source = PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", r"\1buf #(`UBM_Q_DELAY) (\2, \3);",
                          source.read_text(), flags=re.M)
    if count < 20:
        raise CannotRun(f"only {count} flop outputs found in {source}")
    target = BUILD / "cells" / "sg13g2_stdcell.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    if not target.is_file() or target.read_text() != text:
        fresh = target.with_suffix(f".{os.getpid()}")
        fresh.write_text(text)
        os.replace(fresh, target)
    return [PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", target] + \
        [PDK / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]


def rtl_files(work, skip_modules=()):
    """The design's RTL, less modules that a netlist replaces."""
    files = []
    for name in json.loads((ROOT / "design.json").read_text())["files"]:
        path = ROOT / name
        if path.stem in skip_modules:
            continue
        files.append(path)
    return files


def as_verilog(path, work):
    """A netlist file; a database is written out as Verilog first."""
    given = Path(path)
    path = given.resolve()
    if not path.is_file():
        raise CannotRun(f"no netlist {given}")
    if path.suffix != ".odb":
        return path
    target = work / (path.parent.parent.name + "_" + path.stem + ".v")
    script = work / "write_verilog.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {target}\n")
    if run(["openroad", "-no_init", "-exit", str(script)], work / "write_verilog.log", 900) or not target.is_file():
        raise CannotRun(f"openroad could not write {target}, see {work / 'write_verilog.log'}")
    return target


def default_chan_netlist():
    for name in ("6_final.v", "1_2_yosys.v"):
        path = Path(str(FLOW_RESULTS).format("ubm_chan")) / name
        if path.is_file():
            return path
    raise CannotRun("no netlist of ubm_chan in build/flow; give CHAN_NETLIST=")


def design_sources(args, work, probes=True):
    """Files, probe defines, netlists and level of a run on the RTL, on RTL with netlist partitions, or on netlists."""
    if not args.netlist:
        defines = {"UBM_CLK_CORE": "dut.u_clk_test.clk_out"}
        for c in range(4):
            defines[f"UBM_RAMP_RE{c}"] = f"dut.u_ch{c}.u_dsp.u_ramp.e_re"
            defines[f"UBM_RAMP_IM{c}"] = f"dut.u_ch{c}.u_dsp.u_ramp.e_im"
            for port in ("ctl_idle", "cfg_ready", "q_room"):
                defines[f"UBM_{port.upper()}{c}"] = f"dut.u_ch{c}.{port}"
        return "RTL", rtl_files(work), defines, None, "ubm_top"

    paths = [as_verilog(args.netlist, work)]
    design = gates.Netlist(paths)
    level = args.level or ("ubm_top" if "ubm_top" in design.modules else "ubm_chan")
    if level not in design.modules:
        raise CannotRun(f"{paths[0]} holds no module {level}")
    if level == "ubm_top" and not design.modules["ubm_top"].instances:
        raise CannotRun(f"{paths[0]} holds an empty ubm_top")
    masters = {master for master, _ in design.modules[level].instances.values()}
    if level == "ubm_top" and "ubm_chan" in masters and "ubm_chan" not in design.modules:
        chan = as_verilog(args.chan_netlist or default_chan_netlist(), work)
        chan_design = gates.Netlist([chan])
        design.modules.update({name: module for name, module in chan_design.modules.items() if name == "ubm_chan"
                               or name not in design.modules})
        paths.append(chan)
    if "ubm_chan" not in design.modules and "ubm_chan" in masters:
        raise CannotRun("no module ubm_chan among the netlists")

    source = f"{level} netlist {', '.join(str(path) for path in paths)}"
    files = paths if level == "ubm_top" else rtl_files(work, skip_modules=set(design.modules)) + paths
    if not probes:
        return source, files, {}, design, level

    # Probes: the core clock, then each partition's, through kept hierarchy or flattened names
    defines = {"UBM_CLK_CORE": "dut.u_clk_test.clk_out"}
    if level == "ubm_top":
        defines["UBM_CLK_CORE"] = gates.cell_probe(design, "ubm_top", "dut", ["u_clk_test"], "clk_out", "u_merge", "X")
    for c in range(4):
        module, prefix, path = ("ubm_top", "dut", [f"u_ch{c}"]) if level == "ubm_top" else \
            ("ubm_chan", f"dut.u_ch{c}", [])
        for part in ("re", "im"):
            defines[f"UBM_RAMP_{part.upper()}{c}"] = gates.register_probe(design, module, prefix,
                                                                          path + ["u_dsp", "u_ramp"], f"e_{part}", 13)
        for port, width in (("ctl_idle", 1), ("cfg_ready", 1), ("q_room", 2)):
            defines[f"UBM_{port.upper()}{c}"] = gates.port_probe(design, module, prefix, path, port, c, width)
    return source, files, defines, design, level


def compile_bench(top, files, defines, work, extra_defines=()):
    probes = work / "probes.svh"
    probes.write_text("".join(f"`define {name} {value}\n" for name, value in defines.items()))
    benches = ["ubm_sim_xcheck", "ubm_sim_clock_check", "ubm_sim_latency", top] if top == "ubm_sim_tb" else [top]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DUBM_Q_DELAY={Q_DELAY_NS}", *extra_defines, "-I", str(work),
               "-s", top, "-o", str(work / "sim.vvp")] + [str(path) for path in kit_cells() + files] + \
              [str(SIM / f"{name}.sv") for name in benches]
    log = work / "compile.log"
    if run(command, log, 1800) != 0:
        errors = [line for line in log.read_text().splitlines() if "error" in line.lower()][:8]
        raise CannotRun("iverilog failed:\n" + "\n".join(errors))


def simulate(work, plusargs, name, timeout):
    log = work / f"{name}.log"
    status = run(["vvp", "-n", str(work / "sim.vvp"), *plusargs], log, timeout)
    lines = log.read_text().splitlines()
    errors = [line for line in lines if line.startswith("ERROR") or "FAIL" in line]
    passed = status == 0 and "SIM PASS" in lines and not errors
    return passed, lines, log


def shown(lines):
    """The simulation's own report, without the simulator's notes on short memory files and $finish."""
    return [line for line in lines if "$readmemh" not in line and "$finish" not in line][:60]


def run_cases(args, work):
    cases, plusargs = CHECKS[args.check]
    source, files, defines, _, _ = design_sources(args, work)
    print(f"sim-{args.check} on {source}", flush=True)
    generator = run([sys.executable, str(SIM / "make_sim_cases.py"), "--out", str(work / "cases"), *cases],
                    work / "cases.log", 600)
    if generator != 0:
        raise CannotRun(f"the case generator failed, see {work / 'cases.log'}")
    compile_bench("ubm_sim_tb", files, defines, work)
    with ThreadPoolExecutor(max_workers=min(len(cases), args.jobs)) as pool:
        results = list(pool.map(lambda case: (case, *simulate(work, [f"+case={work / 'cases' / case}/", *plusargs,
                                                                     *args.plusarg], case, args.timeout)), cases))
    verdict = True
    for case, passed, lines, log in results:
        print(f"{case}: {'passed' if passed else 'FAILED'} ({log})")
        for line in shown(lines):
            print(f"  {line}")
        verdict = verdict and passed
    return verdict, f"{len(cases)} run(s) on {source.split(' ')[0]}"


def run_scan(args, work):
    source, files, _, design, level = design_sources(args, work, probes=False)
    print(f"sim-scan on {source}", flush=True)

    # Chain structure
    problems = []
    try:
        chains = gates.trace_chains(design, level)
    except gates.ChainError as error:
        raise CannotRun(f"chain trace: {error}")
    expected = 20 if level == "ubm_top" else 4
    if len(chains) != expected:
        problems.append(f"{len(chains)} chains, expected {expected}")
    plusargs, on_chains = [f"+chains={len(chains)}"], set()
    for index, (elements, inversions) in enumerate(chains):
        flops = [name for name, kind in elements if kind == "flop"]
        lockups = len(elements) - len(flops)
        on_chains.update(flops)
        print(f"chain {index}: {len(flops)} flops, {lockups} lockup latches, {inversions} inversions, "
              f"ends on {flops[-1] if flops else 'nothing'}")
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={inversions % 2}"]
        for name, _ in elements:
            if re.match(r"(u_ch\d/)?u_clk_(rate|test|mac_test)[/.]", name):
                problems.append(f"chain {index} holds {name}, a clock-mux flop or its reset synchronizer")
        if flops and re.split(r"[/.]", flops[-1].split("[")[0].split("$")[0])[-1].startswith("meta"):
            problems.append(f"chain {index} ends on {flops[-1]}, a synchronizer's first stage")
    missing = set(gates.scan_flops(design, level)) - on_chains
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    for problem in problems:
        print(f"ERROR: {problem}")

    # Shift
    extra = ["-DUBM_SCAN_CHAN"] if level == "ubm_chan" else []
    compile_bench("ubm_scan_tb", files, {}, work, extra)
    passed, lines, log = simulate(work, plusargs + args.plusarg, "scan", args.timeout)
    print(f"shift: {'passed' if passed else 'FAILED'} ({log})")
    for line in shown(lines):
        print(f"  {line}")
    total = sum(len(elements) for elements, _ in chains)
    return passed and not problems, f"{len(chains)} chains, {total} elements, {level} netlist"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=[*CHECKS, "scan"])
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb) of ubm_top or ubm_chan")
    parser.add_argument("--level", choices=["ubm_top", "ubm_chan"], help="level of --netlist (default: its top)")
    parser.add_argument("--chan-netlist", help="partition netlist under a top netlist (default: the flow's newest)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("--build", type=Path, help="output folder (default: build/sim)")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for every simulation")
    args = parser.parse_args()
    global BUILD
    if args.build:
        BUILD = args.build.resolve()
    if args.check == "scan" and not args.netlist:
        args.netlist = str(Path(str(FLOW_RESULTS).format("ubm_top")) / "6_final.v")
    netlist_name = "_".join(Path(args.netlist).parts[-3:]) if args.netlist else "rtl"
    work = BUILD / re.sub(r"\W+", "_", f"{args.check}_{netlist_name}")
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        passed, detail = run_scan(args, work) if args.check == "scan" else run_cases(args, work)
    except (CannotRun, LookupError) as error:
        print(f"sim-{args.check} FAIL: cannot run: {error}")
        return 1
    minutes = (time.time() - started) / 60
    print(f"sim-{args.check} {'PASS' if passed else 'FAIL'}: {detail}, {minutes:.1f} min")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
