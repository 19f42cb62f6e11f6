#!/usr/bin/env python3
# ============================================================================
# write_cases.py : generator of the refit test cases
# ============================================================================

from __future__ import annotations

import argparse
import collections
import math
import random
import sys

import cases
import esker_model as model

NOMINAL_TRACKS      = 2048
ALTERNATE_TRACKS    = 512
SATURATION_TRACKS   = 512
SATURATION_ATTEMPTS = 4000

# Stub count weights for 0..7; count 7 is the dropped packet.
STUB_COUNT_WEIGHTS = (1, 2, 3, 8, 25, 30, 28, 3)

# Share of the alternate tracks whose stub 0 is placed at the full-variance layer and eta bin
FULL_VARIANCE_STUB  = (0, 2)
FULL_VARIANCE_SHARE = 0.4

# Every write-back clamp that can occur. The upper clamps of P00, P11, P22, P33 on the
# beamline and P44 are left out because u_t = HP_i^2 R / S is never negative there and no
# multiple scattering is added. P11 is left out on stub updates as well: HP1 can only
# cancel 0.79 of P11 (layer 0, |hc| + |hd|), so u_t exceeds the largest MS (4092) whenever
# P11 is within MS of the upper limit. Chi-square increments are never negative.
SATURATION_POINTS = (
    [f"dx{i}{sign}" for i in range(5) for sign in "+-"]
    + [f"P{t}-" for t in range(9)]
    + [f"P{t}+" for t in (1, 2, 4, 6, 7)]
    + ["chi2_rphi+", "chi2_rz+"]
    + [f"out{i}{sign}" for i in range(5) for sign in "+-"]
    + ["recip_bad_phi", "recip_bad_z", "recip_clamp_phi", "recip_clamp_z"])


# ============================================================================
# Configurations
# ============================================================================

def table_entry(vp: int, vz: int, ms: int) -> int:
    return (min(vp, 511)) | (min(vz, 511)) << 9 | (min(ms, 1023)) << 18


def config_a() -> model.Config:
    table = []
    for layer in range(8):
        for eta in range(8):
            sigma_phi = 28 + 4 * layer + 2 * eta
            sigma_z = 36 + 6 * layer + 14 * eta
            table.append(table_entry(round(sigma_phi ** 2 / 32), round(sigma_z ** 2 / 32),
                                     15 + 6 * eta + 3 * layer))
    return model.Config(bs_x=350, bs_y=-420, bl_var=2500,
                        init_cov=[24000, 2000, -3000, 12000, 1500, 30000, 16000, -4000, 48000],
                        bin_thr_rphi=[48, 96, 160, 240, 400, 800, 2400],
                        bin_thr_rz=[40, 80, 128, 200, 320, 640, 2000],
                        table=table)


def config_b() -> model.Config:
    table = []
    for layer in range(8):
        for eta in range(8):
            sigma_phi = 45 - 2 * layer + 3 * eta
            sigma_z = 60 + 4 * layer + 20 * eta
            table.append(table_entry(round(sigma_phi ** 2 / 32) + 1, round(sigma_z ** 2 / 32) + 1,
                                     40 + 11 * eta + 7 * layer))
    cfg = model.Config(bs_x=-1210, bs_y=905, bl_var=6400,
                       init_cov=[40000, -6000, 8000, 0, -5000, 52000, 30000, 9000, 0],
                       bin_thr_rphi=[30, 70, 120, 200, 350, 700, 1600],
                       bin_thr_rz=[60, 110, 180, 260, 420, 900, 3000],
                       table=table)

    # P11 and P44 are chosen so that a first stub at FULL_VARIANCE_STUB gives S_phi and S_z
    # of exactly 2^17 - 1. Only that mantissa makes the reciprocal's Newton estimate drop
    # below 2^16, and S is linear in both terms there.
    s_phi, s_z = first_variances(cfg, *FULL_VARIANCE_STUB)
    cfg.init_cov[3] = model.STATE_MAX - s_phi
    cfg.init_cov[8] = model.STATE_MAX - s_z
    if first_variances(cfg, *FULL_VARIANCE_STUB) != [model.STATE_MAX, model.STATE_MAX]:
        raise SystemExit("configuration B misses the full first variance")
    return cfg


def first_variances(cfg: model.Config, layer: int, eta: int) -> list[int]:
    stubs = [model.pack_stub(0, 0, layer, eta)] + [0] * 5
    trace: list = []
    model.refit_track(*model.pack_beats(model.pack_track([0] * 5, 0, 1), stubs), cfg, trace)
    return trace[0]["S"]


def config_saturation() -> model.Config:
    # Eta bin 0 has no resolution or scattering term and bin 1 small ones, so that a repeated
    # layer drives S to zero or below 256. Bin 7 has the largest scattering term.
    rng = random.Random(7)
    table = []
    for layer in range(8):
        for eta in range(8):
            if eta == 0:
                table.append(table_entry(0, 0, 0))
            elif eta == 1:
                table.append(table_entry(rng.randrange(1, 8), rng.randrange(1, 8),
                                         rng.randrange(0, 4)))
            elif eta == 7:
                table.append(table_entry(rng.randrange(0, 512), rng.randrange(0, 512), 1023))
            else:
                table.append(table_entry(rng.randrange(0, 512), rng.randrange(0, 512),
                                         rng.randrange(0, 1024)))

    # P34 cancels the layer 0 tan(lambda) product of P33, so that HP3 is zero there and the
    # scattering term of eta bin 7 lifts P33 past the upper limit.
    p33 = 127000
    p34 = -model.rnd(model.LAYER_HT[0] * p33, 12)
    return model.Config(bs_x=90000, bs_y=-70000, bl_var=100,
                        init_cov=[67000, -7400, 5100, 108000, -15000, 110800, p33, p34, 3600],
                        bin_thr_rphi=[0, 1, 100, 1000, 10000, 40000, 65534],
                        bin_thr_rz=[65535, 30000, 5000, 500, 50, 5, 0],
                        table=table)


# ============================================================================
# Physical tracks
# ============================================================================

def cholesky(matrix: list[list[float]]) -> list[list[float]]:
    size = len(matrix)
    lower = [[0.0] * size for _ in range(size)]
    for i in range(size):
        for j in range(i + 1):
            total = matrix[i][j] - sum(lower[i][k] * lower[j][k] for k in range(j))
            lower[i][j] = math.sqrt(max(total, 1.0)) if i == j else total / lower[j][j]
    return lower


def correlated(rng: random.Random, lower: list[list[float]]) -> list[float]:
    normal = [rng.gauss(0.0, 1.0) for _ in lower]
    return [sum(row[k] * normal[k] for k in range(len(row))) for row in lower]


def clip(value: float, limit: int = model.STATE_MAX) -> int:
    return max(-limit, min(limit, round(value)))


def pick_layers(rng: random.Random, count: int) -> list[int]:
    layers = sorted(rng.sample(range(8), count))
    roll = rng.random()
    if count >= 2 and roll < 0.10:
        index = rng.randrange(count - 1)
        layers[index], layers[index + 1] = layers[index + 1], layers[index]
    elif count >= 2 and roll < 0.15:
        index = rng.randrange(1, count)
        layers[index] = layers[index - 1]
    return layers


def physical_track(rng: random.Random, cfg: model.Config, stub_count: int,
                   first_stub: tuple[int, int] | None = None) -> tuple[int, int]:
    cov = cfg.init_cov
    rphi = cholesky([[cov[0], cov[1], cov[2]], [cov[1], cov[3], cov[4]], [cov[2], cov[4], cov[5]]])
    rz = cholesky([[cov[6], cov[7]], [cov[7], cov[8]]])
    offset = correlated(rng, rphi) + correlated(rng, rz)

    # Seed around the true helix; d0 follows the beamspot projection of the sector
    sector = rng.randrange(8)
    projection = (cfg.bs_y * model.SECTOR_COS[sector] - cfg.bs_x * model.SECTOR_SIN[sector]) / 32768
    true_d0 = projection + rng.gauss(0.0, math.sqrt(cfg.bl_var))
    seed = [clip(rng.uniform(-60000, 60000)), clip(rng.uniform(-100000, 100000)),
            clip(true_d0 - offset[2]), clip(rng.uniform(-80000, 80000)),
            clip(rng.uniform(-90000, 90000))]
    offset[2] = true_d0 - seed[2]

    # Stubs: residual H * offset plus resolution noise, with a few outliers
    used = min(stub_count, 6)
    layers = pick_layers(rng, used)
    if first_stub is not None and used > 0:
        layers[0] = first_stub[0]
    eta_centre = min(7, abs(seed[3]) * 8 // 131072)
    stubs = []
    for index in range(6):
        if index >= used:
            stubs.append(rng.getrandbits(64) if rng.random() < 0.3 else 0)
            continue
        layer = layers[index]
        eta = max(0, min(7, eta_centre + rng.choice((-1, 0, 0, 0, 1))))
        if first_stub is not None and index == 0:
            eta = first_stub[1]
        vphi, vz, _ = model.material(cfg.table[model.material_address(layer, eta)])
        spread = 10.0 if rng.random() < 0.03 else 1.0
        hc, hd, ht = (model.LAYER_HC[layer] / 4096, model.LAYER_HD[layer] / 4096,
                      model.LAYER_HT[layer] / 4096)
        m_phi = hc * offset[0] + offset[1] + hd * offset[2] + rng.gauss(0, spread * math.sqrt(vphi))
        m_z = ht * offset[3] + offset[4] + rng.gauss(0, spread * math.sqrt(vz))
        reserved = rng.getrandbits(22) if rng.random() < 0.2 else 0
        stubs.append(model.pack_stub(clip(m_phi), clip(m_z), layer, eta, reserved))

    reserved = rng.getrandbits(32) if rng.random() < 0.2 else 0
    return model.pack_beats(model.pack_track(seed, sector, stub_count), stubs, reserved)


def physical_case(seed: int, cfg: model.Config, count: int,
                  first_stub: tuple[int, int] | None = None, share: float = 0.0) -> list[cases.CaseTrack]:
    rng = random.Random(seed)
    tracks = []
    for _ in range(count):
        stub_count = rng.choices(range(8), STUB_COUNT_WEIGHTS)[0]
        placed = first_stub if share > 0 and rng.random() < share else None
        beat0, beat1 = physical_track(rng, cfg, stub_count, placed)
        tracks.append(case_track(beat0, beat1, cfg))
    counts = collections.Counter(model.unpack_track(model.unpack_beats(t.beat0, t.beat1)[0])[2]
                                 for t in tracks)
    missing = [value for value in range(8) if counts[value] == 0]
    if missing:
        raise SystemExit(f"stub counts {missing} missing from a case of seed {seed}")
    return tracks


def case_track(beat0: int, beat1: int, cfg: model.Config) -> cases.CaseTrack:
    word = model.refit(beat0, beat1, cfg)
    return cases.CaseTrack(beat0, beat1, 0 if word is None else word, word is None)


# ============================================================================
# Saturation tracks
# ============================================================================

def extreme(rng: random.Random) -> int:
    roll = rng.random()
    if roll < 0.35:
        return rng.choice((model.STATE_MIN, model.STATE_MAX))
    if roll < 0.7:
        return rng.randrange(-131072, 131072)
    return rng.randrange(-2000, 2001)


def saturation_track(rng: random.Random, recipe: str) -> tuple[int, int]:
    stub_count = rng.choice((1, 2, 3, 4, 5, 6, 6, 6, 6))
    sector = rng.randrange(8)
    seed = [extreme(rng) for _ in range(5)]

    # Layers and eta bins: distinct layers with normal resolution, a repeated pair of
    # layers without resolution terms (S collapses), or anything
    if recipe == "distinct":
        layers = sorted(rng.sample(range(8), 6))
        etas = [rng.randrange(2, 8) for _ in range(6)]
    elif recipe == "collapse":
        pair = (rng.randrange(8), rng.randrange(8))
        layers = [rng.choice(pair) for _ in range(6)]
        etas = [rng.choice((0, 1)) for _ in range(6)]
    else:
        layers = [rng.randrange(8) for _ in range(6)]
        etas = [rng.randrange(8) for _ in range(6)]

    stubs = []
    direction = rng.choice((-1, 1))
    for layer, eta in zip(layers, etas):
        if rng.random() < 0.4:
            m_phi, m_z = direction * model.STATE_MAX, -direction * model.STATE_MAX
        else:
            m_phi, m_z = extreme(rng), extreme(rng)
        stubs.append(model.pack_stub(m_phi, m_z, layer, eta))
    return model.pack_beats(model.pack_track(seed, sector, stub_count), stubs)


def saturation_case(seed: int, cfg: model.Config):
    rng = random.Random(seed)
    recipes = ("distinct", "collapse", "any")
    tracks = []
    reached: collections.Counter = collections.Counter()

    # Random extremes, then only tracks that reach a point still missing
    for index in range(SATURATION_ATTEMPTS):
        beat0, beat1 = saturation_track(rng, recipes[index % 3])
        result = model.refit_track(beat0, beat1, cfg)
        missing = set(SATURATION_POINTS) - set(reached)
        if len(tracks) < SATURATION_TRACKS or result.clamps & missing:
            tracks.append(case_track(beat0, beat1, cfg))
            reached.update(result.clamps)
        if len(tracks) >= SATURATION_TRACKS and not missing:
            break
    return tracks, reached


# ============================================================================
# Cases
# ============================================================================

def generate() -> dict:
    cfg_a, cfg_b, cfg_s = config_a(), config_b(), config_saturation()
    check_configs_differ(cfg_a, cfg_b)
    saturation_tracks, reached = saturation_case(3, cfg_s)
    return {
        "nominal": (model.register_writes(cfg_a), physical_case(1, cfg_a, NOMINAL_TRACKS), None),
        "alternate": (model.register_writes(cfg_b),
                      physical_case(2, cfg_b, ALTERNATE_TRACKS, FULL_VARIANCE_STUB, FULL_VARIANCE_SHARE),
                      None),
        "saturation": (model.register_writes(cfg_s), saturation_tracks, reached),
    }


def check_configs_differ(first: model.Config, second: model.Config) -> None:
    same = [name for name in ("bs_x", "bs_y", "bl_var") if getattr(first, name) == getattr(second, name)]
    for name in ("init_cov", "bin_thr_rphi", "bin_thr_rz", "table"):
        pairs = zip(getattr(first, name), getattr(second, name))
        same += [f"{name}[{index}]" for index, (a, b) in enumerate(pairs) if a == b]
    if same:
        raise SystemExit("configurations A and B share " + ", ".join(same))


def summary(name: str, tracks: list[cases.CaseTrack]) -> str:
    dropped = sum(track.dropped for track in tracks)
    flagged = sum(1 for track in tracks if not track.dropped and track.expected >> 110 & 3)
    bins = collections.Counter(track.expected >> 96 & 7 for track in tracks if not track.dropped)
    return (f"{name:<11} {len(tracks):5d} tracks  {dropped:4d} dropped  {flagged:4d} flagged  "
            f"r-phi bins {[bins[b] for b in range(8)]}")


def main() -> int:
    parser = argparse.ArgumentParser(description="Write the refit test cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing them")
    arguments = parser.parse_args()

    generated = generate()
    status = 0
    for name, (writes, tracks, reached) in generated.items():
        print(summary(name, tracks))
        if reached is not None:
            for point in SATURATION_POINTS:
                print(f"  {point:<16} {reached[point]:5d}")
            missing = [point for point in SATURATION_POINTS if reached[point] == 0]
            if missing:
                print("clamp points not reached: " + " ".join(missing))
                status = 1
        if arguments.check:
            for suffix, text in cases.render_case(writes, tracks).items():
                path = cases.CASES_DIR / f"{name}.{suffix}"
                if not path.exists() or path.read_text() != text:
                    print(f"{path.name} differs from a fresh generation")
                    status = 1
        else:
            cases.write_case(name, writes, tracks)
    return status


if __name__ == "__main__":
    sys.exit(main())
