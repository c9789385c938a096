#!/usr/bin/env python3
# =============================================================================
# run_unit.py : unit and activity testbenches, and their survivor cases
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
# The sign-off survivors, and the repaired defects, each with its old RTL
EDITS = ["tests/cases/survivor_edits.json", "tests/cases/repair_edits.json"]
ICG_MODEL = "tests/coverage/clock_gate_cell.v"
CLOCK_MAIN = "tests/unit/clock_main.cpp"
RUN_TIMEOUT_S = 900

OPTIMIZE_NONE = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
OPTIMIZE_FULL = ["OPT_FAST=-O2", "OPT_SLOW=-O1", "OPT_GLOBAL=-O2"]

COMMON_FLAGS = ["--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique"]

START_STATES = ["+verilator+rand+reset+0", "+verilator+rand+reset+1", "+verilator+rand+reset+2"]

# A clocked bench takes its clock from clock_main.cpp and runs without the
# timing scheduler. A system bench is the sign-off testbench of the design
# file with probe files added. A bench with a design file takes that
# design's RTL and the macro models besides its own files.
BENCHES = {
    "saturating_counter": {
        "kind":  "clocked",
        "top":   "saturating_counter_tb",
        "files": [ICG_MODEL, "rtl/common/clock_gate.sv", "rtl/top/saturating_counter.sv",
                  "tests/unit/saturating_counter_tb.sv"],
        "runs":  START_STATES,
    },
    "output_stage": {
        "kind":  "timing",
        "top":   "output_stage_tb",
        "files": [ICG_MODEL, "rtl/common/clock_gate.sv", "rtl/lane/output_stage.sv",
                  "tests/unit/output_stage_tb.sv"],
        "runs":  START_STATES,
    },
    # The macro models look up their fault by name at every read, so BIST
    # cycles are slow and the bench is compiled with optimization.
    "fec_lane_bist": {
        "kind":     "timing",
        "top":      "fec_lane_bist_tb",
        "design":   "designs/fec_lane.json",
        "files":    ["tb/fec_fault_pkg.sv", "tests/unit/fec_lane_bist_tb.sv"],
        "runs":     START_STATES,
        "optimize": True,
    },
    "activity": {
        "kind":   "system",
        "design": "designs/rectorite_fec.json",
        "extra":  ["tests/activity/activity_probes.sv"],
    },
}


class UnitError(Exception):
    pass


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
def read_design(path):
    with open(os.path.join(ROOT, path)) as handle:
        design = json.load(handle)
    return design["files"], design["bench"]


def macro_models():
    folder = os.path.join(ROOT, "models")
    return sorted(os.path.join("models", name) for name in os.listdir(folder)
                  if name.endswith(".v") or name.endswith(".sv"))


def bench_sources(bench):
    """Source files in compile order, and the bench's runs."""
    if "design" not in bench:
        return list(bench["files"]), list(bench["runs"])
    rtl, system = read_design(bench["design"])
    if bench["kind"] == "system":
        files = system["files"] + bench["extra"]
        runs = system["plusargs"]
    else:
        files = bench["files"]
        runs = bench["runs"]
    packages = [f for f in files if f.endswith("_pkg.sv")]
    others = [f for f in files if f not in packages]
    rtl_packages = [f for f in rtl if f.endswith("_pkg.sv")]
    rtl_modules = [f for f in rtl if f not in rtl_packages]
    sources = rtl_packages + packages + macro_models() + [ICG_MODEL] + rtl_modules + others
    return sources, list(runs)


def bench_top(bench):
    if bench["kind"] != "system":
        return bench["top"]
    return read_design(bench["design"])[1]["top"]


# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
def read_edits(path):
    with open(os.path.join(ROOT, path)) as handle:
        cases = json.load(handle)["survivors"]
    for case in cases:
        for key in ("level", "number", "change", "bench", "runs", "edits"):
            if key not in case:
                raise UnitError(f"{path}: case without '{key}'")
        if case["bench"] not in BENCHES:
            raise UnitError(f"{path}: {case['level']} {case['number']}: unknown bench {case['bench']}")
        if not case["runs"] or not case["edits"]:
            raise UnitError(f"{path}: {case['level']} {case['number']}: no runs or no edits")
    return cases


def case_name(case):
    return f"{case['level']}_{case['number']}"


def edited_tree(case, out):
    """A copy of rtl/ with the case's edits; each text must occur exactly once."""
    tree = os.path.join(out, "cases", case_name(case), "src")
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(tree, "rtl"))
    for edit in case["edits"]:
        if not edit["file"].startswith("rtl/"):
            raise UnitError(f"{case_name(case)}: edit outside rtl/: {edit['file']}")
        path = os.path.join(tree, edit["file"])
        with open(path) as handle:
            text = handle.read()
        found = text.count(edit["find"])
        if found != 1:
            raise UnitError(f"{case_name(case)}: {edit['file']}: the text to change occurs {found} times")
        with open(path, "w") as handle:
            handle.write(text.replace(edit["find"], edit["replace"]))
    return tree


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
def run_logged(command, log_path, cwd, timeout=None):
    with open(log_path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build(name, bench, tree, obj, logs, jobs, asserts):
    """Build one bench; files under rtl/ come from TREE, the rest from the checkout."""
    sources, _ = bench_sources(bench)
    paths = [os.path.join(tree, f) if f.startswith("rtl/") else os.path.join(ROOT, f) for f in sources]
    missing = [p for p in paths if not os.path.exists(p)]
    if missing:
        raise UnitError(f"{name}: missing source {os.path.relpath(missing[0], ROOT)}")
    shutil.rmtree(obj, ignore_errors=True)
    os.makedirs(logs, exist_ok=True)

    command = ["verilator", "--cc", "--exe"] + COMMON_FLAGS + ["--top-module", bench_top(bench), "-o", "bench",
                                                               "--Mdir", obj]
    if not asserts:
        command.append("--no-assert")
    if bench["kind"] == "clocked":
        command += ["--prefix", "Vunit", "-O3"]
        paths.append(os.path.join(ROOT, CLOCK_MAIN))
        optimize = OPTIMIZE_FULL
    else:
        command += ["--main", "--timing", "--prefix", "Vbench"]
        optimize = OPTIMIZE_FULL if bench.get("optimize") else OPTIMIZE_NONE
    command += sorted({"-I" + os.path.dirname(p) for p in paths}) + paths
    if run_logged(command, os.path.join(logs, "verilate.log"), ROOT) != 0:
        raise UnitError(f"{name}: Verilator failed, see {logs}/verilate.log")
    prefix = "Vunit" if bench["kind"] == "clocked" else "Vbench"
    command = ["make", "-C", obj, "-f", f"{prefix}.mk", f"-j{jobs}"] + optimize
    if run_logged(command, os.path.join(logs, "compile.log"), ROOT) != 0:
        raise UnitError(f"{name}: C++ build failed, see {logs}/compile.log")


def judge(log_path, code):
    """'pass', 'fail' (the bench reported a miss) or an error text."""
    if code is None:
        return f"timed out after {RUN_TIMEOUT_S} s"
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle][1:]
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in bench_lines):
        return "fail"
    if any("%Error" in line or "%Fatal" in line for line in bench_lines):
        return "error: " + next(l for l in bench_lines if "%Error" in l or "%Fatal" in l)
    if code != 0:
        return f"exit code {code}"
    if bench_lines and bench_lines[-1] == "BENCH PASS":
        return "pass"
    return "last line is not BENCH PASS"


def run_one(binary, folder, plusargs):
    name = ",".join(a.lstrip("+") for a in plusargs.split())
    log = os.path.join(folder, name + ".log")
    command = [binary, "+verilator+seed+1"] + plusargs.split() + ["+period_ns=1"]
    start = time.monotonic()
    code = run_logged(command, log, ROOT, timeout=RUN_TIMEOUT_S)
    return name, judge(log, code), time.monotonic() - start, log


def first_fail_line(log):
    with open(log, errors="replace") as handle:
        for line in handle:
            if "BENCH FAIL" in line:
                return line.strip()
    return ""


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/unit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bench", action="append", help="only this bench and its cases")
    parser.add_argument("--edits", action="append", help="case files (default: the survivors and repairs)")
    parser.add_argument("--no-cases", action="store_true", help="run the benches on the RTL only")
    args = parser.parse_args()

    out = os.path.abspath(os.path.join(ROOT, args.out))
    report = []
    problems = []
    try:
        for tool in ("verilator", "make"):
            if shutil.which(tool) is None:
                raise UnitError(f"{tool} is not on PATH")
        names = args.bench or sorted(BENCHES)
        for name in names:
            if name not in BENCHES:
                raise UnitError(f"unknown bench {name}")
        cases = [] if args.no_cases else \
            [c for path in (args.edits or EDITS) for c in read_edits(path) if c["bench"] in names]
        os.makedirs(out, exist_ok=True)

        # Every build: the RTL with its assertions, and each case's edited copy
        # without them, as the sign-off's mutant netlists are.
        builds = [(name, BENCHES[name], ROOT, os.path.join(out, name), True, None) for name in names]
        for case in cases:
            tree = edited_tree(case, out)
            folder = os.path.join(out, "cases", case_name(case))
            builds.append((case_name(case), BENCHES[case["bench"]], tree, folder, False, case))

        build_workers = max(1, min(len(builds), args.jobs // 2))
        make_jobs = max(1, args.jobs // build_workers)
        print(f"unit: {len(builds)} builds, {build_workers} at a time")

        def build_one(item):
            name, bench, tree, folder, asserts, _ = item
            build(name, bench, tree, os.path.join(folder, "obj"), os.path.join(folder, "logs"), make_jobs, asserts)

        with concurrent.futures.ThreadPoolExecutor(max_workers=build_workers) as pool:
            futures = [pool.submit(build_one, item) for item in builds]
            for future in concurrent.futures.as_completed(futures):
                try:
                    future.result()
                except UnitError as error:
                    problems.append(str(error))
        if problems:
            raise UnitError("; ".join(problems))

        # Runs: every run of a bench on the RTL, and the named runs of a case
        jobs = []
        for name, bench, _, folder, _, case in builds:
            runs = bench_sources(bench)[1] if case is None else case["runs"]
            for plusargs in runs:
                jobs.append((name, folder, plusargs, case))
        print(f"unit: {len(jobs)} runs, {args.jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda j: (j, run_one(os.path.join(j[1], "obj", "bench"), j[1], j[2])), jobs))
    except (UnitError, OSError, ValueError, KeyError) as error:
        print(f"unit: FAIL: {error}")
        return 1

    for (name, _, _, case), (run, verdict, seconds, log) in results:
        if case is None:
            good = verdict == "pass"
            outcome = "pass" if good else verdict
        else:
            good = verdict == "fail"
            outcome = "caught" if good else ("survived" if verdict == "pass" else verdict)
        line = f"  {'ok  ' if good else 'MISS'}  {name:24s} {run:44s} {seconds:7.1f} s  {outcome}"
        if case is not None and good:
            line += "  " + first_fail_line(log)[:110]
        report.append(line)
        if not good:
            problems.append(f"{name} {run}: {outcome}")

    print("\n".join(report))
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    if problems:
        for problem in problems:
            print(f"unit: FAIL: {problem}")
        return 1
    print(f"unit: PASS ({len(names)} benches on the RTL, {len(cases)} cases caught)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
