# ============================================================================
# netlist.py: modules, ports and net drivers of gate netlists
# ============================================================================

import re
import sys
from pathlib import Path

TOKEN   = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bhd][0-9a-fA-FxzXZ]+|[(){},.;=]|\S+")
modules = {}


def fail(message):
    sys.exit(f"FAIL  {message}")


def bits_of(name, bus):
    high, low = bus
    return [f"{name}[{bit}]" for bit in (range(high, low - 1, -1) if high >= low else range(high, low + 1))]


# Port bits, bus ranges, instances and assigns of each module
def parse(path, ports_only=False):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", Path(path).read_text(), flags=re.S)
    words = []
    for token in TOKEN.findall(text):
        if token != ";":
            words.append(token)
            continue
        words, statement = [], [word for word in words if word not in ("endmodule", "endcelldefine")]
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = modules[statement[1]] = {"ports": {}, "ranges": {}, "instances": [], "assigns": {}}
        elif head in ("input", "output", "inout", "wire"):
            bus = re.fullmatch(r"\[(\d+):(\d+)\]", statement[1])
            for name in statement[2 if bus else 1::2]:
                if bus:
                    module["ranges"][name] = (int(bus[1]), int(bus[2]))
                if head != "wire":
                    module["ports"].update({bit: head for bit in (bits_of(name, module["ranges"][name]) if bus else [name])})
        elif ports_only:
            continue
        elif head == "assign" and len(statement) == 4 and statement[2] == "=":
            module["assigns"][statement[1]] = statement[3]
        elif len(statement) > 3 and statement[2] == "(":
            pins = re.findall(r"\. (\S+) \( ([^()]*)\)", " ".join(statement[2:]))
            connections = {pin: [net for net in nets.split() if net not in "{},"] for pin, nets in pins}
            module["instances"].append((statement[0], statement[1], connections))
        else:
            fail(f"{path}: statement not understood: {' '.join(statement[:6])}")


# Driver of each net: the output bit of an instance, or an assign
def drivers(name):
    module = modules[name]
    if "drivers" not in module:
        module["drivers"] = {net: ("assign", source) for net, source in module["assigns"].items()}
        for cell, instance, connections in module["instances"]:
            if cell not in modules:
                fail(f"{name}: no model of cell {cell} ({instance})")
            callee = modules[cell]
            bits = {}
            for pin, nets in connections.items():
                if pin not in callee["ranges"]:
                    bits.update({pin: net for net in nets[:1]})
                    continue
                if len(nets) == 1 and nets[0] in module["ranges"]:
                    nets = bits_of(nets[0], module["ranges"][nets[0]])
                order = bits_of(pin, callee["ranges"][pin])
                if len(nets) != len(order):
                    fail(f"{name}: {len(nets)} nets on the {len(order)} bits of {instance}/{pin}")
                bits.update(zip(order, nets))
            module["drivers"].update({net: (instance, cell, bit, bits) for bit, net in bits.items()
                                      if callee["ports"].get(bit) == "output"})
    return module["drivers"]
