#!/usr/bin/env python3
"""Print the feed points of the top level's TopMetal2 supply straps for signoff/dmr_top.toml"""

import re
import sys

SCRIPT = "scripts/power_sources.py"
LAYER = "TopMetal2"
INSET_UM = 2.0


def straps(def_text, net):
    start = def_text.index("SPECIALNETS")
    end = def_text.index("END SPECIALNETS")
    body = re.search(r"- " + net + r" .*?;\n", def_text[start:end], re.S)
    if body is None:
        sys.exit(f"power sources: FAIL no special net {net}")
    found = re.findall(r"(?:ROUTED|NEW) " + LAYER + r" \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body.group(0))
    if not found:
        sys.exit(f"power sources: FAIL no {LAYER} stripes on {net}")
    return sorted((int(x0), int(y0), int(x1)) for x0, y0, x1, _ in found)


def main(def_file, units):
    text = open(def_file).read()
    print(f"# Feed points at both ends of each {LAYER} strap, {INSET_UM} um inside the die,")
    print(f"# written by {SCRIPT} from {def_file}")
    for net in ("VDD", "VSS"):
        points = []
        for x0, y, x1 in straps(text, net):
            for x in (x0 / units + INSET_UM, x1 / units - INSET_UM):
                points.append(f'["{LAYER}", {x:.2f}, {y / units:.3f}]')
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py TOP_DEF")
    main(sys.argv[1], 1000.0)
