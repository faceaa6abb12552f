#!/usr/bin/env python3
"""Count the instances that an ECO round added, removed, resized or moved, and hold the round to its share."""
import argparse
import re
import sys

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"}


def lef_classes(files):
    classes = {}
    for file in files:
        master = None
        for line in open(file):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(word for word in words[1:] if word != ";")
            elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
    return classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name -> (master, status, x, y, orient), the PINS section as text, and clock nets."""
    components = {}
    pins = []
    clock_nets = {}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            for name in ("COMPONENTS", "PINS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if section == "PINS":
            pins.append(stripped)
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement, ""
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", text)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", match.group(3))
            status, x, y, orient = place.groups() if place else (None, None, None, None)
            components[unescape(match.group(1))] = (match.group(2), status, x, y, orient)
        elif section == "NETS" and "+ USE CLOCK" in text:
            head = text.split("+")[0]
            name = unescape(head.split()[1])
            clock_nets[name] = sorted((unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    if not components:
        sys.exit(f"count_changes: no components read from {path}")
    return components, pins, clock_nets


parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="DEF of the frozen database")
parser.add_argument("--before", required=True, help="DEF that the round started from")
parser.add_argument("--after", required=True, help="DEF that the round wrote")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=float, default=3.0, help="largest share of the frozen instances, percent")
parser.add_argument("--round", default="")
args = parser.parse_args()

classes = lef_classes(args.lef)
frozen, frozen_pins, frozen_clocks = read_def(args.frozen)
before = read_def(args.before)[0]
after, after_pins, after_clocks = read_def(args.after)
missing = sorted({entry[0] for design in (frozen, before, after) for entry in design.values()} - set(classes))
if missing:
    sys.exit(f"count_changes: masters without a LEF class: {' '.join(missing[:10])}")


def counted(design):
    return {name: entry for name, entry in design.items() if classes[entry[0]] not in PHYSICAL_CLASSES}


frozen, before, after = counted(frozen), counted(before), counted(after)
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
moved = sorted(name for name in set(before) & set(after)
               if before[name][0] == after[name][0] and before[name][2:] != after[name][2:])
changed = len(added) + len(removed) + len(resized) + len(moved)
share = 100.0 * changed / len(frozen)

faults = []
for name, entry in frozen.items():
    if classes[entry[0]] == "BLOCK" and after.get(name) != entry:
        faults.append(f"macro {name} moved, resized or removed")
if after_pins != frozen_pins:
    faults.append("the pins differ from the frozen database")

# The tree keeps its nets and sinks. A resized buffer keeps its connections, and antenna diodes do not count.
def tree(clock_nets, design):
    return {net: [pin for pin in pins if pin[0] == "PIN" or classes.get(design.get(pin[0], ("",))[0]) != "CORE ANTENNACELL"]
            for net, pins in clock_nets.items()}


frozen_tree, after_tree = tree(frozen_clocks, frozen), tree(after_clocks, after)
for net in sorted(set(frozen_tree) | set(after_tree)):
    if frozen_tree.get(net) != after_tree.get(net):
        faults.append(f"clock net {net} has other cells or sinks than in the frozen database")

print(f"round {args.round}: {args.after} against {args.before}")
print(f"{'instances of the frozen database':40s} {len(frozen):8d}")
for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    print(f"{label:40s} {len(names):8d}   {' '.join(names[:5])}{' ...' if len(names) > 5 else ''}")
print(f"{'changed':40s} {changed:8d}   {share:.2f}% of the frozen instances, limit {args.limit:g}%")
for fault in faults[:20]:
    print(f"FAULT {fault}")
if share > args.limit:
    faults.append(f"{changed} changed instances are {share:.2f}%, over the limit of {args.limit:g}%")
    print(f"FAULT {faults[-1]}")
print(f"COUNT {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
