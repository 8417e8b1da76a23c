"""Checks the hand-off netlist, abstract and timing views of sce against each other."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    """Returns the groups of a Liberty file as (kind, name, attributes, children)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", "", {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
        elif following == "(":
            close = tokens.index(")", index)
            name = " ".join(token.strip('"') for token in tokens[index + 2 : close])
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, name, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        elif following == ":":
            # The value runs to the semicolon, or to the line's end where a writer left it out.
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}") and tokens[end + 1 : end + 2] != [":"]:
                end += 1
            stack[-1][2][token] = " ".join(value.strip('"') for value in tokens[index + 2 : end])
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        else:
            raise ValueError(f"{path}: can't read the Liberty near token {index} ({token})")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def liberty_pins(path, cell_name):
    root = parse_liberty(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {cell_name}")
    pins = {}

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                arcs = {(arc[2].get("related_pin", ""), arc[2].get("timing_type", "combinational"))
                        for arc in child[3] if arc[0] == "timing"}
                pins[child[1]] = (child[2].get("direction", ""), arcs)
            elif child[0] == "bus":
                collect(child)

    collect(cells[0])
    return library[1], pins


def netlist_ports(path, module, physical):
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.MULTILINE)
    if not start:
        raise ValueError(f"{path}: no module {module}")
    end = text.index("endmodule", start.end())
    body = text[start.end() : end]
    ports = {}
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.MULTILINE
    ):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", body, re.MULTILINE))
    return ports, sorted(masters & set(physical))


def lef_macro(path, macro):
    lines = [line.split("#")[0].strip() for line in Path(path).read_text().splitlines()]
    size = None
    pins = {}
    obstructions = {}
    inside = False
    pin = None
    in_obstruction = False
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", macro]:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "", "use": "SIGNAL", "layers": set()}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1].lower()
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if pin:
                pins[pin]["layers"].add(layer)
        elif words[0] == "RECT" and in_obstruction:
            obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[-4:]))
    if not inside:
        raise ValueError(f"{path}: no macro {macro}")
    return size, pins, obstructions


def exempt_ports(config_path, sdc_path):
    """Ports without arcs by design: constant outputs, unread inputs and ports held by case analysis."""
    config = tomllib.loads(Path(config_path).read_text())
    exempt = {}
    for entry in config.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            for name in entry["names"]:
                exempt[name] = entry["what"]
    for name in re.findall(r"^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", Path(sdc_path).read_text(), re.MULTILINE):
        for port in name.split():
            exempt[port] = "case_analysis"
    return exempt


def sta_reads(liberties):
    script = "".join(f"read_liberty {path}\n" for path in liberties)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name], capture_output=True, text=True)
    Path(handle.name).unlink()
    output = result.stdout + result.stderr
    problems = [line for line in output.splitlines() if line.startswith(("Error", "Warning"))]
    if result.returncode != 0:
        problems.append(f"sta exit code {result.returncode}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints of the views")
    parser.add_argument("--config", required=True, help="sign-off configuration with the allowed unused ports")
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--obstructed", nargs="+", required=True, help="layers that the abstract blocks whole")
    parser.add_argument("--supplies", nargs="+", required=True, help="NAME=USE=LAYER")
    parser.add_argument("--physical", nargs="*", default=[], help="cells that the netlist must not hold")
    parser.add_argument("--module", default="sce")
    args = parser.parse_args()

    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    # netlist
    ports, physical = netlist_ports(args.netlist, args.module, args.physical)
    directions = {"input": 0, "output": 0}
    for direction in ports.values():
        directions[direction] = directions.get(direction, 0) + 1
    print(f"FIGURE netlist_ports {len(ports)} ({directions['input']} in, {directions['output']} out)")
    expect(ports, "the netlist has no ports")
    expect(not physical, f"the netlist holds physical cells: {' '.join(physical)}")

    # abstract
    size, pins, obstructions = lef_macro(args.lef, args.module)
    print(f"FIGURE lef_outline_um {size[0]:.2f} x {size[1]:.2f}" if size else "FIGURE lef_outline_um none")
    expect(size and abs(size[0] - args.outline[0]) < 0.001 and abs(size[1] - args.outline[1]) < 0.001,
           f"LEF outline {size} is not {args.outline[0]} x {args.outline[1]}")
    signal_pins = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    print(f"FIGURE lef_signal_pins {len(signal_pins)}")
    expect(signal_pins == set(ports), "LEF pins and netlist ports differ: "
           f"{sorted(signal_pins - set(ports))[:5]} only in the LEF, {sorted(set(ports) - signal_pins)[:5]} only in the netlist")
    for name in sorted(signal_pins & set(ports)):
        expect(pins[name]["direction"] == ports[name], f"{name} is {pins[name]['direction']} in the LEF, {ports[name]} in the netlist")
        expect(pins[name]["layers"], f"{name} has no shape in the LEF")
    for supply in args.supplies:
        name, use, layer = supply.split("=")
        expect(name in pins and pins[name]["use"] == use and layer in pins[name]["layers"],
               f"LEF has no {use} pin {name} on {layer}")
    whole = (0.0, 0.0, args.outline[0], args.outline[1])
    for layer in args.obstructed:
        expect(any(all(abs(a - b) < 0.001 for a, b in zip(rect, whole)) for rect in obstructions.get(layer, [])),
               f"LEF does not obstruct {layer} over the whole outline")
    print(f"FIGURE lef_obstructed_layers {' '.join(layer for layer in obstructions)}")

    # timing views
    exempt = exempt_ports(args.config, args.sdc)
    for problem in sta_reads(args.liberty):
        failures.append(f"sta: {problem}")
    arc_sets = {}
    for path in args.liberty:
        library, liberty = liberty_pins(path, args.module)
        expect(set(liberty) == set(ports), f"{path}: Liberty pins and netlist ports differ: "
               f"{sorted(set(liberty) - set(ports))[:5]} only in the Liberty, {sorted(set(ports) - set(liberty))[:5]} only in the netlist")
        clocks = {name for name, (_, arcs) in liberty.items() if any(kind.endswith("clock_tree_path") for _, kind in arcs)}
        expect("clk" in clocks, f"{path}: clk has no clock tree path")
        bare = []
        for name, direction in sorted(ports.items()):
            if name not in liberty:
                continue
            pin_direction, arcs = liberty[name]
            expect(pin_direction == direction, f"{path}: {name} is {pin_direction} in the Liberty")
            clocked = {kind for related, kind in arcs if related in clocks}
            wanted = "rising_edge" if direction == "output" else "setup_rising"
            if name in clocks or name in exempt:
                continue
            if wanted not in clocked:
                bare.append(name)
        expect(not bare, f"{path}: {len(bare)} ports have no {'/'.join(('setup_rising', 'rising_edge'))} arc to a clock: {bare[:8]}")
        to_clk = sum(1 for _, arcs in liberty.values() for related, _ in arcs if related == "clk")
        print(f"FIGURE {library} arcs_to_clk {to_clk}, ports without an arc {len(bare)}, exempt {len(exempt)}")
        expect(to_clk > 0, f"{path}: no arc to clk")
        arc_sets[path] = {name: arcs and {kind for _, kind in arcs} for name, (_, arcs) in liberty.items()}
    first = args.liberty[0]
    for path in args.liberty[1:]:
        expect(arc_sets[path] == arc_sets[first], f"{path} has other arcs than {first}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS netlist, abstract and {len(args.liberty)} timing views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
