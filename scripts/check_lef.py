#!/usr/bin/env python3
# ============================================================================
# check_lef.py : layers and supply straps of the block's abstract
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

# The chip's grid owns M8 and M9, and lands on the block's M7 straps
# through V7, so none of these may hold an obstruction or a pin
FREE_LAYERS = ["V7", "M8", "V8", "M9"]
SUPPLY_LAYER = "M7"
SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}

# A strap must run over this share of the block's height
STRAP_SPAN = 0.95


class LefError(Exception):
    pass


def read_macro(text):
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise LefError("no SIZE")

    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pins[pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin_body)}
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {
        "name": name,
        "width": float(size.group(1)),
        "height": float(size.group(2)),
        "pins": pins,
        "obstructions": shapes(obstructions.group(1)) if obstructions else [],
    }


def shapes(body):
    """(layer, x0, y0, x1, y1) of each RECT, under the LAYER line before it."""
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise LefError("RECT without LAYER")
            x0, y0, x1, y1 = (float(value) for value in words[-4:])
            found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return found


def main():
    parser = argparse.ArgumentParser(description="layers and supply straps of a block abstract")
    parser.add_argument("lef", help="abstract LEF of the block")
    options = parser.parse_args()

    try:
        with open(options.lef) as handle:
            macro = read_macro(handle.read())
    except (OSError, ValueError, LefError) as fault:
        print(f"check_lef: cannot read {options.lef}: {fault}")
        return 2

    problems = []
    print(f"Abstract of {macro['name']}, {macro['width']:.3f} x {macro['height']:.3f} um")
    print()

    # Obstructions
    obstruction_layers = list(dict.fromkeys(shape[0] for shape in macro["obstructions"]))
    print(f"  {'obstruction layers':<22} {' '.join(obstruction_layers) or 'none'}")
    for layer in FREE_LAYERS:
        if layer in obstruction_layers:
            problems.append(f"obstruction on {layer}")

    # Signal pins
    signal_layers = Counter()
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_NETS:
            continue
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
        for layer in {shape[0] for shape in pin["shapes"]}:
            signal_layers[layer] += 1
            if layer in FREE_LAYERS:
                problems.append(f"pin {name} on {layer}")
    print(f"  {'signal pins':<22} " + ", ".join(f"{count} on {layer}" for layer, count in sorted(signal_layers.items())))

    # Supply straps
    centres = {}
    for use, net in SUPPLY_NETS.items():
        supply = [name for name, pin in macro["pins"].items() if pin["use"] == use]
        if supply != [net]:
            problems.append(f"{use.lower()} pins {supply}, {net} alone expected")
            continue
        straps = macro["pins"][net]["shapes"]
        layers = sorted({shape[0] for shape in straps})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in straps})
        spans = [(shape[4] - shape[2]) / macro["height"] for shape in straps]
        centres[net] = sorted(round((shape[1] + shape[3]) / 2, 3) for shape in straps)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres[net], centres[net][1:])})
        print(f"  {net + ' straps':<22} {len(straps)} on {' '.join(layers)}, width {' '.join(map(str, widths))} um, "
              f"pitch {' '.join(map(str, pitches)) or '-'} um, first at x = {centres[net][0] if straps else '-'} um")
        if layers != [SUPPLY_LAYER]:
            problems.append(f"{net} pin shapes on {' '.join(layers) or 'no layer'}, {SUPPLY_LAYER} alone expected")
        if not straps or min(spans) < STRAP_SPAN:
            problems.append(f"{net} has shapes that are no straps across the block")
        if len(pitches) > 1:
            problems.append(f"{net} straps at uneven pitches {pitches}")

    print()
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''} in the abstract")
        return 1
    print(f"PASS: {', '.join(FREE_LAYERS)} hold no obstruction or pin, and the supply pins are {SUPPLY_LAYER} straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
