#!/usr/bin/env python3
"""Judge the flat timing sessions and compare them with the sign-off runs of both levels."""

import argparse
import os
import re
import statistics
import sys

MODES = ("func", "bist", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIDES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Unreadable("missing " + path)
    with open(path) as channel:
        return channel.read().splitlines()


def read_summary(path):
    summary = {"reference": []}
    for line in read_lines(path):
        words = line.split("\t")
        if words[0] == "reference":
            summary["reference"].append((words[1], float(words[2])))
        elif len(words) == 2:
            summary[words[0]] = words[1]
        else:
            raise Unreadable("cannot read line of %s: %s" % (path, line))
    if summary.get("end") != "done":
        raise Unreadable("session did not finish: " + path)
    return summary


def read_endpoints(path):
    """Worst slack and its startpoint for every endpoint, over all path groups."""
    endpoints = {}
    for line in read_lines(path):
        words = line.split("\t")
        if len(words) != 3:
            raise Unreadable("cannot read line of %s: %s" % (path, line))
        slack = float(words[0])
        if words[1] not in endpoints or slack < endpoints[words[1]][0]:
            endpoints[words[1]] = (slack, words[2])
    if not endpoints:
        raise Unreadable("no endpoints in " + path)
    return endpoints


def read_report_slack(path):
    """The timer's own worst slack and TNS lines."""
    found = {}
    for line in read_lines(path):
        match = re.fullmatch(r"(worst slack|tns) (max|min) (-?[0-9.]+)", line.strip())
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    if len(found) != 4:
        raise Unreadable("cannot read worst slack and TNS of both sides in " + path)
    return found


# The spare cells' outputs are left open, so they drive no wire to annotate.
SPARE_OUTPUT = re.compile(r"(.+/)?spare_\d+_\w+/\w+")


def read_annotation(path):
    lines = read_lines(path)
    text = "\n".join(lines)
    bare = re.search(r"Found (\d+) unannotated drivers", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not bare or not partial:
        raise Unreadable("cannot read the annotation counts in " + path)
    start = next(index for index, line in enumerate(lines) if "unannotated drivers" in line)
    listed = []
    for line in lines[start + 1:]:
        if "partially unannotated drivers" in line:
            break
        if line.strip():
            listed.append(line.strip())
    if len(listed) != int(bare.group(1)):
        raise Unreadable("%s lists %d unannotated drivers, not %s" % (path, len(listed), bare.group(1)))
    spares = sum(1 for name in listed if SPARE_OUTPUT.fullmatch(name))
    return int(bare.group(1)) - spares, int(partial.group(1))


def read_crossing(path):
    paths = []
    for line in read_lines(path):
        words = line.split("\t")
        if len(words) != 3:
            raise Unreadable("cannot read line of %s: %s" % (path, line))
        paths.append((float(words[0]), words[1], words[2]))
    if not paths:
        raise Unreadable("no path across a slice boundary in " + path)
    return paths


def read_inside(path, slices):
    inside = {}
    for line in read_lines(path):
        words = line.split("\t")
        if len(words) != 4:
            raise Unreadable("no path inside %s in %s" % (words[0], path))
        inside[words[0]] = (float(words[1]), words[2], words[3])
    if sorted(inside) != sorted(slices):
        raise Unreadable("inside paths of %s, not of every slice, in %s" % (sorted(inside), path))
    return inside


def read_signoff(folder, mode, corner):
    """Endpoint slacks of one sign-off session: {side: {endpoint: (slack, startpoint)}} and the worst."""
    path = os.path.join(folder, "timing", mode, CORNERS[corner], "sta.tsv")
    endpoints = {"max": {}, "min": {}}
    worst = {}
    for line in read_lines(path):
        words = line.split("\t")
        if words[0] == "slack" and len(words) == 7:
            side, slack, end, start = words[1], float(words[4]), words[5], words[6]
            if end not in endpoints[side] or slack < endpoints[side][end][0]:
                endpoints[side][end] = (slack, start)
        elif words[0] == "worst" and len(words) == 3:
            worst[words[1]] = float(words[2])
    if not endpoints["max"] or not endpoints["min"] or len(worst) != 2:
        raise Unreadable("cannot read endpoint slacks in " + path)
    return endpoints, worst


def part(pin):
    """top, port, or the slice instance that holds the pin."""
    if "/" not in pin:
        return "port"
    match = re.match(r"(u_slice\d+)/", pin)
    return match.group(1) if match else "top"


def kind(end, start):
    parts = {part(end), part(start)}
    if "port" in parts:
        return "port"
    if parts == {"top"}:
        return "top"
    if len(parts) == 1:
        return "slice"
    return "crossing"


def spread(deltas):
    if not deltas:
        return "no common endpoints"
    return "%d endpoints, median %+.3f, range %+.3f to %+.3f" % (
        len(deltas), statistics.median(deltas), min(deltas), max(deltas))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="folder that holds one folder MODE_CORNER a session")
    parser.add_argument("--signoff-top", required=True, help="sign-off folder of the top")
    parser.add_argument("--signoff-slice", required=True, help="sign-off folder of the slice")
    parser.add_argument("--max-unannotated", type=int, default=0)
    parser.add_argument("--sessions", default=" ".join(m + "_" + c for m in MODES for c in CORNERS))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = []
    notes = []

    def item(passed, name, text):
        results.append(("PASS" if passed else "FAIL") + " flat_timing." + name + " " + text)

    for session in args.sessions.split():
        mode, corner = session.split("_")
        folder = os.path.join(args.runs, session)
        try:
            summary = read_summary(os.path.join(folder, "summary.tsv"))
            slack_lines = read_report_slack(os.path.join(folder, "slack.txt"))
            endpoints = {side: read_endpoints(os.path.join(folder, "endpoints_%s.tsv" % side)) for side in SIDES}
            bare, partial = read_annotation(os.path.join(folder, "annotation.txt"))
            crossing = read_crossing(os.path.join(folder, "crossing.tsv"))
            slices = summary["slices"].split()
            inside = read_inside(os.path.join(folder, "inside.tsv"), slices)
            top_signoff, top_worst = read_signoff(args.signoff_top, mode, corner)
            slice_signoff, _ = read_signoff(args.signoff_slice, mode, corner)
        except (Unreadable, KeyError, ValueError) as error:
            item(False, session, "cannot be judged: %s" % error)
            continue

        notes.append("%s: %s s, %s MB peak, %s and %s endpoints (setup, hold)" % (
            session, summary["seconds"], summary["peak_mb"], len(endpoints["max"]), len(endpoints["min"])))

        # The timer's own report against the endpoint list
        agreed = True
        for side in SIDES:
            worst = min(slack for slack, _ in endpoints[side].values())
            total = sum(min(slack, 0.0) for slack, _ in endpoints[side].values())
            if abs(worst - slack_lines[("worst slack", side)]) > 0.0002 or abs(total - slack_lines[("tns", side)]) > 0.001:
                agreed = False
        item(agreed, session + ".report", "worst slack and TNS of the timer's report %s the endpoint list" %
             ("match" if agreed else "do not match"))

        item(bare + partial <= args.max_unannotated, session + ".annotation",
             "%d drivers without parasitics and %d in part (at most %d)" % (bare, partial, args.max_unannotated))

        # Every endpoint that sign-off times at either level is timed here too. On the hold side the
        # top's exceptions can leave a slice endpoint untimed that the slice alone times from a port
        # (a scan input fed from the ring domain), so those are only listed.
        untimed = {}
        for side in SIDES:
            expected = {end for end in top_signoff[side] if part(end) in ("top", "port")}
            for name in slices:
                expected |= {name + "/" + end for end in slice_signoff[side] if "/" in end}
            untimed[side] = sorted(expected - set(endpoints[side]))
        item(not untimed["max"], session + ".endpoints", "%d setup endpoints of the sign-off runs of both levels are not timed"
             % len(untimed["max"]))

        # Slack of both sides
        for side, check in SIDES.items():
            values = [slack for slack, _ in endpoints[side].values()]
            worst = min(values)
            failing = sum(1 for slack in values if slack < 0)
            total = sum(min(slack, 0.0) for slack in values)
            item(worst >= 0, "%s.%s" % (session, check), "worst %.3f ns, TNS %.3f ns, %d failing endpoints (sign-off of the top %.3f)"
                 % (worst, total, failing, top_worst[side]))

        # Paths across a slice boundary and inside each slice, on the judged side
        side = summary["side"]
        slack, end, start = crossing[0]
        item(slack >= 0, "%s.crossing" % session, "worst %.3f ns from %s to %s" % (slack, start, end))

        own = [(slack, end, start) for end, (slack, start) in slice_signoff[side].items() if "/" in end and "/" in start]
        own_worst = min(own)
        for name in slices:
            slack, end, start = inside[name]
            difference = slack - own_worst[0]
            item(slack >= 0, "%s.inside.%s" % (session, name), "worst %.3f ns at %s, slice alone %.3f ns (%+.3f)"
                 % (slack, end, own_worst[0], difference))

        # Endpoint by endpoint against sign-off: the top's own paths, its port paths, and the slices' own
        # paths against the slice alone
        deltas = {"top": [], "port": [], "slice": []}
        for end, (slack, start) in endpoints[side].items():
            group = kind(end, start)
            if group in ("top", "port") and end in top_signoff[side]:
                other_slack, other_start = top_signoff[side][end]
                if other_start == start:
                    deltas[group].append(slack - other_slack)
            elif group == "slice":
                inner_end = end.split("/", 1)[1]
                inner_start = start.split("/", 1)[1]
                if inner_end in slice_signoff[side] and slice_signoff[side][inner_end][1] == inner_start:
                    deltas["slice"].append(slack - slice_signoff[side][inner_end][0])
        notes.append("%s %s, flat minus sign-off, same start and end:" % (session, SIDES[side]))
        notes.append("    top's own paths:    " + spread(deltas["top"]))
        notes.append("    top's port paths:   " + spread(deltas["port"]))
        notes.append("    inside the slices:  " + spread(deltas["slice"]) + " (against the slice alone)")
        notes.append("    worst crossing:     %.3f ns, %s -> %s" % (crossing[0][0], crossing[0][2], crossing[0][1]))
        notes.append("    hold endpoints timed only by sign-off: %d %s" % (len(untimed["min"]), " ".join(untimed["min"][:10])))
        for name, time in summary["reference"]:
            notes.append("    reference register: %s at %.3f ns" % (name, time))
        notes.append("    mean clock arrival: top registers %s ns (%s), slice registers %s ns (%s)" % (
            summary["mean_arrival_top"], summary["registers_top"], summary["mean_arrival_slices"], summary["registers_slices"]))

    failed = any(line.startswith("FAIL") for line in results)
    with open(args.report, "w") as channel:
        channel.write("\n".join(results + [""] + notes) + "\n")
    print("\n".join(results))
    print("CHECK %s flat_timing" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
