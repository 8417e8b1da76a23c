"""Chain lengths, polarities and flop order measured from a scan shift trace, against the chain order file.

With --include, the script writes instead the bench tasks that record every scan flop's output.
"""

import argparse
import sys
from collections import defaultdict

CHAINS = 16
# random bits seen after the fill, which fix the delay of a chain beyond doubt
MINIMUM_WINDOW = 100


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or int(fields[1]) != len(chains[int(fields[0])]):
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
            chains[int(fields[0])].append((fields[2], fields[3]))
    return chains


def write_include(chains, path):
    """One task per clock that writes the output of every flop, by chain and position."""
    with open(path, "w") as handle:
        handle.write("// Scan flop outputs by chain and position, written by checks/scan_shift.py\n")
        for task, clock in (("flop_snapshot_core", "clk"), ("flop_snapshot_ring", "ring_clk")):
            handle.write(f"task {task}(input integer shift);\n    begin\n")
            for chain, flops in sorted(chains.items()):
                for position, (flop_clock, name) in enumerate(flops):
                    if flop_clock == clock:
                        handle.write(f'        $fwrite(trace, "flop {chain} {position} %0d %b\\n", shift, '
                                     f"dut.\\{name} .QN);\n")
            handle.write("    end\nendtask\n")


def read_trace(path):
    bits = defaultdict(dict)
    flops = defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "flop":
                flops[(int(fields[1]), int(fields[2]))][int(fields[3])] = fields[4]
            elif len(fields) == 4 and fields[2] in ("0", "1"):
                bits[int(fields[0])][int(fields[1])] = (fields[2], fields[3])
            else:
                sys.exit(f"{path}: unparsed line: {line.rstrip()}")
    return bits, flops


def misplaced(length, samples, flops, chain):
    """Flops whose recorded outputs differ from the bit that the input stream puts at their position.

    At the falling edge of shift k, the flop at position p holds input k - 1 - p, inverted p + 1 times.
    """
    wrong = []
    for position in range(length):
        recorded = flops.get((chain, position), {})
        if not recorded:
            wrong.append(position)
            continue
        for shift, value in recorded.items():
            source = samples.get(shift - 1 - position)
            if source is None:
                wrong.append(position)
                break
            expected = source[0] if position % 2 == 1 else {"0": "1", "1": "0"}[source[0]]
            if value != expected:
                wrong.append(position)
                break
    return wrong


def measure(samples):
    """Every (delay, inverted) that maps the inputs onto the outputs over the whole window after the delay."""
    shifts = len(samples)
    inputs = [samples[shift][0] for shift in range(shifts)]
    outputs = [samples[shift][1] for shift in range(shifts)]
    fits = []
    for delay in range(1, shifts - MINIMUM_WINDOW + 1):
        window = outputs[delay:]
        if any(bit not in ("0", "1") for bit in window):
            continue
        for inverted in (False, True):
            expected = [("1" if bit == "0" else "0") if inverted else bit for bit in inputs[: shifts - delay]]
            if window == expected:
                fits.append((delay, inverted))
    return fits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains")
    parser.add_argument("trace", nargs="?")
    parser.add_argument("--include", help="bench tasks to write")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.include:
        write_include(chains, args.include)
        return 0
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    trace, flops = read_trace(args.trace)
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{args.chains}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    passed = 0
    print(f"{'chain':>5} {'file':>6} {'measured':>8} {'polarity':>9} {'in place':>8}  result")
    for chain in range(CHAINS):
        samples = trace.get(chain, {})
        if sorted(samples) != list(range(len(samples))) or len(samples) < lengths[chain] + MINIMUM_WINDOW:
            print(f"{chain:>5} {lengths[chain]:>6} {'-':>8} {'-':>9} {'-':>8}  FAIL: {len(samples)} shifts traced")
            continue
        fits = measure(samples)
        expected = (lengths[chain], lengths[chain] % 2 == 1)
        wrong = misplaced(lengths[chain], samples, flops, chain)
        if len(fits) == 1 and fits[0] == expected and not wrong:
            passed += 1
            result = "PASS"
        elif len(fits) == 1 and fits[0] == expected:
            result = f"FAIL: flops at positions {wrong[:5]} hold other bits"
        elif not fits:
            unknown = sum(1 for shift in range(lengths[chain], len(samples)) if samples[shift][1] not in "01")
            result = f"FAIL: no delay fits, {unknown} unknown outputs after the expected fill"
        else:
            result = f"FAIL: fits {fits}, expected {expected}"
        delay = ",".join(str(fit[0]) for fit in fits) or "-"
        polarity = ",".join("inverted" if fit[1] else "direct" for fit in fits) or "-"
        in_place = lengths[chain] - len(wrong)
        print(f"{chain:>5} {lengths[chain]:>6} {delay:>8} {polarity:>9} {in_place:>8}  {result}")
    print(f"FIGURE scan_chains_passed {passed}/{CHAINS}")
    return 0 if passed == CHAINS else 1


if __name__ == "__main__":
    sys.exit(main())
