# =============================================================================
# figures.py : figure lines, verdict and exit status of the checks
# =============================================================================

import sys
import traceback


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
