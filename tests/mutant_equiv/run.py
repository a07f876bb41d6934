#!/usr/bin/env python3
"""Mutated module against the original: an unbounded proof that no output differs."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Survivors of the mutant check at its default seed. A "proof" entry must be
# proved equal; an "open" entry is run only on request, as a bounded search
# that shows how the module alone tells the mutant apart.
SURVIVORS = {
    "preeq_line3_reset": {
        "survivor": "top 3",
        "patch": "preeq_line3_reset.patch",
        "top": "ubm_dsp_preeq_clocked",
        "extra": ["preeq_clocked.sv"],
        "answer": "proof",
        # A stale line[3] moves down to line[0], and only ahead of every valid symbol, since the line shifts at least
        # as often as its valid bits. So a valid bit at k means that line[k] to line[3] agree.
        "differ": [r"gold\.u_preeq\.line \[(483:462|461:440|439:418|417:396)\]$"],
        "lemmas": [
            ("\\gold.u_preeq.line_valid [0]", "\\gold.u_preeq.line [483:396]",
             "{ \\gate.u_preeq.line [483:418] \\gate.u_preeq.line_3_unreset }"),
            ("\\gold.u_preeq.line_valid [1]", "\\gold.u_preeq.line [461:396]",
             "{ \\gate.u_preeq.line [461:418] \\gate.u_preeq.line_3_unreset }"),
            ("\\gold.u_preeq.line_valid [2]", "\\gold.u_preeq.line [439:396]",
             "{ \\gate.u_preeq.line [439:418] \\gate.u_preeq.line_3_unreset }"),
            ("\\gold.u_preeq.line_valid [3]", "\\gold.u_preeq.line [417:396]", "\\gate.u_preeq.line_3_unreset"),
        ],
        # the multiply-accumulate stages after the operand registers
        "behind_cut": [r"\.u_preeq\.(part_|term_|accumulator_|y_re|y_im|y_valid)"],
        "depth": 4,
    },
    "rate_switch_mode": {
        "survivor": "top 17",
        "patch": "rate_switch_mode.patch",
        "top": "ubm_top_rate",
        "answer": "open",
        "depth": 30,
    },
    "chan_q_valid_in_reset": {
        "survivor": "top 27",
        "patch": "chan_q_valid_in_reset.patch",
        "top": "ubm_chan",
        "answer": "open",
    },
    "burst_advance_cut": {
        "survivor": "top 102",
        "patch": "burst_advance_cut.patch",
        "top": "ubm_chan_burst",
        "answer": "open",
    },
    "sram_rd_pending": {
        "survivor": "partition 20",
        "patch": "sram_rd_pending.patch",
        "top": "ubm_sram_2p",
        "answer": "open",
        "depth": 12,
    },
    "preeq_ring_word2": {
        "survivor": "partition 29",
        "patch": "preeq_ring_word2.patch",
        "top": "ubm_dsp_preeq",
        "answer": "open",
    },
    "mixer_partial_valid_reset": {
        "survivor": "partition 97",
        "patch": "mixer_partial_valid_reset.patch",
        "top": "ubm_dsp_mixer",
        "answer": "open",
        "depth": 12,
    },
    "scale_partial_valid_reset": {
        "survivor": "partition 105",
        "patch": "scale_partial_valid_reset.patch",
        "top": "ubm_dsp_scale",
        "answer": "open",
        "depth": 12,
    },
    "reset_sync_synced": {
        "survivor": "partition 109",
        "patch": "reset_sync_synced.patch",
        "top": "ubm_reset_sync",
        "answer": "open",
        "depth": 8,
    },
}


def run(command, cwd, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout} s\n")
            return None
        except FileNotFoundError:
            out.write(f"\n{command[0]} not found\n")
            return None


def design_files(tree):
    design = json.loads((ROOT / "design.json").read_text())
    return [str(tree / name) for name in design["files"]]


def read_design(tree, entry, label):
    files = design_files(tree) + [str(HERE / "models.sv")] + [str(HERE / name) for name in entry.get("extra", [])]
    return "\n".join([
        f"read_slang --top {entry['top']} -j 1 --ignore-timing --ignore-assertions " + " ".join(files),
        f"hierarchy -top {entry['top']}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        # Reads past an array's end are undefined. Both copies take zero for
        # them, since a free value would differ between the copies.
        "chtype -map $shiftx $shift",
        "setundef -zero",
        f"rename {entry['top']} {label}",
        f"design -stash {label}",
    ])


def prepare(name, entry, work):
    if work.exists():
        shutil.rmtree(work)
    gate = work / "gate"
    gate.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", gate / "rtl")

    # Mutated copy
    patch = HERE / "patches" / entry["patch"]
    status = run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)], gate, work / "patch.log", 60)
    if status != 0:
        return f"patch {entry['patch']} does not apply, see {work / 'patch.log'}"

    # Miter: same inputs into both, every output compared at every step. Every
    # flop of both copies starts at zero, and every input, resets and clocks
    # included, is free from the first step on.
    script = "\n".join([
        read_design(ROOT, entry, "gold"),
        read_design(gate, entry, "gate"),
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "zinit -all",
        "write_rtlil miter.il",
        "stat",
    ])
    (work / "miter.ys").write_text(script + "\n")
    status = run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work, work / "miter.out", 600)
    if status != 0:
        return f"yosys could not build the miter, see {work / 'miter.log'}"
    return None


FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
         "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}


def signal_width(spec, widths):
    total = 0
    for part in re.findall(r"(?:[\\$]\S+(?: \[\d+(?::\d+)?\])?)|(?:\d+'[01xz]+)", spec):
        constant = re.match(r"(\d+)'", part)
        select = re.match(r"(\S+) \[(\d+)(?::(\d+))?\]", part)
        if constant:
            total += int(constant.group(1))
        elif select:
            total += 1 if select.group(3) is None else int(select.group(2)) - int(select.group(3)) + 1
        else:
            total += widths[part]
    return total


def equal_cells(gold, gate, result, widths):
    width = signal_width(gold, widths)
    return [f"  cell $eq {result}$eq", "    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {width}",
            "    parameter \\B_SIGNED 0", f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {gold}", f"    connect \\B {gate}", f"    connect \\Y {result}", "  end"]


def implication_cells(condition, gold, gate, result, widths):
    return [f"  wire {result}$equal", f"  wire {result}$off",
            *equal_cells(gold, gate, f"{result}$equal", widths),
            f"  cell $not {result}$not", "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
            "    parameter \\Y_WIDTH 1", f"    connect \\A {condition}", f"    connect \\Y {result}$off", "  end",
            f"  cell $or {result}$or", "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {result}$off", f"    connect \\B {result}$equal", f"    connect \\Y {result}", "  end"]


def stage_miter(text, entry, stage):
    """Induction in two stages, both from the same miter.

    Stage 1 asserts that every flop of the original equals its namesake in the mutated copy, bar those that
    differ and those behind the cut, and that each listed implication holds. Stage 2 takes the flops proved
    equal in stage 1 from the original copy alone, and asserts the outputs and the flops behind the cut. A
    solver can then prove the identical multipliers behind the cut without seeing them side by side."""
    widths = {}
    for line in text.splitlines():
        if line.lstrip().startswith("wire "):
            tokens = line.split()
            widths[tokens[-1]] = int(tokens[tokens.index("width") + 1]) if "width" in tokens else 1

    flops = {"gold": {}, "gate": {}}
    for cell in re.finditer(r"^  cell (\S+) (\S+)\n.*?^  end\n", text, re.M | re.S):
        if cell.group(1) in FLOPS:
            output = re.search(r"^    connect \\Q (.+)$", cell.group(0), re.M).group(1)
            side = output.lstrip("{ ")[1:5]
            if side in flops:
                flops[side][output] = cell

    def listed(name, key):
        return any(re.search(pattern, name) for pattern in entry.get(key, []))

    pairs = [(gold, gold.replace("\\gold.", "\\gate.")) for gold in flops["gold"]
             if gold.replace("\\gold.", "\\gate.") in flops["gate"] and not listed(gold, "differ")]
    front = [(gold, gate) for gold, gate in pairs if not listed(gold, "behind_cut")]
    behind = [(gold, gate) for gold, gate in pairs if listed(gold, "behind_cut")]

    cells = []
    removed = []
    count = 0

    def check(expression):
        nonlocal count
        count += 1
        result = f"$lemma${count}"
        cells.append(f"  wire {result}")
        cells.append(f"  cell $assert {result}$assert\n    connect \\A {result}\n    connect \\EN 1'1\n  end")
        cells.extend(expression(result))

    if stage == 1:
        # the output comparison belongs to stage 2
        removed.extend(cell for cell in re.finditer(r"^  cell \$assert .*?^  end\n", text, re.M | re.S))
        for gold, gate in front:
            check(lambda result, gold=gold, gate=gate: equal_cells(gold, gate, result, widths))
        for condition, gold, gate in entry.get("lemmas", []):
            check(lambda result, condition=condition, gold=gold, gate=gate:
                  implication_cells(condition, gold, gate, result, widths))
    else:
        for gold, gate in front:
            removed.append(flops["gate"][gate])
            cells.append(f"  connect {gate} {gold}")
        for gold, gate in behind:
            check(lambda result, gold=gold, gate=gate: equal_cells(gold, gate, result, widths))

    for cell in sorted(removed, key=lambda cell: cell.start(), reverse=True):
        text = text[:cell.start()] + text[cell.end():]
    module = re.search(r"^module \\miter$.*?^end$", text, re.M | re.S)
    body = module.group(0)[:-len("end")] + "\n".join(cells) + "\nend"
    return text[:module.start()] + body + text[module.end():], count, len(front), len(behind)


def sby(work, job, options, engine, timeout):
    (work / f"{job}.sby").write_text("\n".join([
        "[options]", *options, "multiclock on", f"timeout {timeout}", "",
        "[engines]", engine, "",
        "[script]", f"read_rtlil {job}.il", "",
        "[files]", f"{job}.il", "",
    ]))
    run(["sby", "-f", f"{job}.sby"], work, work / f"{job}.log", timeout + 120)
    status_file = work / job / "status"
    if not status_file.exists():
        return "ERROR", f"sby wrote no status, see {work / job}.log"
    status = status_file.read_text().split()
    verdict = status[0] if status else "ERROR"
    detail = ""
    if verdict == "FAIL":
        steps = re.findall(r"step (\d+)", (work / f"{job}.log").read_text())
        detail = f"assertion fails at step {steps[-1]}" if steps else "assertion fails"
    return verdict, detail


def solve(entry, work, timeout, bounded):
    if bounded:
        (work / "search.il").write_text((work / "miter.il").read_text())
        verdict, detail = sby(work, "search", ["mode bmc", f"depth {entry['depth']}"], "smtbmc yices", timeout)
        return verdict, detail.replace("assertion fails", "outputs differ")

    text = (work / "miter.il").read_text()
    results = []
    for stage in (1, 2):
        staged, lemmas, front, behind = stage_miter(text, entry, stage)
        (work / f"stage{stage}.il").write_text(staged)
        verdict, detail = sby(work, f"stage{stage}", ["mode prove", f"depth {entry['depth']}"],
                              "smtbmc yices", timeout)
        results.append(f"stage {stage} {verdict} ({lemmas} assertions)")
        if verdict != "PASS":
            return verdict, "; ".join(results + ([detail] if detail else []))
    return "PASS", "; ".join(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="survivors to run; default: those answered by proof")
    parser.add_argument("--patch", help="run this patch in place of the named survivor's own")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant-equiv"))
    args = parser.parse_args()

    names = args.names or [name for name, entry in SURVIVORS.items() if entry["answer"] == "proof"]
    unknown = [name for name in names if name not in SURVIVORS]
    if unknown:
        print(f"unknown survivor: {', '.join(unknown)}")
        return 1
    if args.patch and len(names) != 1:
        print("--patch needs exactly one survivor")
        return 1

    failed = 0
    skipped = 0
    for name in names:
        entry = dict(SURVIVORS[name])
        if args.patch:
            entry["patch"] = str(Path(args.patch).resolve())
        work = Path(args.out).absolute() / name
        if entry["answer"] == "open" and "depth" not in entry:
            print(f"SKIP  {name} ({entry['survivor']}, {entry['top']}): open, no bounded search is set up")
            skipped += 1
            continue
        start = time.time()
        error = prepare(name, entry, work)
        bounded = entry["answer"] == "open"
        if error:
            verdict, detail = "ERROR", error
        else:
            verdict, detail = solve(entry, work, args.timeout, bounded)
        seconds = time.time() - start

        # Only a proof passes. An open survivor is expected to differ.
        if bounded:
            passed = verdict == "FAIL"
            outcome = "differs, stays open" if passed else "no difference found"
        else:
            passed = verdict == "PASS"
            outcome = "equivalent" if passed else "not proved"
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name} ({entry['survivor']}, {entry['top']}): {outcome}, "
              f"sby {verdict}{', ' + detail if detail else ''}, {seconds:.0f} s, {work}")

    print(f"mutant-equiv: {len(names) - failed - skipped} of {len(names) - skipped} passed"
          + (f", {skipped} skipped" if skipped else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
