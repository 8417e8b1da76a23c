"""A netlist whose flops behind one control output no longer see the reset.

We find the nets that carry a reset (their value differs between both resets held and both released, with
scan_mode low) by evaluating the cells' Liberty functions forward from the reset pins and the reset
synchronizers. Each pin where such a net enters the data cone of a flop behind the chosen output is tied
to the net's released value.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

from netlist_edit import Netlist

LIBRARIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def read_functions(platform):
    """Input pins and output functions of each cell, by name without its threshold."""
    cells = {}
    for path in sorted(Path(platform, "lib", "NLDM").glob("asap7sc7p5t_*_RVT_SS_nldm_*.lib*")):
        if not any(f"_{family}_RVT_" in path.name for family in LIBRARIES):
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell \((\w+)\)", line)
                if match:
                    cell = THRESHOLD.sub("", match.group(1))
                    cells[cell] = {"inputs": set(), "outputs": {}}
                    continue
                match = re.match(r"\s*pin \((\w+)\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction : (\w+);", line)
                if match and cell and pin:
                    if match.group(1) == "input":
                        cells[cell]["inputs"].add(pin)
                    else:
                        cells[cell]["outputs"][pin] = None
                match = re.match(r'\s*function : "(.*)";', line)
                if match and cell and pin in cells[cell]["outputs"]:
                    cells[cell]["outputs"][pin] = match.group(1)
    if not cells:
        sys.exit(f"no Liberty files found under {platform}/lib/NLDM")
    return cells


def evaluate(function, values):
    """Sum of products with ! * + over 0, 1 and None for unknown."""
    if function in ("0", "1"):
        return int(function)
    result = 0
    for term in function.split("+"):
        product = 1
        for literal in term.strip().strip("()").split("*"):
            literal = literal.strip()
            value = values.get(literal.lstrip("!"))
            if value is not None and literal.startswith("!"):
                value = 1 - value
            if value == 0:
                product = 0
                break
            if value is None:
                product = None
        if product == 1:
            return 1
        if product is None:
            result = None
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("case", help="case file: the control output whose flops lose their reset")
    parser.add_argument("out")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    args = parser.parse_args()

    with open(args.case) as handle:
        output = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")][0]
    cells = read_functions(args.platform)
    netlist = Netlist(open(args.netlist).read())
    drivers = {}
    loads = {}
    for inst, (cell, _) in netlist.instances.items():
        base = THRESHOLD.sub("", cell)
        if base not in cells:
            continue
        for pin, net in netlist.pins(inst).items():
            if pin in cells[base]["outputs"]:
                drivers[net] = (inst, pin)
            elif pin in cells[base]["inputs"]:
                loads.setdefault(net, []).append((inst, pin))

    def base(inst):
        return THRESHOLD.sub("", netlist.cell(inst))

    # Reset nets, as (held, released) values, seeded at the pins and the synchronizer outputs
    known = {"rst_n": (0, 1), "ring_rst_n": (0, 1), "scan_mode": (0, 0), "scan_en": (0, 0)}
    for inst in netlist.instances:
        # repair_tie_fanout names a flop's tie cells after the flop, so the cell must be a flop too
        if re.match(r"u_(ring_)?reset_sync\.stage[12]_q", inst) and SEQUENTIAL.match(base(inst)):
            known[netlist.pins(inst)["QN"]] = (1, 0)
    pending = list(known)
    while pending:
        net = pending.pop()
        for inst, _ in loads.get(net, []):
            if SEQUENTIAL.match(base(inst)):
                continue
            pins = netlist.pins(inst)
            for out, function in cells[base(inst)]["outputs"].items():
                if out not in pins or pins[out] in known or function is None:
                    continue
                values = [evaluate(function, {pin: known.get(pins[pin], (None, None))[state] for pin in pins})
                          for state in (0, 1)]
                if None not in values:
                    known[pins[out]] = tuple(values)
                    pending.append(pins[out])
    resets = {net: value for net, value in known.items() if value[0] != value[1]}

    # flops behind the output, then the reset pins in their data cones
    def cone(net, stop_nets):
        """Flops that drive the cone of a net, and the pins where a net of stop_nets enters it."""
        seen, flops, entries, stack = set(), [], [], [net]
        while stack:
            current = stack.pop()
            if current in seen or current not in drivers:
                continue
            seen.add(current)
            inst, _ = drivers[current]
            if SEQUENTIAL.match(base(inst)):
                flops.append(inst)
                continue
            for pin, input_net in netlist.pins(inst).items():
                if pin not in cells[base(inst)]["inputs"]:
                    continue
                if input_net in stop_nets:
                    entries.append((inst, pin, input_net))
                else:
                    stack.append(input_net)
        return flops, entries

    flops = [flop for flop in cone(output, set())[0] if "reset_sync" not in flop]
    if not flops:
        sys.exit(f"no flop found behind {output}")
    cuts = 0
    for flop in flops:
        data = netlist.pins(flop)["D"]
        entries = [(flop, "D", data)] if data in resets else cone(data, resets)[1]
        for inst, pin, net in entries:
            netlist.reconnect(inst, pin, f"1'b{resets[net][1]}")
            print(f"{output}: {flop}: {inst}/{pin} tied to {resets[net][1]}, was reset net {net}")
            cuts += 1
    if cuts == 0:
        sys.exit(f"no reset enters the flops behind {output}")
    netlist.write(args.out)
    print(f"{len(resets)} reset nets found, {cuts} pins tied")


if __name__ == "__main__":
    sys.exit(main())
