#!/usr/bin/env python3

import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

COLUMNS = 128
STRIPE_ROWS = 32
TILE_HEIGHTS = (128, 32)
MAX_SEEDS = 256
JUMP_PASS_LIMIT = 16

# NW N NE W E SW S SE
NEIGHBOUR_OFFSETS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))

CLASS_UNREACHED = 0
CLASS_SOURCE = 1
CLASS_SEED = 2
CLASS_PLATEAU = 3

TERMINAL = 0x8000
INDEX_MASK = 0x3FFF
LABEL_MASK = 0x01FF


@dataclass
class Result:
    rows: int
    labels: list            # per pixel, 0 to 256
    distance: list          # distance bytes after the plateau phase
    entries: list           # pointer entries after the plateau phase
    plateau_passes: int
    jump_passes: int        # synchronous pointer jumping
    largest_distance: int
    longest_path: int
    jump_error: bool

    @property
    def unlabelled(self):
        return sum(1 for label in self.labels if label == 0)

    def info(self, seed_count):
        return [self.rows, seed_count, self.plateau_passes, self.jump_passes,
                self.largest_distance, self.longest_path, self.unlabelled, 0]


# NEIGHBOURHOOD

_neighbour_cache = {}


def neighbours(rows):
    """Neighbour indices of every pixel, in neighbour order, outside ones left out."""
    if rows not in _neighbour_cache:
        table = []
        for row in range(rows):
            for column in range(COLUMNS):
                found = []
                for row_offset, column_offset in NEIGHBOUR_OFFSETS:
                    other_row = row + row_offset
                    other_column = column + column_offset
                    if 0 <= other_row < rows and 0 <= other_column < COLUMNS:
                        found.append(other_row * COLUMNS + other_column)
                table.append(tuple(found))
        _neighbour_cache[rows] = table
    return _neighbour_cache[rows]


def check_tile(heights, rows):
    if rows not in TILE_HEIGHTS:
        raise ValueError(f"tile height {rows} is not 128 or 32")
    if len(heights) != rows * COLUMNS:
        raise ValueError(f"{len(heights)} heights for a {rows}-row tile")
    if any(not 0 <= value <= 255 for value in heights):
        raise ValueError("height outside 0 to 255")


def seed_labels(seeds, rows):
    """Pixel index to label after the seed phase, later seeds winning."""
    if len(seeds) > MAX_SEEDS:
        raise ValueError(f"{len(seeds)} seeds, at most {MAX_SEEDS}")
    labels = {}
    for number, (row, column) in enumerate(seeds):
        if not 0 <= row < 128 or not 0 <= column < COLUMNS:
            raise ValueError(f"seed {number} at ({row}, {column}) is outside a tile")
        # seed rows beyond a line-scan tile are dropped, and keep their label number
        if row < rows:
            labels[row * COLUMNS + column] = number + 1
    return labels


def visit_order(rows, order):
    """Pixel visit order of one pass over all stripes."""
    stripes = list(range(rows // STRIPE_ROWS))
    if order == "engine":
        # Lower stripes first: row 31 then sees the lower stripe's row 0 after
        # its pass, and row 0 sees the upper stripe's row 31 before it.
        stripes.reverse()
    elif order not in ("top_down", "reverse"):
        raise ValueError(f"unknown visit order {order}")
    pixels = []
    for stripe in stripes:
        first = stripe * STRIPE_ROWS * COLUMNS
        pixels.extend(range(first, first + STRIPE_ROWS * COLUMNS))
    if order == "reverse":
        pixels.reverse()
    return pixels


# PASS BY PASS

def _arrow(pixel, byte, heights, distance, near):
    kind = byte >> 6
    if kind == CLASS_UNREACHED:
        return TERMINAL
    if kind == CLASS_SOURCE:
        lowest = None
        for other in near:
            if lowest is None or heights[other] < heights[lowest]:
                lowest = other
        return lowest
    want = ((byte & 3) + 2) % 3
    height = heights[pixel]
    for other in near:
        other_byte = distance[other]
        if heights[other] == height and other_byte >> 6 and (other_byte & 3) == want:
            return other
    raise AssertionError(f"plateau pixel {pixel} has no neighbour one step nearer")


def plateau_phase(heights, rows, seeds, order="engine"):
    check_tile(heights, rows)
    table = neighbours(rows)
    pixel_count = rows * COLUMNS
    distance = [0] * pixel_count
    entries = [None] * pixel_count
    labels = seed_labels(seeds, rows)
    for pixel, label in labels.items():
        distance[pixel] = CLASS_SEED << 6
        entries[pixel] = TERMINAL | label

    visits = [pixel for pixel in visit_order(rows, order) if pixel not in labels]
    largest = 0
    number = 0
    while True:
        number += 1
        residue = (number - 2) % 3
        reached = False
        for pixel in visits:
            byte = distance[pixel]
            height = heights[pixel]
            near = table[pixel]

            # class
            if number == 1:
                if any(heights[other] < height for other in near):
                    byte = (CLASS_SOURCE << 6)
            elif byte >> 6 == CLASS_UNREACHED:
                for other in near:
                    other_byte = distance[other]
                    if heights[other] == height and other_byte >> 6 and (other_byte & 3) == residue:
                        byte = (CLASS_PLATEAU << 6) | ((number - 1) % 3)
                        largest = number - 1
                        break
            changed = byte != distance[pixel]
            if changed:
                distance[pixel] = byte
                reached = True

            # arrow
            entry = _arrow(pixel, byte, heights, distance, near)
            if number > 1 and not changed and entry != entries[pixel]:
                raise AssertionError(f"pass {number} rewrote pixel {pixel} with another entry")
            entries[pixel] = entry
        # Pass 2 runs even when pass 1 reaches nothing, because seeds are already at distance 0.
        if not reached and number > 1:
            return distance, entries, number, largest


def jump_phase(entries, limit=JUMP_PASS_LIMIT):
    """Synchronous pointer jumping: every pass reads the entries of the pass before."""
    current = list(entries)
    steps = [0 if entry & TERMINAL else 1 for entry in current]
    path = [0] * len(current)
    number = 0
    while True:
        number += 1
        following = list(current)
        following_steps = list(steps)
        pointer_left = False
        for pixel, entry in enumerate(current):
            if entry & TERMINAL:
                continue
            target = entry & INDEX_MASK
            taken = current[target]
            following[pixel] = taken
            if taken & TERMINAL:
                path[pixel] = steps[pixel] + path[target]
            else:
                following_steps[pixel] = steps[pixel] + steps[target]
                pointer_left = True
        current = following
        steps = following_steps
        if not pointer_left:
            return current, number, max(path, default=0), False
        if number == limit:
            flushed = [entry if entry & TERMINAL else TERMINAL for entry in current]
            return flushed, number, max(path, default=0), True


def segment(heights, rows, seeds, order="engine"):
    distance, entries, plateau_passes, largest = plateau_phase(heights, rows, seeds, order)
    final, jump_passes, longest, error = jump_phase(entries)
    return Result(rows=rows,
                  labels=[entry & LABEL_MASK for entry in final],
                  distance=distance,
                  entries=entries,
                  plateau_passes=plateau_passes,
                  jump_passes=jump_passes,
                  largest_distance=largest,
                  longest_path=longest,
                  jump_error=error)


# DIRECT FORMULATION

def segment_direct(heights, rows, seeds):
    check_tile(heights, rows)
    table = neighbours(rows)
    pixel_count = rows * COLUMNS
    labels = seed_labels(seeds, rows)

    # sources
    kind = [CLASS_UNREACHED] * pixel_count
    for pixel in labels:
        kind[pixel] = CLASS_SEED
    for pixel in range(pixel_count):
        if kind[pixel] != CLASS_SEED and min(heights[other] for other in table[pixel]) < heights[pixel]:
            kind[pixel] = CLASS_SOURCE

    # breadth-first distance over equal heights
    depth = [None] * pixel_count
    queue = deque()
    for pixel in range(pixel_count):
        if kind[pixel] != CLASS_UNREACHED:
            depth[pixel] = 0
            queue.append(pixel)
    while queue:
        pixel = queue.popleft()
        for other in table[pixel]:
            if depth[other] is None and heights[other] == heights[pixel]:
                depth[other] = depth[pixel] + 1
                kind[other] = CLASS_PLATEAU
                queue.append(other)
    largest = max((value for value in depth if value is not None), default=0)
    plateau_passes = largest + 2

    # arrows
    successor = [None] * pixel_count
    for pixel in range(pixel_count):
        near = table[pixel]
        if kind[pixel] == CLASS_SOURCE:
            lowest = min(heights[other] for other in near)
            successor[pixel] = next(other for other in near if heights[other] == lowest)
        elif kind[pixel] == CLASS_PLATEAU:
            successor[pixel] = next(other for other in near
                                    if heights[other] == heights[pixel] and depth[other] == depth[pixel] - 1)

    # path following
    label = [None] * pixel_count
    length = [None] * pixel_count
    for pixel in range(pixel_count):
        trail = []
        step = pixel
        while label[step] is None and successor[step] is not None:
            trail.append(step)
            step = successor[step]
            if len(trail) > pixel_count:
                raise AssertionError("pointer cycle")
        if label[step] is None:
            label[step] = labels.get(step, 0)
            length[step] = 0
        for count, earlier in enumerate(reversed(trail), start=1):
            label[earlier] = label[step]
            length[earlier] = length[step] + count
    longest = max(length)
    jump_passes = max(longest.bit_length(), 1)

    distance = []
    entries = []
    for pixel in range(pixel_count):
        residue = depth[pixel] % 3 if depth[pixel] is not None else 0
        distance.append((kind[pixel] << 6) | residue)
        if successor[pixel] is not None:
            entries.append(successor[pixel])
        else:
            entries.append(TERMINAL | labels.get(pixel, 0))
    error = jump_passes > JUMP_PASS_LIMIT
    return Result(rows=rows,
                  labels=label,
                  distance=distance,
                  entries=entries,
                  plateau_passes=plateau_passes,
                  jump_passes=min(jump_passes, JUMP_PASS_LIMIT),
                  largest_distance=largest,
                  longest_path=longest,
                  jump_error=error)


# PIXEL STREAM

BEATS_PER_ROW = COLUMNS // 8


@dataclass
class StreamTile:
    rows: int
    first: int              # stream index of its first beat
    beats: list             # data of the beats counted into the tile


@dataclass
class DroppedTile:
    rows: int
    first: int
    beats: list
    cause: str              # "early" or "missing" pix_tlast
    discarded: int = 0      # beats after a missing pix_tlast, up to and including the next one


@dataclass
class StreamSplit:
    tiles: list             # tiles loaded in full, in order
    dropped: list           # one length error each
    pending: object = None  # tile still open, or the drop still discarding, at the end


def split_stream(beats, line_scan=False, count_framing=False):
    """Splits (data, last) beats into tiles as the loader does.

    line_scan and count_framing are CONFIG bits 0 and 1, each either one value or
    one per beat; a tile takes both values at its first beat. A tile with count
    framing ends on its count and never reads pix_tlast. A discard ends before
    the first beat offered with count framing set, and that beat starts a tile.
    At the pins the two rules read CONFIG a cycle apart: a discard ends on the
    bit as it stands when a beat is offered, while a tile's settings are read in
    the cycle after its first beat is taken. The values given here are exact
    only where CONFIG holds over both cycles, as when it is written with the
    sender stopped.
    """
    beats = list(beats)

    def per_beat(value, name):
        values = [value] * len(beats) if isinstance(value, bool) else list(value)
        if len(values) != len(beats):
            raise ValueError(f"{len(values)} {name} values for {len(beats)} beats")
        return values

    settings = per_beat(line_scan, "line-scan")
    framings = per_beat(count_framing, "count-framing")
    tiles, dropped = [], []
    current = None
    current_framing = False
    discarding = None
    for position, (data, last) in enumerate(beats):
        if discarding is not None and framings[position]:
            dropped.append(discarding)
            discarding = None
        if discarding is not None:
            discarding.discarded += 1
            if last:
                dropped.append(discarding)
                discarding = None
            continue
        if current is None:
            rows = TILE_HEIGHTS[1] if settings[position] else TILE_HEIGHTS[0]
            current = StreamTile(rows=rows, first=position, beats=[])
            current_framing = framings[position]
        current.beats.append(data)
        at_end = len(current.beats) == current.rows * BEATS_PER_ROW
        if current_framing:
            last = at_end
        if at_end and last:
            tiles.append(current)
        elif last:
            dropped.append(DroppedTile(current.rows, current.first, current.beats, "early"))
        elif at_end:
            discarding = DroppedTile(current.rows, current.first, current.beats, "missing")
        else:
            continue
        current = None
    return StreamSplit(tiles=tiles, dropped=dropped, pending=current or discarding)


def tile_beats(rows, first_data=0, last_at=None):
    """Beats of one tile with data first_data onwards, pix_tlast on the beats in last_at."""
    count = rows * BEATS_PER_ROW
    last_at = (count - 1,) if last_at is None else tuple(last_at)
    return [(first_data + number, number in last_at) for number in range(count)]


# CASE FILES

HEADER = "// Generated by tests/cases/generate.py, do not edit"


def pack_heights(heights):
    lines = []
    for first in range(0, len(heights), 8):
        beat = 0
        for lane in range(8):
            beat |= heights[first + lane] << (8 * lane)
        lines.append(f"{beat:016x}")
    return lines


def pack_labels(labels):
    lines = []
    for first in range(0, len(labels), 8):
        beat = 0
        for lane in range(8):
            beat |= labels[first + lane] << (16 * lane)
        lines.append(f"{beat:032x}")
    return lines


def pack_seeds(seeds):
    lines = [f"{(row << 7) | column:04x}" for row, column in seeds]
    return lines + ["0000"] * (MAX_SEEDS - len(seeds))


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def unpack(beats, lane_bits):
    values = []
    for beat in beats:
        for lane in range(8):
            values.append((beat >> (lane_bits * lane)) & ((1 << lane_bits) - 1))
    return values


def read_case(folder):
    folder = Path(folder)
    info = read_hex(folder / "info.hex")
    if len(info) != 8:
        raise ValueError(f"{folder}: info.hex has {len(info)} values")
    rows, seed_count = info[0], info[1]
    heights = unpack(read_hex(folder / "heights.hex"), 8)
    labels = unpack(read_hex(folder / "labels.hex"), 16)
    words = read_hex(folder / "seeds.hex")
    if len(words) != MAX_SEEDS:
        raise ValueError(f"{folder}: seeds.hex has {len(words)} lines")
    seeds = [(word >> 7, word & 0x7F) for word in words[:seed_count]]
    return rows, heights, seeds, labels, info


def check_case(folder):
    """Recompute one case folder and list every difference."""
    rows, heights, seeds, labels, info = read_case(folder)
    result = segment(heights, rows, seeds)
    problems = []
    if result.info(len(seeds)) != info:
        problems.append(f"info {info} but the model gives {result.info(len(seeds))}")
    wrong = sum(1 for expected, got in zip(labels, result.labels) if expected != got)
    if len(labels) != len(result.labels) or wrong:
        problems.append(f"{wrong} labels differ, {len(labels)} read")
    return result, problems


def main(arguments):
    if not arguments:
        print("usage: wse_model.py CASE_FOLDER...", file=sys.stderr)
        return 2
    failed = 0
    for folder in arguments:
        result, problems = check_case(folder)
        state = "FAIL" if problems else "ok"
        print(f"{state} {folder}: plateau {result.plateau_passes}, jump {result.jump_passes}, "
              f"distance {result.largest_distance}, path {result.longest_path}, "
              f"label 0 {result.unlabelled}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
