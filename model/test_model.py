#!/usr/bin/env python3

import random
import sys
import time
import traceback
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tests" / "cases"))

import wse_model as model  # noqa: E402

COLUMNS = model.COLUMNS


# HELPERS

def index(row, column):
    return row * COLUMNS + column


def ramp(rows, base=0):
    return [base + row + column for row in range(rows) for column in range(COLUMNS)]


def run(heights, rows, seeds):
    """Runs both formulations and requires them to agree on everything."""
    result = model.segment(heights, rows, seeds)
    direct = model.segment_direct(heights, rows, seeds)
    for field in ("labels", "distance", "entries", "plateau_passes", "jump_passes",
                  "largest_distance", "longest_path", "jump_error"):
        expect_equal(getattr(result, field), getattr(direct, field), field)
    return result


def expect_equal(got, expected, what):
    if got != expected:
        if isinstance(got, list) and isinstance(expected, list) and len(got) == len(expected):
            first = next(number for number, (a, b) in enumerate(zip(got, expected)) if a != b)
            raise AssertionError(f"{what}: differs first at {first}, {got[first]!r} against {expected[first]!r}")
        raise AssertionError(f"{what}: {got!r}, expected {expected!r}")


def expect_labels(result, expected, what="labels"):
    """expected maps pixel index to label, every other pixel must be label 0."""
    wanted = [0] * len(result.labels)
    for pixel, label in expected.items():
        wanted[pixel] = label
    expect_equal(result.labels, wanted, what)


def diagonal(start_row, start_column, rows):
    pixels = []
    row, column = start_row, start_column
    while row < rows and column < COLUMNS:
        pixels.append(index(row, column))
        row += 1
        column += 1
    return pixels


# HAND-MADE TILES

def test_seed_on_slope():
    # the ramp falls towards (0, 0), each path runs diagonally up and left
    result = run(ramp(32), 32, [(10, 20)])
    uphill = diagonal(10, 20, 32)
    expect_labels(result, {pixel: 1 for pixel in uphill})
    expect_equal(result.distance[index(10, 20)], 0x80, "seed distance byte")
    expect_equal(result.entries[index(10, 20)], model.TERMINAL | 1, "seed entry")
    expect_equal(result.entries[index(11, 21)], index(10, 20), "arrow into the seed")
    expect_equal(result.distance[index(0, 0)], 0x00, "minimum distance byte")
    expect_equal(result.distance[index(31, 127)], 0x40, "slope distance byte")
    expect_equal((result.plateau_passes, result.largest_distance), (2, 0), "plateau figures")
    expect_equal(result.longest_path, 127, "longest path")
    expect_equal(result.jump_passes, 7, "jump passes")


def test_later_seed_wins():
    seeds = [(5, 5), (0, 0), (5, 5), (20, 100)]
    result = run(ramp(32), 32, seeds)
    expected = {pixel: 2 for pixel in range(32 * COLUMNS)}
    for pixel in diagonal(5, 5, 32):
        expected[pixel] = 3
    for pixel in diagonal(20, 100, 32):
        expected[pixel] = 4
    expect_labels(result, expected)
    expect_equal(result.entries[index(5, 5)], model.TERMINAL | 3, "entry of the repeated seed")


def basin_tile():
    heights = ramp(32, base=50)
    basin = [index(row, column) for row in range(10, 13) for column in range(40, 44)]
    for pixel in basin:
        heights[pixel] = 10
    return heights, basin


def test_minimum_without_seed():
    heights, basin = basin_tile()
    result = run(heights, 32, [(0, 0)])
    for pixel in basin:
        expect_equal(result.labels[pixel], 0, f"basin pixel {pixel}")
        expect_equal(result.distance[pixel], 0, f"basin distance byte {pixel}")
        expect_equal(result.entries[pixel], model.TERMINAL, f"basin entry {pixel}")
    # the rim drains into the basin, so it is unlabelled too
    expect_equal(result.labels[index(9, 39)], 0, "rim pixel")
    expect_equal(result.labels[index(31, 0)], 1, "far slope")
    expect_equal(result.unlabelled > len(basin), True, "rim unlabelled")


def test_seed_in_minimum():
    heights, basin = basin_tile()
    result = run(heights, 32, [(0, 0), (11, 41)])
    for pixel in basin:
        expect_equal(result.labels[pixel], 2, f"basin pixel {pixel}")
    expect_equal(result.distance[index(11, 41)], 0x80, "seed byte")
    expect_equal(result.distance[index(11, 42)], 0xC1, "distance 1 byte")
    expect_equal(result.distance[index(11, 43)], 0xC2, "distance 2 byte")
    expect_equal(result.entries[index(11, 43)], index(10, 42), "first neighbour one step nearer")
    expect_equal(result.entries[index(10, 40)], index(11, 41), "diagonal arrow")
    expect_equal(result.largest_distance, 2, "largest distance")
    expect_equal(result.unlabelled, 0, "unlabelled pixels")


def test_neighbour_order():
    centre = index(10, 10)
    # NW N NE W E SW S SE
    around = [index(9, 9), index(9, 10), index(9, 11), index(10, 9),
              index(10, 11), index(11, 9), index(11, 10), index(11, 11)]
    for first in range(8):
        # steepest descent among equal lowest neighbours
        heights = [200] * (32 * COLUMNS)
        heights[centre] = 150
        for order, pixel in enumerate(around):
            heights[pixel] = 100 if order >= first else 180
        result = run(heights, 32, [])
        expect_equal(result.entries[centre], around[first], f"source arrow with neighbours from {first}")

        # plateau arrow among equal neighbours one step nearer
        heights = [200] * (32 * COLUMNS)
        heights[centre] = 150
        seeds = []
        for order, pixel in enumerate(around):
            heights[pixel] = 150 if order >= first else 180
            if order >= first:
                seeds.append(divmod(pixel, COLUMNS))
        result = run(heights, 32, seeds)
        expect_equal(result.distance[centre], 0xC1, "centre byte")
        expect_equal(result.entries[centre], around[first], f"plateau arrow with seeds from {first}")


def test_distance_five_takes_seven_passes():
    heights = []
    for row in range(32):
        for column in range(COLUMNS):
            if column == 0:
                heights.append(10)
            elif column <= 6:
                heights.append(20)
            else:
                heights.append(14 + column)
    result = run(heights, 32, [])
    expect_equal(result.largest_distance, 5, "largest distance")
    expect_equal(result.plateau_passes, 7, "plateau passes")
    expect_equal(result.distance[index(7, 6)], 0xC2, "far edge byte")


def serpentine_tile(rows, first, last, runs):
    heights = ramp(rows, base=60)
    for row in range(0, 2 * runs + 1):
        for column in range(first - 1, last + 2):
            heights[index(row, column)] = 250
    channel = []
    for run_number in range(runs):
        row = 1 + 2 * run_number
        span = range(first, last + 1) if run_number % 2 == 0 else range(last, first - 1, -1)
        channel += [index(row, column) for column in span]
        if run_number < runs - 1:
            channel.append(index(row + 1, last if run_number % 2 == 0 else first))
    for pixel in channel:
        heights[pixel] = 3
    return heights, channel


def test_long_serpentine():
    heights, channel = serpentine_tile(32, 10, 111, 3)
    seed = divmod(channel[0], COLUMNS)
    # the ramp right of the walls has its own minimum at (0, 113)
    result = run(heights, 32, [(0, 0), seed, (0, 113)])
    for pixel in channel:
        expect_equal(result.labels[pixel], 2, f"channel pixel {pixel}")
    expect_equal(result.largest_distance >= 300, True, f"distance {result.largest_distance} past 300")
    expect_equal(result.plateau_passes, result.largest_distance + 2, "plateau passes")
    expect_equal(result.unlabelled, 0, "unlabelled pixels")
    far = channel[-1]
    expect_equal(result.distance[far], 0xC0 | result.largest_distance % 3, "far end byte")
    expect_equal(result.jump_passes, result.longest_path.bit_length(), "jump passes")


def test_line_scan_rows():
    # A line-scan tile drops seed rows past 31. Row 31 has no lower
    # neighbour, so it is a minimum that drains along the row to its seed.
    heights = [100] * (32 * COLUMNS)
    for column in range(COLUMNS):
        heights[index(31, column)] = 50
        heights[index(0, column)] = 120
    result = run(heights, 32, [(40, 5), (31, 64)])
    expect_equal(set(result.labels), {2}, "labels present")
    expect_equal(result.distance[index(31, 0)], 0xC0 | 64 % 3, "bottom row byte")
    expect_equal(result.distance[index(30, 0)], 0x40, "row above it")


def test_flat_tile():
    result = run([0x80] * (128 * COLUMNS), 128, [])
    expect_equal((result.plateau_passes, result.jump_passes, result.longest_path), (2, 1, 0), "figures")
    expect_equal(result.unlabelled, 128 * COLUMNS, "unlabelled pixels")


def test_seed_on_flat_tile_takes_all():
    # Pass 1 reaches nothing, and pass 2 still spreads the seed over the tile.
    result = run([0x80] * (32 * COLUMNS), 32, [(16, 64)])
    expect_equal(result.labels.count(1), 32 * COLUMNS, "pixels with the seed label")
    expect_equal(result.largest_distance, 64, "largest distance")
    expect_equal(result.plateau_passes, 66, "plateau passes")
    expect_equal(result.distance[index(16, 65)], 0xC1, "distance 1 byte")
    expect_equal(result.distance[index(0, 0)], 0xC0 | 64 % 3, "corner byte")
    expect_equal(result.entries[index(17, 65)], index(16, 64), "arrow into the seed")
    expect_equal(result.jump_passes, 7, "jump passes")


# UNIFORM TILES

# NW N NE W E SW S SE, as the specification lists them
SPECIFIED_ORDER = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))

def nearest_seed_labels(rows, seeds):
    """Labels of a tile of one height, from the Chebyshev distance to the nearest seed and the
    first neighbour one step nearer, worked out without the model."""
    label_at = {}
    for number, (row, column) in enumerate(seeds):
        label_at[(row, column)] = number + 1
    depth = {}
    for row in range(rows):
        for column in range(COLUMNS):
            depth[(row, column)] = min(max(abs(row - a), abs(column - b)) for a, b in label_at)
    labels = {}
    for pixel in sorted(depth, key=depth.get):
        if pixel in label_at:
            labels[pixel] = label_at[pixel]
            continue
        row, column = pixel
        for row_offset, column_offset in SPECIFIED_ORDER:
            other = (row + row_offset, column + column_offset)
            if depth.get(other) == depth[pixel] - 1:
                labels[pixel] = labels[other]
                break
    return [labels[(row, column)] for row in range(rows) for column in range(COLUMNS)], depth


def test_uniform_tile_one_seed():
    import generate
    rows, heights, seeds = generate.uniform_one_case()
    expect_equal((rows, set(heights), seeds), (128, {200}, [(64, 64)]), "case")
    result = run(heights, rows, seeds)
    expect_equal(set(result.labels), {1}, "labels present")
    expect_equal((result.plateau_passes, result.largest_distance), (66, 64), "plateau figures")
    expect_equal(result.jump_passes, 7, "jump passes")
    expect_equal(result.distance[index(0, 0)], 0xC0 | 64 % 3, "corner byte")
    expect_equal(result.distance[index(127, 127)], 0xC0 | 63 % 3, "far corner byte")
    expect_equal(result.entries[index(64, 65)], index(64, 64), "west arrow into the seed")
    expect_equal(result.entries[index(63, 63)], index(64, 64), "south-east arrow into the seed")
    expect_equal(result.entries[index(64, 66)], index(63, 65), "first of three neighbours at distance 1")


def test_uniform_tile_tie_goes_by_neighbour_order():
    # (10, 15) lies 5 steps from both seeds, and NW, its first neighbour, is nearer the west one
    heights = [200] * (32 * COLUMNS)
    for seeds, west in (([(10, 10), (10, 20)], 1), ([(10, 20), (10, 10)], 2)):
        result = run(heights, 32, seeds)
        expect_equal(result.labels[index(10, 15)], west, f"tie between seeds {seeds}")
        expect_equal(result.entries[index(10, 15)], index(9, 14), "tie arrow")
    # and between a north and a south seed, the north one
    result = run(heights, 32, [(20, 40), (10, 40)])
    expect_equal(result.labels[index(15, 40)], 2, "tie between rows")


def test_uniform_tile_nearest_seed():
    import generate
    rows, heights, seeds = generate.uniform_many_case()
    edge_rows = {31, 32, 63, 64, 95, 96}
    expect_equal(len(seeds) >= 3 and any(row in edge_rows for row, _ in seeds), True,
                 "three seeds or more, one on a stripe edge row")
    result = run(heights, rows, seeds)
    expected, depth = nearest_seed_labels(rows, seeds)
    expect_equal(result.labels, expected, "labels against the nearest-seed rule")
    expect_equal(result.largest_distance, max(depth.values()), "largest distance")
    expect_equal([byte & 3 for byte in result.distance], [depth[divmod(pixel, COLUMNS)] % 3
                                                          for pixel in range(rows * COLUMNS)], "residues")

    # The case must hold ties that the rule settles, on stripe edge rows too, and some that
    # go against the lower seed number.
    ties = edge_ties = against_order = 0
    for (row, column), distance in depth.items():
        nearest = [number + 1 for number, (a, b) in enumerate(seeds) if max(abs(row - a), abs(column - b)) == distance]
        if len(nearest) > 1:
            ties += 1
            edge_ties += row in edge_rows
            against_order += expected[index(row, column)] != min(nearest)
    expect_equal(ties > 100 and edge_ties > 20 and against_order > 5, True,
                 f"{ties} ties, {edge_ties} on edge rows, {against_order} against the seed order")


def test_pointer_encoding():
    result = run(ramp(128), 128, [(0, 0)])
    entry = result.entries[index(97, 30)]
    expect_equal(entry, index(96, 29), "pointer")
    expect_equal(entry >> 12, 3, "stripe of the target")
    expect_equal(result.entries[0], model.TERMINAL | 1, "terminal")


def chain(length, label=1):
    return [pixel + 1 for pixel in range(length)] + [model.TERMINAL | label]


def test_jump_passes():
    for length, passes in ((0, 1), (1, 1), (2, 2), (3, 2), (4, 3), (255, 8), (256, 9)):
        final, number, longest, error = model.jump_phase(chain(length, 7))
        expect_equal(number, passes, f"passes for a path of {length}")
        expect_equal(longest, length, "longest path")
        expect_equal(set(final), {model.TERMINAL | 7}, "entries after jumping")
        expect_equal(error, False, "jump error")


def test_jump_limit():
    final, number, longest, error = model.jump_phase(chain(300, 7), limit=4)
    expect_equal((number, error), (4, True), "stopped at the limit")
    expect_equal(final.count(model.TERMINAL | 7), 16, "labelled within four passes")
    expect_equal(final.count(model.TERMINAL), 301 - 16, "flushed to label 0")


# RANDOM TILES

def random_tile(rng):
    rows = rng.choice(model.TILE_HEIGHTS)
    levels = rng.choice((2, 3, 4, 8, 256))
    heights = [rng.randrange(levels) * (256 // levels) for _ in range(rows * COLUMNS)]
    seeds = [(rng.randrange(128), rng.randrange(COLUMNS)) for _ in range(rng.randrange(0, 80))]
    seeds += rng.sample(seeds, min(len(seeds), rng.randrange(4)))
    return heights, rows, seeds


def smooth_tile(rng):
    rows = rng.choice(model.TILE_HEIGHTS)
    centres = [(rng.randrange(rows), rng.randrange(COLUMNS), rng.randrange(1, 5)) for _ in range(12)]
    heights = []
    for row in range(rows):
        for column in range(COLUMNS):
            value = min(abs(row - a) + abs(column - b) * c for a, b, c in centres)
            heights.append(min(255, value // rng.choice((1, 2))))
    seeds = [(rng.randrange(rows), rng.randrange(COLUMNS)) for _ in range(rng.randrange(0, 30))]
    return heights, rows, seeds


def test_random_tiles_agree():
    rng = random.Random(7)
    for _ in range(40):
        run(*random_tile(rng))
    for _ in range(20):
        run(*smooth_tile(rng))


def test_visit_order_does_not_matter():
    rng = random.Random(11)
    for _ in range(12):
        heights, rows, seeds = random_tile(rng) if rng.randrange(2) else smooth_tile(rng)
        engine = model.segment(heights, rows, seeds)
        for order in ("top_down", "reverse"):
            other = model.segment(heights, rows, seeds, order=order)
            expect_equal(other, engine, f"result in {order} order")


# PIXEL STREAM

def shape(split):
    """(first, rows, beats) of each tile, and (first, cause, beats, discarded) of each drop."""
    tiles = [(tile.first, tile.rows, len(tile.beats)) for tile in split.tiles]
    dropped = [(tile.first, tile.cause, len(tile.beats), tile.discarded) for tile in split.dropped]
    return tiles, dropped


def test_stream_correct_tiles():
    stream = model.tile_beats(128) + model.tile_beats(32, 5000) + model.tile_beats(128, 9000)
    settings = [False] * 2048 + [True] * 512 + [False] * 2048
    split = model.split_stream(stream, settings)
    expect_equal(shape(split), ([(0, 128, 2048), (2048, 32, 512), (2560, 128, 2048)], []), "tiles")
    expect_equal(split.tiles[1].beats, list(range(5000, 5512)), "beats of the 32-row tile")
    expect_equal(split.pending, None, "open tile")


def test_stream_line_scan_taken_at_first_beat():
    # CONFIG changes in the middle of a tile and only counts from the next one.
    stream = model.tile_beats(128) + model.tile_beats(32)
    settings = [False] * 100 + [True] * (len(stream) - 100)
    split = model.split_stream(stream, settings)
    expect_equal(shape(split), ([(0, 128, 2048), (2048, 32, 512)], []), "tiles")


def test_stream_early_last():
    for rows in model.TILE_HEIGHTS:
        beats = rows * model.BEATS_PER_ROW
        # pix_tlast also on beat 7: beats 8 onwards form a tile that ends early at the real last beat
        stream = model.tile_beats(rows, last_at=(7, beats - 1)) + model.tile_beats(rows, 10000)
        split = model.split_stream(stream, rows == 32)
        expect_equal(shape(split), ([(beats, rows, beats)], [(0, "early", 8, 0), (8, "early", beats - 8, 0)]),
                     f"{rows}-row tiles")
        expect_equal(split.tiles[0].beats[0], 10000, "first beat of the realigned tile")
        # one beat short: the beat after the early pix_tlast starts the next tile
        stream = model.tile_beats(rows)[:-1]
        stream[-1] = (stream[-1][0], True)
        split = model.split_stream(stream + model.tile_beats(rows, 10000), rows == 32)
        expect_equal(shape(split), ([(beats - 1, rows, beats)], [(0, "early", beats - 1, 0)]),
                     f"{rows}-row tile one beat short")
        expect_equal(split.tiles[0].beats[0], 10000, "first beat after the short tile")


def test_stream_missing_last():
    for rows in model.TILE_HEIGHTS:
        beats = rows * model.BEATS_PER_ROW
        extra = [(20000 + number, number == 99) for number in range(100)]
        stream = model.tile_beats(rows, last_at=()) + extra + model.tile_beats(rows, 30000)
        split = model.split_stream(stream, rows == 32)
        expect_equal(shape(split), ([(beats + 100, rows, beats)], [(0, "missing", beats, 100)]),
                     f"{rows}-row tiles")
        # the discard ends at the next pix_tlast, even one early in the next tile
        stream = model.tile_beats(rows, last_at=()) + model.tile_beats(rows, last_at=(3, beats - 1))
        split = model.split_stream(stream + model.tile_beats(rows), rows == 32)
        expect_equal(shape(split), ([(2 * beats, rows, beats)],
                                    [(0, "missing", beats, 4), (beats + 4, "early", beats - 4, 0)]),
                     f"{rows}-row tile, discard to beat 3")
        # a stream that ends while discarding leaves the drop open
        split = model.split_stream(model.tile_beats(rows, last_at=()) + extra[:10], rows == 32)
        expect_equal((shape(split), split.pending.discarded), (([], []), 10), "open drop")


def test_stream_resumes_after_abort():
    # mbist_en or rst_n cut a 128-row tile after beat 1,000, and the sender goes on with
    # beat 1,001. Only the rest of that tile is lost.
    first = model.tile_beats(128)
    stream = first[1001:] + model.tile_beats(128, 4000) + model.tile_beats(128, 8000)
    split = model.split_stream(stream)
    expect_equal(shape(split), ([(1047, 128, 2048), (3095, 128, 2048)], [(0, "early", 1047, 0)]), "tiles")
    expect_equal([tile.beats[0] for tile in split.tiles], [4000, 8000], "first beats")
    # the same on 32-row tiles, cut after beat 100
    stream = model.tile_beats(32)[101:] + model.tile_beats(32, 4000)
    split = model.split_stream(stream, True)
    expect_equal(shape(split), ([(411, 32, 512)], [(0, "early", 411, 0)]), "32-row tiles")


def test_stream_height_mismatch():
    # A 128-row tile while CONFIG says line scan: the missing pix_tlast at beat 511 discards to
    # the tile's own pix_tlast. A 32-row tile while CONFIG says 128 rows ends early.
    stream = model.tile_beats(128) + model.tile_beats(32)
    split = model.split_stream(stream, True)
    expect_equal(shape(split), ([(2048, 32, 512)], [(0, "missing", 512, 1536)]), "128-row tile in line scan")
    split = model.split_stream(model.tile_beats(32) + model.tile_beats(128), False)
    expect_equal(shape(split), ([(512, 128, 2048)], [(0, "early", 512, 0)]), "32-row tile as 128 rows")


def test_stream_one_beat_tile():
    stream = [(7, True)] + model.tile_beats(32)
    split = model.split_stream(stream, True)
    expect_equal(shape(split), ([(1, 32, 512)], [(0, "early", 1, 0)]), "tiles")


def test_stream_count_framing():
    # CONFIG bit 1: pix_tlast tied low, each tile ends on its count
    for rows in model.TILE_HEIGHTS:
        beats = rows * model.BEATS_PER_ROW
        stream = model.tile_beats(rows, last_at=()) + model.tile_beats(rows, 10000, last_at=())
        split = model.split_stream(stream, rows == 32, True)
        expect_equal(shape(split), ([(0, rows, beats), (beats, rows, beats)], []), f"{rows}-row tiles")
        # an early and a missing pix_tlast are ignored
        stream = model.tile_beats(rows, last_at=(5,)) + model.tile_beats(rows, 10000, last_at=())
        split = model.split_stream(stream, rows == 32, True)
        expect_equal(shape(split), ([(0, rows, beats), (beats, rows, beats)], []), f"{rows}-row tiles, stray pix_tlast")


def test_stream_count_framing_taken_at_first_beat():
    # bit 1 set during a tile counts from the next tile; cleared during a tile, likewise
    stream = model.tile_beats(128, last_at=(99,)) + model.tile_beats(128, last_at=())
    framing = [False] * 50 + [True] * (len(stream) - 50)
    split = model.split_stream(stream, False, framing)
    expect_equal(shape(split), ([(100, 128, 2048)], [(0, "early", 100, 0)]), "set during a tile")
    stream = model.tile_beats(128, last_at=()) + model.tile_beats(128)
    framing = [True] * 50 + [False] * (len(stream) - 50)
    split = model.split_stream(stream, False, framing)
    expect_equal(shape(split), ([(0, 128, 2048), (2048, 128, 2048)], []), "cleared during a tile")


def test_stream_count_framing_ends_discard():
    # a discard after a missing pix_tlast ends once count framing is set
    stream = model.tile_beats(32, last_at=()) + [(20000 + n, False) for n in range(10)] + model.tile_beats(32, 30000, last_at=())
    framing = [False] * (512 + 10) + [True] * 512
    split = model.split_stream(stream, True, framing)
    expect_equal(shape(split), ([(522, 32, 512)], [(0, "missing", 512, 10)]), "discard ended by bit 1")


# CASE FILES

def test_case_files():
    import generate
    folders = [HERE.parent / "tests" / "cases" / name for name in generate.CASES]
    missing = [folder.name for folder in folders if not (folder / "info.hex").is_file()]
    expect_equal(missing, [], "case folders missing")
    for folder in folders:
        result, problems = model.check_case(folder)
        expect_equal(problems, [], folder.name)


def test_beat_packing():
    rng = random.Random(3)
    heights = [rng.randrange(256) for _ in range(32 * COLUMNS)]
    labels = [rng.randrange(257) for _ in range(32 * COLUMNS)]
    beats = [int(line, 16) for line in model.pack_heights(heights)]
    expect_equal(beats[0] & 0xFF, heights[0], "column 0 in bits 7:0")
    expect_equal(beats[1] >> 56, heights[15], "column 15 in bits 63:56")
    expect_equal(model.unpack(beats, 8), heights, "heights round trip")
    expect_equal(model.unpack([int(line, 16) for line in model.pack_labels(labels)], 16), labels, "labels round trip")
    expect_equal(model.pack_seeds([(127, 5)])[0], "3f85", "seed word")


# HARNESS SELF-CHECK

def wrong_expectation():
    result = run(ramp(32), 32, [(10, 20)])
    expect_labels(result, {index(10, 20): 1})


def test_harness_catches_wrong_expectation():
    passed, failed = run_tests([wrong_expectation], quiet=True)
    expect_equal((passed, failed), (0, 1), "outcome of a test with a wrong expectation")


# RUNNER

def run_tests(tests, quiet=False):
    passed = failed = 0
    for test in tests:
        start = time.time()
        try:
            test()
        except Exception:
            failed += 1
            if not quiet:
                print(f"FAIL {test.__name__}")
                traceback.print_exc(limit=3, file=sys.stdout)
            continue
        passed += 1
        if not quiet:
            print(f"ok   {test.__name__} ({time.time() - start:.1f} s)")
    return passed, failed


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed, failed = run_tests(tests)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
