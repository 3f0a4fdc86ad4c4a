#!/usr/bin/env python3
"""Rules for OpenROAD's density_fill, from the kit's fill settings."""

# Fill shapes and spacings come from the kit's rule values, the same files
# that its DRC decks read: the sizes of its own fill pattern (MFil_size_x and
# MFil_size_y, TM1Fil_size_x and so on), the space between fill shapes and
# the space from fill to drawn metal. The kit's decks pass fill of any size
# between the minimum and maximum widths, so a square of the pattern's
# width follows the pattern's shape, to reach into shorter gaps.

import argparse
import json
import os

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
DEFAULT_RULES = os.path.join(KIT, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
TECH_RULES = os.path.join(KIT, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")

# The kit's fill margin on top of a rule's exact spacing, as its own
# TopMetal fill script takes, to stay clear of rounding at the rule's edge
MARGIN = 0.05


def kit_rules():
    with open(DEFAULT_RULES) as handle:
        rules = json.load(handle)["drc_rules"]
    with open(TECH_RULES) as handle:
        rules.update(json.load(handle)["drc_rules"])
    return rules


def layer_rules(name, rules):
    if name.startswith("TopMetal"):
        prefix = "TM1Fil" if name == "TopMetal1" else "TM2Fil"
        length = rules[f"{prefix}_size_y"]
        width = rules[f"{prefix}_size_x"]
        shapes = [(length, width), (width, width)]
        space = rules[f"{prefix}_space"] + MARGIN
        to_metal = rules[f"{prefix}_c"] + MARGIN
    else:
        length = rules["MFil_size_x"]
        width = rules["MFil_size_y"]
        shapes = [(length, width), (width, width)]
        space = rules["MFil_b"]
        to_metal = rules["MFil_d"]
    return {
        "name": name,
        "space_to_outline": 0.0,
        "non-opc": {
            "datatype": [22],
            "width": [shape[0] for shape in shapes],
            "height": [shape[1] for shape in shapes],
            "space_to_fill": space,
            "space_to_non_fill": to_metal,
        },
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rules = kit_rules()
    layers = {name: layer_rules(name, rules) for name in arguments.layers}
    with open(arguments.out + ".new", "w") as handle:
        json.dump({"layers": layers}, handle, indent=2)
        handle.write("\n")
    os.replace(arguments.out + ".new", arguments.out)
    for name, layer in layers.items():
        shapes = " ".join(f"{w}x{h}" for w, h in zip(layer["non-opc"]["width"], layer["non-opc"]["height"]))
        print(f"fill rules: {name} shapes {shapes} um, {layer['non-opc']['space_to_fill']} um apart, "
              f"{layer['non-opc']['space_to_non_fill']} um from other metal")


if __name__ == "__main__":
    main()
