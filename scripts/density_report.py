#!/usr/bin/env python3
"""Density figures of a GDS from the kit's own density deck."""

# The kit's deck prints a layer's density only when a rule fails. It is run
# here with every global minimum raised to 100% and every global maximum
# lowered to 0%, through the deck's own rule-value override, so that each
# global rule reports its layer's figure, which is then held to the kit's
# real limit. The window rules keep the kit's values, so a window appears
# only where it breaks them: giving every window a marker made the deck run
# for hours on the top level.

import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
DECK = os.path.join(KIT, "tech", "drc", "rule_decks", "density.drc")
DEFAULT_RULES = os.path.join(KIT, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
TECH_RULES = os.path.join(KIT, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")

# Rules by layer: global minimum, global maximum, window minimum, window maximum
LAYERS = [
    ("Activ", "AFil.g", "AFil.g1", "AFil.g2", "AFil.g3"),
    ("GatPoly", "GFil.g", None, None, None),
    ("Metal1", "M1.j", "M1.k", "M1Fil.h", "M1Fil.k"),
    ("Metal2", "M2.j", "M2.k", "M2Fil.h", "M2Fil.k"),
    ("Metal3", "M3.j", "M3.k", "M3Fil.h", "M3Fil.k"),
    ("Metal4", "M4.j", "M4.k", "M4Fil.h", "M4Fil.k"),
    ("Metal5", "M5.j", "M5.k", "M5Fil.h", "M5Fil.k"),
    ("TopMetal1", "TM1.c", "TM1.d", None, None),
    ("TopMetal2", "TM2.c", "TM2.d", None, None),
]

# Rule values behind each rule name
VALUE_KEYS = {
    "AFil.g": "AFil_g", "AFil.g1": "AFil_g1", "AFil.g2": "AFil_g2", "AFil.g3": "AFil_g3",
    "GFil.g": "GFil_g",
    "M1.j": "M1_j", "M1.k": "M1_k",
    "TM1.c": "TM1_c", "TM1.d": "TM1_d", "TM2.c": "TM2_c", "TM2.d": "TM2_d",
}
for level in range(2, 6):
    VALUE_KEYS[f"M{level}.j"] = "Mn_j"
    VALUE_KEYS[f"M{level}.k"] = "Mn_k"
for level in range(1, 6):
    VALUE_KEYS[f"M{level}Fil.h"] = "MFil_h"
    VALUE_KEYS[f"M{level}Fil.k"] = "MFil_k"
MINIMUM_KEYS = {"AFil_g", "GFil_g", "M1_j", "Mn_j", "TM1_c", "TM2_c"}
MAXIMUM_KEYS = {"AFil_g1", "M1_k", "Mn_k", "TM1_d", "TM2_d"}


def kit_rules():
    with open(DEFAULT_RULES) as handle:
        rules = json.load(handle)["drc_rules"]
    with open(TECH_RULES) as handle:
        rules.update(json.load(handle)["drc_rules"])
    return rules


def run_deck(gds, top, work, threads):
    # Write the override and run the deck
    override = {key: 1.0 for key in MINIMUM_KEYS}
    override.update({key: 0.0 for key in MAXIMUM_KEYS})
    override_file = os.path.join(work, "density_override.json")
    with open(override_file, "w") as handle:
        json.dump({"drc_rules": override}, handle, indent=1)
    report = os.path.join(work, "density.lyrdb")
    log = os.path.join(work, "density.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}",
               "-rd", f"drc_json={override_file}"]
    print(f"density: running the kit's density deck on {gds}", flush=True)
    with open(os.path.join(work, "density.out"), "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"density: the deck failed (exit {result.returncode}), see {work}/density.out")
    return report


def read_report(report):
    # Each marker holds its window and ratio, and a global one the die's box
    figures = {}
    die = None
    root = ElementTree.parse(report).getroot()
    for item in root.find("items").iter("item"):
        rule = item.find("category").text.strip("'")
        text = " ".join(value.text for value in item.iter("value") if value.text)
        match = re.search(r"ratio_percent\s*:\s*([-\d.]+)", text)
        if not match:
            sys.exit(f"density: a marker of {rule} has no ratio")
        figures.setdefault(rule, []).append(float(match.group(1)))
        box = re.search(r"chip_bbox_um\s*:\s*\(([-\d.]+),([-\d.]+)\)\s*-\s*\(([-\d.]+),([-\d.]+)\)", text)
        if box:
            x0, y0, x1, y1 = (float(value) for value in box.groups())
            die = (x1 - x0, y1 - y0)
    return figures, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--csv", help="write the table here too")
    parser.add_argument("--report", help="read this report of an earlier run instead of running the deck")
    arguments = parser.parse_args()
    # The deck resolves a relative report path against the GDS's folder
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    rules = kit_rules()
    report = arguments.report or run_deck(arguments.gds, arguments.top, arguments.work, arguments.threads)
    figures, die = read_report(report)
    if die is None:
        sys.exit("density: no global marker gives the die's box")
    window = rules["AFil_g_w"]
    windows_fit = die[0] >= window and die[1] >= window

    # Hold each figure to its limit
    failed = 0
    rows = []
    print(f"{'layer':<10} {'global %':>9} {'limits':>12} {'800 um windows':>24} {'limits':>8}  verdict")
    for layer, global_min, global_max, window_min, window_max in LAYERS:
        if global_min not in figures:
            sys.exit(f"density: no figure for {global_min}, so {layer} was not measured")
        density = figures[global_min][0]
        low = rules[VALUE_KEYS[global_min]] * 100
        high = rules[VALUE_KEYS[global_max]] * 100 if global_max else 100.0
        verdict = low <= density <= high
        window_text = window_limits = "-"
        if window_min:
            window_low = rules[VALUE_KEYS[window_min]] * 100
            window_high = rules[VALUE_KEYS[window_max]] * 100
            window_limits = f"{window_low:.0f}-{window_high:.0f}"
            broken = figures.get(window_min, []) + figures.get(window_max, [])
            if broken:
                window_text = f"{len(broken)} outside, {min(broken):.1f}-{max(broken):.1f}"
                verdict = False
            elif not windows_fit:
                # The deck keeps only windows inside the die, so a die under
                # the window size in either direction has no window to judge.
                window_text = "none fit"
            else:
                window_text = "all inside"
        failed += not verdict
        text = "pass" if verdict else "FAIL"
        print(f"{layer:<10} {density:>9.2f} {f'{low:.0f}-{high:.0f}':>12} {window_text:>24} {window_limits:>8}  {text}")
        rows.append((layer, density, window_text, text))

    if arguments.csv:
        with open(arguments.csv, "w") as handle:
            handle.write("layer,global_pct,windows,verdict\n")
            for layer, density, window_text, text in rows:
                handle.write(f"{layer},{density:.2f},{window_text},{text}\n")

    if failed:
        print(f"density: {failed} layers outside the kit's limits")
        sys.exit(1)
    print("density: every layer within the kit's limits")


if __name__ == "__main__":
    main()
