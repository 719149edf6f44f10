#!/usr/bin/env python3
"""Places the spare groups over the control registers and then over the rest of the registers."""

import argparse
import sys

import numpy


def read_registers(path):
    registers = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[4] not in ("control", "other"):
                sys.exit(f"spare_plan: unparsed line in {path}: {line.strip()}")
            registers.append((words[0], float(words[1]), float(words[2]), words[3], words[4] == "control"))
    if not any(register[4] for register in registers):
        sys.exit(f"spare_plan: {path} lists no control registers")
    return registers


def distances(points, places):
    return (numpy.abs(points[:, None, 0] - places[None, :, 0])
            + numpy.abs(points[:, None, 1] - places[None, :, 1]))


# COVER
# Greedy cover: each new group goes to the candidate place that brings the most uncovered registers within the
# radius, until none is left uncovered.
# A register that no candidate place reaches, between memories, counts as reached from its nearest candidate.
def cover(points, candidates, radius, covered):
    distance = distances(points, candidates)
    reach = distance <= radius
    cut_off = ~reach.any(axis=1)
    reach[numpy.nonzero(cut_off)[0], distance[cut_off].argmin(axis=1)] = True
    uncovered = ~covered
    chosen = []
    while uncovered.any():
        gain = reach[uncovered].sum(axis=0)
        best = int(gain.argmax())
        chosen.append(best)
        uncovered &= ~reach[:, best]
    return chosen, reach, int(cut_off.sum())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers", help="registers: name, x and y in um, clock, control or other")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--radius", type=float, required=True, help="planned reach of a group at control registers, um")
    parser.add_argument("--background", type=float, required=True, help="planned reach of a group at other registers, um")
    parser.add_argument("--blocked", help="rectangles in um, one a line, where no group may start")
    parser.add_argument("--step", type=float, default=2.0, help="pitch of the candidate places, um")
    parser.add_argument("--out", required=True, help="groups: name, x and y in um, kind, clock of each flop")
    args = parser.parse_args()

    registers = read_registers(args.registers)
    x0, y0, x1, y1 = args.core
    margin = 2.0
    xs = numpy.arange(x0 + margin, x1 - margin, args.step)
    ys = numpy.arange(y0 + margin, y1 - margin, args.step)
    candidates = numpy.array([(x, y) for x in xs for y in ys])
    if args.blocked:
        for line in open(args.blocked):
            if not line.strip():
                continue
            try:
                bx0, by0, bx1, by1 = map(float, line.split())
            except ValueError:
                sys.exit(f"spare_plan: unparsed line in {args.blocked}: {line.strip()}")
            inside = ((candidates[:, 0] > bx0) & (candidates[:, 0] < bx1)
                      & (candidates[:, 1] > by0) & (candidates[:, 1] < by1))
            candidates = candidates[~inside]

    # CONTROL GROUPS
    # A group that serves any register of the fabric clock gets one flop on it and one on the compute clock.
    control = [register for register in registers if register[4]]
    points = numpy.array([(x, y) for _, x, y, _, _ in control])
    chosen, reach, cut_off = cover(points, candidates, args.radius, numpy.zeros(len(points), dtype=bool))
    groups = []
    for index in chosen:
        served = {control[row][3] for row in numpy.nonzero(reach[:, index])[0]}
        clocks = "hclk clk" if "hclk" in served else "clk clk"
        groups.append(("control", candidates[index][0], candidates[index][1], clocks))

    # BACKGROUND GROUPS
    # The other registers, the array's above all, are covered at the coarser reach, counting the control groups.
    others = [register for register in registers if not register[4]]
    if others:
        points = numpy.array([(x, y) for _, x, y, _, _ in others])
        placed = numpy.array([(x, y) for _, x, y, _ in groups])
        covered = (distances(points, placed) <= args.background).any(axis=1)
        chosen, reach, _ = cover(points, candidates, args.background, covered)
        for index in chosen:
            groups.append(("background", candidates[index][0], candidates[index][1], "clk clk"))

    with open(args.out, "w") as out:
        for number, (kind, x, y, clocks) in enumerate(groups):
            out.write(f"spare_{number:03d} {x:.3f} {y:.3f} {kind} {clocks}\n")
    count = sum(1 for group in groups if group[0] == "control")
    print(f"spare_plan: {len(control)} control registers ({cut_off} beyond reach of any place), "
          f"{count} control groups within {args.radius} um, "
          f"{len(others)} other registers, {len(groups) - count} background groups within {args.background} um, "
          f"{len(groups)} groups in all")


if __name__ == "__main__":
    main()
