#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : SLVT share of the standard cells
# ============================================================================

import argparse
import re
import sys

SLVT_BUDGET = 35.0
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Taps and fill hold no logic and are left out of the share
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

# Flops that drive SRAM inputs must not be SLVT, and synthesis keeps every
# flop and latch off SLVT, so none may appear later either
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def masters_from_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} cells, {len(masters)} were read")
    return masters


def masters_from_verilog(text):
    return re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:R|L|SL)|fakeram\w*)\s+\\?\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a DEF or netlist")
    parser.add_argument("layout", help="placed DEF or gate netlist")
    parser.add_argument("--budget", type=float, default=SLVT_BUDGET, help="largest SLVT share in percent")
    options = parser.parse_args()

    try:
        with open(options.layout) as handle:
            text = handle.read()
        masters = masters_from_def(text) if options.layout.endswith(".def") else masters_from_verilog(text)
    except (OSError, ValueError) as fault:
        print(f"vt_mix: cannot read {options.layout}: {fault}")
        return 2

    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    slvt_storage = 0
    for master in masters:
        match = CELL.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            vt = VT_OF_SUFFIX[match.group(1)]
            counts[vt] += 1
            if vt == "SLVT" and STORAGE.match(master):
                slvt_storage += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"vt_mix: no standard cell in {options.layout}")
        return 2

    share = 100.0 * counts["SLVT"] / cells
    print(f"{'Vt':<6} {'cells':>8} {'share':>7}")
    for vt, count in counts.items():
        print(f"{vt:<6} {count:>8} {100.0 * count / cells:>6.1f}%")
    print(f"SLVT flops and latches: {slvt_storage}")
    verdict = "PASS" if share <= options.budget and slvt_storage == 0 else "FAIL"
    print(f"{verdict}: SLVT is {share:.1f}% of {cells} cells, budget {options.budget:.0f}%, "
          f"{slvt_storage} SLVT flops or latches")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
