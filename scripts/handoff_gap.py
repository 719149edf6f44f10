#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys
import textwrap
from pathlib import Path

from handoff_load import table

ROOT = Path(__file__).resolve().parent.parent
TIMER_SCRIPT = ROOT / "scripts" / "handoff_gap.tcl"
TITLE = "Internal setup against sign-off's extraction"
GAP_LIMIT_PS = 10.0
SIDES = ("views", "signoff")
SIDE_NAMES = {"views": "views' SPEF", "signoff": "sign-off's extraction"}
SIDE_PHRASES = {"views": "the views' SPEF", "signoff": "sign-off's extraction"}
STAGE_ROWS = 8
ENDPOINT_ROWS = 10


class GapError(Exception):
    pass


def fail(message):
    raise GapError(message)


# TIMER RUNS
def timer_environment(views, top, spef, endpoints, paths, given=None):
    if not os.environ.get("WC_LIB_FILES"):
        fail("WC_LIB_FILES is not set")
    environment = dict(os.environ, HANDOFF_DIR=str(Path(views).resolve()), DESIGN_NAME=top,
                       GAP_SPEF=str(Path(spef).resolve()), GAP_ENDPOINTS=str(endpoints), GAP_PATHS=str(paths))
    # The hand-off SDC stands alone, as the node top reads it, so the grade's period is not passed on.
    environment.pop("CLK_PERIOD_PS", None)
    environment.pop("GAP_GIVEN", None)
    if given:
        environment["GAP_GIVEN"] = str(Path(given).resolve())
    return environment


def timer_command(threads):
    return ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(TIMER_SCRIPT)]


def run_timers(jobs, threads):
    """Run the timer once for each (log, environment) at the same time, and fail if any run failed."""
    running = []
    for log, environment in jobs:
        out = open(log, "w")
        running.append((log, out, subprocess.Popen(timer_command(threads), cwd=ROOT, env=environment, stdout=out,
                                                   stderr=subprocess.STDOUT)))
    problems = []
    for log, out, process in running:
        try:
            code = process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
        out.close()
        if code != 0:
            reason = [line for line in Path(log).read_text().splitlines() if line.startswith("GAP FAILED:")]
            problems.append(f"{log}: " + (reason[-1] if reason else f"the timer exited {code}"))
    if problems:
        fail("; ".join(problems))


# LOGS
def number(text):
    return None if text == "-" else float(text)


def parse_log(path):
    run = {"endpoints": [], "paths": {}, "given": {}, "setup": {}}
    passed = False
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("GAP "):
            continue
        words = line.split()
        kind = words[1]
        try:
            if kind == "spef" and len(words) == 3:
                run["spef"] = words[2]
            elif kind == "annotation" and len(words) == 6 and words[2] == "unannotated" \
                    and words[4] == "without_loads":
                run["annotation"] = (int(words[3]), int(words[5]))
            elif kind == "setup" and len(words) == 4 and words[2] in ("all", "internal"):
                run["setup"][words[2]] = float(words[3])
            elif kind == "endpoint" and len(words) == 6:
                run["endpoints"].append((int(words[2]), float(words[3]), words[4], words[5]))
            elif kind == "given_endpoint" and len(words) == 4:
                run["given"][words[3]] = float(words[2])
            elif kind == "path" and len(words) == 8:
                if words[2] in run["paths"]:
                    fail(f"{path} line {index}: path {words[2]} is reported twice")
                run["paths"][words[2]] = {"slack": float(words[3]), "arrival": float(words[4]),
                                          "required": float(words[5]), "start": words[6], "end": words[7],
                                          "lines": []}
            elif kind == "point" and len(words) == 14:
                tag, section, side, edge, pin, cell, net, fanout, cap, slew, delay, time = words[2:]
                if side not in ("in", "out") or edge not in ("^", "v"):
                    raise ValueError(line)
                run["paths"][tag]["lines"].append({
                    "section": section, "kind": side, "edge": edge, "pin": pin, "cell": cell, "net": net,
                    "fanout": None if fanout == "-" else int(fanout), "cap": number(cap), "slew": number(slew),
                    "delay": float(delay), "time": float(time)})
            elif kind == "adjust" and len(words) == 7:
                tag, section, delay, time, what = words[2:]
                run["paths"][tag]["lines"].append({"section": section, "kind": "adjust", "edge": "", "pin": what,
                                                   "delay": float(delay), "time": float(time)})
            elif kind == "PASSED:":
                passed = True
            else:
                raise ValueError(line)
        except (ValueError, KeyError):
            fail(f"{path} line {index}: unread line: {line}")
    if not passed:
        fail(f"{path} has no line GAP PASSED")
    for item in ("spef", "annotation"):
        if item not in run:
            fail(f"{path} gives no {item} line")
    for item in ("all", "internal"):
        if item not in run["setup"]:
            fail(f"{path} gives no {item} setup slack")
    if not run["endpoints"]:
        fail(f"{path} lists no internal endpoint")
    if [rank for rank, _, _, _ in run["endpoints"]] != list(range(1, len(run["endpoints"]) + 1)):
        fail(f"{path}: the endpoints are not ranked 1 to {len(run['endpoints'])}")
    if abs(run["endpoints"][0][1] - run["setup"]["internal"]) > 0.0015:
        fail(f"{path}: the worst endpoint and the worst internal slack differ")
    for tag, found in run["paths"].items():
        check_path(f"{path} {tag}", found)
    return run


def check_path(name, path):
    lines = path["lines"]
    if not lines:
        fail(f"{name} has no stages")
    for line in lines:
        if line["section"] not in ("launch", "data", "capture"):
            fail(f"{name}: unknown section {line['section']}")
    # Every printed delay is rounded to 1 fs, so sums may drift by that much a line.
    tolerance = 0.0006 * len(lines) + 0.002
    arrival = sum(line["delay"] for line in lines if line["section"] != "capture")
    required = sum(line["delay"] for line in lines if line["section"] == "capture")
    if abs(arrival - path["arrival"]) > tolerance:
        fail(f"{name}: the stages add up to an arrival of {arrival:.3f} ps, the report gives {path['arrival']}")
    if abs(required - path["required"]) > tolerance:
        fail(f"{name}: the stages add up to a required time of {required:.3f} ps, the report gives "
             f"{path['required']}")
    if abs(path["required"] - path["arrival"] - path["slack"]) > 0.0025:
        fail(f"{name}: required time less arrival is not the slack")
    data = signature(path)
    if not data or data[0][1] != path["start"] or data[-1][1] != path["end"]:
        fail(f"{name}: the data path does not run from its start point to its endpoint")
    for line in lines:
        if line["section"] == "data" and line["kind"] == "out" and line["cap"] is None:
            fail(f"{name}: no load for {line['pin']}")


def signature(path):
    return tuple((line["edge"], line["pin"]) for line in path["lines"] if line["section"] == "data")


# SPEF TOTALS
UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}


def spef_totals(path):
    """Total, grounded and coupling capacitance (pF) and summed segment resistance (kOhm) of each net, by name."""
    names = {}
    nets = {}
    scale = {}
    in_map = False
    figures = None
    section = None
    with open(path) as source:
        for index, line in enumerate(source, 1):
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    words = line.split()
                    if len(words) != 3 or "C" not in scale or "R" not in scale:
                        fail(f"{path} line {index}: unread *D_NET line")
                    figures = nets[words[1]] = [float(words[2]) * scale["C"], 0.0, 0.0, 0.0]
                    section = None
                    in_map = False
                elif word in ("*CAP", "*RES"):
                    section = word
                elif word in ("*END", "*CONN"):
                    section = None
                elif word in ("*C_UNIT", "*R_UNIT"):
                    words = line.split()
                    if len(words) != 3 or words[2].upper() not in UNITS:
                        fail(f"{path} line {index}: unread unit {line.strip()}")
                    scale[word[1]] = float(words[1]) * UNITS[words[2].upper()]
                elif word == "*NAME_MAP":
                    in_map = True
                elif in_map and re.fullmatch(r"\*\d+", word):
                    names[word] = line.split(None, 1)[1].strip()
                elif in_map:
                    in_map = False
            elif section == "*CAP":
                words = line.split()
                if len(words) == 3:
                    figures[1] += float(words[2]) * scale["C"]
                elif len(words) == 4:
                    figures[2] += float(words[3]) * scale["C"]
                else:
                    fail(f"{path} line {index}: unread capacitor")
            elif section == "*RES":
                words = line.split()
                if len(words) != 4:
                    fail(f"{path} line {index}: unread resistor")
                figures[3] += float(words[3]) * scale["R"]
    if not nets:
        fail(f"{path} holds no net")
    return {names.get(key, key).replace("\\", ""): value for key, value in nets.items()}


# COMPARISON
def part_name(line):
    if line["section"] == "launch":
        return "launch clock"
    if line["section"] == "data":
        return "data path cells" if line["kind"] == "out" else "data path wires"
    if line["kind"] != "adjust":
        return "capture clock"
    return line["pin"].replace("_", " ")


def compare(name, first, second):
    """Stage by stage change of one path from the views' SPEF (first) to sign-off's (second)."""
    keys = [[(line["section"], line["kind"], line["pin"], line["edge"]) for line in path["lines"]]
            for path in (first, second)]
    if keys[0] != keys[1]:
        fail(f"{name}: the two runs report the path with different stages")
    parts = {}
    stages = []
    for index, (old, new) in enumerate(zip(first["lines"], second["lines"])):
        change = new["delay"] - old["delay"]
        effect = change if old["section"] == "capture" else -change
        part = parts.setdefault(part_name(old), [0.0, 0.0, 0.0])
        part[0] += old["delay"]
        part[1] += new["delay"]
        part[2] += effect
        if old["section"] == "data":
            stages.append((index, old, new, change))
    slack_change = second["slack"] - first["slack"]
    total = sum(part[2] for part in parts.values())
    if abs(total - slack_change) > 0.0012 * len(first["lines"]) + 0.005:
        fail(f"{name}: the stage changes add up to {total:.3f} ps, the slack changes by {slack_change:.3f} ps")
    return parts, stages, slack_change


def load_of(path, index):
    """Load on the net at a stage: the driven net of a cell, or the net that a wire belongs to."""
    lines = path["lines"]
    if lines[index]["kind"] == "out":
        return lines[index]["cap"]
    for line in reversed(lines[:index]):
        if line["kind"] == "out" and line["net"] == lines[index]["net"]:
            return line["cap"]
    fail(f"no driver of net {lines[index]['net']} ahead of {lines[index]['pin']}")


def input_slew(path, index):
    for line in reversed(path["lines"][:index]):
        if line["kind"] == "in":
            return line["slew"]
    fail(f"no input ahead of {path['lines'][index]['pin']}")


def signed(value):
    return f"{value:+.1f}"


def plain_change(value, more, less):
    return f"{abs(value):.1f} ps {more if value > 0 else less}"


def paragraph(text):
    return textwrap.wrap(text, width=108, break_long_words=False, break_on_hyphens=False)


def explain_path(heading, first, second, name):
    parts, stages, slack_change = compare(name, first, second)
    cells = [stage for stage in stages if stage[1]["kind"] == "out"]
    wires = [stage for stage in stages if stage[1]["kind"] == "in"]
    data_change = sum(stage[3] for stage in stages)
    cell_change = sum(stage[3] for stage in cells)
    wire_change = sum(stage[3] for stage in wires)
    clock_effect = sum(effect for part, (_, _, effect) in parts.items() if not part.startswith("data path"))
    lines = paragraph(
        f"{heading} It runs from {first['start']} to {first['end']} with {len(cells)} cell stages. Its slack is "
        f"{signed(first['slack'])} ps on the views' SPEF and {signed(second['slack'])} ps on sign-off's "
        f"extraction, {plain_change(slack_change, 'more', 'less')}. The data path takes "
        f"{plain_change(data_change, 'longer', 'less')} on sign-off's extraction, of which {signed(cell_change)} ps "
        f"is cell delay and {signed(wire_change)} ps is wire delay, and the clock paths and margins change the "
        f"slack by {signed(clock_effect)} ps:")
    rows = [(part, f"{old:.1f}", f"{new:.1f}", signed(effect)) for part, (old, new, effect) in parts.items()
            if abs(new - old) > 0.0005 or part in ("launch clock", "data path cells", "data path wires",
                                                     "capture clock")]
    rows.append(("slack", signed(first["slack"]), signed(second["slack"]), signed(slack_change)))
    lines += [""] + table(("Part", "Views' SPEF", "Sign-off", "Slack change"), rows)

    # Clock stages
    sentences = []
    for section in ("launch", "capture"):
        clock = [(old, new, new["delay"] - old["delay"]) for old, new in zip(first["lines"], second["lines"])
                 if old["section"] == section and old["kind"] != "adjust"]
        if not clock:
            continue
        old, new, change = max(clock, key=lambda stage: abs(stage[2]))
        where = f"the wire of {old['net']} into {old['pin']}" if old["kind"] == "in" else \
            f"the cell {old['cell']} at {old['pin']}"
        sentences.append(
            f"The {section} clock arrives {plain_change(sum(stage[2] for stage in clock), 'later', 'earlier')} on "
            f"sign-off's extraction, and its largest change is at {where} ({old['delay']:.1f} ps against "
            f"{new['delay']:.1f} ps).")
    if sentences:
        lines += [""] + paragraph(" ".join(sentences))

    old_loads = sum(stage[1]["cap"] for stage in cells)
    new_loads = sum(stage[2]["cap"] for stage in cells)
    if old_loads <= 0:
        fail(f"{name}: the cells of the path drive no load")
    ranked = sorted(stages, key=lambda stage: -abs(stage[3]))[:STAGE_ROWS]
    lines += [""] + paragraph(
        f"The cells of the data path drive {old_loads:.1f} fF in all on the views' SPEF and {new_loads:.1f} fF on "
        f"sign-off's extraction ({100 * (new_loads / old_loads - 1):+.1f}%). The {len(ranked)} data path stages "
        f"that change most account for {signed(sum(stage[3] for stage in ranked))} ps of the "
        f"{signed(data_change)} ps. Delays are in ps and loads in fF:")
    rows = []
    for index, old, new, change in ranked:
        rows.append((old["pin"], old["cell"], "cell" if old["kind"] == "out" else "wire", old["net"],
                     f"{load_of(first, index):.2f}", f"{load_of(second, index):.2f}", f"{old['delay']:.1f}",
                     f"{new['delay']:.1f}", signed(change)))
    lines += [""] + table(("Pin", "Cell", "Stage", "Net", "Load views", "Load sign-off", "Views", "Sign-off",
                           "Change"), rows)
    index, old, new, change = ranked[0]
    if old["kind"] == "out":
        text = (f"The largest change is the delay of {old['cell']} at {old['pin']}, {old['delay']:.1f} ps against "
                f"{new['delay']:.1f} ps, with its load on {old['net']} at {load_of(first, index):.2f} fF against "
                f"{load_of(second, index):.2f} fF and its input slew at {input_slew(first, index):.1f} ps against "
                f"{input_slew(second, index):.1f} ps.")
    else:
        text = (f"The largest change is the wire delay of {old['net']} into {old['pin']}, {old['delay']:.1f} ps "
                f"against {new['delay']:.1f} ps, with the net's load at {load_of(first, index):.2f} fF against "
                f"{load_of(second, index):.2f} fF.")
    return lines + [""] + paragraph(text)


# SECTION
def readme_setup(readme):
    match = re.search(r"^func\s+WC\s+([+-]?\d+\.\d)\s", readme.read_text(), re.M)
    if not match:
        fail(f"{readme} has no setup slack of mode func at WC")
    return float(match.group(1))


def write_section(readme, section):
    lines = readme.read_text().rstrip("\n").splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index] == TITLE and re.fullmatch(r"-+", lines[index + 1]):
            start = index
    if start is None:
        lines += [""] + section
    else:
        end = len(lines)
        for index in range(start + 2, len(lines) - 1):
            if lines[index].strip() and re.fullmatch(r"-+", lines[index + 1]) \
                    and len(lines[index + 1]) == len(lines[index]):
                end = index
                break
        lines = lines[:start] + section + ([""] + lines[end:] if end < len(lines) else [])
    readme.write_text("\n".join(lines) + "\n")


def compose(signoff_spef, top, runs, totals):
    own = {side: runs[side]["own"] for side in SIDES}
    given = {side: runs[side]["given"] for side in SIDES}
    worst = {side: own[side]["setup"]["internal"] for side in SIDES}
    gap = worst["signoff"] - worst["views"]
    section = [TITLE, "-" * len(TITLE), ""]
    section += paragraph(
        f"The netlist was timed again at WC in mode func, loaded as above with the WC corner alone, once with the "
        f"views' own {top}_WC.spef and once with the extraction of this level's sign-off run. Only internal paths "
        "count here, from a register or memory to a register or memory, so paths from an input or to an output are "
        "left out. Both files annotate every driver that has loads. With the views' SPEF the worst slack over all "
        f"paths is {signed(own['views']['setup']['all'])} ps, as in the table above.")
    rows = [(SIDE_NAMES[side], Path(own[side]["spef"]).name if side == "views" else signoff_spef,
             signed(worst[side]), own[side]["endpoints"][0][2]) for side in SIDES]
    section += [""] + table(("Parasitics", "File", "Worst internal setup", "Endpoint"), rows)
    if abs(gap) > GAP_LIMIT_PS:
        verdict = f"The gap is above {GAP_LIMIT_PS:.0f} ps, so the worst path is broken down below."
    else:
        verdict = f"The gap is within {GAP_LIMIT_PS:.0f} ps, so no path is broken down."
    section += [""] + paragraph(
        f"Slack is in ps. Sign-off's extraction gives {abs(gap):.1f} ps {'more' if gap >= 0 else 'less'} slack at "
        f"the worst internal endpoint than the views' SPEF. {verdict}")

    # Whole files
    common = sorted(set(totals["views"]) & set(totals["signoff"]))
    if not common:
        fail("the two SPEF files have no net in common")
    sums = {side: [sum(totals[side][net][item] for net in common) for item in range(4)] for side in SIDES}
    ratios = [totals["signoff"][net][0] / totals["views"][net][0] for net in common
              if totals["views"][net][0] > 1e-4 and totals["signoff"][net][0] > 1e-4]
    if not ratios or min(sums["views"]) <= 0:
        fail("the views' SPEF holds no capacitance or resistance on the nets of both files")
    section += [""] + paragraph(
        f"Over the {len(common)} nets that both files hold, sign-off's extraction has "
        f"{100 * (sums['signoff'][0] / sums['views'][0] - 1):+.1f}% capacitance and "
        f"{100 * (sums['signoff'][3] / sums['views'][3] - 1):+.1f}% summed segment resistance against the views' "
        f"SPEF, and the median net above 0.1 fF has {100 * (statistics.median(ratios) - 1):+.1f}% capacitance. Of "
        f"the capacitance, {100 * sums['views'][2] / sums['views'][0]:.0f}% is coupling on the views' SPEF and "
        f"{100 * sums['signoff'][2] / sums['signoff'][0]:.0f}% on sign-off's extraction. The timer grounds the "
        "coupling, so the total is what loads the drivers:")
    section += [""] + table(("Parasitics", "Nets in file", "Total (pF)", "Grounded (pF)", "Coupling (pF)",
                             "Resistance (kOhm)"),
                            [(SIDE_NAMES[side], len(totals[side]), *(f"{value:.2f}" for value in sums[side][:3]),
                              f"{sums[side][3]:.1f}") for side in SIDES])

    # Endpoints
    slacks = {}
    for side in SIDES:
        found = {end: slack for _, slack, end, _ in own[side]["endpoints"]}
        found.update(given[side]["given"])
        slacks[side] = found
    ends = {end for side in SIDES for _, _, end, _ in own[side]["endpoints"]}
    missing = [end for end in ends if end not in slacks["views"] or end not in slacks["signoff"]]
    if missing:
        fail(f"no slack on both sides for {missing[0]}")
    changes = [slacks["signoff"][end] - slacks["views"][end] for end in ends]
    ordered = sorted(ends, key=lambda end: (min(slacks["views"][end], slacks["signoff"][end]), end))
    section += [""] + paragraph(
        f"The {len(ends)} endpoints that are among the {len(own['views']['endpoints'])} worst on either side change "
        f"by {signed(min(changes))} to {signed(max(changes))} ps from the views' SPEF to sign-off's extraction, "
        f"{signed(statistics.median(changes))} ps in the median. The {min(ENDPOINT_ROWS, len(ends))} worst of them:")
    section += [""] + table(("Endpoint", "Views' SPEF", "Sign-off", "Change"),
                            [(end, signed(slacks["views"][end]), signed(slacks["signoff"][end]),
                              signed(slacks["signoff"][end] - slacks["views"][end]))
                             for end in ordered[:ENDPOINT_ROWS]])

    # Paths
    # A path that is among the worst on both sides is shown once, with both of its ranks.
    pairs = {}
    for side in SIDES:
        other = SIDES[1 - SIDES.index(side)]
        for index in range(1, len(own[side]["paths"]) + 1):
            path = own[side]["paths"].get(f"own{index}")
            twin = given[other]["paths"].get(f"{side}{index}")
            if path is None or twin is None:
                fail(f"path {index} of the run on {SIDE_PHRASES[side]} has no report on the other side")
            first, second = (path, twin) if side == "views" else (twin, path)
            pair = pairs.setdefault(signature(path), {"first": first, "second": second, "ranks": []})
            pair["ranks"].append((side, index))
    rows = []
    for number, pair in enumerate(pairs.values(), 1):
        parts, stages, slack_change = compare(f"path {number}", pair["first"], pair["second"])
        clocks = sum(effect for part, (_, _, effect) in parts.items() if not part.startswith("data path"))
        ranks = ", ".join(f"{SIDE_NAMES[side]} {index}" for side, index in pair["ranks"])
        rows.append((f"{pair['first']['start']} to {pair['first']['end']}", ranks, signed(pair["first"]["slack"]),
                     signed(pair["second"]["slack"]), signed(slack_change), signed(parts["data path cells"][2]),
                     signed(parts["data path wires"][2]), signed(clocks)))
    section += [""] + paragraph(
        "The worst paths of both runs were each timed on both sides. The change of slack is split into the cell and "
        "wire delays of the data path and the clock paths with their margins:")
    section += [""] + table(("Path", "Worst on", "Views' SPEF", "Sign-off", "Change", "Cells", "Wires", "Clocks"),
                            rows)
    if len({row[0] for row in rows}) < len(rows):
        section += [""] + paragraph(
            "Rows with the same ends are different paths between them, through other cells, and each of them was "
            "timed on both sides.")

    if abs(gap) > GAP_LIMIT_PS:
        worst_pairs = {}
        for side in SIDES:
            worst_pairs.setdefault(signature(own[side]["paths"]["own1"]), []).append(side)
        for key, sides in worst_pairs.items():
            heading = "The worst internal path is the same on both sides." if len(sides) == 2 else \
                f"This is the worst internal path on {SIDE_PHRASES[sides[0]]}."
            section += [""] + explain_path(heading, pairs[key]["first"], pairs[key]["second"],
                                           f"worst path on {SIDE_PHRASES[sides[0]]}")
    section += [""] + paragraph(
        "This section is written by scripts/handoff_gap.py from the logs of scripts/handoff_gap.tcl, which the "
        "level's records keep with the stages of every path above on both sides.")
    return section, gap


def report(args):
    views = Path(args.views)
    readme = views / "README.txt"
    spefs = {"views": views / f"{args.top}_WC.spef", "signoff": Path(args.signoff_spef)}
    for path in [readme, views / f"{args.top}.v", views / f"{args.top}_func.sdc"] + list(spefs.values()):
        if not path.is_file():
            fail(f"cannot read {path}")
    records = Path(args.records)
    work = records / "handoff_gap"
    work.mkdir(parents=True, exist_ok=True)

    # OWN PATHS
    jobs = [(work / f"{side}_own.log",
             timer_environment(views, args.top, spefs[side], args.endpoints, args.paths)) for side in SIDES]
    run_timers(jobs, args.threads)
    own = {side: parse_log(work / f"{side}_own.log") for side in SIDES}
    noted = readme_setup(readme)
    if abs(own["views"]["setup"]["all"] - noted) > 0.051:
        fail(f"the views' SPEF gives {own['views']['setup']['all']} ps over all paths here, the notes "
             f"{noted:+.1f} ps")

    # OTHER SIDE'S PATHS
    # Each run times again the worst paths and endpoints of the other, so that both sides have the same paths.
    jobs = []
    for side in SIDES:
        other = SIDES[1 - SIDES.index(side)]
        given = work / f"{side}_given.txt"
        lines = []
        for tag, path in own[other]["paths"].items():
            pins = " ".join(f"{edge} {pin}" for edge, pin in signature(path))
            lines.append(f"path {other}{tag[3:]} {pins}")
        known = {end for _, _, end, _ in own[side]["endpoints"]}
        lines += [f"endpoint {end}" for _, _, end, _ in own[other]["endpoints"] if end not in known]
        given.write_text("\n".join(lines) + "\n")
        jobs.append((work / f"{side}_given.log",
                     timer_environment(views, args.top, spefs[side], args.endpoints, args.paths, given)))
    run_timers(jobs, args.threads)
    runs = {}
    for side in SIDES:
        again = parse_log(work / f"{side}_given.log")
        if again["setup"]["internal"] != own[side]["setup"]["internal"]:
            fail(f"two runs on {SIDE_PHRASES[side]} give different slack")
        runs[side] = {"own": own[side], "given": again}

    totals = {side: spef_totals(spefs[side]) for side in SIDES}
    section, gap = compose(args.signoff_spef, args.top, runs, totals)
    write_section(readme, section)
    (records / "handoff_gap.txt").write_text("\n".join(section) + "\n")
    print(f"handoff_gap: worst internal setup {signed(runs['views']['own']['setup']['internal'])} ps on the "
          f"views' SPEF, {signed(runs['signoff']['own']['setup']['internal'])} ps on sign-off's extraction, "
          f"gap {signed(gap)} ps")
    print(f"handoff_gap: section written to {readme} and {records / 'handoff_gap.txt'}")


def time_one(args):
    environment = timer_environment(Path(args.views), args.top, args.spef, args.endpoints, args.paths)
    result = subprocess.run(timer_command(args.threads), cwd=ROOT, env=environment)
    if result.returncode != 0:
        fail(f"the timer failed on {args.spef}")


# A SPEF without the *D_NET section of its first net that has a driver and a load
def drop_net(args):
    names = {}
    in_map = False
    dropped = None
    block = []
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if block:
                block.append(line)
                if line.startswith("*END"):
                    connections = [words.split() for words in block if words.startswith(("*I ", "*P "))]
                    drivers = [words for words in connections
                               if (words[0] == "*I" and words[2] == "O") or (words[0] == "*P" and words[2] == "I")]
                    if dropped is None and drivers and len(connections) > len(drivers):
                        dropped = block[0].split()[1]
                    else:
                        target.writelines(block)
                    block = []
                continue
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ \S+$", line):
                key, name = line.split()
                names[key] = name
            elif line.startswith("*"):
                in_map = False
            target.write(line)
    if block:
        fail(f"{args.spef} ends inside a *D_NET section")
    if dropped is None:
        fail(f"{args.spef} has no net with a driver and a load")
    print(f"handoff_gap: wrote {args.out} without net {names.get(dropped, dropped)}")


def main():
    parser = argparse.ArgumentParser(description="Compare internal setup on the hand-off SPEF and sign-off's.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("report", "time"):
        command = commands.add_parser(name)
        command.add_argument("--views", required=True)
        command.add_argument("--top", default=os.environ.get("DESIGN_NAME", "gyor_ipu"))
        command.add_argument("--endpoints", type=int, default=20)
        command.add_argument("--paths", type=int, default=3)
        command.add_argument("--threads", type=int, default=2)
    commands.choices["report"].add_argument("--signoff-spef", required=True)
    commands.choices["report"].add_argument("--records", required=True)
    commands.choices["time"].add_argument("--spef", required=True)
    case = commands.add_parser("drop-net")
    case.add_argument("spef")
    case.add_argument("out")
    args = parser.parse_args()
    try:
        {"report": report, "time": time_one, "drop-net": drop_net}[args.command](args)
    except (GapError, OSError) as error:
        print(f"handoff_gap: FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
