#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
USED = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ModelError(Exception):
    pass


def kit_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"

    # dff.v and empty.v redefine cells of the kit files for Verilator, so only the kit's own files are read
    files = sorted(folder.glob("asap7sc7p5t_*.v"))
    if not files:
        raise ModelError(f"no cell models in {folder}")
    return files


def kit_modules(files):
    modules = {}
    for path in files:
        for name, ports, body in MODULE.findall(path.read_text()):
            order = [port.strip() for port in ports.split(",")]
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            modules[name] = (order, directions)
    return modules


def used_cells(netlists):
    cells = set()
    for path in netlists:
        cells.update(USED.findall(Path(path).read_text()))
    return cells


def write_models(netlists, output):
    files = kit_files()
    modules = kit_modules(files)
    lines = []
    for cell in sorted(used_cells(netlists)):
        if cell in modules:
            continue

        # LVT and SLVT cells work as their RVT twin does
        twin = re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", cell)
        if twin in modules:
            order, directions = modules[twin]
            missing = [port for port in order if port not in directions]
            if missing:
                raise ModelError(f"{twin} has ports without direction: {missing}")
            lines.append(f"module {cell} ({', '.join(order)});")
            lines.extend(f"  {directions[port]} {port};" for port in order)
            connections = ", ".join(f".{port}({port})" for port in order)
            lines.append(f"  {twin} rvt ({connections});")
            lines.append("endmodule")
            lines.append("")
        elif PHYSICAL.match(cell):
            lines.append(f"module {cell};")
            lines.append("endmodule")
            lines.append("")
        else:
            raise ModelError(f"no model for {cell}")

    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("`timescale 1ns/10ps\n\n" + "\n".join(lines))
    return [str(path) for path in files] + [str(output)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="Verilog file for the added models")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        for path in write_models(args.netlists, args.output):
            print(path)
    except (OSError, ModelError) as error:
        print(f"cell_models: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
