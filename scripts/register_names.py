# ----------------------------------------------------------------------------
# register_names.py  RTL register names of netlist flip-flops
# ----------------------------------------------------------------------------
"""Synthesis names a flip-flop after one of the wires that it drives, which
may be a port of the module around it (an entry register read out through
the port head_data becomes u_fifo0.head_data[3]$_DFFE_PP_). The RTL, read
by Yosys as in latency.py, gives every alias of each register bit, so a
netlist name can be led back to the register that the RTL declares."""

import json
import re

SUFFIX = re.compile(r"^(.*?)(?:\[(\d+)\])?\$_[A-Z0-9_]+_$")
ESCAPE = re.compile(r"\\([\[\]])")


def plain(name):
    """An instance name without the escapes that the database adds."""
    return ESCAPE.sub(r"\1", name)


def split(name):
    """(wire, bit) of a synthesized flip-flop name, or (name, None)."""
    found = SUFFIX.match(plain(name))
    if not found:
        return plain(name), None
    return found.group(1), int(found.group(2)) if found.group(2) is not None else None


class Aliases:
    def __init__(self, rtl_json=None, top="psf"):
        self.names = {}
        if rtl_json:
            self.load(rtl_json, top)

    def load(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        owner = {}
        for cell_name, cell in module["cells"].items():
            if not cell_name.startswith("$driver$") or "Q" not in cell["connections"]:
                continue
            register = cell_name[len("$driver$"):]
            width = len(cell["connections"]["Q"])
            for offset, bit in enumerate(cell["connections"]["Q"]):
                if isinstance(bit, int):
                    owner[bit] = f"{register}[{offset}]" if width > 1 else register
        for net_name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            start = net.get("offset", 0)
            upto = net.get("upto", 0)
            for position, bit in enumerate(bits):
                if bit not in owner:
                    continue
                index = start + (len(bits) - 1 - position if upto else position)
                self.names[(net_name, index if len(bits) > 1 else None)] = owner[bit]

    def known(self, name):
        return split(name) in self.names

    def canonical(self, name):
        """The RTL register bit that a netlist flip-flop implements, else its own wire name."""
        wire, bit = split(name)
        return self.names.get((wire, bit), f"{wire}[{bit}]" if bit is not None else wire)
