#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================
# To see it fail, run it with --break CHAIN. It then simulates a copy of the
# netlist in the work folder in which the two middle flops of that chain have
# their scan inputs swapped. The first of them loops on itself, so the chain
# comes out one flop short and of the other polarity, and only it fails.

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
SRAM_MODEL = ROOT / "models" / "fakeram7_64x256.sv"
DESIGN = "trellis_detector"
BENCH_TOP = "scan_shift_tb"
BENCH_CHAINS = 8

CHAIN_COLUMNS = ["chain", "position", "instance", "cell", "clock", "inverting"]
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
CELL_FAMILY = re.compile(r"^([A-Z]+?)x\d")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*$", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# Margins of the pattern beyond the longest chain
FLUSH_MARGIN = 64
RANDOM_MARGIN = 256

PROBLEM_LINES = 5


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_chains(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != CHAIN_COLUMNS:
                    raise CheckError(f"{path}:{number}: columns {fields}, expected {CHAIN_COLUMNS}")
                header = fields
                continue
            if len(fields) != len(CHAIN_COLUMNS) or fields[5] not in ("0", "1"):
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            try:
                chain, position = int(fields[0]), int(fields[1])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            rows.append((chain, position, fields[2], fields[3], fields[4], int(fields[5])))
    if header is None:
        raise CheckError(f"{path}: no column line")

    chains = {}
    for chain, position, instance, cell, clock, inverting in rows:
        cells = chains.setdefault(chain, [])
        if position != len(cells):
            raise CheckError(f"{path}: chain {chain} has position {position} where {len(cells)} was due")
        cells.append({"instance": instance, "cell": cell, "clock": clock, "inverting": inverting})
    return chains


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module or module.group(1) != top:
        raise CheckError(f"{path}: the first module is not {top}")
    ports = {}
    for name in ("scan_in", "scan_out"):
        declaration = re.search(rf"^\s*(input|output)\s+(\[(\d+):0\]\s+)?{name}\s*;", text, re.M)
        if not declaration:
            raise CheckError(f"{path}: port {name} is not declared")
        ports[name] = int(declaration.group(3)) + 1 if declaration.group(3) else 1
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        instances[name] = (match.group(1), match.start(3), match.end(3))
    if not instances:
        raise CheckError(f"{path}: no cell instances were read")
    return text, ports, instances


def kit_models(flow_home):
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    for path in files:
        if not path.is_file():
            raise CheckError(f"cell model {path} is missing")
    return files


# Storage kind and output of each sequential model, from the kit's text
def sequential_models(files):
    models = {}
    for path in files:
        for body in re.findall(r"^module\s+.*?^endmodule", path.read_text(), re.M | re.S):
            name = re.match(r"module\s+(\w+)", body).group(1)
            if "altos_dff" in body:
                kind = "flop"
            elif "altos_latch" in body and "GCLK" not in body:
                kind = "latch"
            else:
                continue
            outputs = re.search(r"^\s*output\s+([\w\s,]+);", body, re.M).group(1)
            models[name] = (kind, [pin.strip() for pin in outputs.split(",")])
    return models


def rvt_name(cell):
    match = CELL_NAME.match(cell)
    return f"{match.group(1)}_ASAP7_75t_R" if match else cell


def family(cell):
    match = CELL_FAMILY.match(rvt_name(cell))
    return match.group(1) if match else cell


# ============================================================================
# Expected chains
# ============================================================================

def expected_chains(chains, instances, models, count):
    summary = []
    for chain in range(count):
        cells = chains.get(chain, [])
        problems = []
        flops = latches = inversions = resized = 0
        if not cells:
            problems.append("not in the chain list")
        for cell in cells:
            model = models.get(rvt_name(cell["cell"]))
            if model is None:
                problems.append(f"{cell['instance']}: {cell['cell']} is no flop or latch of the kit")
                continue
            kind, outputs = model
            if kind == "flop":
                flops += 1
            else:
                latches += 1
            if cell["inverting"] != int(outputs == ["QN"]):
                problems.append(f"{cell['instance']}: inverting {cell['inverting']} for a cell with {outputs}")
            inversions += cell["inverting"]
            placed = instances.get(cell["instance"])
            if placed is None:
                problems.append(f"{cell['instance']}: not in the netlist")
            elif placed[0] != cell["cell"]:
                if family(placed[0]) != family(cell["cell"]):
                    problems.append(f"{cell['instance']}: {placed[0]} in the netlist, {cell['cell']} in the list")
                else:
                    resized += 1
        summary.append({"chain": chain, "flops": flops, "latches": latches, "invert": inversions % 2,
                        "resized": resized, "problems": problems})
    extra = sorted(set(chains) - set(range(count)))
    if extra:
        raise CheckError(f"the chain list has chains {extra} beyond the {count} scan ports")
    return summary


# ============================================================================
# Broken copy
# ============================================================================

def break_chain(text, chains, instances, models, chain, path):
    flops = [cell["instance"] for cell in chains.get(chain, [])
             if models.get(rvt_name(cell["cell"]), ("",))[0] == "flop"]
    if len(flops) < 4:
        raise CheckError(f"chain {chain} is too short to break")
    first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    spans = []
    for name in (first, second):
        _, start, end = instances[name]
        match = SCAN_INPUT.search(text, start, end)
        if not match:
            raise CheckError(f"{name} has no SI connection in the netlist")
        spans.append((match.start(1), match.end(1), match.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    broken = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    Path(path).write_text(broken)
    return first, second


# ============================================================================
# Simulation
# ============================================================================

def simulator_from_tools():
    command = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", "tools/tools.mk",
         "--eval", "scan-simulator: ; @echo $(call SIM_LIST_RUN," + BENCH_TOP + ")", "scan-simulator"],
        cwd=ROOT, capture_output=True, text=True)
    if command.returncode != 0 or not command.stdout.strip():
        raise CheckError("no simulator command from tools/tools.mk: " + command.stderr.strip())
    return command.stdout.strip().splitlines()[-1]


# The kit models RVT alone, so the other flavors are copies under their names
def cell_libraries(netlist_cells, kit_files, work):
    flavors = sorted({CELL_NAME.match(cell).group(2) for cell in netlist_cells if CELL_NAME.match(cell)})
    libraries = list(kit_files)
    for flavor in flavors:
        if flavor == "R":
            continue
        path = work / f"cells_{flavor}.v"
        with open(path, "w") as handle:
            for source in kit_files:
                text = source.read_text()
                text = re.sub(r"(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text)
                handle.write(f"// {source.name}, {flavor} names\n{text}\n")
        libraries.append(path)
    return libraries


def simulate(simulator, top, files, plusargs, work, timeout):
    listing = work / "files.f"
    listing.write_text(f"+define+DUT_MODULE={top}\n" + "".join(f"{path}\n" for path in files))
    command = shlex.split(simulator) + [str(listing)] + plusargs
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    log = work / "simulation.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            handle.write(f"cannot start the simulator: {error}\n")
            status = -1
    return status, log.read_text(errors="replace")


def parse_results(output):
    results = {}
    pattern = re.compile(r"^CHAIN (\d+) length (\d+) seen (-?\d+) inverting (\d) seen (-?\d+) "
                         r"checked (\d+) mismatches (\d+) first (-?\d+)\s*$", re.M)
    for match in pattern.finditer(output):
        values = [int(value) for value in match.groups()]
        results[values[0]] = dict(zip(["chain", "length", "seen_length", "invert", "seen_invert",
                                       "checked", "mismatches", "first"], values))
    end = re.search(r"^SCAN SHIFT END cycles (\d+) failed (\d+)\s*$", output, re.M)
    if not end:
        return results, None, None
    return results, int(end.group(1)), int(end.group(2))


def shown(value):
    return "-" if value is None or value == -1 else value


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/pnr/placed.v"))
    parser.add_argument("chains", nargs="?", default=str(ROOT / "build/pnr/scan_chains.tsv"))
    parser.add_argument("--simulator", help="simulator command line that takes the bench's file list last, "
                        "by default SIM_LIST_RUN of tools/tools.mk")
    parser.add_argument("--top", default=DESIGN, help="module of the netlist that the bench instantiates")
    parser.add_argument("--work", default=str(ROOT / "build/scan/run"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="run on a copy with two scan inputs of CHAIN swapped")
    options = parser.parse_args()

    started = time.monotonic()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        for path in (options.netlist, options.chains, BENCH, SRAM_MODEL):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        chains = read_chains(options.chains)
        text, ports, instances = read_netlist(options.netlist, options.top)
        count = ports["scan_in"]
        if ports["scan_out"] != count or count != BENCH_CHAINS:
            raise CheckError(f"{ports['scan_in']} scan inputs and {ports['scan_out']} outputs, "
                             f"the bench drives {BENCH_CHAINS}")
        kit_files = kit_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        models = sequential_models(kit_files)
        summary = expected_chains(chains, instances, models, count)

        netlist = Path(options.netlist).resolve()
        if options.broken is not None:
            netlist = work / f"broken_chain_{options.broken}.v"
            first, second = break_chain(text, chains, instances, models, options.broken, netlist)
            print(f"scan inputs of {first} and {second} swapped in {netlist}")
        del text

        simulator = options.simulator or simulator_from_tools()
        libraries = cell_libraries({cell for cell, _, _ in instances.values()}, kit_files, work)
    except (CheckError, OSError) as error:
        print(f"scan shift: {error}")
        print(f"0 passed, {BENCH_CHAINS} failed")
        return 1

    longest = max(entry["flops"] for entry in summary)
    flush = longest + FLUSH_MARGIN
    random_bits = longest + RANDOM_MARGIN
    plusargs = [f"+flush={flush}", f"+random={random_bits}", f"+seed={options.seed}"]
    for entry in summary:
        plusargs += [f"+length{entry['chain']}={max(entry['flops'], 1)}", f"+invert{entry['chain']}={entry['invert']}"]

    files = libraries + [SRAM_MODEL, netlist, BENCH]
    status, output = simulate(simulator, options.top, files, plusargs, work, options.timeout)
    results, cycles, bench_failed = parse_results(output)
    elapsed = time.monotonic() - started

    # The bench exits non-zero exactly when it fails a chain, so any other
    # exit is the simulator's own failure and no chain counts as passed
    if status is None:
        print(f"scan shift: the simulator ran past {options.timeout} s")
        cycles = None
    elif cycles is None or (status != 0) != (bench_failed > 0):
        print(f"scan shift: the simulator exited with {status}, see {work / 'simulation.log'}")
        for line in output.splitlines()[-15:]:
            print(f"  {line}")
        cycles = None

    # Report
    print(f"{'chain':>5}  {'cells':>5}  {'latches':>7}  {'length':>6}  {'seen':>5}  "
          f"{'inverting':>9}  {'seen':>4}  {'checked':>7}  {'mismatches':>10}  result")
    passed = failed = 0
    for entry in summary:
        result = results.get(entry["chain"]) if cycles is not None else None
        problems = list(entry["problems"])
        if result is None:
            problems.append("no result from the simulation")
            result = {}
        else:
            if result["length"] != entry["flops"] or result["invert"] != entry["invert"]:
                problems.append("the bench took other settings")
            if result["checked"] != cycles - entry["flops"]:
                problems.append(f"{result['checked']} bits checked, {cycles - entry['flops']} due")
            if result["seen_length"] < 0:
                problems.append("the marker bit never arrived")
            elif result["seen_length"] != entry["flops"]:
                problems.append(f"length {result['seen_length']} seen, {entry['flops']} expected")
            if 0 <= result["seen_invert"] != entry["invert"]:
                problems.append(f"inversion {result['seen_invert']} seen, {entry['invert']} expected")
            if result["mismatches"]:
                problems.append(f"{result['mismatches']} bits wrong, the first at cycle {result['first']}")
        print(f"{entry['chain']:>5}  {entry['flops'] + entry['latches']:>5}  {entry['latches']:>7}  "
              f"{entry['flops']:>6}  {shown(result.get('seen_length')):>5}  {entry['invert']:>9}  "
              f"{shown(result.get('seen_invert')):>4}  {shown(result.get('checked')):>7}  "
              f"{shown(result.get('mismatches')):>10}  {'FAIL' if problems else 'pass'}")
        for problem in problems[:PROBLEM_LINES]:
            print(f"       {problem}")
        if len(problems) > PROBLEM_LINES:
            print(f"       and {len(problems) - PROBLEM_LINES} more")
        passed += not problems
        failed += bool(problems)

    resized = sum(entry["resized"] for entry in summary)
    print(f"netlist {netlist}")
    print(f"chain list {Path(options.chains).resolve()}, {resized} of its cells resized since stitching")
    print(f"{shown(cycles)} shift cycles at 100 MHz, seed {options.seed}, {elapsed:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
