# =============================================================================
# figures.py : figure lines, verdict and exit status of the checks
# =============================================================================

import argparse
import os
import re
import sys
import traceback

ERROR_LINE = re.compile(r"^(error:|Error:|missing input:|make(\[\d+\])?: \*\*\*)")
FIGURE = re.compile(r"^(\S+) (-?\d+(?:\.\d+)?) (limit|min) (-?\d+(?:\.\d+)?|none) (PASS|FAIL|UNJUDGED)$")


class CheckError(Exception):
    pass


class Figures:
    def __init__(self):
        self.failed = False
        self.count = 0

    def limit(self, name, value, limit, digits=1):
        """A figure that must not exceed its limit."""
        self.report(name, value, "limit", limit, value <= limit, digits)

    def floor(self, name, value, floor, digits=1):
        """A figure that must reach its floor."""
        self.report(name, value, "min", floor, value >= floor, digits)

    def report(self, name, value, word, bound, passed, digits):
        verdict = "PASS" if passed else "FAIL"
        print(f"{name} {value:.{digits}f} {word} {bound:.{digits}f} {verdict}")
        self.failed |= not passed
        self.count += 1

    def unjudged(self, name, value, reason, digits=1):
        """A figure without a limit to judge it by, printed with the reason."""
        print(f"{name} {value:.{digits}f} limit none UNJUDGED")
        self.note(reason)
        self.count += 1

    def note(self, text):
        print(f"  {text}")

    def finish(self):
        if not self.count:
            raise CheckError("no figure was measured")
        sys.exit(1 if self.failed else 0)


def run(main):
    """Run a check. An input that is missing or can't be read ends it with 2."""
    try:
        main()
    except (CheckError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)


def read_table(path, columns):
    """Rows of a tab-separated report as dicts, under a header that names the columns."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != columns:
        raise CheckError(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


# -----------------------------------------------------------------------------
# Summary of a checks run
# -----------------------------------------------------------------------------
def check_verdict(name, folder):
    """Figures and verdict of one check from its log and exit status."""
    log_path = os.path.join(folder, f"{name}.log")
    status_path = os.path.join(folder, f"{name}.status")
    try:
        with open(status_path) as handle:
            status, seconds = (int(field) for field in handle.read().split())
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except (OSError, ValueError):
        return [], "ERROR", "did not run to an exit status", 0

    figures = [FIGURE.match(line).groups() for line in lines if FIGURE.match(line)]
    verdicts = {figure[4] for figure in figures}
    errors = [line for line in lines if ERROR_LINE.match(line)]
    reason = errors[0] if errors else (lines[-1] if lines else "empty log")
    if status in (124, 137):
        return figures, "TIMEOUT", f"stopped after {seconds} s", seconds
    if "FAIL" in verdicts:
        return figures, "FAIL", "", seconds
    if status != 0:
        return figures, "ERROR", f"exit {status}: {reason}", seconds
    if not figures:
        return figures, "ERROR", "no figure in the log", seconds
    if verdicts == {"UNJUDGED"}:
        return figures, "UNJUDGED", "no limit to judge by", seconds
    return figures, "PASS", "", seconds


def summary():
    parser = argparse.ArgumentParser(description="Table of the figures and verdicts of a checks run.")
    parser.add_argument("--runs", required=True, help="folder of NAME.log and NAME.status")
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="summary table, tab-separated")
    arguments = parser.parse_args()

    rows = [["check", "verdict", "seconds", "figure", "value", "bound", "figure_verdict", "note"]]
    failed = []
    for name in arguments.checks:
        figures, verdict, reason, seconds = check_verdict(name, arguments.runs)
        if verdict not in ("PASS", "UNJUDGED"):
            failed.append(name)
        if not figures:
            rows.append([name, verdict, str(seconds), "-", "-", "-", "-", reason])
        for figure, value, word, bound, figure_verdict in figures:
            bound = "none" if bound == "none" else ("<= " if word == "limit" else ">= ") + bound
            rows.append([name, verdict, str(seconds), figure, value, bound, figure_verdict, reason])

    with open(arguments.out, "w") as handle:
        handle.write("\n".join("\t".join(row) for row in rows) + "\n")
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    for row in rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[-1])
    print(f"{len(arguments.checks) - len(failed)} of {len(arguments.checks)} checks passed"
          + (f", failed or not run: {' '.join(failed)}" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    summary()
