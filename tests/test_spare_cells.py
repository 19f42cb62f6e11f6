# =============================================================================
# test_spare_cells.py : spare cell check on a small island
# =============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "flow", "checks", "spare_cells.py")
CASE = os.path.join(ROOT, "tests", "cases", "spare_cells", "island.def")
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef"), os.path.join(LEF_DIR, "asap7sc7p5t_28_R_1x_220121a.lef")]
JUDGED = ["--distance-limit", "25", "--judged", "NAND2", "NOR2", "INV", "SDFH"]

# Faults planted in the island, each with the figure that must fail
FAULTS = {
    "floating input": ([("( spare_00_nand2_0 B ) ", "")], "spare_inputs_untied 1 limit 0 FAIL"),
    "loaded output": ([("- data_out ( PIN data_out ) ( _002_ Y ) ;",
                        "- data_out ( PIN data_out ) ( spare_00_inv1_0 Y ) ;")],
                      "spare_outputs_loaded 1 limit 0 FAIL"),
    "flop without clock": ([("( spare_00_flop_0 CLK ) ", "")], "spare_flops_unclocked 1 limit 0 FAIL"),
    "logic out of reach": ([("- _002_ INVx1_ASAP7_75t_R + PLACED ( 5400 1350 )",
                             "- _002_ INVx1_ASAP7_75t_R + PLACED ( 48600 1350 )")],
                           "limit 25.0 FAIL"),
    "no NOR2": ([("    - spare_00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 12474 1080 ) N ;\n", ""),
                 ("( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ", "")],
                "spare_functions_missing 1 limit 0 FAIL"),
}


class SpareCellCheck(unittest.TestCase):
    def run_check(self, edits=(), options=JUDGED, layout_name="island.def"):
        with open(CASE) as handle:
            text = handle.read()
        for old, new in edits:
            self.assertIn(old, text)
            text = text.replace(old, new)
        with tempfile.TemporaryDirectory() as folder:
            layout = os.path.join(folder, "island.def")
            with open(layout, "w") as handle:
                handle.write(text)
            command = [sys.executable, CHECK, "--def", os.path.join(folder, layout_name), "--lef", *LEFS,
                       "--top", "spare_case", "--min-spares", "5", *options]
            result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
        return result.returncode, result.stdout + result.stderr

    def test_island_passes(self):
        status, output = self.run_check()
        self.assertEqual(status, 0, output)
        self.assertIn("spare_inputs_untied 0 limit 0 PASS", output)

    def test_faults_fail(self):
        for fault, (edits, figure) in FAULTS.items():
            with self.subTest(fault=fault):
                status, output = self.run_check(edits)
                self.assertEqual(status, 1, output)
                self.assertIn(figure, output)

    def test_used_spare_is_left_out(self):
        edits = FAULTS["loaded output"][0]
        with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as used:
            used.write("spare_00_inv1_0\n")
        try:
            options = ["--distance-limit", "25", "--judged", "NAND2", "NOR2", "SDFH", "--used", used.name,
                       "--min-spares", "4"]
            status, output = self.run_check(edits, options)
        finally:
            os.unlink(used.name)
        self.assertEqual(status, 0, output)

    def test_share_over_limit_fails(self):
        status, output = self.run_check(options=JUDGED + ["--share-limit", "40"])
        self.assertEqual(status, 1, output)
        self.assertIn("spare_share_pct 50.00 limit 40.00 FAIL", output)

    def test_reach_after_a_change_is_reported(self):
        edits = FAULTS["logic out of reach"][0]
        with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as used:
            used.write("spare_00_buf2_0\n")
        try:
            status, output = self.run_check(edits, JUDGED + ["--used", used.name, "--min-spares", "4"])
        finally:
            os.unlink(used.name)
        self.assertEqual(status, 0, output)
        self.assertIn("spares taken by a change", output)

    def test_missing_layout_is_an_error(self):
        status, output = self.run_check(layout_name="none.def")
        self.assertEqual(status, 2, output)


if __name__ == "__main__":
    unittest.main()
