# ============================================================================
# eco_changes.py: changed instances of an ECO against its base
# ============================================================================

import re
import sys
from pathlib import Path

LIMIT_PCT = 5.0

PLACE = re.compile(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")


def fail(message):
    sys.exit(f"FAIL  {message}")


# Statements of one DEF section, each up to its semicolon
def statements(path, section):
    text = Path(path).read_text()
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, flags=re.S | re.M)
    if not match:
        fail(f"{path} has no {section} section")
    found = [" ".join(part.split()) for part in match.group(2).split(";") if part.strip()]
    if len(found) != int(match.group(1)):
        fail(f"{path}: {section} declares {match.group(1)} entries and holds {len(found)}")
    return found


# name: (master, place), fill cells apart
def components(path):
    cells, fill = {}, {}
    for statement in statements(path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: unread component '{statement[:80]}'")
        place = PLACE.search(statement)
        if not place and "+ UNPLACED" not in statement:
            fail(f"{path}: component {words[1]} has no placement")
        entry = (words[2], place.groups() if place else ("UNPLACED",))
        if "+ SOURCE DIST" in statement:
            fill[words[1]] = entry
        else:
            cells[words[1]] = entry
    return cells, fill


# name: every placement of its ports
def pins(path):
    found = {}
    for statement in statements(path, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: unread pin '{statement[:80]}'")
        found[words[1]] = tuple(PLACE.findall(statement)) + tuple(re.findall(r"\+ LAYER \w+ \([^)]*\) \([^)]*\)", statement))
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_changes.py BASE.def ECO.def")
    base_path, eco_path = sys.argv[1:]
    for path in (base_path, eco_path):
        if not Path(path).is_file():
            fail(f"{path} does not exist")

    base, base_fill = components(base_path)
    eco, eco_fill = components(eco_path)
    if not base:
        fail(f"{base_path} has no instances")

    added   = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    common  = sorted(set(base) & set(eco))
    resized = [name for name in common if base[name][0] != eco[name][0]]
    moved   = [name for name in common if base[name][1] != eco[name][1]]
    changed = set(added) | set(removed) | set(resized) | set(moved)
    share   = 100.0 * len(changed) / len(base)

    base_pins, eco_pins = pins(base_path), pins(eco_path)
    moved_pins = sorted(name for name in base_pins if name in eco_pins and base_pins[name] != eco_pins[name])
    if set(base_pins) != set(eco_pins):
        fail(f"die pins differ: {sorted(set(base_pins) ^ set(eco_pins))[:5]}")

    print(f"base   {len(base):8d} instances, fill cells aside ({len(base_fill)} in the base, {len(eco_fill)} in the ECO)")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{label:8s} {len(names):6d}  {' '.join(names[:5])}{' ...' if len(names) > 5 else ''}")
    print(f"changed  {len(changed):6d}  {share:.2f}% of the top's instances, at most {LIMIT_PCT:.0f}%")
    print(f"die pins moved {len(moved_pins)}  {' '.join(moved_pins[:3])}{' ...' if len(moved_pins) > 3 else ''}")
    if share > LIMIT_PCT:
        fail(f"{share:.2f}% of the instances changed, more than {LIMIT_PCT:.0f}%")
    print("PASS")


main()
