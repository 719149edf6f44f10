#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_HEAD = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", re.M)


class CaseError(Exception):
    pass


def read_binding(path):
    try:
        with open(path, newline="") as source:
            return list(csv.DictReader(source))
    except OSError as error:
        raise CaseError(f"cannot read {path}: {error}")


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# TAKEN SPARES
# The rows of patch cells bound to spares, and the first cut scan link with the flop that now sits in it.
def taken_spares(rows):
    return [row["spare"] for row in rows if not row["patch_cell"].startswith(("move ", "scan "))
            and (row["spare"] or "").startswith("spare_")]


def scan_link(rows):
    for row in rows:
        if row["patch_cell"].startswith("scan "):
            patch = row["patch_cell"][5:].strip()
            net, arrow, far = (row["spare"] or "").partition(" -> ")
            flop = next((other["spare"] for other in rows if other["patch_cell"] == patch), None)
            if not arrow or not net.strip() or not far.strip() or flop is None:
                raise CaseError(f"cannot read the scan row '{','.join(row.values())}'")
            return flop, net.strip(), far.strip()
    raise CaseError("the binding cuts no scan link")


def drop_spare(arguments):
    rows = read_binding(arguments.binding)
    spare = arguments.spare or (taken_spares(rows) or [None])[0]
    kept = [row for row in rows if row["spare"] != spare]
    if spare is None or len(kept) == len(rows):
        raise CaseError(f"the binding has no row for {spare}")
    with open(arguments.out, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(kept)
    print(f"eco_cases: {arguments.out} is the binding without the row of {spare}")


# UNLINKED FLOP
# The far end's SI goes back on the link net, and the flop's SI and SE back on its group's tie-low net. Only the
# connection lists change, so the wires of the copy no longer match its nets.
def unlink_flop(arguments):
    flop, link, far = scan_link(read_binding(arguments.binding))
    far = def_name(far)
    try:
        text = Path(arguments.layout).read_text()
    except OSError as error:
        raise CaseError(f"cannot read {arguments.layout}: {error}")
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise CaseError(f"{arguments.layout} has no NETS section")

    heads = {}
    net_of = {}
    for match in NET_HEAD.finditer(text, start.end(), end.start()):
        heads[match.group(1)] = match
        for owner, pin in CONNECTION.findall(match.group(2)):
            net_of[(owner, pin)] = match.group(1)
    group = flop.split("_")[1]
    tie = net_of.get((f"spare_{group}_tie", "L"))
    quiet = net_of.get((flop, "QN"))
    enable = net_of.get((flop, "SE"))
    if net_of.get((flop, "SI")) != link or quiet is None or net_of.get((far, "SI")) != quiet:
        raise CaseError(f"{arguments.layout} does not hold the link {link} -> {flop} -> {far} that the binding gives")
    if tie is None or enable is None or enable == tie:
        raise CaseError(f"{flop}: no tie-low net of spare_{group} or no scan enable to take back")

    moves = [((far, "SI"), quiet, link), ((flop, "SI"), link, tie), ((flop, "SE"), enable, tie)]
    connections = {net: CONNECTION.findall(heads[net].group(2)) for net in {quiet, link, tie, enable}}
    for connection, source, target in moves:
        connections[source].remove(connection)
        connections[target].append(connection)
    pieces = []
    position = 0
    for net in sorted(connections, key=lambda name: heads[name].start(2)):
        match = heads[net]
        pieces += [text[position:match.start(2)], "".join(f" ( {owner} {pin} )" for owner, pin in connections[net])]
        position = match.end(2)
    pieces.append(text[position:])
    Path(arguments.out).write_text("".join(pieces))
    print(f"eco_cases: {arguments.out} has {flop} off its chain: {far}/SI on {link}, {flop}/SI and SE on {tie}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drop = commands.add_parser("drop-spare", help="write the binding without one taken spare's row")
    drop.add_argument("binding")
    drop.add_argument("out")
    drop.add_argument("--spare", help="spare whose row is dropped (default: the first taken)")
    unlink = commands.add_parser("unlink-flop", help="write the DEF with the taken spare flop off its scan chain")
    unlink.add_argument("binding")
    unlink.add_argument("layout")
    unlink.add_argument("out")
    arguments = parser.parse_args()
    try:
        {"drop-spare": drop_spare, "unlink-flop": unlink_flop}[arguments.command](arguments)
    except CaseError as error:
        # Exit 2, so a check that must fail on the case never takes a case that was not written for a failure.
        print(f"eco_cases: cannot write the case: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
