#!/usr/bin/env python3
"""Scan shift simulation of every chain of one level's routed netlist."""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
BALANCE_LIMIT = 0.10
FEED_LINE = re.compile(r"scan stitch: feed (\d+) from scan_in\[\d+\] to (\w+)/scan_in\[(\d+)\], (\d+) flops")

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


def finish(level):
    passed = bool(results) and all(results)
    print("CHECK %s scan_shift_%s" % ("PASS" if passed else "FAIL", level))
    sys.exit(0 if passed else 1)


def read_chain_report(path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                raise ValueError("%s:%d: cannot parse '%s'" % (path, number, line.strip()))
            lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        raise ValueError("%s holds no chain" % path)
    return lengths


def read_feeds(path):
    feeds = {}
    with open(path) as handle:
        for line in handle:
            match = FEED_LINE.search(line)
            if match:
                port, instance, block_port, length = match.groups()
                feeds[int(port)] = (instance, int(block_port), int(length))
    return feeds


# Runs of 0s and 1s longer than every chain, then alternating and pseudo-random bits. The last
# segment only pushes the random one out, so it is not fully observed.
def make_stream(chain, run):
    generator = random.Random(0x5CA9 + chain)
    segments = [
        ("zeros", [0] * run),
        ("ones", [1] * run),
        ("alternating", [index & 1 for index in range(run)]),
        ("random", [generator.getrandbits(1) for _ in range(run)]),
        ("flush", [generator.getrandbits(1) for _ in range(run)]),
    ]
    stream = []
    names = []
    for name, bits in segments:
        stream.extend(bits)
        names.extend([name] * len(bits))
    return stream, names


def compare(expected, stream, trace, column):
    observed = [row[column] for row in trace]
    known = [index for index, value in enumerate(observed) if value in "01"]
    measured = known[0] if known else None
    mismatches = []
    unknown = 0
    for cycle in range(expected, len(observed)):
        value = observed[cycle]
        if value not in "01":
            unknown += 1
        if value != str(stream[cycle - expected]):
            mismatches.append(cycle)
    return measured, mismatches, unknown


def simulate(args, level, files, chains, run):
    stimulus_path = os.path.join(args.out, "stimulus.txt")
    trace_path = os.path.join(args.out, "trace.txt")
    log_path = os.path.join(args.out, "simulation.log")
    streams = {chain: make_stream(chain, run) for chain in chains}
    cycles = 5 * run
    width = max(chains) + 1
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            bits = ["0"] * width
            for chain, (stream, _) in streams.items():
                bits[width - 1 - chain] = str(stream[cycle])
            handle.write("".join(bits) + "\n")

    if os.path.exists(trace_path):
        os.remove(trace_path)
    bench = "scan_shift_%s_tb" % level
    command = [args.simulate, log_path, bench, os.path.join(HERE, bench + ".sv"),
               os.path.join(HERE, "macro_stubs.sv")] + files + [
        "+stimulus=" + stimulus_path, "+trace=" + trace_path, "+cycles=%d" % cycles]
    start = time.time()
    status = run_simulator(command, args.timeout)
    seconds = time.time() - start
    trace = []
    if os.path.exists(trace_path):
        with open(trace_path) as handle:
            trace = [line.strip().lower() for line in handle if line.strip()]
    complete = status == 0 and len(trace) == cycles and all(len(row) == width for row in trace)
    report(complete, "simulation",
           "%d shift cycles of %d chains in %.1f s (exit %s, %d trace rows), log %s"
           % (cycles, len(chains), seconds, status, len(trace), log_path))
    return streams, trace if complete else None, width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--chains", required=True, help="scan chain report of the level")
    parser.add_argument("--slice-netlist", help="slice netlist, for the top")
    parser.add_argument("--slice-chains", help="slice scan chain report, for the top")
    parser.add_argument("--feeds", help="scan stitch log of the top, with its feed segments")
    parser.add_argument("--simulate", required=True, help="simulator wrapper")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    parser.add_argument("--fault", choices=("cut", "tie", "bypass"),
                        help="run on a copy of the netlist with one chain link cut, one scan select "
                             "tied low or slice 0's reset bypass removed")
    args = parser.parse_args()
    level = args.level
    os.makedirs(args.out, exist_ok=True)

    # Inputs
    needed = [args.netlist, args.chains]
    if level == "top":
        needed += [args.slice_netlist, args.slice_chains, args.feeds]
    missing = [str(path) for path in needed if not path or not os.path.isfile(path)]
    if not os.access(args.simulate, os.X_OK):
        missing.append(args.simulate)
    if missing:
        report(False, "inputs", "missing: %s" % " ".join(missing))
        finish(level)
    try:
        lengths = read_chain_report(args.chains)
        if level == "top":
            slice_lengths = read_chain_report(args.slice_chains)
            feeds = read_feeds(args.feeds)
    except ValueError as error:
        report(False, "inputs", str(error))
        finish(level)

    blocks = {}
    files = []
    if level == "top":
        blocks["psw_slice"] = netlist.Netlist(args.slice_netlist)
        files.append(args.slice_netlist)
    design = netlist.Netlist(args.netlist, blocks)
    chains = list(range(design.ports.get("scan_out", ("output", 0))[1]))
    report(len(chains) > 0, "inputs", "%s: %d cells, %d scan flops, %d scan outputs"
           % (args.netlist, len(design.cells), len(design.scan_flops()), len(chains)))

    # Expected lengths: the level's own chains from its report, and at the top a feed segment
    # from the stitch log ahead of the slice chain that it leads into
    expected = {}
    for chain in chains:
        if chain in lengths:
            expected[chain] = lengths[chain]
        elif level == "top" and chain in feeds and feeds[chain][1] in slice_lengths:
            _, block_port, feed = feeds[chain]
            expected[chain] = feed + slice_lengths[block_port]
    absent = [chain for chain in chains if chain not in expected]
    report(not absent, "report", "expected lengths of chains %s%s" % (
        ", ".join("%d=%d" % item for item in sorted(expected.items())),
        "; no count for chains %s" % absent if absent else ""))
    if absent:
        finish(level)

    # Bad input on request
    netlist_file = args.netlist
    if args.fault:
        netlist_file = os.path.join(args.out, "faulty_" + os.path.basename(args.netlist))
        if args.fault == "bypass":
            if level != "top":
                report(False, "fault", "the reset bypass lies at the top")
                finish(level)
            pipe = "\\u_reset.g_slice[0].u_pipe.release_q"
            muxes = [name for name, pins in design.pins.items()
                     if design.cells[name].startswith("sg13g2_mux2")
                     and netlist.net_name(pins.get("A0", "")).strip() == pipe]
            if len(muxes) != 1:
                report(False, "fault", "no single bypass mux after %s" % pipe)
                finish(level)
            netlist.rewire(args.netlist, netlist_file, muxes[0], "S", "1'b0")
            print("fault: slice 0 reset taken from the scanned flop %s (select of %s tied low)"
                  % (pipe, muxes[0]))
        else:
            chain = 1 if level == "slice" else 13
            flops, _, _ = design.trace("scan_out[%d]" % chain)
            flop = flops[len(flops) // 2]
            pin = "SCD" if args.fault == "cut" else "SCE"
            netlist.rewire(args.netlist, netlist_file, flop, pin, "1'b0")
            print("fault: %s of %s (flop %d of chain %d) tied low" % (pin, flop, len(flops) // 2, chain))
        design = netlist.Netlist(netlist_file, blocks)

    # Structure
    covered = set()
    chain_of = {}
    reset_flops = [name for name in design.scan_flops() if name.startswith("\\u_reset.") or ".u_sync." in name]
    for chain in chains:
        flops, inverters, start = design.trace("scan_out[%d]" % chain)
        covered.update(flop for flop in flops if "/" not in flop)
        chain_of.update((flop, chain) for flop in flops)
        whole = start == "scan_in[%d]" % chain and inverters % 2 == 0
        report(whole, "trace %d" % chain, "%d flops from %s, %d inverters" % (len(flops), start, inverters))
    own = set(design.scan_flops())
    report(own <= covered, "coverage", "%d of %d scan flops of %s lie on a chain"
           % (len(own & covered), len(own), os.path.basename(netlist_file)))
    if level == "top":
        on_chain = [name for name in reset_flops if name in covered]
        report(len(reset_flops) > 0 and on_chain == reset_flops, "reset flops",
               "%d of %d reset pipeline and synchronizer flops lie on chains %s"
               % (len(on_chain), len(reset_flops),
                  " ".join(str(chain) for chain in sorted({chain_of[name] for name in on_chain}))))

    # Simulation
    longest = max(expected.values())
    run = longest + 64
    print("patterns: runs of %d zeros, ones, alternating and pseudo-random bits, then %d more to flush, "
          "so every flop holds 0 and 1 (longest chain %d)" % (run, run, longest))
    streams, trace, width = simulate(args, level, [netlist_file] + files, chains, run)
    if trace is None:
        finish(level)

    measured_lengths = {}
    for chain in chains:
        stream, names = streams[chain]
        measured, mismatches, unknown = compare(expected[chain], stream, trace, width - 1 - chain)
        measured_lengths[chain] = measured
        if measured == expected[chain] and not mismatches:
            report(True, "chain %d" % chain, "length %d as reported, stream returned exactly, no X after "
                   "the first bit" % measured)
        else:
            if measured is None:
                detail = "no defined bit came out, reported length %d" % expected[chain]
            else:
                detail = "measured length %d, reported %d" % (measured, expected[chain])
            if mismatches:
                first = mismatches[0]
                segment = names[first - expected[chain]]
                detail += ", %d of %d bits wrong or unknown (%d unknown), first at cycle %d in the %s run" % (
                    len(mismatches), len(trace) - expected[chain], unknown, first, segment)
            report(False, "chain %d" % chain, detail)

    known = [length for length in measured_lengths.values() if length]
    if len(known) == len(chains):
        spread = (max(known) - min(known)) / min(known)
        report(spread <= BALANCE_LIMIT, "balance", "measured lengths %d to %d, %.1f%% apart (limit %d%%)"
               % (min(known), max(known), 100 * spread, 100 * BALANCE_LIMIT))
    else:
        report(False, "balance", "not every chain returned data")
    finish(level)


if __name__ == "__main__":
    main()
