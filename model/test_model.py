# ============================================================================
# test_model.py : checks of the reference model, schedule and cases
# ============================================================================

from __future__ import annotations

import dataclasses
import math
import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cases  # noqa: E402
import esker_model as model  # noqa: E402
import schedule  # noqa: E402
import write_cases  # noqa: E402


def beats(seed=(0, 0, 0, 0, 0), sector=0, stubs=(), stub_count=None, reserved=0):
    count = len(stubs) if stub_count is None else stub_count
    return model.pack_beats(model.pack_track(list(seed), sector, count), list(stubs), reserved)


def run(beat_pair, cfg=None):
    trace: list = []
    result = model.refit_track(*beat_pair, cfg or model.Config.default(), trace)
    return result, trace


# ============================================================================
# Primitives
# ============================================================================

class Primitives(unittest.TestCase):
    def test_round_half_up(self):
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -1)
        self.assertEqual(model.rnd(5, 2), 1)
        self.assertEqual(model.rnd(6, 2), 2)
        self.assertEqual(model.rnd(-6, 2), -1)
        self.assertEqual(model.rnd(-7, 2), -2)

    def test_saturation(self):
        self.assertEqual(model.sat(131072), 131071)
        self.assertEqual(model.sat(-131073), -131072)
        self.assertEqual(model.sat(-131072), -131072)
        self.assertEqual(model.usat16(-1), 0)
        self.assertEqual(model.usat16(65536), 65535)
        self.assertEqual(model.mul(131071, 131071, 1), 131071)
        self.assertEqual(model.mul(-131072, 131071, 1), -131072)
        self.assertEqual(model.mul(-3, 1, 1), -1)

    def test_recip_hand_worked(self):
        # S = 4096: m = 65536, seed entry 0 = round(2^24 / 129)
        steps = model.recip_steps(4096)
        self.assertEqual((steps["k"], steps["m"], steps["y0"]), (12, 65536, 130056))
        self.assertEqual((steps["t"], steps["e"], steps["y1"]), (130056, 132088, 131064))
        self.assertEqual((steps["R"], steps["flag"]), (16383, False))

        # S = 12288: seed entry 32 = round(2^24 / 193), t rounds 130393.5 up
        steps = model.recip_steps(12288)
        self.assertEqual((steps["k"], steps["m"], steps["y0"]), (13, 98304, 86929))
        self.assertEqual((steps["t"], steps["e"], steps["y1"], steps["R"]),
                         (130394, 131750, 87379, 5461))

        # S = 300: k = 8, so y1 is shifted left
        steps = model.recip_steps(300)
        self.assertEqual(steps["R"], steps["y1"] << 1)

    def test_recip_limits(self):
        self.assertEqual(model.recip(256), (262128, False))
        self.assertEqual(model.recip(255), (262143, True))
        self.assertEqual(model.recip(1), (262143, True))
        self.assertEqual(model.recip(0), (262143, True))
        self.assertEqual(model.recip(-131072), (262143, True))
        self.assertTrue(model.recip_steps(0)["bad"])
        self.assertFalse(model.recip_steps(1)["bad"])

    def test_recip_bound_all_inputs(self):
        # |R - 2^26/S| <= 2^-14 * 2^26/S + 1/2 for every S from 256 up; below 256 R clamps.
        for S in range(1, 256):
            self.assertEqual(model.recip(S), (262143, True), S)
        for S in range(256, 131072):
            R, flag = model.recip(S)
            self.assertFalse(flag, S)
            self.assertLessEqual(2 * abs(R * S - (1 << 26)), (1 << 13) + S, S)


# ============================================================================
# Refit arithmetic
# ============================================================================

class Refit(unittest.TestCase):
    def test_beamline_only_hand_worked(self):
        # Default configuration, d0 seed 100, beamspot at the origin: gain 8192 / 12288
        result, trace = run(beats(seed=(1000, -2000, 100, 3000, -4000), sector=2))
        beamline = trace[6]
        self.assertEqual(beamline["HP"][:3], [0, 0, 8192])
        self.assertEqual(beamline["r"][0], -100)
        self.assertEqual(beamline["S"][0], 12288)
        self.assertEqual(beamline["R"][0], 5461)
        self.assertEqual(beamline["q"][5], 512)
        self.assertEqual(beamline["u"][5], 5461)
        self.assertEqual(beamline["g"][2], -3200)
        self.assertEqual(beamline["c"][0], 39)
        self.assertEqual(result.dx, [0, 0, -67, 0, 0])
        self.assertEqual(result.cov, [8192, 0, 0, 8192, 0, 2731, 8192, 0, 8192])
        self.assertEqual((result.chi2_rphi, result.chi2_rz), (13, 0))
        self.assertEqual(result.params, [1000, -2000, 33, 3000, -4000])

        word = model.output_word(result, model.Config.default())
        self.assertEqual(model.unpack_output(word),
                         {"params": [1000, -2000, 33, 3000, -4000], "sector": 2, "stub_count": 0,
                          "bin_rphi": 0, "bin_rz": 0, "hits": 0, "flag_recip": 0, "flag_sat": 0,
                          "chi2_total": 13})

    def test_stub_update_hand_worked(self):
        # Layer 7 (hc -2400, hd -437, ht 4800), eta 2, table entry with ms 5 only
        cfg = model.Config.default()
        cfg.table[model.material_address(7, 2)] = 5 << 18
        result, trace = run(beats(stubs=[model.pack_stub(0, 0, 7, 2)]), cfg)
        update = trace[0]
        self.assertEqual(update["HP"], [-4800, 8192, -874, 9600, 8192])
        self.assertEqual(update["S"], [2813 + 8192 + 93, 11250 + 8192])
        self.assertEqual(update["MS"], 20)
        self.assertEqual(update["P"][3], 8192 - update["u"][3] + 20)
        self.assertEqual(update["P"][6], 8192 - update["u"][6] + 20)
        self.assertEqual(update["P"][0], 8192 - update["u"][0])
        self.assertEqual(result.hits, 1 << 7)

    def test_terms_from_covariance_before_update(self):
        rng = random.Random(5)
        cfg = write_cases.config_a()
        for _ in range(40):
            result, trace = run(write_cases.physical_track(rng, cfg, 6), cfg)
            before = list(cfg.init_cov)
            for update in trace:
                if update["kind"] != "null":
                    hc, hp, hd, ht = update["H"]
                    self.assertEqual(update["HP"][1], model.sat(
                        model.mul(hc, before[1], 12) + hp * before[3] + model.mul(hd, before[4], 12)))
                    for t, (i, j) in enumerate(model.TERMS):
                        if update["u"][t] is None:
                            continue
                        block = model.block_of_term(t)
                        q = model.mul(update["HP"][i], update["HP"][j], 17)
                        added = update["MS"] if t in model.MS_TERMS else 0
                        expected = model.sat(before[t] - model.mul(q, update["R"][block], 9) + added)
                        self.assertEqual(update["P"][t], expected)
                before = update["P"]

    def test_passes_cover_every_term_once(self):
        for n in range(3, 10):
            groups = model.terms_by_pass(n)
            self.assertEqual(len(groups), math.ceil(9 / n))
            self.assertEqual(sorted(t for group in groups for t in group), list(range(9)))
            self.assertTrue(all(len(group) <= n for group in groups))

    def test_null_updates_change_nothing(self):
        rng = random.Random(9)
        cfg = write_cases.config_a()
        for count in range(7):
            beat0, beat1 = write_cases.physical_track(rng, cfg, count)
            result, trace = run((beat0, beat1), cfg)
            for update in trace[count:6]:
                self.assertEqual(update["kind"], "null")
                self.assertNotIn("HP", update)
                previous = trace[update["update"] - 1] if update["update"] else None
                if previous:
                    for key in ("dx", "P", "chi2", "flag_recip", "flag_sat"):
                        self.assertEqual(update[key], previous[key])

            # Unused stubs and reserved fields are ignored
            header, stubs = model.unpack_beats(beat0, beat1)
            noisy = [stub | rng.getrandbits(22) << 42 for stub in stubs[:count]]
            noisy += [rng.getrandbits(64) for _ in range(6 - count)]
            other = model.pack_beats(header, noisy, rng.getrandbits(32))
            self.assertEqual(model.refit(*other, cfg), model.refit(beat0, beat1, cfg))

    def test_beamline_touches_only_rphi(self):
        rng = random.Random(4)
        cfg = write_cases.config_b()
        for _ in range(20):
            _, trace = run(write_cases.physical_track(rng, cfg, 5), cfg)
            before, after = trace[5], trace[6]
            self.assertEqual(after["kind"], "beamline")
            self.assertEqual(after["dx"][3:], before["dx"][3:])
            self.assertEqual(after["P"][6:], before["P"][6:])
            self.assertEqual(after["chi2"][1], before["chi2"][1])
            self.assertIsNone(after["S"][1])

    def test_beamline_measurement(self):
        cfg = model.Config.default()
        cfg.bs_x, cfg.bs_y = 1000, -2000
        for sector in range(8):
            _, trace = run(beats(seed=(0, 0, 50, 0, 0), sector=sector), cfg)
            projection = model.rnd(-2000 * model.SECTOR_COS[sector]
                                   - 1000 * model.SECTOR_SIN[sector], 15)
            self.assertEqual(trace[6]["projection"], projection)
            self.assertEqual(trace[6]["m"][0], projection - 50)

    def test_dropped_packet(self):
        self.assertIsNone(model.refit(*beats(stubs=[0] * 6, stub_count=7), model.Config.default()))


# ============================================================================
# Flags and clamps
# ============================================================================

class Flags(unittest.TestCase):
    def test_clamp_inside_mul_sets_no_flag(self):
        result, trace = run(beats(stubs=[model.pack_stub(5000, 0, 3, 0)]))
        self.assertEqual(trace[0]["g"][1], model.STATE_MAX)
        self.assertFalse(result.flag_sat)
        self.assertFalse(result.flag_recip)

    def test_output_clamp_sets_flag(self):
        stub = model.pack_stub(5000, 0, 3, 0)
        result, _ = run(beats(seed=(0, 131000, 0, 0, 0), stubs=[stub]))
        self.assertEqual(result.params[1], model.STATE_MAX)
        self.assertEqual(result.clamps, {"out1+"})
        self.assertTrue(result.flag_sat)
        unclamped, _ = run(beats(seed=(0, 0, 0, 0, 0), stubs=[stub]))
        self.assertEqual(unclamped.clamps, set())
        self.assertFalse(unclamped.flag_sat)

    def test_recip_flag_without_sat_flag(self):
        cfg = model.Config.default()
        cfg.init_cov = [0] * 9
        result, trace = run(beats(stubs=[model.pack_stub(0, 0, 0, 0)]), cfg)
        self.assertEqual(trace[0]["S"], [0, 0])
        self.assertEqual(trace[0]["recip_flag"], [True, True])
        self.assertTrue(result.flag_recip)
        self.assertFalse(result.flag_sat)

    def test_chi2_clamp(self):
        cfg = model.Config.default()
        cfg.table = [1 | 1 << 9] * 64
        cfg.init_cov = [0, 0, 0, 300, 0, 0, 300, 0, 0]
        stub = model.pack_stub(131071, -131072, 0, 0)
        result, _ = run(beats(stubs=[stub] * 6), cfg)
        self.assertEqual((result.chi2_rphi, result.chi2_rz), (65535, 65535))
        self.assertTrue({"chi2_rphi+", "chi2_rz+"} <= result.clamps)
        word = model.output_word(result, cfg)
        self.assertEqual(model.unpack_output(word)["chi2_total"], 65535)
        self.assertEqual(model.unpack_output(word)["flag_sat"], 1)

    def test_bins_compare_strictly_unsigned(self):
        thresholds = [0, 10, 10, 65535, 20, 5, 9]
        self.assertEqual(model.chi2_bin(10, thresholds), 3)
        self.assertEqual(model.chi2_bin(0, thresholds), 0)
        self.assertEqual(model.chi2_bin(65535, thresholds), 6)


# ============================================================================
# Formats and registers
# ============================================================================

class Formats(unittest.TestCase):
    def test_round_trips(self):
        rng = random.Random(2)
        for _ in range(50):
            params = [rng.randrange(-131072, 131072) for _ in range(5)]
            sector, count = rng.randrange(8), rng.randrange(8)
            self.assertEqual(model.unpack_track(model.pack_track(params, sector, count)),
                             (params, sector, count))
            stub = model.Stub(rng.randrange(-131072, 131072), rng.randrange(-131072, 131072),
                              rng.randrange(8), rng.randrange(8))
            word = model.pack_stub(stub.m_phi, stub.m_z, stub.layer, stub.eta, rng.getrandbits(22))
            self.assertEqual(model.unpack_stub(word), stub)
            header = rng.getrandbits(96)
            stubs = [rng.getrandbits(64) for _ in range(6)]
            beat0, beat1 = model.pack_beats(header, stubs)
            self.assertEqual(model.unpack_beats(beat0, beat1), (header, stubs))
            trk0, trk1 = model.tile_beats(beat0, beat1)
            self.assertEqual(trk0 >> 96 & ((1 << 42) - 1), stubs[0] & ((1 << 42) - 1))
            self.assertEqual(trk1 >> 126, stubs[5] & ((1 << 42) - 1))

    def test_tile_result_layout(self):
        cfg = write_cases.config_a()
        beat0, beat1 = write_cases.physical_track(random.Random(8), cfg, 5)
        result = model.refit_track(beat0, beat1, cfg)
        word = model.tile_result(beat0, beat1, cfg)
        self.assertEqual(word & ((1 << 96) - 1), model.refit(beat0, beat1, cfg) & ((1 << 96) - 1))
        self.assertEqual(word >> 96 & 0xFFFF, result.chi2_rphi)
        self.assertEqual(word >> 112 & 0xFFFF, result.chi2_rz)
        self.assertEqual(word >> 128 & 0xFF, result.hits)
        self.assertEqual(word >> 136, int(result.flag_recip) | int(result.flag_sat) << 1)

    def test_stream_layout(self):
        beat0, beat1 = model.pack_beats(1, [2, 3, 4, 5, 6, 7], reserved=0xABCD0123)
        self.assertEqual(beat0, 1 | 2 << 96 | 3 << 160 | 0xABCD0123 << 224)
        self.assertEqual(beat1, 4 | 5 << 64 | 6 << 128 | 7 << 192)

    def test_default_configuration(self):
        cfg = model.Config.default()
        self.assertEqual(cfg.init_cov, [8192, 0, 0, 8192, 0, 8192, 8192, 0, 8192])
        self.assertEqual(cfg.bin_thr_rphi, [32, 64, 128, 256, 512, 1024, 2048])
        self.assertEqual((cfg.bs_x, cfg.bs_y, cfg.bl_var), (0, 0, 4096))

    def test_register_writes(self):
        cfg = write_cases.config_b()
        writes = model.register_writes(cfg)
        self.assertEqual(len(writes), 3 + 9 + 7 + 128)
        self.assertEqual(writes[0], (0x010, cfg.bs_x & 0x3FFFF))
        self.assertIn((0x060, cfg.bin_thr_rz[0] << 16 | cfg.bin_thr_rphi[0]), writes)
        self.assertEqual(writes[19:21], [(0x080, 0x10000), (0x084, cfg.table[0])])
        self.assertEqual(model.config_from_writes(writes), cfg.as_registers())


# ============================================================================
# Package constants
# ============================================================================

class Package(unittest.TestCase):
    def test_tables(self):
        self.assertEqual(model.LAYER_HC, (-368, -576, -816, -1088, -1408, -1728, -2080, -2400))
        self.assertEqual(model.LAYER_HD, (-2849, -1820, -1285, -964, -745, -607, -504, -437))
        self.assertEqual(model.LAYER_HT, (736, 1152, 1632, 2176, 2816, 3456, 4160, 4800))
        for k in range(8):
            angle = math.radians(-78.75 + 22.5 * k)
            self.assertEqual(model.SECTOR_COS[k], round(32768 * math.cos(angle)))
            self.assertEqual(model.SECTOR_SIN[k], round(32768 * math.sin(angle)))

    def test_recip_seed(self):
        for i, value in enumerate(model.RECIP_SEED):
            exact = Fraction(1 << 24, 129 + 2 * i)
            self.assertEqual(value, math.floor(exact + Fraction(1, 2)))
            self.assertLess(value, 1 << 17)

    def test_latencies(self):
        passes = model.passes_per_update(model.COV_TERMS_PER_PASS)
        self.assertEqual(model.PACKAGE["TILE_LATENCY"], 4 + 14 * 7 * passes)
        self.assertEqual(model.PACKAGE["TRACK_LATENCY"], 11 + 98 * passes)
        self.assertEqual(schedule.check_package(), [])

    def test_parser_rejects_a_broken_package(self):
        text = model.PACKAGE_PATH.read_text()
        broken = text.replace("LAYER_HT [8]", "LAYER_HT [7]")
        with self.assertRaises(model.PackageError):
            model.parse_package(broken)
        with self.assertRaises(model.PackageError):
            model.parse_package(text.replace("table_value[i]", "seed_value[i]"))


# ============================================================================
# Schedule claims
# ============================================================================

class Schedule(unittest.TestCase):
    def test_sustained_rate(self):
        expected = {3: 2.625, 4: 2.625, 5: 2.0, 9: 2.0}
        for n, rate in expected.items():
            figures = schedule.simulate(n, 3000)
            self.assertEqual(schedule.check_claims(figures, True), [])
            self.assertAlmostEqual(figures.cycles_per_track, rate, places=2)
            self.assertLessEqual(figures.wait_max, 1)
        self.assertEqual(schedule.simulate(5, 2000).latency, 207)

    def test_random_gaps(self):
        for n in (3, 5, 9):
            figures = schedule.simulate(n, 2000, schedule.random_gaps, seed=3)
            self.assertEqual(schedule.check_claims(figures, False), [])

    def test_claims_fail_on_a_bad_figure(self):
        figures = schedule.simulate(5, 500)
        slow = dataclasses.replace(figures, cycles_per_track=2.1)
        self.assertTrue(schedule.check_claims(slow, True))
        self.assertTrue(schedule.check_claims(dataclasses.replace(figures, wait_max=2), True))

    def test_promise_breaks_without_readiness(self):
        # At three passes the rotation relies on each tile's promise.
        original = schedule.Tile.ready_for
        schedule.Tile.ready_for = lambda self, cycle: True
        try:
            with self.assertRaises(schedule.ScheduleError):
                schedule.simulate(3, 500, schedule.random_gaps)
        finally:
            schedule.Tile.ready_for = original

    def test_openings_settle(self):
        self.assertEqual(schedule.check_openings([5, 9]), [])

    def test_openings_fail_in_rotation(self):
        # The rotation of three passes, used at two with first beats in any
        # cycle, locks into stalls.
        choose, first = schedule.choose_tile, schedule.first_beat_open
        schedule.choose_tile = lambda cycle, ready, last_served, passes: choose(cycle, ready, last_served, 3)
        schedule.first_beat_open = lambda cycle, passes: True
        try:
            failures = schedule.check_openings([5])
        finally:
            schedule.choose_tile, schedule.first_beat_open = choose, first
        self.assertEqual(len(failures), 1)
        self.assertIn("stalls in the last 300", failures[0])

    def test_sources_wait_at_most_one_cycle(self):
        self.assertEqual(schedule.check_sources([5, 9]), [])

    def test_sources_fail_on_a_slow_dispatcher(self):
        # Last beats taken only in every fourth cycle make beats wait longer.
        choose = schedule.choose_tile
        schedule.choose_tile = lambda cycle, ready, last_served, passes: (
            choose(cycle, ready, last_served, passes) if cycle % 4 == 0 else None)
        try:
            failures = schedule.check_sources([5])
        finally:
            schedule.choose_tile = choose
        self.assertEqual(len(failures), 1)
        self.assertIn("a beat waited", failures[0])


# ============================================================================
# Committed cases
# ============================================================================

class Cases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.generated = write_cases.generate()

    def test_committed_cases_match_generation(self):
        for name, (writes, tracks, _) in self.generated.items():
            for suffix, text in cases.render_case(writes, tracks).items():
                path = cases.CASES_DIR / f"{name}.{suffix}"
                self.assertTrue(path.exists(), path)
                self.assertEqual(path.read_text(), text, f"{path.name} is stale")

    def test_case_contents(self):
        minimum = {"nominal": 1024, "alternate": 256, "saturation": 256}
        for name, (writes, tracks, reached) in self.generated.items():
            self.assertGreaterEqual(len(tracks), minimum[name])
            self.assertLess((cases.CASES_DIR / f"{name}.trk.hex").stat().st_size, 1 << 20)
            read_writes, read_tracks = cases.read_case(name)
            self.assertEqual(read_writes, writes)
            cfg = model.config_from_writes(read_writes)
            for track in read_tracks[:300]:
                word = model.refit(track.beat0, track.beat1, cfg)
                self.assertEqual(track.dropped, word is None)
                self.assertEqual(track.expected, word or 0)
            if reached is not None:
                missing = [p for p in write_cases.SATURATION_POINTS if not reached[p]]
                self.assertEqual(missing, [])

    def test_stub_counts(self):
        for name in ("nominal", "alternate"):
            tracks = self.generated[name][1]
            counts = [model.unpack_track(model.unpack_beats(t.beat0, t.beat1)[0])[2] for t in tracks]
            self.assertEqual(set(counts), set(range(8)))
            self.assertTrue(0.01 < counts.count(7) / len(counts) < 0.06)

    def test_configurations_differ(self):
        write_cases.check_configs_differ(write_cases.config_a(), write_cases.config_b())
        with self.assertRaises(SystemExit):
            write_cases.check_configs_differ(write_cases.config_a(), write_cases.config_a())


if __name__ == "__main__":
    unittest.main()
