#!/usr/bin/env python3
# ============================================================================
# keep_wires.py : released wires kept in a spare-cell change
# ============================================================================
# Writes the routed DEF of a change in metal alone with the NETS entry of
# every net outside the change taken from the released DEF, and lists the
# routing and via layers on which the changed nets' wires differ.

import argparse
import re
import sys

LAYER = re.compile(r"\b(M\d+)\b")
VIA = re.compile(r"\bVIA(\d)(\d)")


def read_nets(path):
    """Lines before NETS, the NETS entries by name in order, and the lines after."""
    head, entries, order, tail = [], {}, [], []
    part = head
    name = None
    with open(path) as stream:
        for line in stream:
            if part is head and line.startswith("NETS "):
                head.append(line)
                part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    order.append(name)
                    entries[name] = []
                if name is None:
                    raise SystemExit(f"keep_wires: unexpected line in NETS of {path}: {line.rstrip()}")
                entries[name].append(line)
                continue
            part.append(line)
    if part is not tail:
        raise SystemExit(f"keep_wires: no complete NETS section in {path}")
    return head, entries, order, tail


def wiring_by_layer(entry):
    """Routing statements of one net under each layer that they draw on. A via
    draws on its cut layer and on the metal on either side."""
    layers = {}
    for line in entry:
        for statement in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", line):
            match = LAYER.search(statement)
            if not match or "(" not in statement:
                continue
            drawn = {match.group(1)}
            via = VIA.search(statement)
            if via:
                drawn |= {f"M{via.group(1)}", f"V{via.group(1)}", f"M{via.group(2)}"}
            for layer in drawn:
                layers.setdefault(layer, []).append(" ".join(statement.split()))
    return {layer: sorted(items) for layer, items in layers.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="DEF of the released layout")
    parser.add_argument("routed", help="DEF of the changed layout as routed")
    parser.add_argument("changed", help="file of the nets that the change may alter, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    changed = {line.strip() for line in open(args.changed) if line.strip()}
    _, released, _, _ = read_nets(args.released)
    head, routed, order, tail = read_nets(args.routed)

    missing = sorted(name for name in changed if name not in routed)
    if missing:
        raise SystemExit(f"keep_wires: changed nets missing from the routed DEF: {missing[:5]}")
    lost = sorted(set(released) - set(routed))
    if lost:
        raise SystemExit(f"keep_wires: released nets missing from the routed DEF: {lost[:5]}")

    kept = []
    layers = set()
    with open(args.output, "w") as stream:
        stream.writelines(head)
        for name in order:
            entry = routed[name]
            if name in changed:
                before = wiring_by_layer(released.get(name, []))
                after = wiring_by_layer(entry)
                layers.update(layer for layer in set(before) | set(after) if before.get(layer) != after.get(layer))
            else:
                if name not in released:
                    raise SystemExit(f"keep_wires: net {name} is new but not listed as changed")
                if released[name] != entry:
                    kept.append(name)
                    entry = released[name]
            stream.writelines(entry)
        stream.writelines(tail)

    print(f"keep_wires: {len(changed)} changed nets as routed, {len(kept)} other nets given back their released "
          f"wires{': ' + ', '.join(kept) if kept else ''}")
    print(f"keep_wires: layers whose statements differ: {', '.join(sorted(layers)) if layers else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
