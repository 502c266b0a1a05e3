#!/usr/bin/env python3
# ============================================================================
# equiv.py : eqcheck of a layout netlist against the RTL
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

REMOVED_PORTS = ["scan_out"]
HELD_INPUTS = {"scan_en": 0, "test_mode": 0}
CLOCKS = ["clk", "pclk"]


def liberty_files():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    names = ["asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
    for vt in ("RVT", "LVT", "SLVT"):
        names += [
            f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
        ]
        if vt != "RVT":
            names.append(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    names.append("fakeram7_64x256.lib")
    paths = [os.path.realpath(os.path.join(folder, name)) for name in names]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit(f"equiv: missing Liberty {missing[0]}")
    return paths


def read_file_list(path):
    sources, includes, defines = [], [], []
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("+incdir+"):
                includes.append(os.path.realpath(line[len("+incdir+"):]))
            elif line.startswith("+define+"):
                defines.append(line[len("+define+"):])
            else:
                sources.append(os.path.realpath(line))
    return sources, includes, defines


def strip_ports(text, top, ports):
    """Turn the named output ports of the top into plain wires."""
    header = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + port + r"\s*;", r"wire\1" + port + ";", text)
        if count != 1:
            sys.exit(f"equiv: found {count} declarations of output {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--files", required=True, help="file list of the RTL")
    parser.add_argument("--engines", required=True)
    parser.add_argument("--top", default="trellis_detector", help="a derivative's top fixes ENGINES itself")
    parser.add_argument("--hints", help="stage folder of the synthesis run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800", help="budget_wall_s")
    options = parser.parse_args()

    # eqcheck refuses paths through a link and inputs in its own folder
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    libraries = liberty_files()
    sources, includes, defines = read_file_list(options.files)

    # Reference without the scan outputs
    top = options.top
    reference = ["gatesyn", "ref", "--top", top]
    if top == "trellis_detector":
        reference += ["-G", f"ENGINES={options.engines}"]
    reference += ["--threads", options.threads, "--ignore-assertions",
                 "-o", "in/ref.v", "--findings", "in/ref.findings"]
    for library in libraries:
        reference += ["--lib", library]
    for port in REMOVED_PORTS:
        reference += ["--remove-port", port]
    for folder in includes:
        reference += ["-I", folder]
    for definition in defines:
        reference += ["-D", definition]
    reference += sources
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(reference, cwd=work, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit("equiv: gatesyn ref failed, see ref.log")

    # An x of the RTL (a read past an end, an unset value) may take any value
    # in the netlist, as sign-off's own register checks allow; each is listed
    # so that it stays visible. Three-state logic has no place in this design.
    with open(os.path.join(inputs, "ref.findings")) as findings:
        kinds = [(line.split()[0], line.strip()) for line in findings if line.split()]
    loose = [text for kind, text in kinds if kind in ("x", "undriven", "full_case", "parallel_case")]
    refused = [text for kind, text in kinds if kind in ("z", "stop")]
    if refused:
        print("equiv: the reference holds three-state logic or stopped:\n  " + "\n  ".join(refused[:20]))
        sys.exit(1)
    for text in loose:
        print(f"equiv: don't care from the RTL: {text}")
    golden_x = "dont_care" if loose else "free"

    # Netlist copy without the scan outputs
    with open(options.netlist) as netlist:
        text = netlist.read()
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(strip_ports(text, top, REMOVED_PORTS))

    hints = []
    if options.hints:
        shutil.copytree(options.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    def listing(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {listing(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {listing(CLOCKS)}",
        # Two clocks: glitches and crossings are left to the crossing check of sign-off
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in HELD_INPUTS.items()) + "}",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if hints:
        job.append(f"hints: {listing(hints)}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equiv: eqcheck exit {status}")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
