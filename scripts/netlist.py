# ============================================================================
# netlist.py : reader of flat gate-level netlists
# ============================================================================

import re

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Netlist:
    """Instances, their pin connections and the pins on every net."""

    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.net_pins = {}
        self.aliases = {}
        self.unparsed = []
        with open(path) as handle:
            text = handle.read()
        body = text.split(");", 1)[1] if ");" in text else text
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            first = statement.split(None, 1)[0]
            if first == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    self.unparsed.append(statement[:120])
                    continue
                self.aliases[net_name(match.group(2))] = net_name(match.group(1))
                continue
            if first in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                self.unparsed.append(statement[:120])
                continue
            master, instance, connections = match.groups()
            instance = net_name(instance)
            self.masters[instance] = master
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{") or net == "":
                    continue
                net = net_name(net)
                pins[pin] = net
                self.net_pins.setdefault(net, []).append((instance, pin))
            self.pins[instance] = pins

    def used_masters(self):
        return sorted(set(self.masters.values()))
