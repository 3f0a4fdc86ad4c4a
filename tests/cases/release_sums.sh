#!/usr/bin/env bash
# The rebuild comparison of scripts/release_sums.py on a small release of
# its own: equal on a clean copy and on a GDS written again, failing on a
# changed DEF, a changed SPEF and a GDS with one more shape

set -euo pipefail
python="${PYTHON_EXE:-python3}"
work_dir=$(mktemp -d "${TMPDIR:-/tmp}/release_sums_test.XXXXXX")
trap 'rm -rf "$work_dir"' EXIT
build="$work_dir/build"
mkdir -p "$build/dmr_plane" "$build/dmr_top" "$build/handoff"

# Write a release of text views and one drawn GDS
printf 'DESIGN dmr_plane ;\nEND DESIGN\n' > "$build/dmr_plane/7_fill.def"
printf 'DESIGN dmr_top ;\nEND DESIGN\n' > "$build/dmr_top/7_fill.def"
printf 'module dmr_plane ();\nendmodule\n' > "$build/handoff/dmr_plane.v"
printf '*SPEF "IEEE 1481-1998"\n*DESIGN "dmr_plane"\n*DATE "00:00:00 Monday January 1, 2026"\n*D_NET n1 0.1\n' > "$build/handoff/dmr_plane_slow.spef"
cat > "$work_dir/draw.py" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dmr_plane")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 2000))
if len(sys.argv) > 2:
    top.shapes(layout.layer(8, 0)).insert(db.Box(3000, 0, 4000, 500))
layout.write(sys.argv[1])
PYTHON
"$python" "$work_dir/draw.py" "$build/handoff/dmr_plane.gds"
sums="$work_dir/release.sums"
status=0
python3 scripts/release_sums.py write --build "$build" --sums "$sums" --python "$python" > /dev/null

# Run the comparison, which must pass or fail as stated
expect() {
  local want=$1 what=$2
  if python3 scripts/release_sums.py check --build "$build" --sums "$sums" --python "$python" > "$work_dir/check.log"; then
    got=pass
  else
    got=fail
  fi
  grep '^rebuild: \(PASS\|FAIL\)' "$work_dir/check.log" | tail -1
  if [ "$got" = "$want" ]; then
    echo "release-sums-test: $what: $got, as it must"
  else
    echo "release-sums-test: FAIL $what: $got, where it must $want"
    status=1
  fi
}
expect pass "the release itself"

cp "$build/handoff/dmr_plane.gds" "$work_dir/gds.saved"
sleep 1
"$python" "$work_dir/draw.py" "$build/handoff/dmr_plane.gds"
if cmp -s "$work_dir/gds.saved" "$build/handoff/dmr_plane.gds"; then
  echo "release-sums-test: FAIL the GDS written again has the same bytes, so its case shows nothing"
  status=1
fi
expect pass "the GDS written again at another time"

sed -i 's/^\*DATE .*/*DATE "12:00:00 Tuesday January 2, 2026"/' "$build/handoff/dmr_plane_slow.spef"
expect pass "the SPEF written again at another time"

cp "$build/dmr_plane/7_fill.def" "$work_dir/def.saved"
sed -i 's/dmr_plane ;/dmr_plane  ;/' "$build/dmr_plane/7_fill.def"
expect fail "a DEF with one byte more"
cp "$work_dir/def.saved" "$build/dmr_plane/7_fill.def"

sed -i 's/^\*D_NET n1 0.1/*D_NET n1 0.2/' "$build/handoff/dmr_plane_slow.spef"
expect fail "a SPEF with one capacitance changed"
sed -i 's/^\*D_NET n1 0.2/*D_NET n1 0.1/' "$build/handoff/dmr_plane_slow.spef"

"$python" "$work_dir/draw.py" "$build/handoff/dmr_plane.gds" extra
expect fail "a GDS with one more shape"

exit $status
