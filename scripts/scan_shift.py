#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift simulation through every chain
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

from netlist import drivers, modules, parse

ROOT       = Path(__file__).resolve().parent.parent
LIBRARY    = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
GROUPS     = ["AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
              "SEQ_{}_TT_nldm_220123.lib", "SIMPLE_{}_TT_nldm_211120.lib.gz"]
CHAINS     = 16
PARTITIONS = ["rsc_slice"]
COMPARED   = 128

# Input followed back through each cell, and the flops, latches and
# inversions it adds
STEPS = {"SDFH": ("SI", 1, 0, 1), "DFFHQN": ("D", 1, 0, 1), "DLL": ("D", 0, 1, 0),
         "DHL": ("D", 0, 1, 0), "BUF": ("A", 0, 0, 0), "HB": ("A", 0, 0, 0),
         "INV": ("A", 0, 0, 1)}


def fail(message):
    print(f"FAIL  {message}")
    print("scan: 0 passed, 1 failed")
    sys.exit(1)


# Back from an output bit to an input port, counting flops, latches and
# inversions. A partition's chains must end on a lockup latch.
def trace(name, net):
    counts = [0, 0, 0]
    for _ in range(1_000_000):
        if modules[name]["ports"].get(net) == "input":
            return net, counts
        driver = drivers(name).get(net)
        if driver is None:
            fail(f"{name}: net {net} on a chain has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, cell, pin, bits = driver
        kind = re.match(r"(SDFH|DFFHQN|DLL|DHL|BUF|HB|INV)", cell)
        kind = kind[1] if kind else cell
        if name in PARTITIONS and kind in ("SDFH", cell) and counts[1] == 0:
            fail(f"{name}: the chain at {net} ends on {instance} ({cell}), not a lockup latch")
        if kind in STEPS:
            source, *step_counts = STEPS[kind]
            counts = [total + step for total, step in zip(counts, step_counts)]
            net = bits[source]
        elif modules[cell]["instances"]:
            start, inner = trace(cell, pin)
            counts = [total + step for total, step in zip(counts, inner)]
            net = bits[start]
        else:
            fail(f"{name}: {instance} ({cell}) stands on a chain at {net}")
    fail(f"{name}: the chain at {net} does not end")


# Every flop, but for the reset synchronizers' flops with an asynchronous reset.
# The top flow's spare flops (spare_*, inputs tied, outputs free) hold no
# state until an ECO uses them, and are counted apart.
def all_flops(name, spare=False):
    return sum(all_flops(cell, spare) if modules[cell]["instances"]
               else bool(re.match(r"(SDF|DFFH|DFFL)", cell)) and instance.startswith("spare_") == spare
               for cell, instance, _ in modules[name]["instances"])


# ============================================================================
# Chains in the netlist
# ============================================================================

if len(sys.argv) < 3:
    fail("usage: scan_shift.py DESIGN NETLIST...")
design, netlists = sys.argv[1], [Path(path).resolve() for path in sys.argv[2:]]
work = Path(os.environ.get("SCAN_WORK", ROOT / "build/scan" / design)).resolve()
work.mkdir(parents=True, exist_ok=True)
for path in netlists:
    if not path.is_file():
        fail(f"netlist {path} does not exist")

# Cell models from the Liberty files, which give the clock gate no function
cell_models = work / "cells.v"
if not cell_models.exists():
    reads = "; ".join(f"read_liberty -ignore_miss_func {LIBRARY}/asap7sc7p5t_{group.format(vt)}"
                      for group in GROUPS for vt in ("RVT", "LVT", "SLVT"))
    if subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cell_models}.part"]).returncode:
        fail("yosys could not write the cell models")
    os.replace(f"{cell_models}.part", cell_models)
own_models = sorted((ROOT / "models").glob("*.*v"))

for path in [cell_models, *own_models]:
    parse(path, ports_only=True)
for path in netlists:
    parse(path)
if design not in modules:
    fail(f"module {design} is in none of the netlists")

expected = {}
for chain in range(CHAINS):
    start, expected[chain] = trace(design, f"scan_out[{chain}]")
    if start != f"scan_in[{chain}]":
        fail(f"scan_out[{chain}] is reached from {start}, not scan_in[{chain}]")

# ============================================================================
# Simulation
# ============================================================================

cycles  = max(flops for flops, _, _ in expected.values()) + 2 * COMPARED
defines = [f"-DDESIGN={design}"] + (["-DREGISTER_CLOCK"] if "reg_clk" in modules[design]["ports"] else [])
sources = [ROOT / "tb/scan_shift_tb.sv", *netlists, cell_models, *own_models]
if subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", work / "scan_shift.vvp", *defines, *sources]).returncode:
    fail("iverilog could not compile the netlist")
log = work / "scan_shift.log"
log.unlink(missing_ok=True)
if subprocess.run(["vvp", "-n", "scan_shift.vvp", f"+cycles={cycles}"], cwd=work).returncode or not log.exists():
    fail("the simulation did not finish")

rows = log.read_text().splitlines()
if len(rows) != cycles or not all(re.fullmatch(r"[01xz]{16} [01xz]{16}", row) for row in rows):
    fail(f"{log}: {len(rows)} lines of {cycles}, or a line not understood")

# A chain of n flops shows the bit taken in at edge k before edge k + n
passed = 0
print(f"{'chain':>5} {'flops':>6} {'latches':>8} {'parity':>7} {'simulated':>10} {'parity':>7}  result")
for chain in range(CHAINS):
    sent     = "".join(row[15 - chain] for row in rows)
    received = "".join(row[32 - chain] for row in rows)
    inverted = sent.translate(str.maketrans("01", "10"))
    matches  = [(lag, parity) for lag in range(1, cycles - COMPARED)
                for parity, source in ((0, sent), (1, inverted)) if received[lag:] == source[:-lag]]
    flops, latches, inversions = expected[chain]
    wanted   = (flops, inversions % 2)
    passed  += matches == [wanted]
    found    = "{:>10} {:>7}".format(*matches[0]) if len(matches) == 1 else f"{len(matches):>10} {'lags':>7}"
    print(f"{chain:>5} {flops:>6} {latches:>8} {wanted[1]:>7} {found}  "
          f"{'pass' if matches == [wanted] else 'FAIL'}")

chained = sum(flops for flops, _, _ in expected.values())
total   = all_flops(design)
spares  = all_flops(design, spare=True)
if spares:
    print(f"{spares} spare flops left off the chains")
if chained != total:
    passed = 0
    print(f"FAIL  {total - chained} of {total} flops stand on no chain")
print(f"scan: {passed} passed, {CHAINS - passed} failed; {chained} of {total} flops on the chains, {cycles} cycles")
sys.exit(0 if passed == CHAINS else 1)
