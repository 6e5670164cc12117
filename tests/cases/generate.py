#!/usr/bin/env python3

import argparse
import random
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import wse_model as model  # noqa: E402

COLUMNS = model.COLUMNS
BENCH_DISTANCE_LIMIT = 5
BENCH_JUMP_LIMIT = 8
BENCH_MINIMA = (20, 200)
# valley benchmark tiles: bends of the valley, jump passes and least plateau distance required
VALLEY_BENCHES = {"bench0": (1, 8, 5), "bench1": (1, 8, 0), "bench2": (0, 7, 5), "bench3": (0, 7, 0)}
# drawn benchmark tiles: plateau passes and jump passes required
DRAWN_BENCHES = {"bench6": (7, 8)}
RESIDUE_PASS_LIMIT = 45
UNIFORM_HEIGHT = 200
CANDIDATE_LIMIT = 200


class CaseError(Exception):
    pass


# TERRAIN

def box_blur(field, rows, radius):
    """Unnormalised box sum with clamped edges, first along rows, then columns."""
    across = [0] * len(field)
    for row in range(rows):
        line = field[row * COLUMNS:(row + 1) * COLUMNS]
        for column in range(COLUMNS):
            window = [line[min(max(column + offset, 0), COLUMNS - 1)] for offset in range(-radius, radius + 1)]
            across[row * COLUMNS + column] = sum(window)
    result = [0] * len(field)
    for column in range(COLUMNS):
        line = across[column::COLUMNS]
        for row in range(rows):
            window = [line[min(max(row + offset, 0), rows - 1)] for offset in range(-radius, radius + 1)]
            result[row * COLUMNS + column] = sum(window)
    return result


def add_blob(field, rows, centre_row, centre_column, radius, amplitude):
    """Adds a smooth integer bump, amplitude * (1 - d^2 / radius^2)^2."""
    square = radius * radius
    for row in range(max(0, centre_row - radius), min(rows, centre_row + radius + 1)):
        for column in range(max(0, centre_column - radius), min(COLUMNS, centre_column + radius + 1)):
            gap = (row - centre_row) ** 2 + (column - centre_column) ** 2
            if gap < square:
                field[row * COLUMNS + column] += amplitude * (square - gap) ** 2 // (square * square)


def rescale(field, low, span):
    bottom = min(field)
    top = max(field)
    return [low + (value - bottom) * span // (top - bottom) for value in field]


def conveyor_tile(rng, rows):
    """Belt texture (blurred noise) with a few parts on it, 8-bit heights."""
    # Integer arithmetic only, so the tiles come out the same on every machine.
    field = [rng.randrange(-1024, 1025) for _ in range(rows * COLUMNS)]
    for _ in range(3):
        field = box_blur(field, rows, 3)
    span = max(field) - min(field)
    for _ in range(rng.randrange(2, 6) if rows > 32 else rng.randrange(1, 3)):
        amplitude = rng.choice((-1, 1)) * span * rng.randrange(30, 80) // 100
        add_blob(field, rows, rng.randrange(rows), rng.randrange(COLUMNS), rng.randrange(8, 20), amplitude)
    return rescale(field, rng.randrange(8, 40), rng.randrange(130, 190))


def track_points(points):
    """Pixels along a polyline, one a Chebyshev step, ends included."""
    track = [points[0]]
    for (first_row, first_column), (last_row, last_column) in zip(points, points[1:]):
        steps = max(abs(last_row - first_row), abs(last_column - first_column))
        for step in range(1, steps + 1):
            track.append((first_row + (last_row - first_row) * step // steps,
                          first_column + (last_column - first_column) * step // steps))
    return track


def valley_tile(rng, rows, bends):
    """Conveyor terrain cut by a gentle valley that falls along its whole length."""
    unit = 1024
    field = [rng.randrange(-1024, 1025) for _ in range(rows * COLUMNS)]
    for _ in range(3):
        field = box_blur(field, rows, 3)
    span = max(field) - min(field)
    for _ in range(rng.randrange(2, 6)):
        amplitude = rng.choice((-1, 1)) * span * rng.randrange(30, 80) // 100
        add_blob(field, rows, rng.randrange(rows), rng.randrange(COLUMNS), rng.randrange(8, 20), amplitude)
    texture = rescale(field, 0, unit)

    # valley from one side edge through bends + 1 points
    points = [(rng.randrange(rows), rng.choice((0, COLUMNS - 1)))]
    points += [(rng.randrange(rows), rng.randrange(COLUMNS)) for _ in range(bends + 1)]
    track = track_points(points)
    fall = unit * rng.choice((60, 80, 100)) // 100
    wall = unit * rng.choice((4, 6, 8)) // 100
    rim = fall + unit // 4
    reach = rim // wall + 1
    valley = [rim] * (rows * COLUMNS)
    gap = [reach] * (rows * COLUMNS)
    for number, (row, column) in enumerate(track):
        floor = fall - fall * number // max(1, len(track) - 1)
        for other_row in range(max(0, row - reach), min(rows, row + reach + 1)):
            for other_column in range(max(0, column - reach), min(COLUMNS, column + reach + 1)):
                steps = max(abs(other_row - row), abs(other_column - column))
                pixel = other_row * COLUMNS + other_column
                valley[pixel] = min(valley[pixel], floor + wall * steps)
                gap[pixel] = min(gap[pixel], steps)

    # The texture fades out over the last six pixels to the floor, so the
    # floor has no local minimum that would cut the long paths short.
    field = [valley[pixel] + texture[pixel] * min(gap[pixel], 6) // 6 for pixel in range(rows * COLUMNS)]
    return rescale(field, rng.randrange(4, 16), rng.randrange(200, 240)), len(track)


def crossing_tile():
    """Every path falls down its column pair and then runs east along the last row."""
    heights = [254 - row + column % 2 for row in range(127) for column in range(COLUMNS)]
    heights += [127 - column for column in range(COLUMNS)]
    # a plateau six pixels wide in the top-left corner
    for row in range(6):
        for column in range(6):
            heights[row * COLUMNS + column] = 255
    return heights


def ramp_tile(rows):
    """Falls towards the top-left corner by one level a row and a column."""
    return [row + column for row in range(rows) for column in range(COLUMNS)]


# SEEDS

def regional_minima(heights, rows, result):
    """Unreached pixels grouped into equal-height connected regions."""
    table = model.neighbours(rows)
    taken = set()
    regions = []
    for pixel in range(rows * COLUMNS):
        if result.distance[pixel] != 0 or pixel in taken:
            continue
        region = [pixel]
        taken.add(pixel)
        for member in region:
            for other in table[member]:
                if other not in taken and result.distance[other] == 0 and heights[other] == heights[member]:
                    taken.add(other)
                    region.append(other)
        regions.append(region)
    return regions


def centre(region, rows):
    """Region pixel with the smallest largest distance to the rest of it."""
    table = model.neighbours(rows)
    members = set(region)
    best = None
    for start in region:
        depth = {start: 0}
        frontier = [start]
        while frontier:
            following = []
            for pixel in frontier:
                for other in table[pixel]:
                    if other in members and other not in depth:
                        depth[other] = depth[pixel] + 1
                        following.append(other)
            frontier = following
        reach = max(depth.values())
        if best is None or reach < best[0]:
            best = (reach, start)
    return best[1]


def position(pixel):
    return (pixel // COLUMNS, pixel % COLUMNS)


def minimum_seeds(rng, heights, rows, share, slope_count, limit=model.MAX_SEEDS):
    """A seed at the centre of most regional minima and a few on slopes, shuffled."""
    plain = model.segment(heights, rows, [])
    regions = regional_minima(heights, rows, plain)
    chosen = [centre(region, rows) for region in regions if rng.randrange(100) < share]
    slopes = [pixel for pixel in range(rows * COLUMNS) if plain.distance[pixel] >> 6 == model.CLASS_SOURCE]
    chosen += rng.sample(slopes, slope_count)
    rng.shuffle(chosen)
    return [position(pixel) for pixel in chosen[:limit]], len(regions)


# CASES

def bench_case(seed, rows, bends=None, jump_passes=(1, BENCH_JUMP_LIMIT), least_distance=0):
    """A conveyor tile, or with bends given a valley tile, that meets the benchmark limits."""
    rng = random.Random(seed)
    for _ in range(CANDIDATE_LIMIT):
        if bends is None:
            heights = conveyor_tile(rng, rows)
        else:
            heights, length = valley_tile(rng, rows, bends)
            if length < 2 ** (jump_passes[0] - 1):
                continue
        seeds, minima = minimum_seeds(rng, heights, rows, share=90, slope_count=rng.randrange(3, 7))
        if not BENCH_MINIMA[0] <= minima <= BENCH_MINIMA[1]:
            continue
        if not BENCH_MINIMA[0] <= len(seeds) <= BENCH_MINIMA[1]:
            continue
        result = model.segment(heights, rows, seeds)
        if least_distance <= result.largest_distance <= BENCH_DISTANCE_LIMIT and \
                jump_passes[0] <= result.jump_passes <= min(jump_passes[1], BENCH_JUMP_LIMIT):
            return rows, heights, seeds
    raise CaseError(f"no tile from seed {seed} met the benchmark limits")


def valley_bench_case(name, seed):
    bends, passes, distance = VALLEY_BENCHES[name]
    return bench_case(seed, 128, bends, (passes, passes), distance)


def crossing_bench_case():
    """In the last jump passes the upper stripes read mostly from the bottom stripe."""
    return 128, crossing_tile(), [(127, 127)]


def slope_seed_case():
    seeds = [(0, 0), (40, 10), (64, 64), (100, 20), (12, 110)]
    return 128, ramp_tile(128), seeds


def residue_case():
    """A ramp with a walled serpentine channel about 40 steps long, seeded at one end."""
    heights = ramp_tile(128)
    top, left, right = 60, 60, 73
    for row in range(top - 1, top + 6):
        for column in range(left - 1, right + 2):
            heights[row * COLUMNS + column] = 250
    channel = []
    for run in range(3):
        row = top + 2 * run
        columns = range(left, right + 1) if run % 2 == 0 else range(right, left - 1, -1)
        channel += [(row, column) for column in columns]
        if run < 2:
            channel.append((row + 1, right if run % 2 == 0 else left))
    for row, column in channel:
        heights[row * COLUMNS + column] = 5
    seeds = [(0, 0), channel[0], (90, 40)]
    return 128, heights, seeds


def seeds_none_case():
    rng = random.Random(4101)
    return 128, conveyor_tile(rng, 128), []


def seeds_full_case():
    rng = random.Random(4102)
    heights = conveyor_tile(rng, 128)
    seeds, _ = minimum_seeds(rng, heights, 128, share=100, slope_count=0)
    taken = {row * COLUMNS + column for row, column in seeds}
    spare = [pixel for pixel in range(128 * COLUMNS) if pixel not in taken]
    seeds += [position(pixel) for pixel in rng.sample(spare, model.MAX_SEEDS - len(seeds))]
    rng.shuffle(seeds)
    return 128, heights, seeds


def seeds_dup_case():
    rng = random.Random(4103)
    heights = conveyor_tile(rng, 128)
    seeds, _ = minimum_seeds(rng, heights, 128, share=100, slope_count=2, limit=60)
    # repeat some seeds later in the list, one of them three times
    for earlier in (0, 3, 7, 20, 41, 59):
        seeds.append(seeds[earlier])
    seeds.insert(30, seeds[10])
    seeds.append(seeds[10])
    return 128, heights, seeds


def seeds_long_heights():
    return conveyor_tile(random.Random(4104), 128)


def seeds_long_case():
    rng = random.Random(4105)
    heights = seeds_long_heights()
    seeds, _ = minimum_seeds(rng, heights, 128, share=100, slope_count=0)
    taken = {row * COLUMNS + column for row, column in seeds}
    spare = [pixel for pixel in range(128 * COLUMNS) if pixel not in taken]
    seeds += [position(pixel) for pixel in rng.sample(spare, max(0, 200 - len(seeds)))]
    return 128, heights, seeds[:200]


def seeds_short_case():
    rng = random.Random(4106)
    heights = seeds_long_heights()
    seeds, _ = minimum_seeds(rng, heights, 128, share=100, slope_count=0)
    return 128, heights, seeds[-12:]


def flat_case():
    return 128, [0x80] * (128 * COLUMNS), []


def uniform_one_case():
    return 128, [UNIFORM_HEIGHT] * (128 * COLUMNS), [(64, 64)]


def uniform_many_case():
    """Four seeds on stripe edge rows, so many ties fall on the rows that the halo carries."""
    seeds = [(32, 30), (31, 97), (64, 64), (96, 30), (95, 97)]
    return 128, [UNIFORM_HEIGHT] * (128 * COLUMNS), seeds


CASES = {
    "bench0": lambda: valley_bench_case("bench0", 1000),
    "bench1": lambda: valley_bench_case("bench1", 1001),
    "bench2": lambda: valley_bench_case("bench2", 1002),
    "bench3": lambda: valley_bench_case("bench3", 1003),
    "bench4": lambda: bench_case(1004, 128),
    "bench5": lambda: bench_case(1005, 128),
    "bench6": crossing_bench_case,
    "line0": lambda: bench_case(2000, 32),
    "line1": lambda: bench_case(2001, 32),
    "line2": lambda: bench_case(2002, 32),
    "line3": lambda: bench_case(2003, 32),
    "slope_seed": slope_seed_case,
    "residue": residue_case,
    "seeds_none": seeds_none_case,
    "seeds_full": seeds_full_case,
    "seeds_dup": seeds_dup_case,
    "seeds_long": seeds_long_case,
    "seeds_short": seeds_short_case,
    "flat": flat_case,
    "uniform_one": uniform_one_case,
    "uniform_many": uniform_many_case,
}


# CHECKS

def check_limits(name, rows, seeds, result):
    problems = []
    if name.startswith(("bench", "line")):
        if result.largest_distance > BENCH_DISTANCE_LIMIT:
            problems.append(f"plateau distance {result.largest_distance}")
        if result.jump_passes > BENCH_JUMP_LIMIT:
            problems.append(f"{result.jump_passes} jump passes")
        if name not in DRAWN_BENCHES and not BENCH_MINIMA[0] <= len(seeds) <= BENCH_MINIMA[1]:
            problems.append(f"{len(seeds)} seeds")
    if name in VALLEY_BENCHES:
        _, passes, distance = VALLEY_BENCHES[name]
        if result.jump_passes != passes:
            problems.append(f"{result.jump_passes} jump passes, {passes} wanted")
        if result.largest_distance < distance:
            problems.append(f"plateau distance {result.largest_distance}, at least {distance} wanted")
    if name in DRAWN_BENCHES:
        plateau_passes, jump_passes = DRAWN_BENCHES[name]
        if (result.plateau_passes, result.jump_passes) != (plateau_passes, jump_passes):
            problems.append(f"{result.plateau_passes} plateau and {result.jump_passes} jump passes, "
                            f"{plateau_passes} and {jump_passes} wanted")
    if name == "residue" and (result.largest_distance < 30 or result.plateau_passes > RESIDUE_PASS_LIMIT):
        problems.append(f"distance {result.largest_distance} in {result.plateau_passes} passes")
    if name == "seeds_full" and (len(seeds) != model.MAX_SEEDS or model.MAX_SEEDS not in result.labels):
        problems.append("label 256 missing")
    if name == "seeds_dup":
        last = {}
        for number, (row, column) in enumerate(seeds):
            last[row * COLUMNS + column] = number + 1
        if len(last) == len(seeds):
            problems.append("no repeated seed")
        if any(result.labels[pixel] != label for pixel, label in last.items()):
            problems.append("a repeated seed does not carry its later label")
    if name == "seeds_short" and (len(seeds) != 12 or max(result.labels) > 12):
        problems.append("labels beyond the 12 seeds")
    if name == "flat" and any(result.labels):
        problems.append("flat tile has a nonzero label")
    if name == "uniform_one" and set(result.labels) != {1}:
        problems.append("a pixel of the uniform tile misses the seed's label")
    if name == "uniform_many" and set(result.labels) != set(range(1, len(seeds) + 1)):
        problems.append("the uniform tile's labels are not exactly its seeds' labels")
    if result.jump_error:
        problems.append("jump pass limit reached")
    return problems


def build(name):
    rows, heights, seeds = CASES[name]()
    result = model.segment(heights, rows, seeds)
    direct = model.segment_direct(heights, rows, seeds)
    if (result.labels, result.distance, result.entries, result.info(len(seeds))) != \
            (direct.labels, direct.distance, direct.entries, direct.info(len(seeds))):
        raise CaseError(f"{name}: the two model formulations disagree")
    problems = check_limits(name, rows, seeds, result)
    if problems:
        raise CaseError(f"{name}: " + ", ".join(problems))
    files = {
        "heights.hex": model.pack_heights(heights),
        "seeds.hex": model.pack_seeds(seeds),
        "labels.hex": model.pack_labels(result.labels),
        "info.hex": [f"{value:08x}" for value in result.info(len(seeds))],
    }
    return {file: "\n".join([model.HEADER] + lines) + "\n" for file, lines in files.items()}, result, len(seeds)


def main():
    parser = argparse.ArgumentParser(description="Write or check the test cases.")
    parser.add_argument("names", nargs="*", help="cases to build, all by default")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case " + ", ".join(unknown))

    failures = 0
    for name in names:
        start = time.time()
        try:
            files, result, seed_count = build(name)
        except CaseError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        folder = HERE / name
        stale = [file for file, text in files.items()
                 if not (folder / file).is_file() or (folder / file).read_text() != text]
        if arguments.check:
            state = "FAIL" if stale else "ok"
            failures += bool(stale)
        else:
            folder.mkdir(exist_ok=True)
            for file, text in files.items():
                (folder / file).write_text(text)
            state = "wrote"
        cycles = 2070 + 266 + result.plateau_passes * 1080 + result.jump_passes * 4130
        print(f"{state:5} {name:12} rows {result.rows:3} seeds {seed_count:3} "
              f"plateau {result.plateau_passes:2} jump {result.jump_passes:2} "
              f"distance {result.largest_distance:2} path {result.longest_path:3} "
              f"label0 {result.unlabelled:5} cycles {cycles:6} ({time.time() - start:.1f} s)"
              + (" stale: " + " ".join(stale) if arguments.check and stale else ""))
    print(f"{len(names) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
