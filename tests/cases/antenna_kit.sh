#!/usr/bin/env bash
# The kit's own antenna deck, run by scripts/antenna_strict.sh, on a
# deliberate bad layout

set -euo pipefail

work_dir=$(mktemp -d "${TMPDIR:-/tmp}/antenna_kit_test.XXXXXX")
trap 'rm -rf "$work_dir"' EXIT

# Draw two gates under large Metal1 plates
# The first has no diode at all, which any antenna deck must flag. The
# second has a diode that only Metal2 joins, which the kit's deck passes and
# only the strict copy flags, so a run that flags it did not run the kit's
# deck.
cat > "$work_dir/draw.py" <<'EOF'
import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ANTENNA_KIT_TEST")

def rect(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x1, y1, x2, y2))

activ, gatpoly, cont, metal1, via1, metal2 = 1, 5, 6, 8, 19, 10
for x, diode in ((0.0, False), (100.0, True)):
    rect(activ, x, 0, x + 1, 1)
    rect(gatpoly, x + 0.4, -0.3, x + 0.6, 1.8)
    rect(gatpoly, x + 0.2, 1.3, x + 0.8, 1.8)
    rect(cont, x + 0.42, 1.47, x + 0.58, 1.63)
    rect(metal1, x + 0.2, 1.4, x + 10, 10)
    if diode:
        rect(activ, x + 12, 0, x + 13, 1)
        rect(cont, x + 12.42, 0.42, x + 12.58, 0.58)
        rect(metal1, x + 12.2, 0.2, x + 12.8, 0.8)
        rect(via1, x + 12.41, 0.41, x + 12.59, 0.59)
        rect(via1, x + 9.41, 9.41, x + 9.59, 9.59)
        rect(metal2, x + 9.2, 0.2, x + 12.8, 9.8)
layout.write(os.environ["ANTENNA_TEST_GDS"])
EOF
ANTENNA_TEST_GDS=$work_dir/bad.gds klayout -b -r "$work_dir/draw.py"
echo "antenna kit test: bad layout drawn"

# Run the kit's deck, which must fail on the first gate alone
status=0
ANTENNA_DECK=kit bash "$(dirname "$0")/../../scripts/antenna_strict.sh" "$work_dir/bad.gds" ANTENNA_KIT_TEST "$work_dir/bad.lyrdb" 2 \
    > "$work_dir/summary.txt" || status=$?
cat "$work_dir/summary.txt"
if [ "$status" -ne 1 ]; then
    echo "antenna kit test: FAIL, check exited with $status, expected 1"
    exit 1
fi
if ! grep -q '^antenna: kit deck ' "$work_dir/summary.txt"; then
    echo "antenna kit test: FAIL, the check did not say that it ran the kit's deck"
    exit 1
fi
if ! grep -q '^antenna: Ant.b_Metal1 *1 violations, worst ratio *421' "$work_dir/summary.txt"; then
    echo "antenna kit test: FAIL, expected one Ant.b_Metal1 violation at a ratio of 421"
    exit 1
fi
first=$(grep -c '<value>polygon: (0\.4' "$work_dir/bad.lyrdb" || true)
second=$(grep -c '<value>polygon: (100\.4' "$work_dir/bad.lyrdb" || true)
if [ "$first" -lt 1 ] || [ "$second" -ne 0 ]; then
    echo "antenna kit test: FAIL, expected the first gate alone, found $first at the first and $second at the second"
    exit 1
fi
echo "antenna kit test: PASS"
