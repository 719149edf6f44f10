"""Finds the routing and cut layers whose wires or vias differ between a start DEF and an ECO's DEF.

Each net's routing is split into its wire segments and vias, each keyed by its layer, and the two DEFs' sets are
compared layer by layer. Special nets (the supply grid) are compared too. The layers that did not change are the
[frozen] layers of the ECO's sign-off configuration, which holds their wires, vias and fill to the start's.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def read_vias(text):
    """The layers of each via that the DEF or the technology defines, by name."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            layers = re.findall(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if layers:
                vias[name] = list(layers[0])
            else:
                vias[name] = sorted(set(re.findall(r"\+ RECT\s+(\S+)", body)))
    return vias


def tech_layers(lef):
    layers = []
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:1] == ["TYPE"] and name and words[1].rstrip(";") in ("ROUTING", "CUT"):
            layers.append(name)
            name = None
    return layers


def tech_vias(lef):
    vias = {}
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["VIA"]:
            name = words[1]
            vias[name] = []
        elif words[:1] == ["LAYER"] and name:
            vias[name].append(words[1].rstrip(";"))
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
    return vias


def shapes(path, tech):
    text = open(path).read()
    vias = dict(tech)
    vias.update(read_vias(text))
    found = collections.defaultdict(set)
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"eco layers: {path} has no {section} section")
        for net in re.split(r"\n\s*-\s+", match.group(1)):
            name = net.split()[0] if net.split() else ""
            for route in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", net)[1:]:
                words = route.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                layer = words[0]
                points = POINT.findall(route)
                last = None
                for index, word in enumerate(words):
                    if word in vias and index > 0 and words[index - 1] == ")":
                        for via_layer in vias[word]:
                            found[via_layer].add((section, name, word, tuple(points[-1]) if points else ()))
                key = (section, name, " ".join(words))
                found[layer].add(key)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--toml", help="writes the [frozen] layers list here")
    args = parser.parse_args()

    tech = tech_vias(args.tech_lef)
    start = shapes(args.start, tech)
    final = shapes(args.final, tech)
    changed = {}
    for layer in sorted(set(start) | set(final)):
        count = len(start.get(layer, set()) ^ final.get(layer, set()))
        if count:
            changed[layer] = count
    for layer, count in changed.items():
        print(f"eco layers: {layer} {count} shapes differ")
    held = [layer for layer in tech_layers(args.tech_lef) if layer not in changed]
    unknown = sorted(set(changed) - set(tech_layers(args.tech_lef)))
    if unknown:
        raise SystemExit(f"eco layers: shapes on layers that the technology lacks: {unknown}")
    print(f"eco layers: changed {' '.join(changed) or 'none'}; held {' '.join(held)}")
    if args.toml:
        with open(args.toml, "w") as out:
            out.write("# Written by scripts/eco_layers.py from the start and final DEFs, and compared with each build.\n")
            out.write(f"# The ECO changes {', '.join(changed)}. Sign-off holds the wires, vias and fill of the rest.\n")
            out.write("[frozen]\nlayers = [" + ", ".join(f'"{layer}"' for layer in held) + "]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
