# =============================================================================
# test_clock_insertion.py : insertion and skew check on a small session
# =============================================================================
# The case holds two tile registers, an SRAM, the divider register, two
# control registers and two spare flops, one on each clock. The divided
# spare flop arrives last, 45 ps after the first control register.

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "flow", "checks", "clock_insertion.py")
CASE = os.path.join(ROOT, "tests", "cases", "clock_insertion", "func_SS")
LIMITS = ["--limit", "595", "--divided-limit", "714", "--skew-limit", "100", "--block-skew-limit", "80",
          "--skew-exclude", "*u_divider_reg/CLK"]
APART = ["--apart", "spare_*_flop_*/CLK"]


class ClockInsertionCheck(unittest.TestCase):
    def run_check(self, options, edits=()):
        with tempfile.TemporaryDirectory() as folder:
            session = os.path.join(folder, "func_SS")
            shutil.copytree(CASE, session)
            path = os.path.join(session, "arrivals.tsv")
            with open(path) as handle:
                text = handle.read()
            for old, new in edits:
                self.assertIn(old, text)
                text = text.replace(old, new)
            with open(path, "w") as handle:
                handle.write(text)
            result = subprocess.run([sys.executable, CHECK, "--session", session, *options],
                                    capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_case_passes(self):
        code, output = self.run_check(LIMITS + APART)
        self.assertEqual(code, 0, output)
        self.assertIn("clock_insertion_divided_func_SS_ps 590.0 limit 714.0 PASS", output)
        self.assertIn("clock_insertion_divided_logic_func_SS_ps 545.0 limit 714.0 PASS", output)
        self.assertIn("clock_skew_func_SS_ps 90.0 limit 100.0 PASS", output)
        self.assertIn("clock_skew_logic_func_SS_ps 45.0 limit 100.0 PASS", output)
        self.assertIn("apart spare_23_flop_0/CLK (divided) at 590.0 ps", output)

    def test_spare_flop_sets_the_whole_figure_only(self):
        # A spare flop past the skew limit fails the figure over every sink,
        # and the logic registers' figure still passes.
        code, output = self.run_check(LIMITS + APART, [("550.0\t590.0", "550.0\t620.0")])
        self.assertEqual(code, 1, output)
        self.assertIn("clock_skew_func_SS_ps 120.0 limit 100.0 FAIL", output)
        self.assertIn("clock_skew_logic_func_SS_ps 45.0 limit 100.0 PASS", output)

    def test_late_logic_register_fails(self):
        code, output = self.run_check(LIMITS + APART, [("525.0\t545.0", "700.0\t720.0")])
        self.assertEqual(code, 1, output)
        self.assertIn("clock_insertion_divided_logic_func_SS_ps 720.0 limit 714.0 FAIL", output)

    def test_unmatched_pattern_is_an_error(self):
        code, output = self.run_check(LIMITS + ["--apart", "spare_*_latch_*/CLK"])
        self.assertEqual(code, 2, output)
        self.assertIn("--apart spare_*_latch_*/CLK matches no sink", output)

    def test_without_apart_no_logic_figures(self):
        code, output = self.run_check(LIMITS)
        self.assertEqual(code, 0, output)
        self.assertNotIn("logic", output)

    def test_unreached_sink_fails(self):
        code, output = self.run_check(LIMITS + APART, [("520.0\t540.0", "none\tnone")])
        self.assertEqual(code, 1, output)
        self.assertIn("clock_unreached_sinks_func_SS 1 limit 0 FAIL", output)


if __name__ == "__main__":
    unittest.main()
