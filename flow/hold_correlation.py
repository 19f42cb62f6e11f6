#!/usr/bin/env python3
# =============================================================================
# hold_correlation.py : flow against sign-off hold, term by term
# =============================================================================
"""Reads full hold path reports (report_checks -format full -fields input_pin)
of the flow's timing and of the sign-off's sessions, and sets each
endpoint's slack and terms side by side.

    hold_correlation.py endpoints --signoff A.rpt B.rpt --facts A.tsv B.tsv --count 200 --out LIST
    hold_correlation.py compare --flow F.rpt --signoff A.rpt B.rpt --facts A.tsv B.tsv --count 200
"""

import argparse
import re
import sys

TERMS = ("launch", "data_cell", "data_wire", "capture", "uncertainty", "crpr", "hold", "external")
LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([\^v]\s+)?(.*?)\s*$")


class ReportError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def parse_path(lines, source):
    terms = dict.fromkeys(TERMS, 0.0)
    pins = []
    section = "data"
    arrival = required = slack = None
    for line in lines:
        if not line.strip() or line.startswith("Corner:") or line.startswith("---") or "Delay" in line and "Time" in line:
            continue
        match = LINE.match(line)
        if not match:
            raise ReportError(f"{source}: unparsed line: {line!r}")
        delay, time, edge, text = match.groups()
        delay = float(delay) if delay is not None else None
        time = float(time)
        if text == "data arrival time":
            arrival = time
            section = "required"
        elif text == "data required time":
            required = time
        elif text.startswith("slack"):
            slack = time
        elif text.startswith("clock network delay"):
            terms["launch" if section == "data" else "capture"] += delay
        elif text.startswith("clock ") and text.endswith("edge)"):
            continue
        elif text == "clock uncertainty":
            terms["uncertainty"] += delay
        elif text == "clock reconvergence pessimism":
            terms["crpr"] += delay
        elif text == "library hold time":
            terms["hold"] += delay
        elif text in ("input external delay", "output external delay"):
            terms["external"] += delay
        elif text == "clock source latency":
            terms["launch" if section == "data" else "capture"] += delay
        elif edge is not None:
            pin = text.split(" (")[0]
            if section == "data":
                if pins and delay is not None:
                    same = instance(pin) and instance(pin) == instance(pins[-1])
                    terms["data_cell" if same else "data_wire"] += delay
                pins.append(pin)
        elif delay is None and section == "required":
            continue
        else:
            raise ReportError(f"{source}: unknown term: {line!r}")
    if None in (arrival, required, slack) or not pins:
        raise ReportError(f"{source}: incomplete path ending {lines[-1]!r}")
    return {"endpoint": pins[-1], "start": pins[0], "slack": slack, "arrival": arrival,
            "required": required, **terms}


def read_report(path, mode):
    with open(path) as handle:
        text = handle.read()
    blocks = text.split("Startpoint:")[1:]
    if not blocks:
        raise ReportError(f"{path}: no paths")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        if not any("slack (" in line for line in lines):
            raise ReportError(f"{path}: a path without slack")
        body = [line for line in lines[1:] if not re.match(r"^\s*(\(|Endpoint:|Path Group:|Path Type:)", line)]
        end = next(index for index, line in enumerate(body) if "slack (" in line)
        record = parse_path(body[:end + 1], path)
        record["mode"] = mode
        paths.append(record)
    return paths


def worst_by_endpoint(paths):
    worst = {}
    for record in paths:
        known = worst.get(record["endpoint"])
        if known is None or record["slack"] < known["slack"]:
            worst[record["endpoint"]] = record
    return worst


def read_signoff(reports):
    paths = []
    for path in reports:
        mode = re.search(r"(func|shift)", path)
        paths += read_report(path, mode.group(1) if mode else path)
    return worst_by_endpoint(paths)


def check_facts(signoff, facts):
    """Each sign-off path must have the slack that the sign-off run itself
    recorded for its endpoint (sta.tsv, in ns)."""
    recorded = {}
    for path in facts:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:2] == ["slack", "min"] and fields[2] in ("hold", "output hold"):
                    slack = float(fields[4]) * 1000.0
                    recorded[fields[5]] = min(slack, recorded.get(fields[5], slack))
    if not recorded:
        raise ReportError("no hold slack in " + " ".join(facts))
    for endpoint, record in signoff.items():
        if endpoint not in recorded:
            raise ReportError(f"{endpoint} has no hold slack in the sign-off's records")
        if abs(recorded[endpoint] - record["slack"]) > 0.01:
            raise ReportError(f"{endpoint}: {record['slack']:.3f} ps here, {recorded[endpoint]:.3f} ps "
                              "in the sign-off's records")
    return len(signoff)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("endpoints", "compare"))
    parser.add_argument("--signoff", nargs="+", required=True)
    parser.add_argument("--flow")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--out")
    parser.add_argument("--facts", nargs="+", required=True,
                        help="the sign-off run's sta.tsv of each mode at the fast corner")
    args = parser.parse_args()

    try:
        signoff = read_signoff(args.signoff)
        checked = check_facts(signoff, args.facts)
        ranked = sorted(signoff.values(), key=lambda record: record["slack"])[:args.count]
        if len(ranked) < args.count:
            raise ReportError(f"only {len(ranked)} endpoints in the sign-off reports")
        if args.action == "endpoints":
            with open(args.out, "w") as handle:
                for record in ranked:
                    handle.write(record["endpoint"] + "\n")
            print(f"{len(ranked)} endpoints written to {args.out}")
            return 0
        flow = worst_by_endpoint(read_report(args.flow, "flow"))
    except (OSError, ReportError, StopIteration) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    missing = [record["endpoint"] for record in ranked if record["endpoint"] not in flow]
    if missing:
        print(f"error: {len(missing)} endpoints have no flow path, as {missing[0]}", file=sys.stderr)
        return 2

    columns = ("slack",) + TERMS
    print("endpoint\tmode\tflow_slack\tsignoff_slack\tdifference\t" +
          "\t".join(f"d_{term}" for term in TERMS))
    sums = dict.fromkeys(columns, 0.0)
    worst = 0.0
    within = 0
    for record in ranked:
        other = flow[record["endpoint"]]
        differences = {term: other[term] - record[term] for term in columns}
        for term in columns:
            sums[term] += differences[term]
        worst = max(worst, abs(differences["slack"]))
        within += abs(differences["slack"]) <= args.tolerance
        print(f"{record['endpoint']}\t{record['mode']}\t{other['slack']:.2f}\t{record['slack']:.2f}\t"
              f"{differences['slack']:+.2f}\t" + "\t".join(f"{differences[term]:+.2f}" for term in TERMS))
    count = len(ranked)
    print(f"# sign-off paths matched to the sign-off's records: {checked}")
    print(f"# endpoints {count}, within {args.tolerance} ps: {within}, largest difference "
          f"{worst:.2f} ps, worst sign-off slack {ranked[0]['slack']:.2f} ps")
    print("# mean difference, flow minus sign-off, ps: " +
          ", ".join(f"{term} {sums[term] / count:+.2f}" for term in columns))
    return 0 if within == count else 1


if __name__ == "__main__":
    sys.exit(main())
