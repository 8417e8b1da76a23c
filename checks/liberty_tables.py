"""Delay, transition and pin capacitance of Liberty cells, in ps and fF, read on demand."""

import bisect
import gzip
import re

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$.]+)\"?\s*\)\s*\{", re.MULTILINE)
TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.DOTALL)
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
CHECK_TYPES = re.compile(r"setup|hold|recovery|removal|skew|width|period|nochange|non_seq")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    """Groups and attributes of a piece of Liberty text."""
    text = COMMENT.sub(" ", text).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise LibertyError("unbalanced closing brace")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            if position + 2 >= len(tokens):
                raise LibertyError(f"attribute {token} has no value")
            stack[-1].attributes[token] = tokens[position + 2]
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position + 2)
            arguments = [item for item in tokens[position + 2 : end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.setdefault(token, []).append(arguments)
            continue
        raise LibertyError(f"unexpected token {token!r}")
    if len(stack) != 1:
        raise LibertyError("unbalanced opening brace")
    return root


def numbers(arguments):
    return [float(value) for item in arguments for value in item.replace(",", " ").split()]


class Table:
    """One NLDM table, with the axes named by its template."""

    def __init__(self, group, templates, time_scale, capacitance_scale):
        template = templates.get(group.name(), {})
        self.axes = []
        for axis in (1, 2):
            variable = template.get(f"variable_{axis}")
            index = group.complex.get(f"index_{axis}") or template.get(f"index_{axis}")
            if variable is None and index is None:
                break
            if variable is None or index is None:
                raise LibertyError(f"table {group.kind} has index_{axis} without its variable")
            scale = capacitance_scale if "capacitance" in variable else time_scale
            self.axes.append((variable, [value * scale for value in numbers(index[0])]))
        values = [value * time_scale for value in numbers(sum(group.complex.get("values", []), []))]
        width = len(self.axes[1][1]) if len(self.axes) == 2 else 1
        if not values or (self.axes and len(values) != width * len(self.axes[0][1])):
            raise LibertyError(f"table {group.kind} has {len(values)} values for its index")
        self.rows = [values[start : start + width] for start in range(0, len(values), width)]

    def lookup(self, slew, load):
        """Bilinear interpolation, linear beyond the table's edges."""
        point = []
        for variable, _ in self.axes:
            if "capacitance" in variable:
                point.append(load)
            elif "transition" in variable:
                point.append(slew)
            else:
                raise LibertyError(f"table axis {variable} is not slew or load")
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], [row[0] for row in self.rows], point[0])
        first, second = self.axes[0][1], self.axes[1][1]
        column = [interpolate(second, row, point[1]) for row in self.rows]
        return interpolate(first, column, point[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Arc:
    def __init__(self, related, timing_type, tables):
        self.related = related
        self.timing_type = timing_type
        self.tables = tables


class Cell:
    def __init__(self, group, templates, time_scale, capacitance_scale):
        self.name = group.name()
        self.capacitance = {}
        self.direction = {}
        self.arcs = {}
        pins = []
        for item in group.groups:
            if item.kind == "pin":
                pins.append(item)
            elif item.kind == "bus":
                pins.append(item)
                pins.extend(item.find("pin"))
        for pin in pins:
            for name in pin.arguments:
                self.direction[name] = pin.attributes.get("direction", self.direction.get(name, ""))
                if "capacitance" in pin.attributes:
                    self.capacitance[name] = float(pin.attributes["capacitance"]) * capacitance_scale
                for timing in pin.find("timing"):
                    timing_type = timing.attributes.get("timing_type", "combinational")
                    if CHECK_TYPES.search(timing_type):
                        continue
                    tables = {
                        table.kind: Table(table, templates, time_scale, capacitance_scale)
                        for table in timing.groups
                        if table.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
                    }
                    for related in timing.attributes.get("related_pin", "").split():
                        self.arcs.setdefault(name, []).append(Arc(related, timing_type, tables))

    def pin_capacitance(self, pin):
        name = self._pin(pin, self.capacitance)
        return self.capacitance[name]

    def _pin(self, pin, table):
        if pin in table:
            return pin
        bus = pin.split("[")[0]
        if bus in table:
            return bus
        raise LibertyError(f"{self.name} has no pin {pin} in Liberty")

    def stage(self, related, output, edge, slew, load):
        """Worst delay and transition of an arc for the output edge ('rise' or 'fall')."""
        arcs = [arc for arc in self.arcs.get(self._pin(output, self.arcs), []) if arc.related in (related, related.split("[")[0])]
        if not arcs:
            raise LibertyError(f"{self.name} has no arc from {related} to {output}")
        delay = transition = None
        for arc in arcs:
            delay_table = arc.tables.get(f"cell_{edge}")
            transition_table = arc.tables.get(f"{edge}_transition")
            if delay_table is None or transition_table is None:
                continue
            value = delay_table.lookup(slew, load)
            if delay is None or value > delay:
                delay = value
            value = transition_table.lookup(slew, load)
            if transition is None or value > transition:
                transition = value
        if delay is None:
            raise LibertyError(f"{self.name} has no {edge} table from {related} to {output}")
        return delay, transition

    def clock_pins(self, output):
        return sorted({arc.related for arc in self.arcs.get(self._pin(output, self.arcs), []) if "edge" in arc.timing_type})


class Library:
    """Cells of a set of Liberty files, parsed when first asked for."""

    def __init__(self, paths):
        self.where = {}
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            matches = list(CELL.finditer(text))
            if not matches:
                raise LibertyError(f"{path} holds no cell")
            header = parse(text[text.index("{") + 1 : matches[0].start()])
            units = {
                "time": TIME_UNITS.get(header.attributes.get("time_unit", "1ns").strip()),
                "capacitance": None,
            }
            load_unit = header.complex.get("capacitive_load_unit")
            if load_unit:
                scale, unit = float(load_unit[0][0]), load_unit[0][1].lower()
                if unit in CAPACITANCE_UNITS:
                    units["capacitance"] = scale * CAPACITANCE_UNITS[unit]
            if units["time"] is None or units["capacitance"] is None:
                raise LibertyError(f"{path} has a time or capacitance unit that is not read")
            templates = {}
            for template in header.find("lu_table_template"):
                templates[template.name()] = {
                    key: value for key, value in template.attributes.items() if key.startswith("variable_")
                }
                for key in ("index_1", "index_2"):
                    if key in template.complex:
                        templates[template.name()][key] = template.complex[key]
            for match in matches:
                self.where[match.group(1)] = (text, match.start(), templates, units)

    def __contains__(self, name):
        return name in self.where

    def cell(self, name):
        if name not in self.cells:
            if name not in self.where:
                raise LibertyError(f"cell {name} is in no Liberty file read")
            text, start, templates, units = self.where[name]
            depth = 0
            end = text.index("{", start)
            while True:
                opening = text.find("{", end)
                closing = text.find("}", end)
                if closing < 0:
                    raise LibertyError(f"cell {name} is not closed")
                if 0 <= opening < closing:
                    depth += 1
                    end = opening + 1
                    continue
                depth -= 1
                end = closing + 1
                if depth == 0:
                    break
            group = parse(text[start:end]).groups[0]
            self.cells[name] = Cell(group, templates, units["time"], units["capacitance"])
        return self.cells[name]
