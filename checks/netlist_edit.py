"""Pin connections of a flat Verilog netlist as written by OpenROAD, read and changed in place."""

import re

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);$", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.rstrip()


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        for match in INSTANCE.finditer(text):
            pins = {pin: (net, (match.start(3) + found.start(2), match.start(3) + found.end(2)))
                    for found in CONNECTION.finditer(match.group(3))
                    for pin, net in [(found.group(1), found.group(2))]}
            self.instances[plain(match.group(2))] = (match.group(1), pins)
        self.edits = []

    def cell(self, instance):
        return self.instances[instance][0]

    def pins(self, instance):
        return {pin: plain(net) for pin, (net, _) in self.instances[instance][1].items()}

    def reconnect(self, instance, pin, net):
        """Connect a pin to a net name or a constant such as 1'b1."""
        _, span = self.instances[instance][1][pin]
        self.edits.append((span, net if net.startswith(("1'b", "0'b")) else verilog_name(net)))

    def write(self, path):
        text = self.text
        for (start, end), replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        with open(path, "w") as handle:
            handle.write(text)
