#!/usr/bin/env python3
# =============================================================================
# lockstep.py : four-state lockstep of the low-power tile and late change
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN    = os.path.join(ROOT, "lowpower", "design.json")
RECORD_SV = os.path.join(ROOT, "scripts", "lockstep_record.sv")
REPLAY_SV = os.path.join(ROOT, "scripts", "lockstep_replay.sv")
MODELS    = [os.path.join(ROOT, "tb", "models", "icg_model.sv"),
             os.path.join(ROOT, "tb", "models", "fakeram_256x64.sv")]
MACROS    = "lockstep_ports.svh"

TREES  = ("low_power", "reference")
LABELS = {"low_power": "low-power", "reference": "late change"}
POINTS = {"fall": "at the falling edge", "rise": "before the rising edge"}

# The bench is built as sign-off builds it, with the recorder bound into the
# tile and the bench's clock gate model in place of the kit's.
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--prefix", "Vbench",
    "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]
VERILATOR_SEED = "+verilator+seed+1"

# time limits in seconds
BUILD_SECONDS  = 1800
BENCH_SECONDS  = 300
REPLAY_SECONDS = 1500

PORT_LINE    = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?\s*$")
BENCH_PASS   = re.compile(r"^BENCH PASS \S+, (\d+) cycles, \d+ checks$", re.M)
BENCH_LINE   = re.compile(r"^(\d+) ([0-9a-f]+) ([0-9a-f]+)$")
REPLAY_LINE  = re.compile(r"^(\d+) (fall|rise) ([01xz]+)$")
END_LINE     = re.compile(r"^end (\d+)$")
WHOLE_SELECT = re.compile(r": sorry: constant selects in always_\* processes are not fully supported "
                          r"\(the process will be sensitive to all bits in '[^']*'\)\.$")


class Failure(Exception):
    pass


# =============================================================================
# Processes
# =============================================================================

def run(command, log, seconds):
    """Run from the project root, output in log; a time-out ends the group."""
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise Failure("%s cannot start: %s" % (command[0], error))
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure("%s timed out after %g s, see %s" % (os.path.basename(command[0]), seconds, log))


def tail(path, count=8):
    try:
        with open(path, errors="replace") as stream:
            return "".join(stream.readlines()[-count:]).rstrip()
    except OSError:
        return ""


def check_tools():
    missing = [tool for tool in ("verilator", "make", "iverilog", "vvp") if not shutil.which(tool)]
    if missing:
        raise Failure("missing tool: %s" % ", ".join(missing))

    # An older Icarus words its messages otherwise, which the build check reads.
    try:
        text = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60).stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure("iverilog -V: %s" % error)
    version = re.search(r"Icarus Verilog version (\d+)\.", text)
    if not version or int(version.group(1)) < 13:
        raise Failure("Icarus Verilog 13 or later is needed, found: %s" % (text.splitlines() or ["nothing"])[0])


# =============================================================================
# Ports
# =============================================================================

def tile_ports(rtl):
    """The ports of vpe_tile in declaration order, as (direction, name, width)."""
    path = os.path.join(rtl, "vpe_tile.sv")
    ports = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("module vpe_tile"):
                inside = True
            elif inside and line.startswith(");"):
                break
            elif inside:
                match = PORT_LINE.match(line)
                if match:
                    width = int(match.group(2)) + 1 if match.group(2) else 1
                    ports.append((match.group(1), match.group(3), width))
                elif re.match(r"^\s*(input|output|inout)\b", line):
                    raise Failure("%s: port line not understood: %s" % (path, line.strip()))
    if not ports:
        raise Failure("%s: no ports of vpe_tile found" % path)
    return ports


class Layout:
    """Where each port lies in the recorded input and output vectors."""

    def __init__(self, ports):
        self.inputs = [(name, width) for direction, name, width in ports
                       if direction == "input" and name != "clk"]
        self.outputs = [(name, width) for direction, name, width in ports if direction == "output"]
        self.input_bits = sum(width for _, width in self.inputs)
        self.output_bits = sum(width for _, width in self.outputs)

    @staticmethod
    def locate(fields, index):
        """Port and bit of a character of a vector printed MSB first."""
        start = 0
        for name, width in fields:
            if index < start + width:
                return name if width == 1 else "%s[%d]" % (name, width - 1 - (index - start))
            start += width
        raise IndexError(index)

    def write_macros(self, path):
        lines = ["`define LOCKSTEP_INPUT_BITS  %d" % self.input_bits,
                 "`define LOCKSTEP_OUTPUT_BITS %d" % self.output_bits,
                 "`define LOCKSTEP_INPUTS  {%s}" % ", ".join(name for name, _ in self.inputs),
                 "`define LOCKSTEP_OUTPUTS {%s}" % ", ".join(name for name, _ in self.outputs)]
        connections = []
        for vector, fields, total in (("stimulus", self.inputs, self.input_bits),
                                      ("response", self.outputs, self.output_bits)):
            high = total - 1
            for name, width in fields:
                connections.append("  .%-20s (%s[%d:%d])" % (name, vector, high, high - width + 1))
                high -= width
        lines.append("`define LOCKSTEP_CONNECTIONS \\\n" + ", \\\n".join(connections))
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


# =============================================================================
# Builds
# =============================================================================

def sources(design, rtl):
    """The tile's files in the design file's order, taken from one tree."""
    files = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Failure("missing RTL: %s" % ", ".join(missing))
    return files


def build_bench(design, rtl, folder, jobs):
    bench = design["bench"]
    objects = os.path.join(folder, "bench")
    command = (["verilator"] + VERILATOR_FLAGS
               + ["--Mdir", objects, "--top-module", bench["top"]]
               + ["-I" + os.path.join(ROOT, path) for path in bench["inc"]]
               + ["-I" + rtl, "-I" + os.path.dirname(folder)]
               + MODELS + sources(design, rtl)
               + [os.path.join(ROOT, path) for path in bench["files"]] + [RECORD_SV])
    log = os.path.join(folder, "verilate.log")
    if run(command, log, BUILD_SECONDS) != 0:
        raise Failure("Verilator failed on %s:\n%s" % (rtl, tail(log)))

    log = os.path.join(folder, "bench_build.log")
    command = ["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(jobs),
               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    binary = os.path.join(objects, "bench")
    if run(command, log, BUILD_SECONDS) != 0 or not os.access(binary, os.X_OK):
        raise Failure("bench build failed on %s:\n%s" % (rtl, tail(log)))
    return binary


def build_replay(design, rtl, folder):
    image = os.path.join(folder, "replay.vvp")
    log = os.path.join(folder, "replay_build.log")
    command = (["iverilog", "-g2012", "-I" + os.path.dirname(folder), "-o", image, "-s", "lockstep_replay"]
               + MODELS + sources(design, rtl) + [REPLAY_SV])
    code = run(command, log, BUILD_SECONDS)

    # Icarus may say sorry for a construct that it leaves out and still
    # write an image. The one sorry let through makes an always_* process
    # wake on the whole vector of a part select, which costs time alone.
    with open(log, errors="replace") as stream:
        text = "".join(line for line in stream.readlines()[1:] if not WHOLE_SELECT.search(line))
    if code != 0 or not os.path.isfile(image) or re.search(r"\bsorry\b|\berror\b", text, re.I):
        raise Failure("Icarus failed on %s:\n%s" % (rtl, tail(log)))
    return image


def build_tree(design, rtl, folder, jobs):
    os.makedirs(folder)
    return build_replay(design, rtl, folder), build_bench(design, rtl, folder, jobs)


# =============================================================================
# Records
# =============================================================================

def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise Failure("no record %s: %s" % (path, error.strerror))


def read_bench_record(path, layout):
    """Inputs and outputs of cycles 1 to n, as hex text."""
    lines = read_lines(path)
    end = END_LINE.match(lines[-1]) if lines else None
    if not end:
        raise Failure("%s is truncated: no end line" % path)
    inputs, outputs = [], []
    for number, line in enumerate(lines[:-1], 1):
        match = BENCH_LINE.match(line)
        if (not match or int(match.group(1)) != number
                or len(match.group(2)) != (layout.input_bits + 3) // 4
                or len(match.group(3)) != (layout.output_bits + 3) // 4):
            raise Failure("%s line %d not understood: %.60s" % (path, number, line))
        inputs.append(match.group(2))
        outputs.append(match.group(3))
    if not inputs or int(end.group(1)) != len(inputs):
        raise Failure("%s holds %d cycles, its end line says %s" % (path, len(inputs), end.group(1)))
    return inputs, outputs


def read_replay_record(path, layout, cycles):
    """Outputs of every sample, as (cycle, point, 0/1/x/z text)."""
    lines = read_lines(path)
    expected = [(cycle, point) for cycle in range(1, cycles + 1) for point in ("fall", "rise")]
    expected.append((cycles + 1, "fall"))
    end = END_LINE.match(lines[-1]) if lines else None
    if len(lines) != len(expected) + 1 or not end or int(end.group(1)) != cycles:
        raise Failure("%s is truncated: %d lines for %d cycles" % (path, len(lines), cycles))
    samples = []
    for number, (line, (cycle, point)) in enumerate(zip(lines, expected), 1):
        match = REPLAY_LINE.match(line)
        if (not match or int(match.group(1)) != cycle or match.group(2) != point
                or len(match.group(3)) != layout.output_bits):
            raise Failure("%s line %d not understood: %.60s" % (path, number, line))
        samples.append((cycle, point, match.group(3)))
    return samples


def bits(text, width):
    return bin(int(text, 16))[2:].zfill(width)[-width:]


def first_difference(first, second, fields):
    index = next(i for i, (a, b) in enumerate(zip(first, second)) if a != b)
    return Layout.locate(fields, index), first[index], second[index]


# =============================================================================
# One bench run
# =============================================================================

def run_name(plusargs):
    return "_".join(word.split("=", 1)[-1] for word in plusargs.split())


def bench(binary, plusargs, period, folder, tree):
    record = os.path.join(folder, "record.%s.txt" % tree)
    log = os.path.join(folder, "bench.%s.log" % tree)
    command = ([binary, VERILATOR_SEED] + plusargs.split()
               + ["+period_ns=%g" % period, "+lockstep_record=" + record])
    code = run(command, log, BENCH_SECONDS)
    with open(log, errors="replace") as stream:
        text = stream.read()
    if code != 0 or ("BENCH PASS" not in text and "BENCH FAIL" not in text):
        raise Failure("%s bench ended without a verdict (exit %d):\n%s" % (LABELS[tree], code, tail(log)))
    passed = BENCH_PASS.search(text)
    return record, int(passed.group(1)) if passed else None


def replay(image, stimulus, cycles, period, folder, tree):
    record = os.path.join(folder, "replay.%s.txt" % tree)
    log = os.path.join(folder, "replay.%s.log" % tree)
    command = ["vvp", "-n", image, "+stimulus=" + stimulus, "+record=" + record,
               "+cycles=%d" % cycles, "+period_ns=%g" % period]
    code = run(command, log, REPLAY_SECONDS)
    with open(log, errors="replace") as stream:
        text = stream.read()
    if code != 0 or "LOCKSTEP FAIL" in text:
        raise Failure("%s replay failed (exit %d):\n%s" % (LABELS[tree], code, tail(log)))
    return record


def check_run(plusargs, images, binaries, layout, period, folder):
    """Both trees on one bench run: the bench's cycles, findings and notes."""
    os.makedirs(folder)
    findings = []

    # bench runs in Verilator
    inputs, outputs = {}, {}
    for tree in TREES:
        record, cycles = bench(binaries[tree], plusargs, period, folder, tree)
        inputs[tree], outputs[tree] = read_bench_record(record, layout)
        if cycles is None:
            findings.append("the bench fails on the %s tree, see %s"
                            % (LABELS[tree], os.path.join(folder, "bench.%s.log" % tree)))
        elif len(inputs[tree]) != cycles - 1:
            raise Failure("the %s record holds %d cycles of the bench's %d"
                          % (LABELS[tree], len(inputs[tree]), cycles))
    cycles = len(inputs["reference"])

    # same inputs in both bench runs
    agreed = min(len(inputs["low_power"]), cycles)
    for cycle, (low, high) in enumerate(zip(inputs["low_power"], inputs["reference"]), 1):
        if low != high:
            port, low_bit, high_bit = first_difference(bits(low, layout.input_bits),
                                                       bits(high, layout.input_bits), layout.inputs)
            findings.append("input %s differs between the bench runs at cycle %d: low-power %s, late change %s"
                            % (port, cycle, low_bit, high_bit))
            agreed = cycle - 1
            break
    else:
        if len(inputs["low_power"]) != cycles:
            findings.append("the bench runs last %d and %d cycles" % (len(inputs["low_power"]) + 1, cycles + 1))

    # four-state replay on both trees
    stimulus = os.path.join(folder, "stimulus.hex")
    with open(stimulus, "w") as stream:
        stream.write("\n".join(inputs["reference"]) + "\n")
    samples = {}
    for tree in TREES:
        record = replay(images[tree], stimulus, cycles, period, folder, tree)
        samples[tree] = read_replay_record(record, layout, cycles)

    # every output bit, x and z too
    for (cycle, point, low), (_, _, high) in zip(samples["low_power"], samples["reference"]):
        if low != high:
            port, low_bit, high_bit = first_difference(low, high, layout.outputs)
            findings.append("%s differs at cycle %d %s: low-power %s, late change %s (%d bits differ)"
                            % (port, cycle, POINTS[point], low_bit, high_bit,
                               sum(a != b for a, b in zip(low, high))))
            break

    # A replay must give every output that it knows as its tree's bench run
    # did before the same edge, or it is not the run that the bench made.
    for tree in TREES:
        last = cycles if tree == "reference" else agreed
        for cycle in range(1, last + 1):
            replayed = samples[tree][2 * cycle - 1][2]
            recorded = bits(outputs[tree][cycle - 1], layout.output_bits)
            if replayed == recorded:
                continue
            index = next((i for i, (a, b) in enumerate(zip(replayed, recorded)) if a in "01" and a != b), None)
            if index is not None:
                findings.append("the %s replay departs from its bench run at cycle %d: %s is %s in Icarus, %s in Verilator"
                                % (LABELS[tree], cycle, Layout.locate(layout.outputs, index),
                                   replayed[index], recorded[index]))
                break

    unknown = sum(1 for _, _, text in samples["reference"] if "x" in text or "z" in text)
    notes = "%d samples of %d output bits, %d with x or z" % (len(samples["reference"]), layout.output_bits, unknown)
    return cycles + 1, findings, notes


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--low-power", required=True, help="RTL folder of the low-power tile")
    parser.add_argument("--reference", required=True, help="RTL folder of the late change")
    parser.add_argument("--work", required=True, help="build folder, emptied first")
    parser.add_argument("--jobs", type=int, default=6, help="processes at once")
    parser.add_argument("--only", action="append", default=[], help="name of a run to keep, such as dma")
    arguments = parser.parse_args()
    start = time.time()
    jobs = max(2, arguments.jobs)
    work = os.path.abspath(arguments.work)

    try:
        # tools, runs and ports
        check_tools()
        with open(DESIGN) as stream:
            design = json.load(stream)
        plusargs = design["bench"]["plusargs"]
        if arguments.only:
            plusargs = [entry for entry in plusargs if run_name(entry) in arguments.only]
        if not plusargs:
            raise Failure("no bench runs")
        period = design["clocks"][0]["period_ns"]
        trees = {"low_power": os.path.abspath(arguments.low_power),
                 "reference": os.path.abspath(arguments.reference)}
        ports = {tree: tile_ports(rtl) for tree, rtl in trees.items()}
        if ports["low_power"] != ports["reference"]:
            raise Failure("the two trees' vpe_tile ports differ")
        layout = Layout(ports["reference"])

        # A folder is emptied only when an earlier lockstep made it.
        if os.path.isdir(work) and os.listdir(work) and not os.path.isfile(os.path.join(work, MACROS)):
            raise Failure("%s holds other files, give an empty folder" % work)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        layout.write_macros(os.path.join(work, MACROS))

        # both trees at once, half the processes each
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            builds = {tree: pool.submit(build_tree, design, rtl, os.path.join(work, tree), jobs // 2)
                      for tree, rtl in trees.items()}
            built = {tree: future.result() for tree, future in builds.items()}
        images = {tree: built[tree][0] for tree in TREES}
        binaries = {tree: built[tree][1] for tree in TREES}
        build_time = time.time() - start
        print("lockstep: both trees built in %.0f s" % build_time, flush=True)
    except (Failure, OSError, ValueError, KeyError) as failure:
        print("lockstep FAIL: %s" % failure)
        print("LOCKSTEP FAIL")
        return 1

    # bench runs, each on both trees
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(check_run, entry, images, binaries, layout, period,
                               os.path.join(work, "runs", run_name(entry))): entry
                   for entry in plusargs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Exception as failure:
                results[futures[future]] = (None, [str(failure) or type(failure).__name__], "")

    # summary, one line a run
    lines = []
    failed = 0
    for entry in plusargs:
        cycles, findings, notes = results[entry]
        failed += bool(findings)
        lines.append("lockstep %-16s %s  %-12s %s" % (run_name(entry), "FAIL" if findings else "PASS",
                                                      "%d cycles" % cycles if cycles else "not run", notes))
        lines.extend("  " + finding.replace("\n", "\n    ") for finding in findings)
    lines.append("lockstep: %d of %d runs identical, %.0f s with %.0f s of builds"
                 % (len(plusargs) - failed, len(plusargs), time.time() - start, build_time))
    lines.append("LOCKSTEP %s" % ("FAIL" if failed else "PASS"))
    with open(os.path.join(work, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
