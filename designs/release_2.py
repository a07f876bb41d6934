#!/usr/bin/env python3
"""Writes design_2.json and designs/ubm_chan_2.json from the 1.x design files; --check compares instead."""

import argparse
import ast
import functools
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOP_1, CHAN_1 = "design.json", "designs/ubm_chan.json"
TOP_2, CHAN_2 = "design_2.json", "designs/ubm_chan_2.json"
BENCH_1, BENCH_2 = "tb/ubm_tb.sv", "tb/ubm_tb_2.sv"
CASES_1, CASES_2 = "tests/cases", "tests/cases_2"
GENERATOR_2 = "tests/make_cases_2.py"
MODEL_2 = "model/ubm_model_2.py"


def twin(file):
    """The file of the same name under rtl2/ or constraints2/, where there is one."""
    folder, _, rest = file.partition("/")
    if folder in ("rtl", "constraints") and (ROOT / f"{folder}2" / rest).is_file():
        return f"{folder}2/{rest}"
    return file


def release_2_files(files):
    """The 1.x list with the twins in place, and each new rtl2 file after the last one of its folder."""
    swapped = [twin(file) for file in files]
    folders = sorted({str(Path(file).parent)[4:] for file in files if file.startswith("rtl/")})
    for folder in folders:
        for path in sorted((ROOT / "rtl2" / folder).glob("*.sv")):
            file = f"rtl2/{folder}/{path.name}"
            if file in swapped:
                continue
            same = [i for i, entry in enumerate(swapped) if str(Path(entry).parent).split("/", 1)[-1] == folder]
            swapped.insert(same[-1] + 1 if same else len(swapped), file)
    return swapped


def grouped_runs():
    """RUNS of the case generator, where it sets one: each run a comma list of cases, since the bench takes twelve."""
    generator = ROOT / GENERATOR_2
    if not generator.is_file():
        return None
    for node in ast.parse(generator.read_text()).body:
        if isinstance(node, ast.Assign) and any(isinstance(target, ast.Name) and target.id == "RUNS" for target in node.targets):
            return [str(run) for run in ast.literal_eval(node.value)]
    return None


@functools.cache
def plusargs():
    """The generator's runs, else one run per case folder with the workload first, else a bare workload run."""
    folder = ROOT / CASES_2
    cases = sorted(path.name for path in folder.iterdir() if path.is_dir()) if folder.is_dir() else []
    runs = grouped_runs()
    if runs is None:
        if not cases:
            return ["+test=workload"]
        runs = sorted(cases, key=lambda name: name != "workload")
    named = [case for run in runs for case in run.split(",")]
    for case in sorted(set(named) - set(cases)):
        print(f"{GENERATOR_2}: RUNS names {case}, which has no folder in {CASES_2}", file=sys.stderr)
    for case in sorted(set(cases) - set(named)):
        print(f"{CASES_2}/{case} is in no run", file=sys.stderr)
    return tuple(f"+test={run}" for run in runs)


def bench_2(bench, files):
    bench = dict(bench)
    bench["files"] = files
    bench["data"] = [CASES_2 if entry == CASES_1 else entry for entry in bench["data"]]
    bench["plusargs"] = list(plusargs())
    return bench


def designs():
    top = json.loads((ROOT / TOP_1).read_text())
    chan = json.loads((ROOT / CHAN_1).read_text())
    top["files"] = release_2_files(top["files"])
    top["bench"] = bench_2(top["bench"], [BENCH_2 if file == BENCH_1 else file for file in top["bench"]["files"]])
    top["model"] = MODEL_2
    top["flow"]["sdc"] = [twin(file) for file in top["flow"]["sdc"]]
    chan["flow"]["sdc"] = [twin(file) for file in chan["flow"]["sdc"]]
    chan["files"] = release_2_files(chan["files"])

    # Every top file the partition lacks, not only those of the 1.x list, since the simulator would find a missing
    # module by its name in rtl/ before rtl2/
    rest = [file for file in top["files"] if file not in chan["files"]]
    chan["bench"] = bench_2(chan["bench"], rest + [BENCH_2])
    chan["model"] = MODEL_2
    return {TOP_2: top, CHAN_2: chan}


def dump(value, level=0, column=0):
    """JSON as design.json is laid out: a list of strings or a small table on one line where it fits in 120 columns."""
    flat = json.dumps(value)
    if not isinstance(value, (dict, list)):
        return flat
    if isinstance(value, dict):
        kept = "files" in value
    else:
        kept = any(isinstance(item, dict) for item in value)
    if column + len(flat) <= 120 and not kept:
        return flat
    inner = " " * (2 * level + 2)
    if isinstance(value, dict):
        lines = []
        for key, item in value.items():
            head = f"{inner}{json.dumps(key)}: "
            lines.append(head + dump(item, level + 1, len(head)))
    else:
        lines = [inner + dump(item, level + 1, len(inner)) for item in value]
    return ("{" if isinstance(value, dict) else "[") + "\n" + ",\n".join(lines) + "\n" + " " * (2 * level) \
        + ("}" if isinstance(value, dict) else "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare the files with what would be written")
    args = parser.parse_args()
    stale = []
    for name, design in designs().items():
        text = dump(design) + "\n"
        path = ROOT / name
        if args.check:
            if not path.is_file() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    for name in stale:
        print(f"{name}: differs from what designs/release_2.py writes from the 1.x files and rtl2/")
    if args.check:
        print("designs 2.0: " + ("FAIL" if stale else "pass"))
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
