#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"compare_lef: FAIL {message}")
    sys.exit(1)


# READING
# A macro's slot is its class, origin, size and foreign name, and each pin's direction, use and port shapes.
# Obstructions follow the routing inside, so they are counted but not compared.
def read_macro(path, name):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not found:
        fail(f"{path} has no macro {name}")
    body = found.group(1)

    header = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        match = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        header[key] = " ".join(match.group(1).split()) if match else None
    if header["SIZE"] is None:
        fail(f"{path}: macro {name} has no SIZE")

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    fail(f"{path}: pin {pin_name} has a RECT before any LAYER")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                  "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                fail(f"{path}: pin {pin_name}: unread line '{line.strip()}'")
        if not shapes:
            fail(f"{path}: pin {pin_name} has no port shape")
        pins[pin_name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    if not pins:
        fail(f"{path}: macro {name} has no pins")
    blockage = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = len(re.findall(r"^\s*RECT\b", blockage.group(1), re.M)) if blockage else 0
    return header, pins, obstructions


# DIGEST
# A slot's digest covers its header and every pin's direction, use and shapes, in a fixed order, so that a release's
# slot can be kept as one line and compared with an abstract written later.
def digest(header, pins):
    text = json.dumps({"header": header, "pins": pins}, sort_keys=True)
    return hashlib.sha256(text.encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="LEF abstract of one grade")
    parser.add_argument("second", nargs="?", help="LEF abstract of the other grade")
    parser.add_argument("--macro", default="gyor_ipu")
    parser.add_argument("--digest", help="compare the first abstract's slot with this digest of a release's slot")
    args = parser.parse_args()

    first_header, first_pins, first_obstructions = read_macro(args.first, args.macro)
    if args.digest:
        found = digest(first_header, first_pins)
        if found != args.digest:
            fail(f"the slot of {args.first} has digest {found}, not the release's {args.digest}")
        print(f"compare_lef: PASS macro {args.macro}, size {first_header['SIZE']}, {len(first_pins)} pins: slot digest "
              f"{found} as the release's")
        return
    if not args.second:
        fail("give a second abstract or a digest")
    second_header, second_pins, second_obstructions = read_macro(args.second, args.macro)

    # COMPARISON
    faults = []
    for key, value in first_header.items():
        if value != second_header[key]:
            faults.append(f"{key} differs: {value} against {second_header[key]}")
    for name in sorted(set(first_pins) - set(second_pins)):
        faults.append(f"pin {name} only in {args.first}")
    for name in sorted(set(second_pins) - set(first_pins)):
        faults.append(f"pin {name} only in {args.second}")
    for name in sorted(set(first_pins) & set(second_pins)):
        one, other = first_pins[name], second_pins[name]
        for key in ("direction", "use"):
            if one[key] != other[key]:
                faults.append(f"pin {name} {key} differs: {one[key]} against {other[key]}")
        if one["shapes"] != other["shapes"]:
            faults.append(f"pin {name} moved: {one['shapes'][:2]} against {other['shapes'][:2]}")

    supplies = [name for name, pin in first_pins.items() if pin["use"] in ("POWER", "GROUND")]
    supply_shapes = sum(len(first_pins[name]["shapes"]) for name in supplies)
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail(f"{len(faults)} differences between the two slots")
    print(f"compare_lef: PASS macro {args.macro}, size {first_header['SIZE']}, {len(first_pins)} pins with "
          f"{len(supplies)} supply pins ({supply_shapes} shapes) equal in place, layer, direction and use; "
          f"obstructions {first_obstructions} and {second_obstructions} rectangles, not compared")


if __name__ == "__main__":
    main()
