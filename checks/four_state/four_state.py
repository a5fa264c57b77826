#!/usr/bin/env python3
"""Four-state simulation of one level after reset from an unknown start: no control output may be
unknown once its domain's reset has ended."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
STUBS = os.path.join(HERE, "..", "scan_shift", "macro_stubs.sv")

# Control outputs, each with its clock domain
CONTROLS = {
    "slice": {"blk_ready": "core", "cand_ready": "core", "wreq_valid": "core", "mv_valid": "core",
              "bist_done": "core", "bist_fail": "core", "scan_out": "core"},
    "top": {"m_axi_arvalid": "core", "m_axi_rready": "core", "src_ready": "core", "res_valid": "core",
            "ring_so": "ring", "scan_out": "core"},
}

# Data outputs and the valid that qualifies them
DATA = {
    "slice": {"wreq_data": "wreq_valid", "mv_data": "mv_valid"},
    "top": {"m_axi_arid": "m_axi_arvalid", "m_axi_araddr": "m_axi_arvalid", "m_axi_arlen": "m_axi_arvalid",
            "m_axi_arsize": "m_axi_arvalid", "m_axi_arburst": "m_axi_arvalid", "res_data": "res_valid"},
}

# The crossing bus has no reset and no valid. Its input is held at 0 from the start, so its
# output must be known once the reset has ended.
UNQUALIFIED = {"slice": [], "top": ["wb_out"]}

# Bad inputs: a control flop whose reset assignment is taken out of a copy of the RTL
FAULTS = {
    "slice": ("rtl/common/psw_bist_collar.sv", "fail"),
    "top": ("rtl/top/psw_ring.sv", "ring"),
}

results = []


def run_simulator(command, timeout):
    """Runs the simulator in its own process group, so a time-out stops every process of it."""
    process = subprocess.Popen(command, start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "timed out after %d s" % timeout


def report(passed, name, text):
    results.append(passed)
    print("%s %s %s" % ("PASS" if passed else "FAIL", name, text), flush=True)


def finish(name):
    passed = bool(results) and all(results)
    print("CHECK %s %s" % ("PASS" if passed else "FAIL", name))
    sys.exit(0 if passed else 1)


def unknown(value):
    return re.search(r"[xz]", value, re.I) is not None


def copy_with_fault(root, files, scratch, level):
    """Copies the design's files into the scratch folder and removes one flop's reset there."""
    target_file, flop = FAULTS[level]
    if target_file not in files:
        raise ValueError("%s is not in the design's file list" % target_file)
    copies = []
    for name in files:
        copy = os.path.join(scratch, name)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(os.path.join(root, name), copy)
        copies.append(copy)
    path = os.path.join(scratch, target_file)
    text = open(path).read()
    pattern = re.compile(r"(if \(!rst_n\) begin\n)[ \t]*%s <= [^;]*;\n" % re.escape(flop))
    text, count = pattern.subn(r"\1", text, 1)
    if count != 1:
        raise ValueError("no reset assignment of %s in %s" % (flop, target_file))
    with open(path, "w") as handle:
        handle.write(text)
    print("fault: reset of %s removed in a copy of %s (%s)" % (flop, target_file, path))
    return copies


def parse_trace(path):
    releases = {}
    samples = {"core": [], "ring": []}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("assert", "release") and len(fields) == 3:
                if fields[0] == "release":
                    releases[fields[1]] = float(fields[2])
            elif fields[0] in samples and len(fields) >= 3:
                values = dict(field.split("=", 1) for field in fields[3:])
                samples[fields[0]].append((float(fields[1]), fields[2] == "1", values))
            elif fields[0] == "end":
                ended = True
            else:
                raise ValueError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
    return releases, samples, ended


def describe(hits):
    first_time, first_cycle, first_value = hits[0]
    text = "%s at %.3f ns (cycle %d after reset)" % (first_value, first_time, first_cycle)
    if len(hits) > 1:
        text += ", and in %d more samples up to %.3f ns" % (len(hits) - 1, hits[-1][0])
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description (JSON) with the RTL file list")
    source.add_argument("--netlist", help="routed netlist of the level")
    parser.add_argument("--slice-netlist", help="slice netlist, with the top's netlist")
    parser.add_argument("--root", default=".", help="folder that the design's file names start from")
    parser.add_argument("--simulate", required=True, help="simulator wrapper")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles after both resets")
    parser.add_argument("--fault", action="store_true",
                        help="run on a copy of the RTL with one control flop's reset removed")
    args = parser.parse_args()
    level = args.level
    view = "rtl" if args.design else "netlist"
    name = "four_state_%s_%s" % (level, view)
    os.makedirs(args.out, exist_ok=True)

    # Inputs
    inputs = [args.design or args.netlist, STUBS]
    if view == "netlist" and level == "top":
        inputs.append(args.slice_netlist)
    missing = [str(path) for path in inputs if not path or not os.path.isfile(path)]
    if not os.access(args.simulate, os.X_OK):
        missing.append(args.simulate)
    if args.fault and view != "rtl":
        report(False, "inputs", "the fault is made in a copy of the RTL, so --fault needs --design")
        finish(name)
    if missing:
        report(False, "inputs", "missing: %s" % " ".join(missing))
        finish(name)

    if view == "rtl":
        try:
            with open(args.design) as handle:
                files = json.load(handle)["files"]
            absent = [item for item in files if not os.path.isfile(os.path.join(args.root, item))]
            if absent:
                raise ValueError("files of %s not found: %s" % (args.design, " ".join(absent)))
            if args.fault:
                design_files = copy_with_fault(args.root, files, os.path.join(args.out, "faulty_rtl"), level)
            else:
                design_files = [os.path.join(args.root, item) for item in files]
        except (ValueError, KeyError, OSError) as error:
            report(False, "inputs", str(error))
            finish(name)
        report(True, "inputs", "%d RTL files of %s" % (len(files), args.design))
    else:
        design_files = [args.netlist] + ([args.slice_netlist] if level == "top" else [])
        report(True, "inputs", " ".join(design_files))

    # Simulation
    bench = "four_state_%s_tb" % level
    trace_path = os.path.join(args.out, "trace.txt")
    log_path = os.path.join(args.out, "simulation.log")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    command = [args.simulate, log_path, bench, os.path.join(HERE, bench + ".sv"), STUBS] + design_files + [
        "+trace=" + trace_path, "+cycles=%d" % args.cycles]
    start = time.time()
    status = run_simulator(command, args.timeout)
    seconds = time.time() - start
    try:
        releases, samples, ended = parse_trace(trace_path)
    except (OSError, ValueError) as error:
        report(False, "simulation", "exit %s after %.1f s, log %s: %s" % (status, seconds, log_path, error))
        finish(name)
    domains = sorted(set(CONTROLS[level].values()))
    complete = status == 0 and ended and all(domain in releases for domain in domains)
    report(complete, "simulation", "%s of the %s, %d core cycles after reset in %.1f s (exit %s), "
           "resets released at %s, log %s" % (
               "RTL" if view == "rtl" else "netlist", level, args.cycles, seconds, status,
               ", ".join("%s %.3f ns" % (domain, releases[domain]) for domain in domains if domain in releases),
               log_path))
    if not complete:
        finish(name)

    after = {}
    for domain in domains:
        after[domain] = [(sample_time, values) for sample_time, released, values in samples[domain] if released]
        if not after[domain]:
            report(False, "simulation", "no %s sample after reset" % domain)
            finish(name)

    # Controls
    for port, domain in CONTROLS[level].items():
        rows = after[domain]
        if any(port not in values for _, values in rows):
            report(False, "control %s" % port, "not in the trace")
            continue
        hits = [(sample_time, cycle + 1, values[port]) for cycle, (sample_time, values) in enumerate(rows)
                if unknown(values[port])]
        if hits:
            report(False, "control %s" % port, "unknown after the %s reset: %s" % (domain, describe(hits)))
        else:
            report(True, "control %s" % port, "0/1 in all %d %s samples from %.3f ns" % (
                len(rows), domain, rows[0][0]))

    # Data qualified by a valid
    for port, valid in DATA[level].items():
        rows = after[CONTROLS[level][valid]]
        if any(port not in values or valid not in values for _, values in rows):
            report(False, "data %s" % port, "not in the trace")
            continue
        hits = [(sample_time, cycle + 1, values[port]) for cycle, (sample_time, values) in enumerate(rows)
                if values[valid] == "1" and unknown(values[port])]
        high = sum(1 for _, values in rows if values[valid] == "1")
        masked = sum(1 for _, values in rows if values[valid] != "1" and unknown(values[port]))
        if hits:
            report(False, "data %s" % port, "unknown while %s is high: %s" % (valid, describe(hits)))
        else:
            report(True, "data %s" % port, "known in all %d samples with %s high; may be X while %s is low "
                   "(X in %d of %d such samples)" % (high, valid, valid, masked, len(rows) - high))

    for port in UNQUALIFIED[level]:
        rows = after["core"]
        hits = [(sample_time, cycle + 1, values.get(port, "x")) for cycle, (sample_time, values) in enumerate(rows)
                if unknown(values.get(port, "x"))]
        if hits:
            report(False, "data %s" % port, "unknown after the core reset with its input held at 0: %s"
                   % describe(hits))
        else:
            report(True, "data %s" % port, "no reset and no valid; 0/1 in all %d core samples after reset, "
                   "with its input held at 0" % len(rows))
    finish(name)


if __name__ == "__main__":
    main()
