#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW = os.environ.get("LAYOUT_DIR", "build/flow")
FINAL = f"{FLOW}/final"
HANDOFF = os.environ.get("HANDOFF_DIR", "build/handoff")
REPORTS = os.environ.get("OWN_CHECKS_DIR", "build/own_checks")
# An ECO's level reads its patched copy of the RTL, and its floorplan is that of the release it starts from.
RTL = os.environ.get("RTL_DIR", "rtl")
START = os.environ.get("START_DIR", FLOW)

# A slot of its own is held to its own floorplan settings, and its cases of a moved outline or pin table to files of
# its own.
SLOT = os.environ.get("OWN_SLOT", "")
SLOT_ARGUMENTS = ["--slot", SLOT] if SLOT else []
SLOT_CASE = f"_{SLOT}" if SLOT else ""

# METAL-ONLY ECO
# A metal-only ECO level has the binding report of its spares. The level's spares are then judged against it, and two
# cases written from it at check time must fail: the binding without one taken spare, and the layout with the taken
# spare flop left off its chain.
BINDING = os.environ.get("ECO_BINDING") or (f"{FLOW}/reports/eco_binding.csv"
                                            if (ROOT / FLOW / "reports" / "eco_binding.csv").is_file() else "")
CASES = "<logs>"


def binding_names(path):
    try:
        with open(ROOT / path, newline="") as source:
            rows = list(csv.DictReader(source))
    except OSError:
        return "(no binding)", "(no binding)"
    taken = [row["spare"] for row in rows if not row["patch_cell"].startswith(("move ", "scan "))
             and (row["spare"] or "").startswith("spare_")]
    linked = [row["patch_cell"][5:].strip() for row in rows if row["patch_cell"].startswith("scan ")]
    flop = next((row["spare"] for row in rows if linked and row["patch_cell"] == linked[0]), None)
    return (taken or ["(none taken)"])[0], flop or "(no scan row)"


FIRST_TAKEN, TAKEN_FLOP = binding_names(BINDING) if BINDING else (None, None)
BOUND = ["--binding", BINDING] if BINDING else []

# SLOTS
# Release 1.2's slot, as the digest of run 20's abstract, which both grades share, and the digest of the small
# abstract of the test cases, which the moved-pin case must miss.
RELEASE_SLOT = "f078a3a83b8aa1bad7bd90a82a649bcd3e920ee3b7defbdc0b47bbf24e07a05a"
CASE_SLOT = "94b4b3c1e606ca47a3813b0672baa984a5dd3107a9651f16b893ddc46d0525bf"
# The small slot's abstract, as the digest of run 35's, frozen for the node derivative's twelve copies.
SMALL_SLOT = "3b59bbc98aee05be77b8533caa31d2bb453dfeb8527832ed45b647f28f024c15"

# CHECKS
# Each check has a key, the groups that run it, its command, and whether it must pass or must fail.
# A check that must fail runs the script on a deliberately bad input, so a script that stops
# finding faults is seen. Where a text is given in place of False, the failure must also print it, and where
# several texts are given, every one of them.
# A command can be a list of steps, whose first ones write the bad input and must pass.
CHECKS = [
    ("floorplan", ["ci"], ["python3", "scripts/check_floorplan.py", "--def", f"{FLOW}/3_place.def",
                           "--settings", "flow/config.mk", "--stitched"] + SLOT_ARGUMENTS, True),
    ("floorplan_bad_input", ["ci"], ["python3", "scripts/check_floorplan.py",
                                     "--def", "tests/cases/floorplan_bad.def",
                                     "--floorplan-def", "tests/cases/floorplan_bad.def",
                                     "--settings", "tests/cases/floorplan_bad_settings.mk"], False),
    ("floorplan_moved_die", ["ci"], ["python3", "scripts/check_floorplan.py", "--def", f"{FLOW}/3_place.def",
                                     "--settings", f"tests/cases/floorplan_moved_die{SLOT_CASE}.mk", "--stitched"]
     + SLOT_ARGUMENTS, "FAIL 1 of 10 checks: frozen_outline"),
    ("floorplan_moved_pin", ["ci"], ["python3", "scripts/check_floorplan.py", "--def", f"{FLOW}/3_place.def",
                                     "--settings", f"tests/cases/floorplan_moved_pin{SLOT_CASE}.mk", "--stitched"]
     + SLOT_ARGUMENTS, ("FAIL 1 of 10 checks: frozen_pins", "hclk is at ")),
    ("floorplan_moved_edge", ["ci"],
     [["python3", "scripts/floorplan_cases.py", "move-pin", f"{FLOW}/3_place.def", f"{CASES}/moved_edge.def",
       "--pin", "hclk", "--edge", "W"],
      ["python3", "scripts/check_floorplan.py", "--def", f"{CASES}/moved_edge.def",
       "--floorplan-def", f"{FLOW}/2_floorplan.def", "--settings", "flow/config.mk", "--stitched"] + SLOT_ARGUMENTS],
     ("check_floorplan: FAIL 2 of 10 checks: frozen_pins pins", "hclk is on side W, not N", "hclk is at ")),
    ("spares_placed", ["ci"], ["python3", "scripts/spare_check.py", "--def", f"{FLOW}/3_place.def"], True),
    ("spares_bad_input", ["ci", "signoff"], ["python3", "scripts/spare_check.py", "--def",
                                             f"{START}/3_1_global_place.def"], "no spare"),
    ("vt_mix_placed", ["ci"], ["python3", "scripts/vt_mix.py", f"{FLOW}/3_place.def"], True),
    ("vt_mix_bad_input", ["ci"], ["python3", "scripts/vt_mix.py", "tests/cases/vt_mix_slvt_heavy.v"], False),
    ("reset_x_rtl", ["ci", "signoff"], ["python3", "scripts/xcheck/run.py", "--rtl", RTL], True),
    ("shell_reads", ["ci", "signoff"], ["python3", "scripts/shell_reads/run.py", "--rtl", RTL], True),
    ("shell_reads_bad_input", ["ci", "signoff"], ["python3", "scripts/shell_reads/run.py", "--rtl", RTL,
                                                  "--patch", "tests/cases/lane_clear_mutant.patch"],
     "past the end of box 10 (3 words from slot 0)"),
    ("memory_clocks", ["ci", "signoff"], ["python3", "scripts/memory_clocks/run.py", "--rtl", RTL], True),
    ("memory_clocks_bad_input", ["ci", "signoff"], ["python3", "scripts/memory_clocks/run.py", "--rtl", RTL,
                                                    "--patch", "tests/cases/memory_gate_open_mutant.patch"],
     "clock edge without an access"),
    ("floorplan_final", ["signoff"], ["python3", "scripts/check_floorplan.py", "--def", f"{FINAL}/gyor_ipu.def",
                                      "--floorplan-def", f"{START}/2_floorplan.def",
                                      "--settings", "flow/config.mk", "--stitched"] + SLOT_ARGUMENTS, True),
    ("floorplan_moved_edge_final", ["signoff"],
     [["python3", "scripts/floorplan_cases.py", "move-pin", f"{FINAL}/gyor_ipu.def", f"{CASES}/moved_edge.def",
       "--pin", "hclk", "--edge", "W"],
      ["python3", "scripts/check_floorplan.py", "--def", f"{CASES}/moved_edge.def",
       "--floorplan-def", f"{START}/2_floorplan.def", "--settings", "flow/config.mk", "--stitched"] + SLOT_ARGUMENTS],
     ("check_floorplan: FAIL 2 of 10 checks: frozen_pins pins", "hclk is on side W, not N", "hclk is at ")),
    ("spares_final", ["signoff"], ["python3", "scripts/spare_check.py", "--def", f"{FINAL}/gyor_ipu.def"] + BOUND,
     True),
    ("spares_moved_groups", ["signoff"], ["python3", "scripts/spare_check.py", "--def", f"{FINAL}/gyor_ipu.def",
                                          "--move", "spare_0[0-4]?", "40", "0"] + BOUND,
     ("spare, above 15 um", "spare, above 40 um")),
    ("vt_mix_final", ["signoff"], ["python3", "scripts/vt_mix.py", f"{FINAL}/gyor_ipu.def"], True),
    ("reset_x_netlist", ["signoff"], ["python3", "scripts/xcheck/run.py", "--netlist", f"{FINAL}/gyor_ipu.v"], True),
    ("scan_shift", ["signoff"], ["python3", "scripts/scan_shift/run.py", "--netlist", f"{FINAL}/gyor_ipu.v"], True),
    ("pointer_loop", ["signoff"], ["openroad", "-no_init", "-exit", "scripts/path_report.tcl"], True,
     {"PATH_MODE": "func", "PATH_CORNER": "WC", "PATH_DEF": f"{FINAL}/gyor_ipu.def", "PATH_SPEF": f"{FINAL}/gyor_ipu.spef",
      "PATH_REPORT": f"{REPORTS}/pointer_loop.txt"}),
    ("pointer_loop_hold_bad_input", ["signoff"],
     [["python3", "scripts/loop_cases.py", f"{REPORTS}/pointer_loop.txt", f"{FINAL}/gyor_ipu.def",
       f"{FINAL}/gyor_ipu.spef", f"{CASES}/loop_hold.def", f"{CASES}/loop_hold.spef"],
      ["openroad", "-no_init", "-exit", "scripts/path_report.tcl"]],
     "hold buffers on loop paths: hold999999",
     {"PATH_MODE": "func", "PATH_CORNER": "WC", "PATH_DEF": f"{CASES}/loop_hold.def",
      "PATH_SPEF": f"{CASES}/loop_hold.spef", "PATH_REPORT": f"{CASES}/pointer_loop_hold_bad_input.txt"}),
    ("pointer_loop_bad_input", ["signoff"], ["openroad", "-no_init", "-exit", "scripts/path_report.tcl"],
     "loop endpoints timed clk to clk",
     {"PATH_MODE": "func", "PATH_CORNER": "WC", "PATH_DEF": f"{FINAL}/gyor_ipu.def", "PATH_SPEF": f"{FINAL}/gyor_ipu.spef",
      "PATH_SDC": "tests/cases/loop_multicycle.sdc", "PATH_REPORT": f"{REPORTS}/pointer_loop_bad_input.txt"}),
    ("handoff_untimed_bad_input", ["signoff"], ["sta", "-no_init", "-no_splash", "-exit", "scripts/handoff_load.tcl"],
     "endpoints are untimed in mode shift",
     {"HANDOFF_DIR": HANDOFF, "LOAD_STEP": "netlist", "LOAD_MODE": "shift",
      "LOAD_EXTRA_SDC": "tests/cases/shift_scan_en_held.sdc"}),
    ("handoff_gap_bad_input", ["signoff"],
     [["python3", "scripts/handoff_gap.py", "drop-net", f"{HANDOFF}/gyor_ipu_WC.spef", f"{CASES}/dropped_net.spef"],
      ["python3", "scripts/handoff_gap.py", "time", "--views", HANDOFF, "--spef", f"{CASES}/dropped_net.spef"]],
     ("GAP FAILED: net", "is not annotated by")),
    ("slot_equal", ["grades"], ["python3", "scripts/compare_lef.py", "build/handoff/gyor_ipu.lef",
                                "build/handoff_1200/gyor_ipu.lef"], True),
    ("slot_release", ["grades"], ["python3", "scripts/compare_lef.py", "build/handoff/gyor_ipu.lef",
                                  "--digest", RELEASE_SLOT], True),
    ("slot_release_1200", ["grades"], ["python3", "scripts/compare_lef.py", "build/handoff_1200/gyor_ipu.lef",
                                       "--digest", RELEASE_SLOT], True),
    ("slot_small", ["grades"], ["python3", "scripts/compare_lef.py", "build/handoff_small/gyor_ipu.lef",
                                "--digest", SMALL_SLOT], True),
    ("slot_release_bad_input", ["grades"], ["python3", "scripts/compare_lef.py", "tests/cases/slot_moved_pin.lef",
                                            "--digest", CASE_SLOT], "not the release's"),
    ("slot_equal_bad_input", ["grades"], ["python3", "scripts/compare_lef.py", "tests/cases/slot.lef",
                                          "tests/cases/slot_moved_pin.lef"], "pin pair_valid moved"),
    ("clock_ss", ["signoff"], ["openroad", "-no_init", "-exit", "scripts/clock_report.tcl"], True,
     {"CLOCK_CORNER": "WC", "CLOCK_DEF": f"{FINAL}/gyor_ipu.def", "CLOCK_SPEF": f"{FINAL}/gyor_ipu.spef"}),
    ("clock_ff", ["signoff"], ["openroad", "-no_init", "-exit", "scripts/clock_report.tcl"], True,
     {"CLOCK_CORNER": "BC", "CLOCK_DEF": f"{FINAL}/gyor_ipu.def", "CLOCK_SPEF": f"{FINAL}/gyor_ipu.spef"}),
]
if BINDING:
    CHECKS += [
        ("spares_binding_bad_input", ["signoff"],
         [["python3", "scripts/eco_cases.py", "drop-spare", BINDING, f"{CASES}/binding_without_spare.csv",
           "--spare", FIRST_TAKEN],
          ["python3", "scripts/spare_check.py", "--def", f"{FINAL}/gyor_ipu.def",
           "--binding", f"{CASES}/binding_without_spare.csv"]],
         f"{FIRST_TAKEN} is wired but not taken in the binding"),
        ("floorplan_eco_unlinked_bad_input", ["signoff"],
         [["python3", "scripts/eco_cases.py", "unlink-flop", BINDING, f"{FINAL}/gyor_ipu.def",
           f"{CASES}/unlinked_spare_flop.def"],
          ["python3", "scripts/check_floorplan.py", "--def", f"{CASES}/unlinked_spare_flop.def",
           "--floorplan-def", f"{START}/2_floorplan.def", "--settings", "flow/config.mk", "--stitched"]
          + SLOT_ARGUMENTS],
         f"taken spare flop {TAKEN_FLOP} is on no chain"),
    ]


# A row of the project's own is keyed by the check alone, for every level, or as LEVEL/CHECK for one level, where
# LEVEL is the level that OWN_LEVEL names.
LEVEL = os.environ.get("OWN_LEVEL", "")


def pending_keys():
    keys = {}
    path = ROOT / "signoff" / "pending"
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or ":" in words[0]:
                continue
            level, _, key = words[0].rpartition("/")
            if level and level != LEVEL:
                continue
            keys[key] = words[1] if len(words) > 1 else ""
    return keys


def main():
    parser = argparse.ArgumentParser(description="Run the project's own checks of one group.")
    parser.add_argument("group", choices=["ci", "signoff", "grades"])
    parser.add_argument("--logs", default=REPORTS)
    args = parser.parse_args()

    logs = ROOT / args.logs
    logs.mkdir(parents=True, exist_ok=True)
    listed = pending_keys()
    passed = 0
    failed = 0
    open_items = 0

    for check in CHECKS:
        key, groups, command, must_pass = check[:4]
        extra = check[4] if len(check) > 4 else {}
        if args.group not in groups:
            continue

        environment = dict(os.environ, **{name: value.replace(CASES, str(logs)) for name, value in extra.items()})
        steps = command if isinstance(command[0], list) else [command]
        start = time.time()
        log = logs / f"{key}.log"
        with open(log, "w") as out:
            for number, step in enumerate(steps):
                out.flush()
                try:
                    result = subprocess.run([part.replace(CASES, str(logs)) for part in step], cwd=ROOT,
                                            env=environment, stdout=out, stderr=subprocess.STDOUT, timeout=3600)
                    code = result.returncode
                except (OSError, subprocess.TimeoutExpired) as error:
                    out.write(f"\n{error}\n")
                    code = -1
                # A step that writes a bad input must pass, or the check has nothing to fail on.
                if number < len(steps) - 1 and code != 0:
                    out.write(f"\nthe step that writes the input exited {code}\n")
                    code = -1
                    break
        seconds = time.time() - start
        last = [line for line in log.read_text().splitlines() if line.strip()][-1:] or ["(no output)"]

        # A check that must fail passes only on a plain failure exit, never on a crash or time-out.
        good = (code == 0) if must_pass is True else (code == 1)
        texts = (must_pass,) if isinstance(must_pass, str) else must_pass if isinstance(must_pass, tuple) else ()
        if good and any(text not in log.read_text() for text in texts):
            good = False
        if good and key in listed:
            failed += 1
            print(f"FAIL  {key:22s} {seconds:6.0f} s  passes, but is still listed in signoff/pending")
        elif good:
            passed += 1
            print(f"PASS  {key:22s} {seconds:6.0f} s  {last[0][:150]}")
        elif key in listed:
            open_items += 1
            print(f"OPEN  {key:22s} {seconds:6.0f} s  {last[0][:150]}  (listed: {listed[key][:80]})")
        else:
            failed += 1
            shown = log.relative_to(ROOT) if log.is_relative_to(ROOT) else log
            print(f"FAIL  {key:22s} {seconds:6.0f} s  {last[0][:150]}  (log {shown})")

    for key in listed:
        if not any(check[0] == key for check in CHECKS):
            failed += 1
            print(f"FAIL  {key:22s} listed in signoff/pending but no such check")

    print(f"{open_items} open, listed in signoff/pending")
    print(f"checks: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
