#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift simulation through every chain
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT       = Path(__file__).resolve().parent.parent
LIBRARY    = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
GROUPS     = ["AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
              "SEQ_{}_TT_nldm_220123.lib", "SIMPLE_{}_TT_nldm_211120.lib.gz"]
CHAINS     = 16
PARTITIONS = ["rsc_slice"]
COMPARED   = 128

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bhd][0-9a-fA-FxzXZ]+|[(){},.;=]|\S+")


def fail(message):
    print(f"FAIL  {message}")
    print("scan: 0 passed, 1 failed")
    sys.exit(1)


# ============================================================================
# Netlists
# ============================================================================

# Modules by name, each with its port bits, bus ranges, instances and assigns
def parse(path, modules, ports_only=False):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", Path(path).read_text(), flags=re.S)
    statement = []
    module = None
    for token in TOKEN.findall(text):
        if token != ";":
            statement.append(token.rstrip())
            continue
        words, statement = statement, []
        while words and words[0] in ("endmodule", "endcelldefine"):
            words.pop(0)
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = {"name": words[1], "ports": {}, "ranges": {}, "instances": [], "assigns": {}}
            modules[words[1]] = module
        elif head in ("input", "output", "inout", "wire"):
            bus = re.fullmatch(r"\[(\d+):(\d+)\]", words[1])
            names = [name for name in words[2 if bus else 1:] if name != ","]
            for name in names:
                if bus:
                    module["ranges"][name] = (int(bus[1]), int(bus[2]))
                if head == "wire":
                    continue
                low, high = sorted(module["ranges"].get(name, (None, None))) if bus else (None, None)
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)] if bus else [name]
                for bit in bits:
                    module["ports"][bit] = head
        elif ports_only:
            pass
        elif head == "assign":
            if len(words) != 4 or words[2] != "=":
                fail(f"{path}: assign not understood: {' '.join(words)}")
            module["assigns"][words[1]] = words[3]
        elif len(words) > 3 and words[2] == "(":
            connections = {}
            index = 3
            while index < len(words):
                if words[index] == ".":
                    close = words.index(")", index)
                    connections[words[index + 1]] = [net for net in words[index + 3:close] if net not in "{},"]
                    index = close
                index += 1
            module["instances"].append((words[0], words[1], connections))
        else:
            fail(f"{path}: statement not understood: {' '.join(words[:6])}")
    return modules


def span(high, low):
    return range(high, low - 1, -1) if high >= low else range(high, low + 1)


# Net on each pin bit of an instance
def bit_map(connections, callee, ranges):
    bits = {}
    for pin, nets in connections.items():
        if pin not in callee["ranges"]:
            bits.update({pin: net for net in nets[:1]})
            continue
        if len(nets) == 1 and nets[0] in ranges:
            nets = [f"{nets[0]}[{bit}]" for bit in span(*ranges[nets[0]])]
        order = span(*callee["ranges"][pin])
        if len(nets) != len(order):
            fail(f"pin {pin} of {callee['name']} has {len(order)} bits and {len(nets)} nets")
        bits.update({f"{pin}[{bit}]": net for bit, net in zip(order, nets)})
    return bits


# Driver of each net: an instance's output bit or an assign
def drivers(name, modules):
    module = modules[name]
    if "drivers" in module:
        return module["drivers"]
    found = {net: ("assign", source) for net, source in module["assigns"].items()}
    for cell, instance, connections in module["instances"]:
        if cell not in modules:
            fail(f"{name}: no model of cell {cell} ({instance})")
        callee = modules[cell]
        bits = bit_map(connections, callee, module["ranges"])
        for bit, net in bits.items():
            if callee["ports"].get(bit) == "output":
                found[net] = (instance, cell, bit, bits, callee)
    module["drivers"] = found
    return found


# Back from an output bit to an input port, counting flops, latches and
# inversions. A partition's chains must end on a lockup latch.
def trace(name, net, modules):
    counts = {"flops": 0, "latches": 0, "inversions": 0}
    for step in range(1_000_000):
        if modules[name]["ports"].get(net) == "input":
            return net, counts
        driver = drivers(name, modules).get(net)
        if driver is None:
            fail(f"{name}: net {net} on a chain has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, cell, pin, bits, callee = driver
        kind = re.match(r"(SDFH|DLL|DHL|BUF|HB|INV)", cell)
        kind = kind[1] if kind else cell
        if name in PARTITIONS and kind not in ("BUF", "HB", "INV", "DLL", "DHL") and counts["latches"] == 0:
            fail(f"{name}: the chain at {net} ends on {instance} ({cell}), not a lockup latch")
        if kind == "SDFH":
            counts["flops"] += 1
            counts["inversions"] += 1
            net = bits["SI"]
        elif kind in ("DLL", "DHL"):
            counts["latches"] += 1
            net = bits["D"]
        elif kind in ("BUF", "HB", "INV"):
            counts["inversions"] += kind == "INV"
            net = bits["A"]
        elif callee["instances"]:
            start, inner = trace(cell, pin, modules)
            for key in counts:
                counts[key] += inner[key]
            net = bits[start]
        else:
            fail(f"{name}: {instance} ({cell}) stands on a chain at {net}")
    fail(f"{name}: the chain at {net} does not end")


# ============================================================================
# Chains in the netlist
# ============================================================================

if len(sys.argv) < 3:
    fail("usage: scan_shift.py DESIGN NETLIST...")
design, netlists = sys.argv[1], sys.argv[2:]
work = Path(os.environ.get("SCAN_WORK", ROOT / "build/scan" / design)).resolve()
work.mkdir(parents=True, exist_ok=True)
for path in netlists:
    if not Path(path).is_file():
        fail(f"netlist {path} does not exist")

# Cell models from the Liberty files; the clock gate has no function there
cell_models = work / "cells.v"
if not cell_models.exists():
    libraries = [LIBRARY / ("asap7sc7p5t_" + group.format(vt)) for group in GROUPS for vt in ("RVT", "LVT", "SLVT")]
    reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cell_models}.part"])
    if result.returncode != 0:
        fail("yosys could not write the cell models")
    os.replace(f"{cell_models}.part", cell_models)
own_models = sorted(str(path) for path in (ROOT / "models").glob("*.*v"))

modules = {}
for path in [cell_models] + own_models:
    parse(path, modules, ports_only=True)
for path in netlists:
    parse(path, modules)
if design not in modules:
    fail(f"module {design} is not in {' '.join(netlists)}")

expected = {}
for chain in range(CHAINS):
    start, counts = trace(design, f"scan_out[{chain}]", modules)
    if start != f"scan_in[{chain}]":
        fail(f"scan_out[{chain}] is reached from {start}, not scan_in[{chain}]")
    expected[chain] = counts

# ============================================================================
# Simulation
# ============================================================================

longest = max(counts["flops"] for counts in expected.values())
cycles  = longest + 2 * COMPARED
defines = ["-DDESIGN=" + design] + (["-DREGISTER_CLOCK"] if "reg_clk" in modules[design]["ports"] else [])
compile = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp"), *defines,
           str(ROOT / "tb/scan_shift_tb.sv"), *[str(Path(path).resolve()) for path in netlists], str(cell_models), *own_models]
if subprocess.run(compile).returncode != 0:
    fail("iverilog could not compile the netlist")
log = work / "scan_shift.log"
log.unlink(missing_ok=True)
if subprocess.run(["vvp", "-n", "scan_shift.vvp", f"+cycles={cycles}"], cwd=work).returncode != 0 or not log.exists():
    fail("the simulation did not finish")

rows = log.read_text().split("\n")[:-1]
if len(rows) != cycles or not all(re.fullmatch(r"[01xz]{16} [01xz]{16}", row) for row in rows):
    fail(f"{log}: {len(rows)} lines of {cycles}, or a line not understood")

# A chain of n flops shows the bit taken in at edge k before edge k + n
passed = 0
print(f"{'chain':>5}  {'flops':>5}  {'latches':>7}  {'parity':>6}  {'simulated':>9}  {'parity':>6}  result")
for chain in range(CHAINS):
    sent     = "".join(row[15 - chain] for row in rows)
    received = "".join(row[32 - chain] for row in rows)
    inverted = sent.translate(str.maketrans("01", "10"))
    matches  = [(lag, parity) for lag in range(1, cycles - COMPARED)
                for parity, source in ((0, sent), (1, inverted)) if received[lag:] == source[:-lag]]
    counts   = expected[chain]
    wanted   = (counts["flops"], counts["inversions"] % 2)
    result   = "pass" if matches == [wanted] else "FAIL"
    passed  += result == "pass"
    found    = f"{matches[0][0]:>9}  {matches[0][1]:>6}" if len(matches) == 1 else f"{'none' if not matches else 'several':>9}  {'':>6}"
    print(f"{chain:>5}  {counts['flops']:>5}  {counts['latches']:>7}  {wanted[1]:>6}  {found}  {result}")

# Every scan flop of the hierarchy must stand on a chain
def scan_flops(name):
    return sum(scan_flops(cell) if modules[cell]["instances"] else cell.startswith("SDFH")
               for cell, _, _ in modules[name]["instances"])


chained = sum(counts["flops"] for counts in expected.values())
total   = scan_flops(design)
if chained != total:
    passed = 0
    print(f"FAIL  {total - chained} of {total} scan flops stand on no chain")
print(f"scan: {passed} passed, {CHAINS - passed} failed; {chained} of {total} scan flops on the chains, {cycles} cycles")
sys.exit(0 if passed == CHAINS else 1)
