#!/usr/bin/env python3
"""Table of the partition's clock tree against the fill's spacing from it.

Reads the folders that `make fill-clock-space` or `make fill-trunk-space`
writes: 'unfilled' (the ECO's layout) and one 's<space>_r<reach>' or
't<length>_s<space>_r<reach>' (the tree's nets of <length> um or more kept
<space> um from the fill, <reach> levels either side) a case, 'release'
if there, each with clock_slow.log,
clock_fast.log and clock_load.log, and the fill log of each case. Prints,
for each case, the tree's capacitance at the slow corner and what the fill
adds to it, and the earliest and latest register clock arrivals at both
corners. Fails on a missing folder, file or line.
"""
import pathlib
import re
import sys

# 'release' is the fill with the release's spacings by layer
ARRIVAL = re.compile(r"^clock: \S+ \S+ (slow|fast) registers, (\d+) clock pins, earliest ([0-9.]+) ns, latest ([0-9.]+) ns", re.M)
LOAD = re.compile(r"^clock load: slow (\d+) nets, ([0-9.]+) fF", re.M)
TIED = re.compile(r"^fill: (\S+) tied fill, ([0-9.]+)% of the free area", re.M)
DENSITY = re.compile(r"^layer density: (\S+) ([0-9.]+)%", re.M)
CASE = re.compile(r"^(?:t([0-9.]+)_)?s([0-9.]+)_r(\d+|all)$")


def read_case(folder):
    figures = {}
    for corner in ("slow", "fast"):
        text = (folder / f"clock_{corner}.log").read_text()
        match = ARRIVAL.search(text)
        if not match:
            raise ValueError(f"{folder}/clock_{corner}.log: no register arrival line")
        figures[corner] = (float(match.group(3)), float(match.group(4)))
    match = LOAD.search((folder / "clock_load.log").read_text())
    if not match:
        raise ValueError(f"{folder}/clock_load.log: no load line")
    figures["load"] = float(match.group(2))
    figures["density"] = {}
    density = folder / "density.txt"
    if density.exists():
        for layer, value in DENSITY.findall(density.read_text()):
            figures["density"][layer] = float(value)
    fill_log = folder / "fill.log"
    figures["tied"] = {}
    if fill_log.exists():
        for layer, share in TIED.findall(fill_log.read_text()):
            figures["tied"][layer] = float(share)
    return figures


def main(root):
    root = pathlib.Path(root)
    try:
        base = read_case(root / "unfilled")
        cases = []
        for folder in sorted(root.iterdir()):
            match = CASE.match(folder.name)
            if folder.is_dir() and match:
                cases.append((float(match.group(2)), match.group(3), read_case(folder), match.group(1)))
        release = read_case(root / "release") if (root / "release").is_dir() else None
    except (OSError, ValueError) as error:
        print(f"fill clock space: FAIL {error}")
        return 1
    if not cases:
        print(f"fill clock space: FAIL no case folder in {root}")
        return 1
    cases.sort(key=lambda case: (case[3] or "", case[1], case[0]))
    print("space um  reach  tree load fF  added fF  added %  slow earliest  slow latest  latest +ps  fast earliest  fast latest  latest +ps")
    rows = [("unfilled", "-", base)] + [(f"{space:g}" if length is None else f"{space:g} long {length}", reach, figures)
                                        for space, reach, figures, length in cases]
    if release:
        rows.append(("release", "0", release))
    for space, reach, figures in rows:
        added = figures["load"] - base["load"]
        print(f"{space:>8}  {reach:>5}  {figures['load']:12.1f}  {added:8.1f}  {100 * added / base['load']:7.1f}"
              f"  {figures['slow'][0]:13.3f}  {figures['slow'][1]:11.3f}  {1000 * (figures['slow'][1] - base['slow'][1]):10.0f}"
              f"  {figures['fast'][0]:13.3f}  {figures['fast'][1]:11.3f}  {1000 * (figures['fast'][1] - base['fast'][1]):10.0f}")
    if any(figures["density"] for _, _, figures in rows[1:]):
        print("global density of the partition (scripts/layer_density.py):")
        for space, reach, figures in rows[1:]:
            values = ", ".join(f"{layer} {value:.2f}%" for layer, value in figures["density"].items())
            print(f"  space {space} um, reach {reach}: {values or 'not measured'}")
    print("tied fill, share of the free area at the last pass of each layer:")
    for space, reach, figures in rows[1:]:
        shares = ", ".join(f"{layer} {share:.1f}%" for layer, share in figures["tied"].items())
        print(f"  space {space} um, reach {reach}: {shares}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:2] or ["build/fill_clock_space"]))
