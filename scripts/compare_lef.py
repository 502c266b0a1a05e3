#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : two abstracts of the block compared
# ============================================================================
"""Compares the macro of two LEF abstracts: size, every pin (direction, use,
layers and rectangles) and the obstructions. Prints what differs and exits
1 on any difference or on a file it cannot read."""

import re
import sys


def read_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (.+?) ;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        pins[name] = (direction.group(1) if direction else "",
                      use.group(1) if use else "",
                      tuple(shapes(pin_body)))
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return {
        "name": macro.group(1),
        "size": size.group(1) if size else "",
        "pins": pins,
        "obs": tuple(shapes(obstruction.group(1))) if obstruction else (),
    }


def shapes(text):
    layer = ""
    found = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return sorted(found)


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py RELEASED.lef NEW.lef")
        return 1
    try:
        old, new = read_macro(sys.argv[1]), read_macro(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    differences = []
    for key in ("name", "size"):
        if old[key] != new[key]:
            differences.append(f"{key}: {old[key]} against {new[key]}")
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            differences.append(f"pin {name} is missing")
        elif name not in old["pins"]:
            differences.append(f"pin {name} is new")
        elif old["pins"][name] != new["pins"][name]:
            differences.append(f"pin {name} differs")
    if old["obs"] != new["obs"]:
        differences.append(f"obstructions differ: {len(old['obs'])} against {len(new['obs'])} rectangles")
    print(f"macro {new['name']}, size {new['size']}")
    print(f"pins: {len(old['pins'])} released, {len(new['pins'])} new")
    print(f"pin rectangles: {sum(len(pin[2]) for pin in old['pins'].values())} released, "
          f"{sum(len(pin[2]) for pin in new['pins'].values())} new")
    print(f"obstruction rectangles: {len(old['obs'])} released, {len(new['obs'])} new")
    for line in differences:
        print(f"differs: {line}")
    if differences:
        print(f"FAIL {len(differences)} differences between the abstracts")
        return 1
    print("PASS the abstracts are equal in size, pins and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
