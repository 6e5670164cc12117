import argparse
import bisect
import itertools
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\n]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
""", re.S | re.X)

PIN_TIMES = ("max_transition", "min_transition")
PIN_CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "min_capacitance")
PIN_RANGES = ("rise_capacitance_range", "fall_capacitance_range")
ARC_NAMES = ("related_pin", "timing_type", "when", "sdf_cond", "related_output_pin")
NOT_COMPARED = ("internal_power", "leakage_power")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# PARSER
class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as channel:
            text = channel.read()
        self.lines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                self.fail(position, "unreadable text")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group(kind)
            if kind == "word" and value.startswith("/*"):
                self.fail(match.start(), "comment without an end")
            if kind == "string":
                value = value[1:-1]
            self.tokens.append((kind, value, match.start()))
        if position != len(text):
            self.fail(position, "unreadable text")
        self.index = 0

    def line_of(self, position):
        return bisect.bisect_left(self.lines, position) + 1

    def fail(self, position, message):
        raise LibertyError(f"{self.path}:{self.line_of(position)}: {message}")

    def take(self, where):
        if self.index >= len(self.tokens):
            raise LibertyError(f"{self.path}: the file ends {where}")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect_value(self, where):
        kind, value, position = self.take(where)
        if kind not in ("word", "string"):
            self.fail(position, f"'{value}' where a value was expected {where}")
        return value

    def arguments(self, where):
        values = []
        kind, value, position = self.take(where)
        if (kind, value) == ("punct", ")"):
            return values
        self.index -= 1
        while True:
            values.append(self.expect_value(where))
            kind, value, position = self.take(where)
            if (kind, value) == ("punct", ")"):
                return values
            if (kind, value) != ("punct", ","):
                self.fail(position, f"'{value}' in a list of values {where}")

    def statements(self, group):
        where = "at the top"
        if group.line >= 0:
            where = f"inside {group.kind}({', '.join(group.arguments)}) of line {self.line_of(group.line)}"
        while True:
            if self.index >= len(self.tokens):
                if group.line < 0:
                    return
                raise LibertyError(f"{self.path}: the file ends {where}")
            kind, name, position = self.take(where)
            if (kind, name) == ("punct", "}") and group.line >= 0:
                return
            if kind != "word":
                self.fail(position, f"'{name}' where a statement was expected {where}")
            kind, value, _ = self.take(where)
            if (kind, value) == ("punct", ":"):
                words = [self.expect_value(where)]
                while True:
                    kind, value, after = self.take(where)
                    if (kind, value) == ("punct", ";"):
                        break
                    if kind not in ("word", "string"):
                        self.fail(after, f"attribute {name} has no ';'")
                    words.append(value)
                group.simple[name] = " ".join(words)
            elif (kind, value) == ("punct", "("):
                values = self.arguments(where)
                kind, value, after = self.take(where)
                if (kind, value) == ("punct", "{"):
                    child = Group(name, values, position)
                    self.statements(child)
                    group.groups.append(child)
                elif (kind, value) == ("punct", ";"):
                    group.complex.setdefault(name, []).append(values)
                else:
                    self.fail(after, f"'{value}' after {name}(...) {where}")
            else:
                self.fail(position, f"'{name}' is followed by '{value}' {where}")


def read_library(path):
    parser = Parser(path)
    top = Group("file", [], -1)
    parser.statements(top)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1 or top.simple or top.complex:
        raise LibertyError(f"{path}: holds {len(libraries)} library groups and nothing else is allowed")
    library = libraries[0]
    if not library.children("cell"):
        raise LibertyError(f"{path}: library {library.name()} has no cell")
    return library


# UNITS
def unit_scale(text, units, path):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2) not in units:
        raise LibertyError(f"{path}: unit '{text}' is not one of {', '.join(units)}")
    return float(match.group(1)) * units[match.group(2)]


def library_units(library, path):
    time = unit_scale(library.simple.get("time_unit", "1ns"), {"ns": 1000.0, "ps": 1.0, "us": 1e6}, path)
    load = library.complex.get("capacitive_load_unit", [["1", "pF"]])[0]
    if len(load) != 2:
        raise LibertyError(f"{path}: capacitive_load_unit needs a number and a unit")
    capacitance = unit_scale(" ".join(load), {"pF": 1000.0, "ff": 1.0, "fF": 1.0}, path)
    return {"time": time, "capacitance": capacitance}


def number(text, path, what):
    try:
        return float(text)
    except ValueError:
        raise LibertyError(f"{path}: {what} '{text}' is not a number") from None


def numbers(texts, path, what):
    return [number(value, path, what) for text in texts for value in text.split(",") if value.strip()]


def axis_unit(variable):
    if "capacitance" in variable:
        return "capacitance"
    if "transition" in variable:
        return "time"
    return None


# TABLES
def read_templates(library, units, path):
    templates = {"scalar": []}
    for template in library.children("lu_table_template"):
        axes = []
        for position in (1, 2, 3):
            variable = template.simple.get(f"variable_{position}")
            index = template.complex.get(f"index_{position}")
            if variable is None:
                break
            if index is None:
                raise LibertyError(f"{path}: template {template.name()} has no index_{position}")
            scale = units.get(axis_unit(variable), 1.0)
            axes.append((variable, [value * scale for value in numbers(index[0], path, "index")]))
        templates[template.name()] = axes
    return templates


def read_table(group, templates, units, path):
    if group.name() not in templates:
        raise LibertyError(f"{path}:{group.kind}: template {group.name()} is not defined")
    axes = list(templates[group.name()])
    for position in range(len(axes)):
        own = group.complex.get(f"index_{position + 1}")
        if own:
            variable = axes[position][0]
            scale = units.get(axis_unit(variable), 1.0)
            axes[position] = (variable, [value * scale for value in numbers(own[0], path, "index")])
    rows = group.complex.get("values")
    if not rows:
        raise LibertyError(f"{path}: {group.kind} table has no values")
    values = [value * units["time"] for value in numbers(rows[0], path, "table value")]
    size = 1
    for _, index in axes:
        size *= len(index)
    if len(values) != size:
        raise LibertyError(f"{path}: {group.kind} table has {len(values)} values for axes of {size}")
    return axes, values


# CELL CONTENTS
def arc_key(timing):
    parts = []
    for name in ARC_NAMES:
        if name in timing.simple:
            parts.append(f"{name} {timing.simple[name]}")
    return ", ".join(parts)


def read_cell(cell, templates, units, path):
    pins = {}
    skipped = 0
    for group in cell.groups:
        if group.kind in NOT_COMPARED:
            skipped += 1
    # Pins, and buses with their member pins
    entries = [(f"pin {pin.name()}", pin) for pin in cell.children("pin")]
    for bus in cell.children("bus") + cell.children("bundle"):
        entries.append((f"{bus.kind} {bus.name()}", bus))
        entries.extend((f"pin {pin.name()}", pin) for pin in bus.children("pin"))
    for name, pin in entries:
        if name in pins:
            raise LibertyError(f"{path}: cell {cell.name()} has {name} twice")
        figures = {}
        for attribute in PIN_TIMES + PIN_CAPACITANCES:
            if attribute in pin.simple:
                unit = "time" if attribute in PIN_TIMES else "capacitance"
                figures[attribute] = (unit, [number(pin.simple[attribute], path, attribute) * units[unit]])
        for attribute in PIN_RANGES:
            if attribute in pin.complex:
                values = numbers(pin.complex[attribute][0], path, attribute)
                figures[attribute] = ("capacitance", [value * units["capacitance"] for value in values])
        # Direction and clock flag, compared as text
        kinds = {attribute: pin.simple.get(attribute, "") for attribute in ("direction", "clock")}
        arcs = {}
        for timing in pin.children("timing"):
            key = arc_key(timing)
            if not key:
                raise LibertyError(f"{path}:{cell.name()}: a timing group of {name} has no related pin or type")
            # Arcs with the same pin, type and conditions are told apart by their order
            occurrence = 1
            while (key if occurrence == 1 else f"{key} #{occurrence}") in arcs:
                occurrence += 1
            key = key if occurrence == 1 else f"{key} #{occurrence}"
            tables = {}
            for table in timing.groups:
                if "values" in table.complex:
                    tables[table.kind] = read_table(table, templates, units, path)
                elif table.kind not in NOT_COMPARED:
                    raise LibertyError(f"{path}: {table.kind} in a timing group of {name} is not a table")
            arcs[key] = {"sense": timing.simple.get("timing_sense", ""), "tables": tables}
        for group in pin.groups:
            if group.kind in NOT_COMPARED:
                skipped += 1
        pins[name] = {"figures": figures, "kinds": kinds, "arcs": arcs}
    return pins, skipped


def read_cells(path):
    library = read_library(path)
    units = library_units(library, path)
    templates = read_templates(library, units, path)
    cells = {}
    skipped = 0
    for cell in library.children("cell"):
        if cell.name() in cells:
            raise LibertyError(f"{path}: cell {cell.name()} appears twice")
        cells[cell.name()], count = read_cell(cell, templates, units, path)
        skipped += count
    return cells, skipped


# COMPARISON
def over(before, after, unit, time_bound, relative_bound):
    difference = abs(after - before)
    if unit == "time" and difference > time_bound:
        return True
    return difference > relative_bound * max(abs(before), abs(after))


def show(value, unit):
    if unit == "time":
        return f"{value / 1000.0:.5f} ns"
    if unit == "capacitance":
        return f"{value:.4f} fF"
    return f"{value:g}"


def worst_entry(before, after, unit, time_bound, relative_bound):
    listed = [position for position in range(len(before))
              if over(before[position], after[position], unit, time_bound, relative_bound)]
    if not listed:
        return None, 0
    worst = max(listed, key=lambda position: abs(after[position] - before[position]))
    return worst, len(listed)


# Tables are read linearly between their points and beyond their ends, as timers read them.
def evaluate(axes, values, point):
    sizes = [len(index) for _, index in axes]
    segments = []
    for (_, index), value in zip(axes, point):
        if len(index) == 1:
            segments.append([(0, 1.0)])
            continue
        low = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        span = index[low + 1] - index[low]
        share = (value - index[low]) / span if span else 0.0
        segments.append([(low, 1.0 - share), (low + 1, share)])
    total = 0.0
    for corner in itertools.product(*segments):
        flat = 0
        weight = 1.0
        for (place, share), size in zip(corner, sizes):
            flat = flat * size + place
            weight *= share
        if weight:
            total += weight * values[flat]
    return total


# Both tables are compared on every point of either, so that a load or slew point that one file
# has and the other lacks still counts.
def compare_tables(where, kind, first, second, time_bound, relative_bound, lines, missing):
    first_axes, first_values = first
    second_axes, second_values = second
    if [variable for variable, _ in first_axes] != [variable for variable, _ in second_axes]:
        missing.append(f"{where} {kind}: axes {[variable for variable, _ in first_axes]}"
                       f" against {[variable for variable, _ in second_axes]}, not comparable")
        return
    grid = [sorted(set(index_a) | set(index_b)) for (_, index_a), (_, index_b) in zip(first_axes, second_axes)]
    points = list(itertools.product(*grid))
    before = [evaluate(first_axes, first_values, point) for point in points]
    after = [evaluate(second_axes, second_values, point) for point in points]
    worst, count = worst_entry(before, after, "time", time_bound, relative_bound)
    if worst is None:
        return
    places = []
    for number_of_axis, ((variable, index), value) in enumerate(zip(first_axes, points[worst]), 1):
        place = f"[{index.index(value) + 1}]" if value in index else "[second file's point]"
        places.append(f"index_{number_of_axis}{place} {variable} {show(value, axis_unit(variable))}")
    lines.append(f"{where} {kind}: worst {after[worst] - before[worst]:+.3f} ps ({show(before[worst], 'time')} to"
                 f" {show(after[worst], 'time')}) at {', '.join(places) if places else 'the scalar'},"
                 f" {count} of {len(points)} points over")


def compare(first_path, first, second_path, second, time_bound, relative_bound):
    lines = []
    missing = []
    arcs = 0

    # STRUCTURE
    for label, one, other in ((first_path, first, second), (second_path, second, first)):
        for cell in one:
            if cell not in other:
                missing.append(f"cell {cell}: only in {label}")
                continue
            for pin in one[cell]:
                if pin not in other[cell]:
                    missing.append(f"cell {cell} {pin}: only in {label}")
                    continue
                for arc in one[cell][pin]["arcs"]:
                    if arc not in other[cell][pin]["arcs"]:
                        missing.append(f"cell {cell} {pin} arc ({arc}): only in {label}")
                        continue
                    for table in one[cell][pin]["arcs"][arc]["tables"]:
                        if table not in other[cell][pin]["arcs"][arc]["tables"]:
                            missing.append(f"cell {cell} {pin} arc ({arc}) {table}: only in {label}")
                for figure in one[cell][pin]["figures"]:
                    if figure not in other[cell][pin]["figures"]:
                        missing.append(f"cell {cell} {pin} {figure}: only in {label}")

    # FIGURES
    for cell in first:
        if cell not in second:
            continue
        for pin, old in first[cell].items():
            new = second[cell].get(pin)
            if new is None:
                continue
            where = f"cell {cell} {pin}"
            for attribute, value in old["kinds"].items():
                if value != new["kinds"][attribute]:
                    lines.append(f"{where} {attribute}: '{value}' to '{new['kinds'][attribute]}'")
            for figure, (unit, before) in old["figures"].items():
                if figure not in new["figures"]:
                    continue
                after = new["figures"][figure][1]
                if len(before) != len(after):
                    missing.append(f"{where} {figure}: {len(before)} values against {len(after)}")
                    continue
                worst, _ = worst_entry(before, after, unit, time_bound, relative_bound)
                if worst is not None:
                    change = 100.0 * (after[worst] - before[worst]) / max(abs(before[worst]), abs(after[worst]))
                    lines.append(f"{where} {figure}: {show(before[worst], unit)} to {show(after[worst], unit)}"
                                 f" ({change:+.2f}%)")
            for arc, timing in old["arcs"].items():
                other = new["arcs"].get(arc)
                if other is None:
                    continue
                arcs += 1
                if timing["sense"] != other["sense"]:
                    lines.append(f"{where} arc ({arc}) timing_sense: '{timing['sense']}' to '{other['sense']}'")
                for kind, table in timing["tables"].items():
                    if kind in other["tables"]:
                        compare_tables(f"{where} arc ({arc})", kind, table, other["tables"][kind],
                                       time_bound, relative_bound, lines, missing)
    return lines, missing, arcs


def main():
    parser = argparse.ArgumentParser(
        description="Lists every pin figure and timing table entry of two Liberty files of the same cells that "
                    "moves by more than the time bound or the relative bound. Exit 0 when both files were read "
                    "and hold the same cells, pins, arcs and tables, 1 when they do not, 2 when a file cannot be read.")
    parser.add_argument("first", help="Liberty file, the reference")
    parser.add_argument("second", help="Liberty file compared with it")
    parser.add_argument("--time-bound", type=float, default=0.5, help="ps, for delays, transitions and constraints")
    parser.add_argument("--relative-bound", type=float, default=1.0, help="percent of the larger value, for every figure")
    arguments = parser.parse_args()

    try:
        first, first_skipped = read_cells(arguments.first)
        second, second_skipped = read_cells(arguments.second)
    except (LibertyError, OSError, UnicodeDecodeError) as error:
        print(f"liberty_diff: cannot read: {error}")
        return 2

    lines, missing, arcs = compare(arguments.first, first, arguments.second, second,
                                   arguments.time_bound, arguments.relative_bound / 100.0)
    for line in lines:
        print(line)
    for line in missing:
        print(f"MISSING {line}")
    pins = sum(len(pins) for cell, pins in first.items() if cell in second)
    print(f"liberty_diff: {len(lines)} figures over {arguments.time_bound} ps or {arguments.relative_bound}%,"
          f" {arcs} arcs and {pins} pins and buses compared, {len(missing)} items in one file only or not comparable")
    if first_skipped or second_skipped:
        print(f"liberty_diff: power groups not compared: {first_skipped} and {second_skipped}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
