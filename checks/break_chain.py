"""Bad inputs for the scan shift check, from a good netlist and its chain order file.

Two flops of one chain exchange their scan inputs in the netlist, which cuts the chain short and leaves a
loop beside it. With --order, the netlist stays and the chain order file exchanges the two names instead.
"""

import argparse
import sys

from netlist_edit import Netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order file")
    parser.add_argument("case", help="case file: chain and two positions")
    parser.add_argument("out", help="netlist, or chain order file with --order, to write")
    parser.add_argument("--order", action="store_true")
    args = parser.parse_args()

    with open(args.case) as handle:
        fields = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    chain, first, second = (int(value) for value in fields[0])
    with open(args.chains) as handle:
        lines = handle.readlines()
    rows = {}
    for number, line in enumerate(lines):
        if not line.startswith("#") and line.strip():
            index, position, _, name = line.split()
            if int(index) == chain and int(position) in (first, second):
                rows[int(position)] = (number, name)
    (first_row, first_flop), (second_row, second_flop) = rows[first], rows[second]
    if args.order:
        lines[first_row] = lines[first_row].replace(first_flop, second_flop)
        lines[second_row] = lines[second_row].replace(second_flop, first_flop)
        with open(args.out, "w") as handle:
            handle.writelines(lines)
        print(f"chain {chain}: positions {first} and {second} exchange {first_flop} and {second_flop}")
        return 0
    netlist = Netlist(open(args.netlist).read())
    nets = [netlist.pins(flop)["SI"] for flop in (first_flop, second_flop)]
    netlist.reconnect(first_flop, "SI", nets[1])
    netlist.reconnect(second_flop, "SI", nets[0])
    netlist.write(args.out)
    print(f"chain {chain}: {first_flop} takes SI from {nets[1]}, {second_flop} from {nets[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
