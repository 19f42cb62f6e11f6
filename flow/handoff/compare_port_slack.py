#!/usr/bin/env python3
# =============================================================================
# compare_port_slack.py : port slack of two constraint files
# =============================================================================

import argparse
import math
import sys
import traceback

COLUMNS = ["port", "direction", "setup_ps", "hold_ps"]
CHECKS = [("setup", "setup_ps"), ("hold", "hold_ps")]


class InputError(Exception):
    pass


def read_slacks(path):
    """Setup and hold slack by port, None where the port has no timed path."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: the header is not {' '.join(COLUMNS)}")

    ports = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[1] not in ("input", "output", "bidirect"):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        if fields[0] in ports:
            raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
        row = dict(zip(COLUMNS, fields))
        for _, column in CHECKS:
            if row[column] == "none":
                row[column] = None
                continue
            try:
                row[column] = float(row[column])
            except ValueError:
                raise InputError(f"{path}:{number}: '{row[column]}' is not a number") from None
            if not math.isfinite(row[column]):
                raise InputError(f"{path}:{number}: '{line}' holds no finite slack")
        ports[fields[0]] = row
    if not ports:
        raise InputError(f"{path} lists no port")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Worst port slacks of the hand-off constraints against the project's.")
    parser.add_argument("--project", required=True, help="port slacks under the project's constraints")
    parser.add_argument("--handoff", required=True, help="port slacks under the written constraints")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--name", required=True, help="level, mode and corner, for the result line")
    arguments = parser.parse_args()

    project = read_slacks(arguments.project)
    handoff = read_slacks(arguments.handoff)

    faults = []
    for port in sorted(set(project) ^ set(handoff)):
        faults.append(f"{port}: only in {arguments.project if port in project else arguments.handoff}")

    compared = 0
    worst = (0.0, "-", "-")
    for port in sorted(set(project) & set(handoff)):
        if project[port]["direction"] != handoff[port]["direction"]:
            faults.append(f"{port}: {project[port]['direction']} against {handoff[port]['direction']}")
            continue
        for check, column in CHECKS:
            expected = project[port][column]
            written = handoff[port][column]
            if expected is None and written is None:
                continue
            if expected is None or written is None:
                faults.append(f"{port} {check}: {expected} against {written}")
                continue
            compared += 1
            difference = abs(written - expected)
            if difference > worst[0]:
                worst = (difference, port, check)
            if difference > arguments.tolerance:
                faults.append(f"{port} {check}: {expected:.3f} ps against {written:.3f} ps")
    if not compared:
        raise InputError("no port slack to compare")

    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"{arguments.name}: {len(project)} ports, {compared} slacks compared, worst difference "
          f"{worst[0]:.4f} ps ({worst[1]} {worst[2]}), {len(faults)} over {arguments.tolerance:g} ps "
          f"or unmatched {verdict}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
