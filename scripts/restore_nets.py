#!/usr/bin/env python3
# ============================================================================
# restore_nets.py : released wires put back into a changed layout
# ============================================================================
# Writes the routed DEF of a metal-only change with the NETS entry of every
# net that the change leaves alone taken from the released DEF, so that only
# the changed nets differ. Every other section is the routed DEF's.

import argparse
import sys


def read_nets(path):
    """Lines before NETS, the entries of NETS by name, and the lines after it."""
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
                    raise SystemExit(f"restore_nets: unexpected line in NETS of {path}: {line.rstrip()}")
                entries[name].append(line)
                continue
            part.append(line)
    if part is not tail:
        raise SystemExit(f"restore_nets: no complete NETS section in {path}")
    return head, entries, order, tail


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
        raise SystemExit(f"restore_nets: changed nets missing from the routed DEF: {missing[:5]}")
    restored = []
    with open(args.output, "w") as stream:
        stream.writelines(head)
        for name in order:
            entry = routed[name]
            if name not in changed:
                if name not in released:
                    raise SystemExit(f"restore_nets: net {name} is new but not listed as changed")
                if released[name] != entry:
                    restored.append(name)
                    entry = released[name]
            stream.writelines(entry)
        stream.writelines(tail)
    lost = sorted(set(released) - set(routed))
    if lost:
        raise SystemExit(f"restore_nets: released nets missing from the routed DEF: {lost[:5]}")
    print(f"restore: {len(changed)} changed nets kept as routed, {len(restored)} other nets put back "
          f"to their released wires{': ' + ', '.join(restored) if restored else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
