#!/usr/bin/env python3
# =============================================================================
# gate_sim.py : scan shift and reset-state runs on the final netlists
# =============================================================================
"""Runs one gate-level check of a level's netlist in Icarus and exits
nonzero unless its bench reports a pass.
  scan-shift  every scan chain shifts a random pattern from scan_in to
              scan_out, with the length and inversions traced in the netlist
  four-state  no control output is unknown after the specified reset"""

import argparse
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

MODELS = ["tb/fec_fault_pkg.sv", "models/fakeram_256x64.v", "models/fakeregfile_64x64.v"]
# The four stages of the two reset synchronizers are the only flops off the
# chains (Specification, section 9): they need an asynchronous reset, which
# no ASAP7 scan flop has.
RESET_SYNCHRONIZER_STAGES = [f"u_reset.u_{domain}_sync.{stage}"
                             for domain in ("axi", "core") for stage in ("first_stage", "sync_rst_n")]
LEVELS = {
    "fec_lane":      {"chains": 4,  "unscanned": [],
                      "bench": {"scan-shift": "scan_shift_lane_tb", "four-state": "reset_state_lane_tb"}},
    "rectorite_fec": {"chains": 34, "unscanned": RESET_SYNCHRONIZER_STAGES,
                      "bench": {"scan-shift": "scan_shift_top_tb",  "four-state": "reset_state_top_tb"}},
}
PREFIX = {"scan-shift": "SCAN-SHIFT", "four-state": "FOUR-STATE"}


def fail(prefix, message):
    print(f"{prefix} FAIL: {message}")
    sys.exit(1)


def run(prefix, step, command, log, timeout):
    """One tool run; its output goes to log, and a failure ends the check."""
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(prefix, f"{step} timed out after {timeout} s, see {log}")
        except OSError as error:
            fail(prefix, f"{step} could not start: {error}")
    if result.returncode != 0:
        with open(log) as stream:
            lines = stream.read().splitlines()
        print("\n".join(lines[-20:]))
        fail(prefix, f"{step} exited with {result.returncode}, see {log}")
    return time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("check", choices=sorted(PREFIX))
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="netlist of fec_lane, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the bench")
    arguments = parser.parse_args()

    prefix = PREFIX[arguments.check]
    level = LEVELS[arguments.level]
    netlists = [arguments.netlist]
    if arguments.level == "rectorite_fec":
        if not arguments.lane_netlist:
            fail(prefix, "the top needs --lane-netlist")
        netlists = [arguments.lane_netlist, arguments.netlist]
    for path in netlists + [os.path.join(ROOT, model) for model in MODELS]:
        if not os.path.isfile(path):
            fail(prefix, f"missing file {path}")
    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.abspath(arguments.out)
    python = sys.executable

    # The trace and the simulation read one copy, so that a stage written
    # meanwhile cannot split them.
    copies = []
    for path in netlists:
        copy = os.path.join(out, f"netlist_{len(copies)}_{os.path.basename(path)}")
        shutil.copyfile(path, copy)
        copies.append(copy)
    netlists = copies

    # Cell models
    cells = os.path.join(out, "cells.v")
    run(prefix, "cell models", [python, os.path.join(HERE, "cell_models.py"), cells],
        os.path.join(out, "cells.log"), 300)

    # Chains
    plusargs = list(arguments.plusarg)
    if arguments.check == "scan-shift":
        expect = os.path.join(out, "chains.hex")
        command = [python, os.path.join(HERE, "scan_chains.py"), "--cells", cells, "--top", arguments.level,
                   "--chains", str(level["chains"]), "--expect", expect]
        if arguments.level == "rectorite_fec":
            command += ["--lower", "fec_lane", "--lower-chains", str(LEVELS["fec_lane"]["chains"])]
        for register in level["unscanned"]:
            command += ["--unscanned", register]
        for path in netlists:
            command += ["--netlist", path]
        log = os.path.join(out, "chains.log")
        run(prefix, "chain trace", command, log, 600)
        print(open(log).read(), end="")
        plusargs.append(f"+expect={expect}")

    # Compile and run
    bench = level["bench"][arguments.check]
    image = os.path.join(out, f"{bench}.vvp")
    sources = [cells] + MODELS + netlists + [os.path.join(HERE, f"{bench}.sv")]
    if arguments.check == "scan-shift":
        sources.insert(-1, os.path.join(HERE, "scan_shift_check.sv"))
    compile_time = run(prefix, "iverilog", ["iverilog", "-g2012", "-o", image, "-s", bench] + sources,
                       os.path.join(out, "compile.log"), arguments.timeout)
    log = os.path.join(out, "run.log")
    run_time = run(prefix, "vvp", ["vvp", "-n", image] + plusargs, log, arguments.timeout)

    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(prefix):
            print(line)
    print(f"{prefix}: compile {compile_time:.0f} s, run {run_time:.0f} s, {arguments.netlist}")
    if not any(line.startswith(f"{prefix} PASS") for line in lines) or any(f"{prefix} FAIL" in line for line in lines):
        fail(prefix, f"{arguments.level} bench did not pass, see {log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
