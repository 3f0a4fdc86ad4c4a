#!/usr/bin/env bash
# Strict antenna check of a GDS
# With ANTENNA_DECK=kit it runs the kit's own deck unchanged instead, with
# the same bars and summary.

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 GDS TOPCELL REPORT [THREADS]" >&2
    exit 2
fi
# The deck runs from its own folder, so every path is made absolute.
gds=$(realpath -m "$1")
top_cell=$2
report=$(realpath -m "$3")
threads=${4:-8}
deck_kind=${ANTENNA_DECK:-strict}
case $deck_kind in
    strict|kit) ;;
    *) echo "antenna: FAIL, ANTENNA_DECK is $deck_kind, not strict or kit" >&2; exit 2 ;;
esac

# Sign-off lets a ratio up to 220 stand against the kit's limit of 200 on the
# metal rules, so only a violation above 220 fails the check. The via rules
# get the same tenth over their own limit.
ratio_bar=220

deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
rules_default=$deck_dir/sg13g2_tech_default.json
rules_tech=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

for file in "$gds" "$kit_deck" "$rules_default" "$rules_tech"; do
    if [ ! -r "$file" ]; then
        echo "antenna: FAIL, cannot read $file" >&2
        exit 1
    fi
done
command -v klayout >/dev/null || { echo "antenna: FAIL, klayout not found" >&2; exit 1; }

work_dir=$(mktemp -d "${TMPDIR:-/tmp}/antenna_strict.XXXXXX")
trap 'rm -rf "$work_dir"' EXIT
strict_deck=$work_dir/antenna_strict.drc
if [ "$deck_kind" = kit ]; then
    strict_deck=$kit_deck
fi

# Rewrite the kit's deck
# The kit's deck sets one diode flag a net, from the connectivity of every
# layer, so a driver that joins only on a higher metal protects the lower
# layers too. The copy drops that flag and checks for a diode at each layer
# instead, counting a layer's area only while no diode is joined up to it.
[ "$deck_kind" = kit ] || python3 - "$kit_deck" "$strict_deck" <<'EOF'
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
edits = [
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\""),
    ("{ var => eval(layer.to_s) }",
     "{ 'diode' => diode, var => eval(layer.to_s) }"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(diode) > #{drc_rules['Ant_g'].to_f} ? 0.0 : area(#{var}) / area)\""),
]
for old, new in edits:
    found = text.count(old)
    if found != 1:
        sys.exit(f"antenna: FAIL, kit deck has {found} copies of {old!r}, expected 1")
    text = text.replace(old, new)
open(target, "w").write(text)
EOF
echo "antenna: $deck_kind deck $strict_deck"

# Run the deck
mkdir -p "$(dirname "$report")"
rm -f "$report"
log=${report%.lyrdb}.log
echo "antenna: checking $gds ($top_cell) on $threads threads, log in $log"
start=$(date +%s)
if ! klayout -b -r "$strict_deck" \
        -rd input="$gds" -rd topcell="$top_cell" -rd report="$report" \
        -rd threads="$threads" -rd log="$log.deck" \
        -rd drc_json_default="$rules_default" -rd drc_json="$rules_tech" \
        > "$log" 2>&1; then
    tail -20 "$log" >&2
    echo "antenna: FAIL, klayout stopped" >&2
    exit 1
fi
echo "antenna: deck ran in $(( $(date +%s) - start )) s"

# Summarize the report
python3 - "$report" "$ratio_bar" <<'EOF'
import re
import sys
import xml.etree.ElementTree as tree

report, bar = sys.argv[1], float(sys.argv[2])
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"antenna: FAIL, cannot read {report}: {error}")
if root.find("categories") is None or root.find("items") is None:
    sys.exit(f"antenna: FAIL, {report} has no categories or items")

# Per-layer ratios in process order
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
metal_tags = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
via_tags = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

def cumulative_ratio(rule, values):
    family, _, layer = rule.partition("_")
    if family in ("Ant.b", "Ant.e") and layer in metals:
        tags = metal_tags[:metals.index(layer) + 1]
    elif family in ("Ant.d", "Ant.f") and layer in vias:
        tags = via_tags[:vias.index(layer) + 1]
    else:
        return None
    missing = [tag for tag in tags if tag not in values]
    if missing:
        sys.exit(f"antenna: FAIL, item of {rule} lacks {', '.join(missing)}")
    return sum(values[tag] for tag in tags)

# Bar of each rule
# The metal rules' limit of 200 gets a bar of 220, and the via rules the
# same tenth over their limit. A rule that reports no ratio (poly, contact,
# diode size and well) fails on any violation.
rules = []
bars = {}
for category in root.find("categories"):
    rule = category.findtext("name")
    rules.append(rule)
    limit = re.search(r"= *([0-9.]+?)\.?$", category.findtext("description") or "")
    if limit and rule.split("_")[0] in ("Ant.b", "Ant.d", "Ant.e", "Ant.f"):
        bars[rule] = float(limit.group(1)) * bar / 200.0

counts = dict.fromkeys(rules, 0)
worst = {}
for item in root.find("items"):
    rule = item.findtext("category").strip("'")
    if rule not in counts:
        sys.exit(f"antenna: FAIL, item of unknown rule {rule}")
    counts[rule] += 1
    values = {}
    for value in item.iter("value"):
        found = re.match(r"\[#(\w+)\] float: *(\S+)$", (value.text or "").strip())
        if found:
            values[found.group(1)] = float(found.group(2))
    ratio = cumulative_ratio(rule, values)
    if ratio is not None:
        worst[rule] = max(worst.get(rule, 0.0), ratio)

failed = 0
total = 0
for rule in rules:
    if counts[rule] == 0:
        continue
    total += counts[rule]
    ratio = worst.get(rule)
    rule_bar = bars.get(rule)
    over = ratio is None or rule_bar is None or ratio > rule_bar
    failed += over
    shown = "-" if ratio is None else f"{ratio:.1f}"
    limit = "none" if rule_bar is None else f"{rule_bar:g}"
    verdict = "over the bar" if over else "within the bar"
    print(f"antenna: {rule:16s} {counts[rule]:6d} violations, worst ratio {shown:>8s}, bar {limit}, {verdict}")
print(f"antenna: {total} violations, {failed} rules over their bar")
if failed:
    print("antenna: FAIL")
    sys.exit(1)
print("antenna: PASS")
EOF
