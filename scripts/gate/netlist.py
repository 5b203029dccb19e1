# ----------------------------------------------------------------------------
# netlist.py  Reader for the flat gate-level netlist
# ----------------------------------------------------------------------------

import re

DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                "supply0", "supply1", "tri"}
OUTPUT_PINS  = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
PIN_PATTERN  = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.instances = []
        self.loads     = {}
        self.drivers   = {}
        with open(path) as netlist:
            text = netlist.read()
        for statement in text.split(";"):
            self.read_statement(statement)

    def read_statement(self, statement):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in DECLARATIONS or words[0].startswith("`"):
            return
        cell = words[0]
        rest = statement.split(cell, 1)[1].lstrip()
        if rest.startswith("\\"):
            name, rest = rest[1:].split(None, 1)
        else:
            name, rest = re.match(r"([\w$\[\]]+)\s*(.*)", rest, re.S).groups()
        pins = {pin: net_name(net) for pin, net in PIN_PATTERN.findall(rest)}
        instance = Instance(cell, name, pins)
        self.instances.append(instance)

        # Drivers and loads of scalar nets
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                self.drivers[net] = (instance, pin)
            else:
                self.loads.setdefault(net, []).append((instance, pin))


def net_name(text):
    if text.startswith("{") or text == "":
        return None
    if text.startswith("\\"):
        return text[1:].strip()
    return text.strip()


# Cells that pass a scan bit on unchanged or inverted
def pass_through(instance):
    cell = instance.cell
    if re.match(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$", cell):
        return instance.pins.get("A"), instance.pins.get("X"), False
    if re.match(r"sg13g2_inv_\d+$", cell):
        return instance.pins.get("A"), instance.pins.get("Y"), True
    return None


def is_scan_flop(instance):
    return "SCD" in instance.pins and "CLK" in instance.pins
