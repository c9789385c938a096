#!/usr/bin/env python3
# =============================================================================
# gate_equivalence.py : update-unit registers against a reference gate
# =============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

UNIT_FILE     = "rtl/lane/syndrome_update.sv"
UNIT_MODULE   = "syndrome_update"
RUN_TIMEOUT_S = 600


class EquivalenceError(Exception):
    pass


def run_logged(command, log_path, cwd=ROOT, timeout=None):
    with open(log_path, "w") as log:
        log.write("# " + " ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# -----------------------------------------------------------------------------
# Design file
# -----------------------------------------------------------------------------
def read_design(path):
    with open(os.path.join(ROOT, path)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if UNIT_FILE not in design["files"]:
        raise EquivalenceError(f"{path} does not list {UNIT_FILE}")
    return {
        "rtl":       design["files"],
        "bench":     bench["files"],
        "top":       bench["top"],
        "timescale": bench.get("timescale", "1ns/1ps"),
        "plusargs":  bench["plusargs"],
        "period_ns": design["clocks"][0]["period_ns"],
    }


def lane_decoders():
    text = open(os.path.join(ROOT, "rtl/lane/fec_lane.sv")).read()
    match = re.search(r"parameter\s+int\s+DECODERS\s*=\s*(\d+)", text)
    if not match:
        raise EquivalenceError("no DECODERS default in rtl/lane/fec_lane.sv")
    return int(match.group(1))


# -----------------------------------------------------------------------------
# Registers of the unit
# -----------------------------------------------------------------------------
# Yosys names each register after the variable that it holds. Its check
# registers are kept too, so the implicit SYNTHESIS define is turned off.
# Temporaries of a clocked block show up as registers without a user name
# and are left out, since nothing reads them after their block.
SEQUENTIAL = re.compile(r"^\$(a|s|)(dff|dffe|sdffe|sdffce|aldff|aldffe|dffsr|dffsre|adffe)$")


def unit_registers(unit_file, folder, decoders):
    os.makedirs(folder, exist_ok=True)
    blackbox = os.path.join(folder, "icg_blackbox.v")
    with open(blackbox, "w") as handle:
        handle.write("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);\nendmodule\n")
    netlist = os.path.join(folder, "registers.json")
    script = (f"read_verilog {blackbox}; "
              f"read_slang --no-synthesis-define --ignore-assertions --top {UNIT_MODULE} -G DECODERS={decoders} "
              f"rtl/common/fec_pkg.sv rtl/common/clock_gate.sv {unit_file}; "
              f"hierarchy -top {UNIT_MODULE}; proc; write_json {netlist}")
    if run_logged(["yosys", "-q", "-p", script], os.path.join(folder, "registers.log")) != 0:
        raise EquivalenceError(f"yosys could not read {unit_file}, see {folder}/registers.log")
    with open(netlist) as handle:
        module = json.load(handle)["modules"][UNIT_MODULE]

    named = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                named.setdefault(bit, []).append((name, index))

    registers = {}
    for cell in module["cells"].values():
        if cell["type"] == "$dlatch":
            raise EquivalenceError(f"latch in {unit_file}")
        if not SEQUENTIAL.match(cell["type"]):
            continue
        for bit in cell["connections"]["Q"]:
            for name, index in named.get(bit, []):
                registers.setdefault(name, set()).add(index)
    if not registers:
        raise EquivalenceError(f"no registers found in {unit_file}")

    # Only whole variables are recorded, by name.
    widths = {}
    for name, bits in registers.items():
        width = len(module["netnames"][name]["bits"])
        if len(bits) != width:
            raise EquivalenceError(f"{name}: {len(bits)} of its {width} bits are registers")
        widths[name] = width
    return widths


# -----------------------------------------------------------------------------
# Recorder
# -----------------------------------------------------------------------------
# Registers are sampled at the falling edge of clk, after the rising edge
# has settled, and a line is written only when a value moves. The gated
# clock's rising edges are counted to tell whether the gate was open.
RECORDER = """\
module gate_equivalence_recorder #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             gated_clk,
  input logic [WIDTH-1:0] state
);
  int         trace;
  longint     cycle;
  longint     gated_edges;
  longint     counted_edges;
  logic       gate_open;
  logic       last_open;
  logic [WIDTH-1:0] last_state;
  string      folder;

  initial begin
    cycle         = 0;
    gated_edges   = 0;
    counted_edges = 0;
    if (!$value$plusargs("gate_trace=%s", folder)) begin
      folder = ".";
    end
    trace = $fopen($sformatf("%s/%m.trace", folder), "w");
  end

  always @(posedge gated_clk) begin
    gated_edges = gated_edges + 1;
  end

  always @(negedge clk) begin
    gate_open     = (gated_edges != counted_edges);
    counted_edges = gated_edges;
    if (cycle == 0 || state != last_state) begin
      $fwrite(trace, "S %0d %h\\n", cycle, state);
    end
    if (cycle == 0 || gate_open != last_open) begin
      $fwrite(trace, "G %0d %0d\\n", cycle, gate_open);
    end
    last_state = state;
    last_open  = gate_open;
    cycle      = cycle + 1;
  end

  final begin
    $fwrite(trace, "E %0d\\n", cycle);
    $fclose(trace);
  end
endmodule
"""


def write_recorder(path, order, widths):
    width = sum(widths[name] for name in order)
    state = ",\n    ".join(order)
    with open(path, "w") as handle:
        handle.write(RECORDER)
        handle.write(f"\nbind {UNIT_MODULE} gate_equivalence_recorder #(.WIDTH({width})) u_gate_equivalence (\n"
                     f"  .clk       (clk),\n  .gated_clk (gated_clk),\n  .state     ({{\n    {state}\n  }})\n);\n")


# -----------------------------------------------------------------------------
# Bench build
# -----------------------------------------------------------------------------
def build_bench(design, unit_file, recorder, folder, jobs):
    rtl = [unit_file if name == UNIT_FILE else name for name in design["rtl"]]
    models = sorted(os.path.join("models", name) for name in os.listdir(os.path.join(ROOT, "models"))
                    if name.endswith(".v") or name.endswith(".sv"))
    models.append("tests/coverage/clock_gate_cell.v")
    rtl_packages = [name for name in rtl if name.endswith("_pkg.sv")]
    bench_packages = [name for name in design["bench"] if name.endswith("_pkg.sv")]
    sources = (rtl_packages + bench_packages + models + [name for name in rtl if name not in rtl_packages]
               + [name for name in design["bench"] if name not in bench_packages] + [recorder])

    obj = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", design["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-MULTITOP", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["top"], "--prefix", "Vbench", "-o", "bench", "--Mdir", obj,
               "-j", str(jobs), "-CFLAGS", "-O1"]
    command += ["-I" + directory for directory in sorted({os.path.dirname(name) for name in sources})] + sources

    digest = hashlib.sha256(" ".join(command).encode())
    for name in sources:
        with open(os.path.join(ROOT, name), "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "build.sha256")
    binary = os.path.join(obj, "bench")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"gate-equivalence: {os.path.relpath(binary, ROOT)} is up to date")
        return binary
    print(f"gate-equivalence: building {os.path.relpath(binary, ROOT)}")
    shutil.rmtree(obj, ignore_errors=True)
    if run_logged(command, os.path.join(folder, "build.log")) != 0 or not os.path.exists(binary):
        raise EquivalenceError(f"the bench did not build, see {folder}/build.log")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def bench_problem(log_path):
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle][1:]
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "%Fatal" in line:
            return line
    if "BENCH PASS" not in lines:
        return "no BENCH PASS"
    return None


def simulate(binary, folder, design, plusargs):
    name = run_name(plusargs)
    traces = os.path.join(folder, "runs", name)
    shutil.rmtree(traces, ignore_errors=True)
    os.makedirs(traces)
    command = [os.path.abspath(binary), "+verilator+seed+1"] + plusargs.split() + \
              [f"+period_ns={design['period_ns']:g}", f"+gate_trace={traces}"]
    code = run_logged(command, traces + ".log", timeout=RUN_TIMEOUT_S)
    if code is None:
        return traces, f"timed out after {RUN_TIMEOUT_S} s"
    if code != 0:
        return traces, f"exit code {code}"
    return traces, bench_problem(traces + ".log")


def read_trace(path):
    states = {}
    gate = {}
    cycles = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "S":
                states[int(fields[1])] = int(fields[2], 16)
            elif len(fields) == 3 and fields[0] == "G":
                gate[int(fields[1])] = fields[2] == "1"
            elif len(fields) == 2 and fields[0] == "E":
                cycles = int(fields[1])
            else:
                raise EquivalenceError(f"{path}:{number}: unreadable line")
    if cycles is None:
        raise EquivalenceError(f"{path}: no end line, the run stopped early")
    return states, gate, cycles


def expand(changes, cycles):
    values = []
    value = None
    for cycle in range(cycles):
        value = changes.get(cycle, value)
        values.append(value)
    return values


def first_difference(reference, candidate, order, widths):
    """First register whose value differs, from the least significant end of
    the recorded vector, which holds the last register of the order."""
    shift = 0
    for name in reversed(order):
        mask = (1 << widths[name]) - 1
        left = (reference >> shift) & mask
        right = (candidate >> shift) & mask
        if left != right:
            return name, left, right
        shift += widths[name]
    return None


def compare_run(reference_folder, candidate_folder, order, widths):
    reference_files = sorted(f for f in os.listdir(reference_folder) if f.endswith(".trace"))
    candidate_files = sorted(f for f in os.listdir(candidate_folder) if f.endswith(".trace"))
    if not reference_files:
        raise EquivalenceError(f"no traces in {reference_folder}")
    if reference_files != candidate_files:
        raise EquivalenceError(f"instances differ: {reference_files} against {candidate_files}")

    result = {"instances": len(reference_files), "cycles": 0, "differing": 0, "difference": None,
              "reference_open": 0, "candidate_open": 0, "saved": 0, "added": 0}
    for file_name in reference_files:
        instance = file_name[:-len(".trace")].rsplit(".", 1)[0]
        reference_states, reference_gate, reference_cycles = read_trace(os.path.join(reference_folder, file_name))
        candidate_states, candidate_gate, candidate_cycles = read_trace(os.path.join(candidate_folder, file_name))
        cycles = min(reference_cycles, candidate_cycles)
        if reference_cycles != candidate_cycles and result["difference"] is None:
            result["difference"] = (cycles, instance, "run length", reference_cycles, candidate_cycles)
        result["cycles"] = max(result["cycles"], cycles)

        reference_values = expand(reference_states, cycles)
        candidate_values = expand(candidate_states, cycles)
        for cycle in range(cycles):
            if reference_values[cycle] != candidate_values[cycle]:
                result["differing"] += 1
                if result["difference"] is None or cycle < result["difference"][0]:
                    name, left, right = first_difference(reference_values[cycle], candidate_values[cycle], order, widths)
                    result["difference"] = (cycle, instance, name, left, right)

        reference_open = expand(reference_gate, cycles)
        candidate_open = expand(candidate_gate, cycles)
        result["reference_open"] += sum(reference_open)
        result["candidate_open"] += sum(candidate_open)
        result["saved"] += sum(1 for a, b in zip(reference_open, candidate_open) if a and not b)
        result["added"] += sum(1 for a, b in zip(reference_open, candidate_open) if b and not a)
    return result


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def unit_from_git(revision, path):
    source = subprocess.run(["git", "show", f"{revision}:{UNIT_FILE}"], cwd=ROOT, capture_output=True, text=True)
    if source.returncode != 0:
        raise EquivalenceError(f"git show {revision}:{UNIT_FILE}: {source.stderr.strip()}")
    with open(path, "w") as handle:
        handle.write(source.stdout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/rectorite_fec.json")
    parser.add_argument("--reference", default="54c98f6",
                        help="commit whose syndrome_update.sv is the reference")
    parser.add_argument("--candidate", default=UNIT_FILE, help="syndrome_update.sv under test")
    parser.add_argument("--candidate-rev", help="commit whose syndrome_update.sv is under test, in place of --candidate")
    parser.add_argument("--out", default="build/gate_equiv")
    parser.add_argument("--reference-out", help="folder of the reference build, by default OUT/reference")
    parser.add_argument("--run", action="append", help="plusargs of one run, in place of the design's runs")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    out = os.path.abspath(os.path.join(ROOT, args.out))
    reference_out = os.path.abspath(os.path.join(ROOT, args.reference_out or os.path.join(args.out, "reference")))
    candidate_out = os.path.join(out, "candidate")
    try:
        for tool in ("verilator", "yosys", "git"):
            if shutil.which(tool) is None:
                raise EquivalenceError(f"{tool} is not on PATH")
        design = read_design(args.design)
        runs = args.run or design["plusargs"]
        decoders = lane_decoders()

        # Reference source from git, candidate as given
        os.makedirs(reference_out, exist_ok=True)
        os.makedirs(candidate_out, exist_ok=True)
        reference_file = os.path.join(reference_out, "syndrome_update.sv")
        unit_from_git(args.reference, reference_file)
        if args.candidate_rev:
            candidate_file = os.path.join(candidate_out, "syndrome_update.sv")
            unit_from_git(args.candidate_rev, candidate_file)
        else:
            candidate_file = os.path.abspath(os.path.join(ROOT, args.candidate))
        if not os.path.isfile(candidate_file):
            raise EquivalenceError(f"no file {args.candidate}")
        if open(candidate_file).read() == open(reference_file).read():
            raise EquivalenceError("the candidate is the reference's syndrome_update.sv")
        print(f"gate-equivalence: reference {args.reference}, candidate "
              f"{args.candidate_rev or os.path.relpath(candidate_file, ROOT)}")

        # Registers common to both are compared
        reference_widths = unit_registers(os.path.relpath(reference_file, ROOT), reference_out, decoders)
        candidate_widths = unit_registers(os.path.relpath(candidate_file, ROOT), candidate_out, decoders)
        order = sorted(set(reference_widths) & set(candidate_widths))
        for name in order:
            if reference_widths[name] != candidate_widths[name]:
                raise EquivalenceError(f"{name} is {reference_widths[name]} bits in the reference "
                                       f"and {candidate_widths[name]} in the candidate")
        widths = {name: reference_widths[name] for name in order}
        only_reference = sorted(set(reference_widths) - set(candidate_widths))
        only_candidate = sorted(set(candidate_widths) - set(reference_widths))
        print(f"gate-equivalence: {len(order)} registers, {sum(widths.values())} bits of {UNIT_MODULE} compared"
              f" (DECODERS={decoders})")
        print(f"  reference only: {', '.join(only_reference) or 'none'}")
        print(f"  candidate only: {', '.join(only_candidate) or 'none'}")
        with open(os.path.join(out, "registers.txt"), "w") as handle:
            for name in order:
                handle.write(f"{name:32s} {widths[name]:4d}\n")

        # Two benches, one recorder
        binaries = {}
        builds = {"reference": (reference_file, reference_out), "candidate": (candidate_file, candidate_out)}
        for role, (unit_file, folder) in builds.items():
            recorder = os.path.join(folder, "recorder.sv")
            write_recorder(recorder, order, widths)
            binaries[role] = build_bench(design, os.path.relpath(unit_file, ROOT), os.path.relpath(recorder, ROOT),
                                         folder, args.jobs)

        jobs = [(role, plusargs) for plusargs in runs for role in builds]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            done = list(pool.map(lambda job: simulate(binaries[job[0]], builds[job[0]][1], design, job[1]), jobs))
        results = dict(zip(jobs, done))
    except (EquivalenceError, OSError, ValueError, KeyError) as error:
        print(f"gate-equivalence: FAIL: {error}")
        return 1

    # Cycle-by-cycle comparison of each run
    failures = []
    note = "gate-equivalence: cycles of each run; differing cycles and gate counts summed over the instances"
    print(note)
    header = (f"  {'run':44s} {'instances':>9s} {'cycles':>8s} {'differ':>7s} {'ref open':>8s}"
              f" {'new open':>8s} {'saved':>7s} {'added':>5s}")
    print(header)
    rows = [note, header]
    for plusargs in runs:
        name = run_name(plusargs)
        problems = []
        for role in builds:
            traces, problem = results[(role, plusargs)]
            if problem:
                problems.append(f"{role} bench: {problem}")
        try:
            summary = compare_run(results[("reference", plusargs)][0], results[("candidate", plusargs)][0],
                                  order, widths)
        except (EquivalenceError, OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
            print(f"  {name:44s} {error}")
            continue
        difference = summary["difference"]
        row = (f"  {name:44s} {summary['instances']:9d} {summary['cycles']:8d} {summary['differing']:7d}"
               f" {summary['reference_open']:8d} {summary['candidate_open']:8d} {summary['saved']:7d}"
               f" {summary['added']:5d}")
        print(row)
        rows.append(row)
        if difference is not None:
            cycle, instance, register, left, right = difference
            if register == "run length":
                text = f"{name}: {instance}: run of {left} cycles against {right}"
            else:
                text = (f"{name}: first difference at cycle {cycle}, {instance}.{register}: "
                        f"reference {left:#x}, candidate {right:#x}")
            failures.append(text)
        for problem in problems:
            failures.append(f"{name}: {problem}")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
        for failure in failures:
            handle.write(f"FAIL: {failure}\n")

    for failure in failures:
        print(f"gate-equivalence: FAIL: {failure}")
    if failures:
        return 1
    print(f"gate-equivalence: PASS ({len(runs)} runs, no register of {UNIT_MODULE} differs in any cycle)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
