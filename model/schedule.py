#!/usr/bin/env python3
# ============================================================================
# schedule.py : cycle model of the dispatcher and the tile loop slots
# ============================================================================

from __future__ import annotations

import argparse
import dataclasses
import random
import sys

import esker_model as model

PACKAGE       = model.PACKAGE
TILES         = PACKAGE["TILES"]
LOOP_STAGES   = PACKAGE["LOOP_STAGES"]
UPDATES       = PACKAGE["UPDATES"]
SPACING       = PACKAGE["DISPATCH_SPACING"]
TRK_LEAD      = PACKAGE["TRK_LEAD"]
TOP_IN        = PACKAGE["LATENCY_TOP_IN"]
TOP_OUT       = PACKAGE["LATENCY_TOP_OUT"]
STUB_WRITES   = 5
LATE_TRACKS   = 300
LATENCY_LIMIT = 209


def track_latency(terms_per_pass: int) -> int:
    passes = model.passes_per_update(terms_per_pass)
    return TOP_IN + 4 + LOOP_STAGES * UPDATES * passes + TOP_OUT


# ============================================================================
# Tile
# ============================================================================

class Tile:
    def __init__(self, hold: int, passes: int):
        self.hold = hold
        self.passes = passes
        self.release = [0] * LOOP_STAGES
        self.last_dispatch = -SPACING
        self.ready_history: dict[int, bool] = {}
        self.bank_reads: set[int] = set()
        self.pending_writes: list[tuple[int, int]] = []
        self.busy_peak = 0

    def ready_for(self, cycle: int) -> bool:
        # A slot is free at its stage-0 visit if it is empty or its occupant is on the last pass.
        arrival = cycle + TRK_LEAD
        return (self.release[arrival % LOOP_STAGES] <= arrival
                or self.release[(arrival + 1) % LOOP_STAGES] <= arrival + 1)

    def enter(self, arrival: int) -> int:
        for wait in (0, 1):
            entry = arrival + wait
            if self.release[entry % LOOP_STAGES] <= entry:
                self.release[entry % LOOP_STAGES] = entry + self.hold
                return entry
        raise ScheduleError(f"no loop slot at cycle {arrival} or {arrival + 1}")

    def busy(self, cycle: int) -> int:
        return sum(1 for release in self.release if release > cycle)


class ScheduleError(RuntimeError):
    pass


# ============================================================================
# Dispatcher
# ============================================================================

def choose_tile(cycle: int, ready: list[bool], last_served: int, passes: int) -> int | None:
    # At two passes or fewer a last beat is taken only in even cycles, by the
    # tile that owns the cycle, so every tile meets its loop on a fixed grid.
    if passes <= 2:
        if cycle % 2:
            return None
        owner = (cycle % (2 * TILES)) // 2
        return owner if ready[owner] else None
    order = [(last_served + 1 + step) % TILES for step in range(TILES)]
    return next((k for k in order if ready[k]), None)


def first_beat_open(cycle: int, passes: int) -> bool:
    return passes > 2 or cycle % 2 == 1


# ============================================================================
# Simulation
# ============================================================================

@dataclasses.dataclass
class Figures:
    terms_per_pass: int
    tracks: int
    cycles_per_track: float
    wait_max: int
    wait_one: int
    stall_cycles: int
    late_stalls: int
    beat_delay_max: int
    busy_peak: int
    latency: int
    write_margin: int


def sustained(_rng: random.Random) -> int:
    return 0


def random_gaps(rng: random.Random) -> int:
    return rng.choice((0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 4))


def opening(idle: dict[int, int]):
    # Full rate but for the idle cycles before the first beat of the tracks named.
    beats = iter(range(1 << 30))

    def gaps(_rng: random.Random) -> int:
        beat = next(beats)
        return 0 if beat % 2 else idle.get(beat // 2, 0)
    return gaps


def openings() -> list[tuple[str, dict[int, int]]]:
    cases = [("19 tracks, 7 idle", {19: 7}),
             ("irregular start", dict(enumerate((30, 4, 0, 21, 21, 9, 8, 4))))]
    for run in range(1, 33):
        for gap in range(1, 41):
            cases.append((f"{run} tracks, {gap} idle", {run: gap}))
    return cases


def simulate(terms_per_pass: int, tracks: int, gaps=sustained, seed: int = 1,
             timetable: list[int] | None = None) -> Figures:
    # A timetable gives the cycle in which the source has each beat, and the
    # source holds a beat until it is taken; gaps count from each acceptance.
    rng = random.Random(seed)
    passes = model.passes_per_update(terms_per_pass)
    hold = LOOP_STAGES * UPDATES * passes
    latency = track_latency(terms_per_pass)
    tiles = [Tile(hold, passes) for _ in range(TILES)]
    last_served = TILES - 1

    accepted: list[int] = []
    arrivals: dict[int, tuple[int, int]] = {}
    outputs: dict[int, int] = {}
    waits = [0, 0]
    stalls: list[int] = []
    write_margin = 1 << 30
    beat = 0
    taken = 0
    delay_max = 0

    def next_offer(cycle: int) -> int:
        if timetable is None:
            return cycle + 1 + gaps(rng)
        return max(cycle + 1, timetable[taken])

    offer = gaps(rng) if timetable is None else timetable[0]
    cycle = 0

    while len(accepted) < tracks:
        # Registered trk_ready of every tile, computed in this cycle
        for tile in tiles:
            tile.ready_history[cycle] = tile.ready_for(cycle)
            tile.ready_history.pop(cycle - 8, None)

        # Source and dispatcher
        if cycle >= offer:
            if beat == 0:
                if not first_beat_open(cycle, passes):
                    stalls.append(len(accepted))
                else:
                    if timetable is not None:
                        delay_max = max(delay_max, cycle - timetable[taken])
                    taken += 1
                    beat = 1
                    offer = next_offer(cycle)
            else:
                # The tiles are empty before the first cycle, so their ready is high there.
                ready = [tile.ready_history.get(cycle - 2, True)
                         and cycle - tile.last_dispatch >= SPACING for tile in tiles]
                chosen = choose_tile(cycle, ready, last_served, passes)
                if chosen is None:
                    stalls.append(len(accepted))
                else:
                    tiles[chosen].last_dispatch = cycle
                    last_served = chosen
                    arrivals[cycle + TOP_IN] = (chosen, len(accepted))
                    outputs[cycle + latency] = len(accepted)
                    accepted.append(cycle)
                    if timetable is not None:
                        delay_max = max(delay_max, cycle - timetable[taken])
                    taken += 1
                    beat = 0
                    if len(accepted) < tracks:
                        offer = next_offer(cycle)

        # Arrival at the tile and loop entry
        if cycle in arrivals:
            index, number = arrivals.pop(cycle)
            tile = tiles[index]
            entry = tile.enter(cycle)
            waits[entry - cycle] += 1
            tile.busy_peak = max(tile.busy_peak, tile.busy(entry))
            reads = [entry + LOOP_STAGES * passes * update for update in range(1, 6)]
            for read in reads:
                if read in tile.bank_reads:
                    raise ScheduleError(f"two stub bank reads in cycle {read}")
                tile.bank_reads.add(read)
            if tile.pending_writes:
                raise ScheduleError(f"track {number} arrived with stub writes pending")
            tile.pending_writes = [(reads[0], number)] * STUB_WRITES

        # Stub writes take the cycles without a loop read
        for tile in tiles:
            if cycle in tile.bank_reads:
                tile.bank_reads.discard(cycle)
            elif tile.pending_writes:
                first_read, number = tile.pending_writes.pop()
                if not tile.pending_writes:
                    write_margin = min(write_margin, first_read - cycle)
                    if first_read <= cycle:
                        raise ScheduleError(f"track {number} read a stub before its write")
        cycle += 1

    # Output order and collisions follow from the fixed latency
    if sorted(outputs) != [time + latency for time in accepted]:
        raise ScheduleError("two results due in one cycle")

    settled = tracks - LATE_TRACKS
    steady = accepted[len(accepted) // 4:]
    return Figures(terms_per_pass=terms_per_pass, tracks=tracks,
                   cycles_per_track=(steady[-1] - steady[0]) / (len(steady) - 1),
                   wait_max=1 if waits[1] else 0, wait_one=waits[1],
                   stall_cycles=len(stalls), late_stalls=sum(1 for index in stalls if index >= settled),
                   beat_delay_max=delay_max,
                   busy_peak=max(tile.busy_peak for tile in tiles), latency=latency,
                   write_margin=write_margin)


# ============================================================================
# Claims
# ============================================================================

def check_claims(figures: Figures, sustained_source: bool) -> list[str]:
    failures = []
    n = figures.terms_per_pass
    if figures.wait_max > 1:
        failures.append(f"N={n}: loop wait {figures.wait_max} cycles")
    if figures.latency != 11 + 98 * model.passes_per_update(n):
        failures.append(f"N={n}: latency {figures.latency} is not 11 + 98 * ceil(9/N)")
    if sustained_source and n >= 5 and figures.cycles_per_track != 2.0:
        failures.append(f"N={n}: {figures.cycles_per_track:.3f} cycles per track, claim is 2.0")
    if sustained_source and n < 5 and not 2.55 <= figures.cycles_per_track <= 2.7:
        failures.append(f"N={n}: {figures.cycles_per_track:.3f} cycles per track, claim is about 2.6")
    if figures.busy_peak > LOOP_STAGES:
        failures.append(f"N={n}: {figures.busy_peak} slots busy")
    return failures


def check_openings(sizes: list[int], tracks: int = 620) -> list[str]:
    # Full rate after an irregular opening must settle: no stall in the last
    # LATE_TRACKS tracks, at every sizing that claims 2.0 cycles per track.
    failures = []
    for n in sizes:
        if n < 5:
            continue
        worst = (0, "")
        for name, idle in openings():
            figures = simulate(n, tracks, opening(idle))
            if figures.late_stalls > worst[0]:
                worst = (figures.late_stalls, name)
        print(f"openings   {n:>2} {len(openings()):>5} cases, most stalls in the last "
              f"{LATE_TRACKS} tracks: {worst[0]}" + (f" ({worst[1]})" if worst[0] else ""))
        if worst[0]:
            failures.append(f"N={n}: {worst[0]} stalls in the last {LATE_TRACKS} of {tracks} "
                            f"full-rate tracks after the opening '{worst[1]}'")
    return failures


def timetables(rng: random.Random, tracks: int) -> list[tuple[str, list[int]]]:
    # Sources on their own clock: one track every 2 to 9 cycles from each
    # start, and beats with random gaps, including between the two beats.
    tables = []
    for period in range(2, 10):
        for start in range(2 * TILES):
            times = []
            for track in range(tracks):
                times += [start + period * track, start + period * track + 1]
            tables.append((f"one track every {period} cycles from cycle {start}", times))
    for number in range(20):
        times = []
        cycle = rng.randrange(16)
        for _ in range(2 * tracks):
            times.append(cycle)
            cycle += 1 + rng.choice((0, 0, 0, 0, 1, 1, 2, 3, 5, 8, 13))
        tables.append((f"random gaps {number}", times))
    return tables


def check_sources(sizes: list[int], tracks: int = 300) -> list[str]:
    # A source that holds a beat until it is taken waits at most one cycle
    # for each beat, whatever its rate, at every sizing of two passes or fewer.
    failures = []
    rng = random.Random(5)
    tables = timetables(rng, tracks)
    for n in sizes:
        if n < 5:
            continue
        worst = (0, "")
        for name, times in tables:
            figures = simulate(n, tracks, timetable=times)
            if figures.beat_delay_max > worst[0]:
                worst = (figures.beat_delay_max, name)
        print(f"sources    {n:>2} {len(tables):>5} timetables, longest wait of a beat: {worst[0]} cycles"
              + (f" ({worst[1]})" if worst[0] > 1 else ""))
        if worst[0] > 1:
            failures.append(f"N={n}: a beat waited {worst[0]} cycles with the source '{worst[1]}'")
    return failures


def check_package() -> list[str]:
    failures = []
    planned = PACKAGE["COV_TERMS_PER_PASS"]
    if PACKAGE["TRACK_LATENCY"] != track_latency(planned):
        failures.append(f"package TRACK_LATENCY {PACKAGE['TRACK_LATENCY']} differs from "
                        f"{track_latency(planned)}")
    if planned == 5 and track_latency(planned) > LATENCY_LIMIT:
        failures.append(f"latency {track_latency(planned)} over {LATENCY_LIMIT} at the planned sizing")
    return failures


def main() -> int:
    parser = argparse.ArgumentParser(description="Check the dispatch rate and loop wait claims.")
    parser.add_argument("--tracks", type=int, default=20000)
    parser.add_argument("--sizes", type=int, nargs="+", default=[3, 4, 5, 6, 7, 8, 9])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    failures = check_package()
    print(f"{'source':<10} {'N':>2} {'passes':>6} {'cycles/track':>12} {'wait max':>8} "
          f"{'waits of 1':>10} {'stalls':>7} {'busy peak':>9} {'latency':>7} {'write margin':>12}")
    for name, gaps in (("sustained", sustained), ("gaps", random_gaps)):
        for n in arguments.sizes:
            try:
                figures = simulate(n, arguments.tracks, gaps, arguments.seed)
            except ScheduleError as error:
                failures.append(f"{name} N={n}: {error}")
                continue
            print(f"{name:<10} {n:>2} {model.passes_per_update(n):>6} "
                  f"{figures.cycles_per_track:>12.3f} {figures.wait_max:>8} {figures.wait_one:>10} "
                  f"{figures.stall_cycles:>7} {figures.busy_peak:>9} {figures.latency:>7} "
                  f"{figures.write_margin:>12}")
            failures += check_claims(figures, gaps is sustained)
    failures += check_openings(arguments.sizes)
    failures += check_sources(arguments.sizes)
    for failure in failures:
        print("FAIL " + failure)
    print("schedule claims " + ("broken" if failures else "hold"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
