#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import cell_models  # noqa: E402

BENCH = ROOT / "scripts/scan_shift/scan_shift_tb.sv"
MACRO_MODELS = ["rtl/models/fakeram_256x64.sv", "rtl/models/fakeregfile_128x64.sv"]
MEMORY_CLOCK_PINS = {"fakeram_256x64": ["clk"], "fakeregfile_128x64": ["wclk", "rclk"]}
MEMORY_PIN_COUNT = 8
CHAINS = 8
PATTERN_BITS = 200
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)


class ChainError(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise ChainError(f"{path} is not a flat netlist of one module")
    loads = defaultdict(list)
    outputs = {}
    for master, name, connections in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
        for pin, net in pins.items():
            loads[net].append((master, name, pin))
        outputs[name] = pins
    for target, source in ASSIGN.findall(text):
        loads[net_name(source)].append(("assign", net_name(target), "A"))
    if not outputs:
        raise ChainError(f"no instances in {path}")
    return loads, outputs


def next_stops(loads, outputs, net):
    """Scan inputs and scan outputs reached from a net through buffers, inverters and assigns, with the inversion."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            stops.append((net, None, inverted))
            continue
        for master, name, pin in loads.get(net, []):
            if master == "assign":
                pending.append((name, inverted))
            elif SCAN_FLOP.match(master) and pin == "SI":
                stops.append((name, outputs[name].get("QN"), inverted))
            elif BUFFER.match(master) and pin == "A" and outputs[name].get("Y"):
                pending.append((outputs[name]["Y"], inverted))
            elif INVERTER.match(master) and pin == "A" and outputs[name].get("Y"):
                pending.append((outputs[name]["Y"], 1 - inverted))
    return stops


def trace(loads, outputs, chain):
    net = f"scan_in[{chain}]"
    flops = set()
    inverts = 0
    while True:
        stops = next_stops(loads, outputs, net)
        if len(stops) != 1:
            raise ChainError(f"chain {chain} breaks or forks at net {net} after {len(flops)} flops "
                             f"({len(stops)} ways on)")
        stop, output, inverted = stops[0]
        inverts += inverted
        if output is None:
            if stop != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends on {stop}")
            return len(flops), inverts % 2
        if stop in flops:
            raise ChainError(f"chain {chain} loops at {stop}")
        flops.add(stop)
        inverts += 1

        # QN of the kit's scan flops is the inverse of the bit shifted in
        net = output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/3_1_global_place.v", help="stitched netlist")
    parser.add_argument("--work", default=str(ROOT / os.environ.get("CHECKS_DIR", "build/checks") / "scan_shift"))
    parser.add_argument("--timeout", type=int, default=1500, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()

    # CHAINS
    try:
        if not netlist.is_file():
            raise ChainError(f"no netlist {netlist}")
        loads, outputs = read_netlist(netlist)
        chains = [trace(loads, outputs, chain) for chain in range(CHAINS)]
    except (OSError, ChainError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    if any(length == 0 for length, _ in chains):
        print(f"scan_shift: FAIL a chain holds no flop: lengths {[length for length, _ in chains]}")
        return 1
    cases = "\n".join(f"      {chain}: return {length};" for chain, (length, _) in enumerate(chains))
    inversions = "\n".join(f"      {chain}: return 1'b{inverts};" for chain, (_, inverts) in enumerate(chains))
    (work / "chains.svh").write_text(
        f"localparam int PATTERN_BITS = {PATTERN_BITS};\n\n"
        f"function automatic int chain_length(input int chain);\n    case (chain)\n{cases}\n"
        f"      default: return 0;\n    endcase\nendfunction\n\n"
        f"function automatic bit chain_inverts(input int chain);\n    case (chain)\n{inversions}\n"
        f"      default: return 1'b0;\n    endcase\nendfunction\n")

    # MEMORY CLOCKS
    # scan_en opens every clock gate, the memories' too, so each memory clock pin must see every clk edge.
    memory_pins = []
    for macro, name in re.findall(r"^\s*(fakeram_256x64|fakeregfile_128x64)\s+(\\\S+|\w+)\s*\(", netlist.read_text(),
                                  re.M):
        for pin in MEMORY_CLOCK_PINS[macro]:
            memory_pins.append((name, pin))
    if len(memory_pins) != MEMORY_PIN_COUNT:
        print(f"scan_shift: FAIL {len(memory_pins)} memory clock pins found in the netlist, not {MEMORY_PIN_COUNT}")
        return 1
    counters = "\n".join(f"  always @(posedge dut.{name} .{pin}) memory_edges[{index}]++;"
                         for index, (name, pin) in enumerate(memory_pins))
    labels = "\n".join(f'      {index}: return "{name.lstrip(chr(92))}/{pin}";'
                       for index, (name, pin) in enumerate(memory_pins))
    (work / "memories.svh").write_text(
        f"localparam int MEMORY_PINS = {len(memory_pins)};\n\nint memory_edges [MEMORY_PINS];\n\n{counters}\n\n"
        f"function automatic string memory_pin(input int index);\n    case (index)\n{labels}\n"
        f"      default: return \"\";\n    endcase\nendfunction\n")

    # BUILD AND RUN
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            print(f"scan_shift: FAIL {tool} is not installed")
            return 1
    try:
        files = cell_models.write_models([netlist], work / "cells.v")
    except (OSError, cell_models.ModelError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    files += [str(ROOT / model) for model in MACRO_MODELS] + [str(netlist), str(BENCH)]
    log_path = work / "sim.log"
    try:
        with open(log_path, "w") as log:
            build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(work), "-o",
                                    str(work / "scan_shift.vvp")] + files,
                                   stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            if build.returncode:
                print(f"scan_shift: FAIL the build stopped with code {build.returncode}, see {log_path}")
                return 1
            run = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], stdout=log, stderr=subprocess.STDOUT,
                                 timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"scan_shift: FAIL no end after {args.timeout} s, see {log_path}")
        return 1

    # VERDICT
    log = log_path.read_text(errors="replace")
    results = {int(chain): (int(length), int(compared), int(mismatches)) for chain, length, compared, mismatches in
               re.findall(r"^SCANSHIFT chain (\d+) length (\d+) compared (\d+) mismatches (\d+)", log, re.M)}
    if run.returncode or "SCANSHIFT end" not in log or sorted(results) != list(range(CHAINS)):
        print(f"scan_shift: FAIL the simulation ended with code {run.returncode} and {len(results)} chain results, "
              f"see {log_path}")
        return 1
    bad = [chain for chain, (_, compared, mismatches) in results.items() if mismatches or compared != PATTERN_BITS]
    figures = ", ".join(f"{chain}: {length} flops {'inverting' if chains[chain][1] else 'true'} "
                        f"{mismatches} wrong" for chain, (length, _, mismatches) in sorted(results.items()))
    clocked = {name: (int(edges), int(clk_edges)) for name, edges, clk_edges in
               re.findall(r"^SCANSHIFT memory (\S+) edges (\d+) of (\d+)$", log, re.M)}
    stopped = [name for name, (edges, clk_edges) in clocked.items() if edges != clk_edges or clk_edges == 0]
    if len(clocked) != MEMORY_PIN_COUNT or stopped:
        print(f"scan_shift: FAIL {len(clocked)} memory clock pins reported, and these missed clk edges in shift: "
              f"{', '.join(stopped) or 'none'}, see {log_path}")
        return 1
    print(f"scan_shift: {'FAIL' if bad else 'PASS'} {PATTERN_BITS} bits through each of {CHAINS} chains "
          f"({figures}), and all {len(clocked)} memory clock pins clocked on every clk edge, on {netlist.name}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
