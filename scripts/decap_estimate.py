#!/usr/bin/env python3
# Decap cell estimate

import argparse
import concurrent.futures
import fnmatch
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

# The kit's Liberty gives these nominal conditions. The model cards give
# none, so the simulation takes them from the Liberty.
CORNERS = {
    "tt": {"model": "7nm_TT.pm", "volts": 0.70, "celsius": 25},
    "ss": {"model": "7nm_SS.pm", "volts": 0.63, "celsius": 100},
    "ff": {"model": "7nm_FF.pm", "volts": 0.77, "celsius": 0},
}

AC_HERTZ = 1.0e6

PLACED_STATES = {"PLACED", "FIXED", "COVER"}


def fail(message):
    print(f"decap_estimate: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror or error}")


def count_decaps(def_path):
    text = read_text(def_path)
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS",
                      text, re.M | re.S)
    if not match:
        fail(f"{def_path} has no COMPONENTS section")

    placed = Counter()
    unplaced = Counter()
    for statement in match.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        master = tokens[2]
        if not fnmatch.fnmatchcase(master, "DECAP*"):
            continue
        if PLACED_STATES & set(tokens[3:]):
            placed[master] += 1
        else:
            unplaced[master] += 1

    for master, count in sorted(unplaced.items()):
        print(f"warning: {count} unplaced {master} ignored", file=sys.stderr)
    if not placed:
        fail(f"{def_path} holds no placed decap cell")
    return placed


def candidate_netlists(search_roots, kind):
    suffixes = (".sp", ".spi") if kind == "extracted" else (".cdl",)
    found = []
    for root in search_roots:
        if not root.is_dir():
            continue
        for suffix in suffixes:
            for path in sorted(root.rglob(f"*{suffix}")):
                if path not in found:
                    found.append(path)
    return found


def parse_library(text):
    subckts = {}
    current = None
    for raw in text.splitlines():
        line = re.split(r"\s\$", raw, maxsplit=1)[0].rstrip()
        if not line.strip() or line.lstrip().startswith(("*", "$")):
            continue
        if line.startswith("+"):
            if current is not None and current["lines"]:
                current["lines"][-1] += " " + line[1:].strip()
            elif current is not None:
                current["ports"] += line[1:].split()
            continue

        tokens = line.split()
        keyword = tokens[0].lower()
        if keyword == ".subckt":
            current = {"name": tokens[1], "ports": tokens[2:], "lines": []}
            subckts[tokens[1].lower()] = current
        elif keyword == ".ends":
            current = None
        elif current is not None:
            current["lines"].append(line.strip())
    return subckts


def load_subckt(master, files, cache):
    for path in files:
        if path not in cache:
            cache[path] = parse_library(path.read_text(errors="replace"))
        library = cache[path]
        if master.lower() not in library:
            continue

        # Collect the cell and the parasitic subcircuits it calls
        order = []
        pending = [master.lower()]
        while pending:
            name = pending.pop()
            if name in order:
                continue
            if name not in library:
                fail(f"{path} calls undefined subcircuit {name}")
            order.append(name)
            for line in library[name]["lines"]:
                if line[:1].lower() == "x":
                    pending.append(line.split()[-1].lower())

        deck_lines = []
        for name in reversed(order):
            subckt = library[name]
            deck_lines.append(f".subckt {subckt['name']} "
                              + " ".join(subckt["ports"]))
            deck_lines += [translate_device(line) for line in subckt["lines"]]
            deck_lines.append(".ends")
        cell = library[master.lower()]
        levels = tie_levels(cell, resistive_nets(library, master))
        transistors = ["N" + line.split()[0] for line in cell["lines"]
                       if line[:1].upper() == "M"]
        return {"netlist": str(path), "ports": cell["ports"],
                "netlist_lines": deck_lines, "levels": levels,
                "transistors": transistors}
    fail(f"no cell netlist holds .SUBCKT {master}")


def resistive_nets(library, master):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    # Join nodes through resistors, down through the parasitic subcircuits
    def walk(name, prefix, mapping):
        for line in library[name]["lines"]:
            tokens = line.split()
            nodes = [mapping.get(t.lower(), prefix + t.lower())
                     for t in tokens[1:]]
            kind = tokens[0][:1].lower()
            if kind == "r":
                parent[find(nodes[0])] = find(nodes[1])
            elif kind == "x":
                child = tokens[-1].lower()
                ports = [p.lower() for p in library[child]["ports"]]
                walk(child, f"{prefix}{tokens[0].lower()}.",
                     dict(zip(ports, nodes[:-1])))

    walk(master.lower(), "", {})
    return find


def tie_levels(cell, find):
    supplies = {find(port.lower()) for port in cell["ports"]}
    gates = {}
    channels = {}
    nodes = set()
    for line in cell["lines"]:
        if line[:1].upper() != "M":
            continue
        drain, gate, source = line.split()[1:4]
        nodes.update((drain, gate, source))
        model = line.split()[5].lower()
        if "nmos" in model:
            gate_level, channel_level = "high", "low"
        elif "pmos" in model:
            gate_level, channel_level = "low", "high"
        else:
            fail(f"cannot tell the polarity of model {model}")
        gates[find(gate.lower())] = gate_level
        channels[find(drain.lower())] = channel_level
        channels[find(source.lower())] = channel_level

    # Let the channel win where a diode-connected device ties its own gate
    levels = {**gates, **channels}
    return {node: levels[find(node.lower())] for node in nodes
            if find(node.lower()) not in supplies}


def translate_device(line):
    if line[:1].upper() != "M":
        return line
    tokens = line.split()

    # Rename transistors for the OSDI model and drop w, which it rejects.
    # The fin count sets the width.
    params = [t for t in tokens[6:] if not t.lower().startswith("w=")]
    return " ".join(["N" + tokens[0], *tokens[1:6], *params])


def cell_width(master, lef_files, cache):
    pattern = re.compile(
        rf"^MACRO\s+{re.escape(master)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY",
        re.M | re.S)
    for path in lef_files:
        if path not in cache:
            cache[path] = path.read_text(errors="replace")
        match = pattern.search(cache[path])
        if match:
            return float(match.group(1))
    return None


def write_deck(work, master, corner, models_dir, cell):
    setting = CORNERS[corner]
    supply_port = {"VDD": "vdd", "VSS": "0"}
    try:
        connections = " ".join(supply_port[p.upper()] for p in cell["ports"])
    except KeyError:
        fail(f"{master} has ports {cell['ports']}, expected VDD and VSS only")

    # Start from the tied state, because the cross-coupled pair also has an
    # all-off solution and the operating point can fail to converge.
    volts = {"high": setting["volts"], "low": 0}
    nodeset = " ".join(f"v(x1.{node})={volts[level]}"
                       for node, level in sorted(cell["levels"].items()))

    # Sum the gate tunnelling current of every transistor, the only leakage
    # left in the tied state. The supply branch current carries rounding
    # noise of about 0.1 pA per device, which is as large as the leakage.
    gate_sum = [f"let gate = gate + abs(@n.x1.{name.lower()}[igtot])"
                for name in cell["transistors"]]

    # Read back the tied nodes
    node_checks = []
    for index, node in enumerate(sorted(cell["levels"])):
        node_checks += [f"let node{index} = v(x1.{node})",
                        f'echo "NODE {node} $&node{index}"']

    deck = work / f"{master}_{corner}.sp"
    deck.write_text("\n".join([
        f"{master} {corner} leakage and capacitance",
        f".include {models_dir / 'ngspice' / setting['model']}",
        "",
        *cell["netlist_lines"],
        "",
        f"X1 {connections} {master}",
        f".nodeset {nodeset}",
        f"VSUPPLY vdd 0 DC {setting['volts']} AC 1",
        f".temp {setting['celsius']}",
        "",
        ".control",
        "op",
        "let supply = -i(vsupply)",
        'echo "RESULT supply_a $&supply"',
        "let gate = 0",
        *gate_sum,
        'echo "RESULT gate_a $&gate"',
        *node_checks,
        f"ac lin 1 {AC_HERTZ:g} {AC_HERTZ:g}",
        "let capacitance = imag(-i(vsupply)) / (2 * pi * frequency)",
        'echo "RESULT capacitance_f $&capacitance"',
        ".endc",
        ".end",
        "",
    ]))
    return deck


def simulate(deck, volts, levels):
    log = deck.with_suffix(".log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["ngspice", "-b", deck.name],
                                    cwd=deck.parent, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=300)
        except subprocess.TimeoutExpired:
            fail(f"ngspice timed out on {deck}, see {log}")
    results = dict(re.findall(r"^RESULT (\w+) (\S+)", log.read_text(), re.M))
    if status.returncode != 0 or len(results) != 3:
        fail(f"ngspice failed on {deck}, see {log}")

    # Reject an operating point that left the tied state
    nodes = dict(re.findall(r"^NODE (\S+) (\S+)", log.read_text(), re.M))
    target = {"high": volts, "low": 0.0}
    for node, level in levels.items():
        if node not in nodes or \
                abs(float(nodes[node]) - target[level]) > 0.1 * volts:
            fail(f"{deck} settled with {node} away from {level}, see {log}")

    values = {name: float(value) for name, value in results.items()}
    if values["capacitance_f"] <= 0:
        fail(f"{deck} gave no capacitance, see {log}")
    return values


def report(name, value, unit, figures):
    figures[name] = {"value": value, "unit": unit}
    print(f"Decap: {name} {value:.4g} {unit}")


def main():
    repo = Path(__file__).resolve().parent.parent
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    parser = argparse.ArgumentParser(
        description="Estimate decap capacitance, leakage and supply droop "
                    "from a final DEF.")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="final DEF, plain or gzipped")
    parser.add_argument("--work", default=repo / "build" / "decap_estimate",
                        type=Path, help="folder for the SPICE decks")
    parser.add_argument("--json", type=Path,
                        help="also write the figures here")
    parser.add_argument("--clock-mw", type=float, default=5.74,
                        help="clock network power in mW")
    parser.add_argument("--volts", type=float, default=0.7,
                        help="supply for the droop estimate")
    parser.add_argument("--mhz", type=float, default=1000.0,
                        help="core_clk frequency")
    parser.add_argument("--droop-pct", type=float, default=5.0,
                        help="droop budget in percent of the supply")
    parser.add_argument("--netlist", choices=["extracted", "schematic"],
                        default="extracted",
                        help="cell netlist with or without layout parasitics")
    parser.add_argument("--pdk", type=Path, default=pdk_root / "asap7")
    parser.add_argument("--platform", type=Path,
                        default=flow_home / "platforms" / "asap7")
    args = parser.parse_args()

    # Count placed decaps
    print(f"Reading {args.def_file}")
    counts = count_decaps(args.def_file)
    for master, count in sorted(counts.items()):
        print(f"  {master}: {count}")

    # Check the simulator and kit
    if shutil.which("ngspice") is None:
        fail("ngspice is not on PATH")
    models_dir = args.pdk / "models"
    osdi = models_dir / "osdi" / "bsimcmg.osdi"
    if not osdi.is_file():
        fail(f"missing {osdi}")
    corners = [c for c in CORNERS
               if (models_dir / "ngspice" / CORNERS[c]["model"]).is_file()]
    if "tt" not in corners:
        fail(f"missing {models_dir / 'ngspice' / CORNERS['tt']['model']}")
    for corner in CORNERS:
        if corner not in corners:
            print(f"warning: no {corner.upper()} model, corner skipped",
                  file=sys.stderr)

    # Keep the decks out of the checkout
    work = args.work.resolve()
    build = repo / "build"
    inside = work == repo or repo in work.parents
    if inside and not (work == build or build in work.parents):
        fail(f"--work {work} lies inside the repository")
    work.mkdir(parents=True, exist_ok=True)
    (work / ".spiceinit").write_text(f"osdi {osdi}\n")

    # Find netlists and widths
    netlists = candidate_netlists([args.pdk / "netlist",
                                   args.pdk / "asap7sc7p5t_05",
                                   args.platform], args.netlist)
    lefs = sorted((args.platform / "lef").glob("*.lef")) \
        if (args.platform / "lef").is_dir() else []
    text_cache = {}
    cells = {}
    for master in sorted(counts):
        cells[master] = {
            "count": counts[master],
            "width_um": cell_width(master, lefs, text_cache),
            **load_subckt(master, netlists, text_cache),
        }
        print(f"Netlist of {master}: {cells[master]['netlist']} "
              f"({args.netlist})")

    # Simulate every master at every corner
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        for master, cell in cells.items():
            for corner in corners:
                deck = write_deck(work, master, corner, models_dir, cell)
                print(f"Simulating {deck}")
                jobs[master, corner] = pool.submit(
                    simulate, deck, CORNERS[corner]["volts"], cell["levels"])
        results = {key: job.result() for key, job in jobs.items()}

    for (master, corner), result in results.items():
        volts = CORNERS[corner]["volts"]
        cell = cells[master]
        cell.setdefault("capacitance_fF", {})[corner] = \
            result["capacitance_f"] * 1e15
        cell.setdefault("leakage_nW", {})[corner] = \
            result["gate_a"] * volts * 1e9
        cell.setdefault("supply_branch_leakage_nW", {})[corner] = \
            result["supply_a"] * volts * 1e9
    for cell in cells.values():
        del cell["ports"], cell["netlist_lines"], cell["levels"]
        del cell["transistors"]

    print()
    print("Estimates only: capacitance and leakage come from ngspice on the "
          "kit's cell netlists,")
    print("not from the sign-off, whose Liberty has no decap cell.")
    figures = {}

    # Report each master
    for master, cell in sorted(cells.items()):
        report(f"count.{master}", cell["count"], "cells", figures)
        if cell["width_um"] is not None:
            report(f"width.{master}", cell["width_um"], "um", figures)
        for corner in corners:
            report(f"cell_capacitance_{corner}.{master}",
                   cell["capacitance_fF"][corner], "fF", figures)
        for corner in corners:
            report(f"cell_leakage_{corner}.{master}",
                   cell["leakage_nW"][corner], "nW", figures)

    # Report totals
    total_count = sum(cell["count"] for cell in cells.values())
    report("total_count", total_count, "cells", figures)
    if all(cell["width_um"] is not None for cell in cells.values()):
        report("total_width",
               sum(c["count"] * c["width_um"] for c in cells.values()),
               "um", figures)
    for corner in corners:
        report(f"total_capacitance_{corner}",
               sum(c["count"] * c["capacitance_fF"][corner]
                   for c in cells.values()) * 1e-3, "pF", figures)
    for corner in corners:
        report(f"total_leakage_{corner}",
               sum(c["count"] * c["leakage_nW"][corner]
                   for c in cells.values()) * 1e-3, "uW", figures)

    # Estimate droop at each clock edge
    capacitance = figures["total_capacitance_tt"]["value"] * 1e-12
    charge = args.clock_mw * 1e-3 / (args.mhz * 1e6 * args.volts)
    droop = charge / capacitance
    budget = args.droop_pct / 100 * args.volts
    share = max(0.0, 1 - capacitance * budget / charge)
    report("clock_charge", charge * 1e12, "pC", figures)
    report("droop_decap_only", droop * 1e3, "mV", figures)
    report("droop_decap_only_pct", droop / args.volts * 100, "%", figures)
    report("droop_budget", budget * 1e3, "mV", figures)
    report("grid_share", share * 100, "%", figures)

    if args.json:
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps({
            "basis": "estimate from ngspice on the kit's cell netlists, "
                     "not from the sign-off",
            "def": str(args.def_file),
            "ac_hertz": AC_HERTZ,
            "corners": {c: CORNERS[c] for c in corners},
            "inputs": {"clock_mw": args.clock_mw, "volts": args.volts,
                       "mhz": args.mhz, "droop_pct": args.droop_pct},
            "masters": cells,
            "figures": figures,
        }, indent=2) + "\n")
        print(f"Wrote {args.json}")


if __name__ == "__main__":
    main()
