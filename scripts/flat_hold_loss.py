# ============================================================================
# flat_hold_loss.py: hold read flat that the closure's route took from the
# pins given a delay cell
# ============================================================================

# The closure's pre-pass lists each pin's flat hold on the base, and sizes a
# delay cell for it from the delay table of eco_closure.tcl. A flat session
# on the closure's final netlists (eco_closure_flat.tcl with a wide
# FLAT_HOLD_MARGIN, so that every such pin is listed) gives what is left.
# The loss is the base's figure plus the cells' delay at FF, less the final
# figure: what the route after the closure took.
#
#   python3 flat_hold_loss.py PRE_PASS_LIST FINAL_LIST FINAL_NETLIST
#
# Both lists hold lines "pin corner mode slack ..."; func mode at FF is
# read. An analysis, not a check: it judges nothing and always reports.

import re
import statistics
import sys
from collections import defaultdict

# Delay at FF with the early derate, as in eco_closure.tcl
FAST_DELAY = {
    "HB1xp67_ASAP7_75t_R": 12.5,
    "HB2xp67_ASAP7_75t_R": 18.8,
    "HB3xp67_ASAP7_75t_R": 25.7,
    "HB4xp67_ASAP7_75t_R": 33.5,
}

CELL = re.compile(r"\n\s*(HB\dxp67_ASAP7_75t_\w+)\s+(flat_hold_delay(\d+)_(\d+))\s*\((.*?)\);", re.S)
INSTANCE = re.compile(r"\n\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^(){}]*)\)")


def read_list(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 4:
            sys.exit(f"{path}: unreadable line: {line.strip()}")
        pin, corner, mode, slack = fields[0], fields[1], fields[2], float(fields[3])
        if corner == "FF" and mode == "func":
            slacks[pin] = min(slack, slacks.get(pin, slack))
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: flat_hold_loss.py PRE_PASS_LIST FINAL_LIST FINAL_NETLIST")
    before = read_list(sys.argv[1])
    after = read_list(sys.argv[2])
    text = open(sys.argv[3]).read()

    # Chains of delay cells, by the number in their names, and the net that
    # the last cell of each drives
    chains = defaultdict(list)
    for master, _name, number, index, body in CELL.findall(text):
        output = re.search(r"\.Y\(([^)]*)\)", body)
        if not output:
            sys.exit(f"delay cell {_name} has no output")
        chains[int(number)].append((int(index), master, output.group(1).strip()))
    if not chains:
        sys.exit("no delay cells in the netlist")
    ends = {}
    for number, cells in chains.items():
        cells.sort()
        ends[cells[-1][2]] = [master for _, master, _ in cells]

    # Each chain's load pin, where a cell pin (not a bus port) takes the net.
    # A chain ahead of a buffer that drives one pin alone stands for that pin.
    on_net = defaultdict(list)
    for master, instance, body in INSTANCE.findall(text):
        if instance.startswith("flat_hold_delay"):
            continue
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        for pin, net in pins.items():
            on_net[net].append((master, instance.lstrip("\\"), pin, pins))
    loads = {}
    for net, masters in ends.items():
        for master, instance, pin, pins in on_net.get(net, []):
            if master.startswith("BUF") and pin == "A" and len(on_net.get(pins.get("Y"), [])) == 2:
                _, instance, pin, _ = [load for load in on_net[pins["Y"]] if load[1] != instance][0]
            loads[instance + "/" + pin] = masters

    rows = []
    unlisted = 0
    for pin, masters in loads.items():
        if pin not in before:
            continue
        predicted = before[pin] + sum(FAST_DELAY.get(master, 0.0) for master in masters)
        if pin not in after:
            unlisted += 1
            continue
        rows.append((predicted - after[pin], pin, before[pin], masters, predicted, after[pin]))
    if not rows:
        sys.exit("no pin of the pre-pass list has a delay cell and a final figure")
    rows.sort(reverse=True)
    losses = [row[0] for row in rows]
    print(f"{len(chains)} delay cell chains, {len(loads)} with a cell pin as load, "
          f"{len(rows)} on pre-pass pins with a final figure, {unlisted} not in the final list")
    print(f"loss at FF in ps: largest {losses[0]:.1f}, 99th percentile {losses[len(losses) // 100]:.1f}, "
          f"median {statistics.median(losses):.1f}; over 5 ps {sum(l > 5 for l in losses)}, "
          f"over 3 ps {sum(l > 3 for l in losses)}, gains {sum(l < 0 for l in losses)}")
    for loss, pin, base, masters, predicted, final in rows[:10]:
        print(f"{loss:5.1f}  {pin}  base {base:.1f}  {'+'.join(masters)}  predicted {predicted:.1f}  final {final:.1f}")


if __name__ == "__main__":
    main()
