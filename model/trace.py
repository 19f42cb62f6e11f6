#!/usr/bin/env python3
# ============================================================================
# trace.py : per-update trace of one track of a case
# ============================================================================

from __future__ import annotations

import argparse
import pathlib
import sys

import cases
import esker_model as model

HEX_WIDTH = {"entry": 28, "chi2": 16, "address": 6, "y0": 17, "mant": 17}
SCALAR_KEYS = ("layer", "eta", "address", "entry", "sector", "projection", "MS")
LIST_KEYS = ("H", "m", "V", "HP", "r", "S", "k", "mant", "y0", "t", "e", "y1", "R",
             "recip_flag", "q", "g", "c", "u", "dx", "P", "chi2")


def show(value, width: int = 18) -> str:
    if value is None:
        return "-"
    if isinstance(value, bool):
        return str(int(value))
    digits = (width + 3) // 4
    return f"{value}/{value & ((1 << width) - 1):0{digits}x}"


def print_update(record: dict) -> None:
    print(f"update {record['update']}  {record['kind']}")
    for key in SCALAR_KEYS:
        if key in record:
            print(f"  {key:<10} {show(record[key], HEX_WIDTH.get(key, 18))}")
    for key in LIST_KEYS:
        values = record.get(key)
        if values is None:
            continue
        width = HEX_WIDTH.get(key, 18)
        print(f"  {key:<10} " + "  ".join(show(value, width) for value in values))
    print(f"  {'flags':<10} recip {int(record['flag_recip'])}  sat {int(record['flag_sat'])}")
    if record["clamps"]:
        print(f"  {'clamps':<10} " + " ".join(record["clamps"]))


def main() -> int:
    parser = argparse.ArgumentParser(description="Print the refit trace of one track of a case.")
    parser.add_argument("case", help="case name, for example nominal")
    parser.add_argument("index", type=int, help="track index, from 0")
    parser.add_argument("--cases", type=pathlib.Path, default=cases.CASES_DIR)
    arguments = parser.parse_args()

    writes, tracks = cases.read_case(arguments.case, arguments.cases)
    if not 0 <= arguments.index < len(tracks):
        print(f"index out of range: {arguments.case} has {len(tracks)} tracks", file=sys.stderr)
        return 2
    cfg = model.config_from_writes(writes)
    track = tracks[arguments.index]

    # Input
    header, stubs = model.unpack_beats(track.beat0, track.beat1)
    seed, sector, stub_count = model.unpack_track(header)
    print(f"track {arguments.index} of {arguments.case}")
    print(f"  beat0      {track.beat0:064x}")
    print(f"  beat1      {track.beat1:064x}")
    print(f"  seed       " + "  ".join(show(value) for value in seed))
    print(f"  sector {sector}  stub_count {stub_count}")
    for index, word in enumerate(stubs):
        stub = model.unpack_stub(word)
        used = "used" if index < stub_count else "unused"
        print(f"  stub {index}     m_phi {show(stub.m_phi)}  m_z {show(stub.m_z)}  "
              f"layer {stub.layer}  eta {stub.eta}  {used}")

    # Updates
    trace: list = []
    result = model.refit_track(track.beat0, track.beat1, cfg, trace)
    for record in trace:
        print_update(record)

    # Result
    print("result")
    if result is None:
        print("  dropped (stub_count 7)")
        word = None
    else:
        word = model.output_word(result, cfg)
        print(f"  params     " + "  ".join(show(value) for value in result.params))
        print(f"  tile word  {model.tile_word(result):035x}")
        print(f"  output     {word:032x}")
        print(f"  fields     {model.unpack_output(word)}")
    if track.dropped != (result is None) or (word is not None and word != track.expected):
        print(f"  MISMATCH with the case file (expected {track.expected:032x}, "
              f"dropped {int(track.dropped)})")
        return 1
    print("  matches the case file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
