# ============================================================================
# esker_model.py : bit-exact reference model of the track refit
# ============================================================================

from __future__ import annotations

import dataclasses
import pathlib
import re

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "esker_pkg.sv"


# ============================================================================
# Package constants
# ============================================================================

class PackageError(RuntimeError):
    pass


def _integer_expression(text: str, names: dict) -> int:
    # SystemVerilog integer division truncates; every operand here is non-negative.
    python_text = text.replace("/", "//")
    if not re.fullmatch(r"[\w\s+\-*/()]+", python_text):
        raise PackageError(f"unexpected expression {text!r}")
    return int(eval(python_text, {"__builtins__": {}}, names))


def _literal(text: str) -> int:
    match = re.fullmatch(r"\s*(-?)\s*\d*'s?d(\d+)\s*", text)
    if not match:
        raise PackageError(f"unexpected literal {text!r}")
    value = int(match.group(2))
    return -value if match.group(1) else value


def parse_package(text: str) -> dict:
    constants: dict = {}

    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        constants[name] = _integer_expression(expression, constants)

    for name in ("LAYER_HC", "LAYER_HD", "LAYER_HT", "SECTOR_COS", "SECTOR_SIN"):
        match = re.search(r"localparam\s+logic\s+signed\s*\[[^\]]*\]\s*" + name
                          + r"\s*\[(\d+)\]\s*=\s*'\{([^}]*)\}", text)
        if not match:
            raise PackageError(f"{name} not found in the package")
        values = [_literal(item) for item in match.group(2).split(",")]
        if len(values) != int(match.group(1)):
            raise PackageError(f"{name} has {len(values)} entries")
        constants[name] = tuple(values)

    match = re.search(r"for\s*\(\s*int\s+i\s*=\s*0\s*;\s*i\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*"
                      r"table_value\[i\]\s*=\s*(\d+)'\((.*?)\);", text, re.S)
    if not match:
        raise PackageError("RECIP_SEED table function not found in the package")
    width = int(match.group(2))
    constants["RECIP_SEED"] = tuple(
        _integer_expression(match.group(3), {"i": i}) & ((1 << width) - 1)
        for i in range(int(match.group(1))))
    if len(constants["RECIP_SEED"]) != 64:
        raise PackageError("RECIP_SEED must have 64 entries")

    for name in ("COV_TERMS_PER_PASS", "COV_TERMS", "UPDATES", "LOOP_STAGES", "TILES",
                 "TRACK_LATENCY", "TILE_LATENCY", "TRK_LEAD", "DISPATCH_SPACING"):
        if name not in constants:
            raise PackageError(f"{name} not found in the package")
    return constants


PACKAGE = parse_package(PACKAGE_PATH.read_text())
LAYER_HC           = PACKAGE["LAYER_HC"]
LAYER_HD           = PACKAGE["LAYER_HD"]
LAYER_HT           = PACKAGE["LAYER_HT"]
SECTOR_COS         = PACKAGE["SECTOR_COS"]
SECTOR_SIN         = PACKAGE["SECTOR_SIN"]
RECIP_SEED         = PACKAGE["RECIP_SEED"]
COV_TERMS_PER_PASS = PACKAGE["COV_TERMS_PER_PASS"]


# ============================================================================
# Fixed-point primitives
# ============================================================================

STATE_MIN = -(1 << 17)
STATE_MAX = (1 << 17) - 1
CHI2_MAX  = (1 << 16) - 1
RECIP_MAX = (1 << 18) - 1


def rnd(x: int, shift: int) -> int:
    return (x + (1 << (shift - 1))) >> shift


def sat(x: int) -> int:
    return STATE_MAX if x > STATE_MAX else (STATE_MIN if x < STATE_MIN else x)


def usat16(x: int) -> int:
    return min(max(x, 0), CHI2_MAX)


def mul(a: int, b: int, shift: int) -> int:
    # rnd and sat written out, because this call dominates the run time of the case writer
    x = (a * b + (1 << (shift - 1))) >> shift
    return STATE_MAX if x > STATE_MAX else (STATE_MIN if x < STATE_MIN else x)


def signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def field(word: int, low: int, width: int) -> int:
    return (word >> low) & ((1 << width) - 1)


def recip_steps(S: int) -> dict:
    bad = S <= 0
    s = max(S, 1)
    k = s.bit_length() - 1
    m = s << (16 - k)
    y0 = RECIP_SEED[(m >> 10) & 63]
    t = rnd(m * y0, 16)
    e = (1 << 18) - t
    y1 = rnd(y0 * e, 17)
    if k <= 9:
        R = y1 << (9 - k)
        clamp = R > RECIP_MAX
        R = min(R, RECIP_MAX)
    else:
        R = rnd(y1, k - 9)
        clamp = False
    return {"k": k, "m": m, "y0": y0, "t": t, "e": e, "y1": y1, "R": R,
            "bad": bad, "clamp": clamp, "flag": bad or clamp}


def recip(S: int) -> tuple[int, bool]:
    steps = recip_steps(S)
    return steps["R"], steps["flag"]


# ============================================================================
# Covariance terms
# ============================================================================

TERMS = ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2), (3, 3), (3, 4), (4, 4))
MS_TERMS = (3, 6)


def block_of_state(i: int) -> int:
    return 0 if i < 3 else 1


def block_of_term(t: int) -> int:
    return 0 if t < 6 else 1


def passes_per_update(terms_per_pass: int = COV_TERMS_PER_PASS) -> int:
    return -(-9 // terms_per_pass)


def terms_by_pass(terms_per_pass: int = COV_TERMS_PER_PASS) -> list[list[int]]:
    return [[t for t in range(p * terms_per_pass, (p + 1) * terms_per_pass) if t < 9]
            for p in range(passes_per_update(terms_per_pass))]


# ============================================================================
# Word formats
# ============================================================================

@dataclasses.dataclass
class Stub:
    m_phi: int
    m_z: int
    layer: int
    eta: int


def pack_track(params, sector: int, stub_count: int) -> int:
    word = 0
    for i, value in enumerate(params):
        word |= (value & 0x3FFFF) << (18 * i)
    return word | (sector & 7) << 90 | (stub_count & 7) << 93


def unpack_track(word: int) -> tuple[list[int], int, int]:
    params = [signed(word >> (18 * i), 18) for i in range(5)]
    return params, field(word, 90, 3), field(word, 93, 3)


def pack_stub(m_phi: int, m_z: int, layer: int, eta: int, reserved: int = 0) -> int:
    return ((m_phi & 0x3FFFF) | (m_z & 0x3FFFF) << 18 | (layer & 7) << 36
            | (eta & 7) << 39 | (reserved & ((1 << 22) - 1)) << 42)


def unpack_stub(word: int) -> Stub:
    return Stub(signed(word, 18), signed(word >> 18, 18), field(word, 36, 3), field(word, 39, 3))


def pack_beats(header: int, stubs, reserved: int = 0) -> tuple[int, int]:
    stubs = list(stubs) + [0] * (6 - len(stubs))
    mask = (1 << 64) - 1
    beat0 = (header & ((1 << 96) - 1)) | (stubs[0] & mask) << 96 | (stubs[1] & mask) << 160
    beat0 |= (reserved & 0xFFFFFFFF) << 224
    beat1 = 0
    for index in range(4):
        beat1 |= (stubs[2 + index] & mask) << (64 * index)
    return beat0, beat1


def unpack_beats(beat0: int, beat1: int) -> tuple[int, list[int]]:
    header = field(beat0, 0, 96)
    stubs = [field(beat0, 96, 64), field(beat0, 160, 64)]
    stubs += [field(beat1, 64 * index, 64) for index in range(4)]
    return header, stubs


def tile_beats(beat0: int, beat1: int) -> tuple[int, int]:
    header, stubs = unpack_beats(beat0, beat1)
    stub_bits = [field(stub, 0, 42) for stub in stubs]
    trk0 = header | stub_bits[0] << 96 | stub_bits[1] << 138
    trk1 = 0
    for index in range(4):
        trk1 |= stub_bits[2 + index] << (42 * index)
    return trk0, trk1


def material(entry: int) -> tuple[int, int, int]:
    return field(entry, 0, 9) << 5, field(entry, 9, 9) << 5, field(entry, 18, 10) << 2


def material_address(layer: int, eta: int) -> int:
    return (layer & 7) << 3 | (eta & 7)


# ============================================================================
# Configuration and register writes
# ============================================================================

ADDR_CTRL       = 0x000
ADDR_BEAMSPOT_X = 0x010
ADDR_BEAMSPOT_Y = 0x014
ADDR_BL_VAR     = 0x018
ADDR_INIT_COV   = 0x020
ADDR_BIN_THR    = 0x060
ADDR_TABLE_ADDR = 0x080
ADDR_TABLE_DATA = 0x084
TABLE_BROADCAST = 1 << 16


@dataclasses.dataclass
class Config:
    bs_x: int
    bs_y: int
    bl_var: int
    init_cov: list[int]
    bin_thr_rphi: list[int]
    bin_thr_rz: list[int]
    table: list[int]

    @classmethod
    def default(cls) -> "Config":
        return cls(bs_x=0, bs_y=0, bl_var=4096,
                   init_cov=[8192, 0, 0, 8192, 0, 8192, 8192, 0, 8192],
                   bin_thr_rphi=[32 << k for k in range(7)],
                   bin_thr_rz=[32 << k for k in range(7)],
                   table=[0] * 64)

    def as_registers(self) -> "Config":
        # Values as the registers hold them, so that the model sees what the core copy sees.
        return Config(bs_x=signed(self.bs_x, 18), bs_y=signed(self.bs_y, 18),
                      bl_var=self.bl_var & 0x3FFFF,
                      init_cov=[signed(value, 18) for value in self.init_cov],
                      bin_thr_rphi=[value & 0xFFFF for value in self.bin_thr_rphi],
                      bin_thr_rz=[value & 0xFFFF for value in self.bin_thr_rz],
                      table=[value & 0xFFFFFFF for value in self.table])


def register_writes(cfg: Config) -> list[tuple[int, int]]:
    writes = [(ADDR_BEAMSPOT_X, cfg.bs_x & 0x3FFFF),
              (ADDR_BEAMSPOT_Y, cfg.bs_y & 0x3FFFF),
              (ADDR_BL_VAR, cfg.bl_var & 0x3FFFF)]
    for t in range(9):
        writes.append((ADDR_INIT_COV + 4 * t, cfg.init_cov[t] & 0x3FFFF))
    for k in range(7):
        writes.append((ADDR_BIN_THR + 4 * k,
                       (cfg.bin_thr_rz[k] & 0xFFFF) << 16 | (cfg.bin_thr_rphi[k] & 0xFFFF)))
    for entry in range(64):
        writes.append((ADDR_TABLE_ADDR, TABLE_BROADCAST | entry))
        writes.append((ADDR_TABLE_DATA, cfg.table[entry] & 0xFFFFFFF))
    return writes


def config_from_writes(writes, start: Config | None = None) -> Config:
    cfg = dataclasses.replace(start or Config.default())
    cfg.init_cov = list(cfg.init_cov)
    cfg.bin_thr_rphi = list(cfg.bin_thr_rphi)
    cfg.bin_thr_rz = list(cfg.bin_thr_rz)
    cfg.table = list(cfg.table)
    table_addr = 0
    for addr, data in writes:
        if addr == ADDR_BEAMSPOT_X:
            cfg.bs_x = signed(data, 18)
        elif addr == ADDR_BEAMSPOT_Y:
            cfg.bs_y = signed(data, 18)
        elif addr == ADDR_BL_VAR:
            cfg.bl_var = data & 0x3FFFF
        elif ADDR_INIT_COV <= addr < ADDR_INIT_COV + 36 and addr % 4 == 0:
            cfg.init_cov[(addr - ADDR_INIT_COV) // 4] = signed(data, 18)
        elif ADDR_BIN_THR <= addr < ADDR_BIN_THR + 28 and addr % 4 == 0:
            cfg.bin_thr_rphi[(addr - ADDR_BIN_THR) // 4] = data & 0xFFFF
            cfg.bin_thr_rz[(addr - ADDR_BIN_THR) // 4] = (data >> 16) & 0xFFFF
        elif addr == ADDR_TABLE_ADDR:
            table_addr = data & 0x1073F
        elif addr == ADDR_TABLE_DATA:
            # Every tile holds the same table in the cases, so a write to one tile counts too.
            cfg.table[table_addr & 0x3F] = data & 0xFFFFFFF
        elif addr != ADDR_CTRL:
            raise ValueError(f"write to 0x{addr:03x} is not a configuration register")
    return cfg


# ============================================================================
# Refit
# ============================================================================

@dataclasses.dataclass
class Result:
    params: list[int]
    sector: int
    stub_count: int
    dx: list[int]
    cov: list[int]
    chi2_rphi: int
    chi2_rz: int
    hits: int
    flag_recip: bool
    flag_sat: bool
    clamps: set[str]


def _write_back(value: int, name: str, clamps: set[str]) -> int:
    result = sat(value)
    if result != value:
        clamps.add(name + ("+" if value > result else "-"))
    return result


def refit_track(beat0: int, beat1: int, cfg: Config, trace: list | None = None) -> Result | None:
    cfg = cfg.as_registers()
    header, stub_words = unpack_beats(beat0, beat1)
    seed, sector, stub_count = unpack_track(header)
    if stub_count == 7:
        return None
    stubs = [unpack_stub(word) for word in stub_words]

    # Track entry
    dx = [0] * 5
    cov = list(cfg.init_cov)
    chi2 = [0, 0]
    hits = 0
    for u in range(stub_count):
        hits |= 1 << stubs[u].layer
    flag_recip = False
    flag_sat = False
    clamps: set[str] = set()

    for u in range(7):
        beamline = u == 6
        null = not beamline and u >= stub_count
        step_clamps: set[str] = set()
        record = {"update": u, "kind": "beamline" if beamline else ("null" if null else "stub"),
                  "terms_by_pass": terms_by_pass()}

        if not null:
            # Coefficients and measurement
            if beamline:
                hc, hp, hd, ht = 0, 0, 4096, None
                projection = sat(rnd(cfg.bs_y * SECTOR_COS[sector]
                                     - cfg.bs_x * SECTOR_SIN[sector], 15))
                measure = [sat(projection - seed[2]), None]
                vphi, vz, ms = cfg.bl_var, None, 0
                record.update(sector=sector, projection=projection)
            else:
                stub = stubs[u]
                hc, hp, hd, ht = LAYER_HC[stub.layer], 1, LAYER_HD[stub.layer], LAYER_HT[stub.layer]
                address = material_address(stub.layer, stub.eta)
                vphi, vz, ms = material(cfg.table[address])
                measure = [stub.m_phi, stub.m_z]
                record.update(layer=stub.layer, eta=stub.eta, address=address,
                              entry=cfg.table[address])
            rz_active = not beamline
            record.update(H=[hc, hp, hd, ht], m=measure, V=[vphi, vz], MS=ms)

            # HP, residuals and S
            P = cov
            hp_values = [sat(mul(hc, P[0], 12) + hp * P[1] + mul(hd, P[2], 12)),
                         sat(mul(hc, P[1], 12) + hp * P[3] + mul(hd, P[4], 12)),
                         sat(mul(hc, P[2], 12) + hp * P[4] + mul(hd, P[5], 12)),
                         None, None]
            residual = [sat(measure[0] - mul(hc, dx[0], 12) - hp * dx[1] - mul(hd, dx[2], 12)),
                        None]
            S = [sat(mul(hc, hp_values[0], 12) + hp * hp_values[1]
                     + mul(hd, hp_values[2], 12) + vphi), None]
            if rz_active:
                hp_values[3] = sat(mul(ht, P[6], 12) + P[7])
                hp_values[4] = sat(mul(ht, P[7], 12) + P[8])
                residual[1] = sat(measure[1] - mul(ht, dx[3], 12) - dx[4])
                S[1] = sat(mul(ht, hp_values[3], 12) + hp_values[4] + vz)

            # Reciprocal
            steps = [recip_steps(S[0]), recip_steps(S[1]) if rz_active else None]
            R = [step["R"] if step else None for step in steps]
            for block, step in enumerate(steps):
                if step is None:
                    continue
                label = ("phi", "z")[block]
                if step["bad"]:
                    step_clamps.add("recip_bad_" + label)
                if step["clamp"]:
                    step_clamps.add("recip_clamp_" + label)
                flag_recip |= step["flag"]
            for key, name in (("k", "k"), ("m", "mant"), ("y0", "y0"), ("t", "t"), ("e", "e"),
                              ("y1", "y1"), ("R", "R")):
                record[name] = [step[key] if step else None for step in steps]
            record["recip_flag"] = [step["flag"] if step else None for step in steps]

            # Products next to the reciprocal
            active_terms = [t for t in range(9) if rz_active or block_of_term(t) == 0]
            active_states = [i for i in range(5) if rz_active or block_of_state(i) == 0]
            q = [None] * 9
            u_terms = [None] * 9
            gain = [None] * 5
            for t in active_terms:
                i, j = TERMS[t]
                q[t] = mul(hp_values[i], hp_values[j], 17)
                u_terms[t] = mul(q[t], R[block_of_term(t)], 9)
            for i in active_states:
                gain[i] = mul(hp_values[i], residual[block_of_state(i)], 8)
            chi_term = [mul(residual[0], residual[0], 8),
                        mul(residual[1], residual[1], 8) if rz_active else None]

            # State, chi-square and covariance write-back
            new_dx = list(dx)
            for i in active_states:
                new_dx[i] = _write_back(dx[i] + mul(gain[i], R[block_of_state(i)], 18),
                                        f"dx{i}", step_clamps)
            for block in (0, 1) if rz_active else (0,):
                total = chi2[block] + mul(chi_term[block], R[block], 14)
                chi2[block] = usat16(total)
                if chi2[block] != total:
                    step_clamps.add(("chi2_rphi", "chi2_rz")[block] + ("+" if total > 0 else "-"))
            new_cov = list(cov)
            for t in active_terms:
                added = ms if (t in MS_TERMS and not beamline) else 0
                new_cov[t] = _write_back(cov[t] - u_terms[t] + added, f"P{t}", step_clamps)
            dx = new_dx
            cov = new_cov
            flag_sat |= any(not name.startswith("recip") for name in step_clamps)
            clamps |= step_clamps

            record.update(HP=hp_values, r=residual, S=S, q=q, g=gain, c=chi_term, u=u_terms)

        record.update(dx=list(dx), P=list(cov), chi2=list(chi2), flag_recip=flag_recip,
                      flag_sat=flag_sat, clamps=sorted(step_clamps))
        if trace is not None:
            trace.append(record)

    # Output parameters
    params = []
    for i in range(5):
        params.append(_write_back(seed[i] + dx[i], f"out{i}", clamps))
    if any(name.startswith("out") for name in clamps):
        flag_sat = True

    return Result(params=params, sector=sector, stub_count=stub_count, dx=dx, cov=cov,
                  chi2_rphi=chi2[0], chi2_rz=chi2[1], hits=hits, flag_recip=flag_recip,
                  flag_sat=flag_sat, clamps=clamps)


# ============================================================================
# Result words
# ============================================================================

def chi2_bin(value: int, thresholds) -> int:
    return sum(1 for threshold in thresholds if value > threshold)


def tile_word(result: Result) -> int:
    word = pack_track(result.params, result.sector, result.stub_count)
    word |= result.chi2_rphi << 96 | result.chi2_rz << 112 | result.hits << 128
    return word | int(result.flag_recip) << 136 | int(result.flag_sat) << 137


def output_word(result: Result, cfg: Config) -> int:
    cfg = cfg.as_registers()
    word = pack_track(result.params, result.sector, result.stub_count)
    word |= chi2_bin(result.chi2_rphi, cfg.bin_thr_rphi) << 96
    word |= chi2_bin(result.chi2_rz, cfg.bin_thr_rz) << 99
    word |= result.hits << 102
    word |= int(result.flag_recip) << 110 | int(result.flag_sat) << 111
    return word | min(result.chi2_rphi + result.chi2_rz, CHI2_MAX) << 112


def unpack_output(word: int) -> dict:
    params, sector, stub_count = unpack_track(word)
    return {"params": params, "sector": sector, "stub_count": stub_count,
            "bin_rphi": field(word, 96, 3), "bin_rz": field(word, 99, 3),
            "hits": field(word, 102, 8), "flag_recip": field(word, 110, 1),
            "flag_sat": field(word, 111, 1), "chi2_total": field(word, 112, 16)}


def refit(beat0: int, beat1: int, cfg: Config, trace: list | None = None) -> int | None:
    result = refit_track(beat0, beat1, cfg, trace)
    return None if result is None else output_word(result, cfg)


def tile_result(beat0: int, beat1: int, cfg: Config, trace: list | None = None) -> int | None:
    result = refit_track(beat0, beat1, cfg, trace)
    return None if result is None else tile_word(result)
