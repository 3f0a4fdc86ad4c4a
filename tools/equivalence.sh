#!/usr/bin/env bash
# Equivalence check of one routed level
set -euo pipefail
cd "$(dirname "$0")/.."

top=$EQUIV_TOP
netlist=$EQUIV_NETLIST
stages=$EQUIV_STAGES
case_script=${EQUIV_CASE:-}
start=$(date +%s)

verdict() {
  echo "equivalence: $top $1, $(($(date +%s) - start)) s"
}

# Check the inputs
for input in "$netlist" "$stages/ladder.txt" $EQUIV_CELL_LIB $EQUIV_MACRO_LIBS $EQUIV_RTL $case_script; do
  if [ ! -f "$input" ]; then
    echo "$top: missing $input"
    verdict "FAILED (missing input)"
    exit 1
  fi
done

# Make the work folder
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so the work folder is resolved and the inputs go one folder below.
work=$EQUIV_WORK
if [ -n "$case_script" ]; then
  work=${work}_case
fi
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
log=$work/equivalence.log
: > "$log"

# Resolve the libraries
libraries=()
for library in $EQUIV_CELL_LIB $EQUIV_MACRO_LIBS; do
  libraries+=("$(realpath "$library")")
done

# Write the reference without the scan outputs
echo "$top: writing the reference from $(echo $EQUIV_RTL | wc -w) source files"
reference_args=(--top "$top" --remove-port scan_out --threads "$EQUIV_THREADS")
for library in "${libraries[@]}"; do
  reference_args+=(--lib "$library")
done
if ! gatesyn ref "${reference_args[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $EQUIV_RTL >> "$log" 2>&1; then
  tail -20 "$log"
  verdict "FAILED (no reference)"
  exit 1
fi
grep '^x \|^undriven \|^latch \|^z ' "$work/in/ref.findings" | sed "s/^/$top: reference finding: /" || true

# Copy the netlist, apply the case and take the scan outputs off the copy
candidate=$netlist
if [ -n "$case_script" ]; then
  echo "$top: deliberate bad input from $case_script"
  if ! python3 "$case_script" "$netlist" "$work/in/case.v"; then
    verdict "FAILED (case not applied)"
    exit 1
  fi
  candidate=$work/in/case.v
fi
echo "$top: copying $netlist without scan_out"
if ! python3 - "$candidate" "$work/in/net.v" <<'EOF'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Drop the port from the header and declare it as a wire
start = text.index("(")
end = text.index(");", start)
ports = [port.strip() for port in text[start + 1:end].split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: no port scan_out in the header")
ports.remove("scan_out")
rest, count = re.subn(r"^(\s*)output\s+(\[\d+:\d+\]\s+)?scan_out\s*;",
                      r"\1wire \2scan_out;", text[end:], count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of scan_out")
open(target, "w").write(text[:start + 1] + ",\n    ".join(ports) + rest)
EOF
then
  verdict "FAILED (netlist not copied)"
  exit 1
fi
rm -f "$work/in/case.v"

# Copy the synthesis stages as hints
# A level synthesized with clock gating has hints of its own, which hold the
# stages too and name the keys that the job needs.
hints=$stages
extra_keys=""
if [ -d "$(dirname "$stages")/synth_hints" ]; then
  hints=$(dirname "$stages")/synth_hints
  extra_keys=$(sed -n 's/^# the job needs //p' "$hints/hints.lec")
  if [ -z "$extra_keys" ]; then
    echo "$top: no keys in $hints/hints.lec"
    verdict "FAILED (unreadable hints)"
    exit 1
  fi
  echo "$top: hints of the clock gating, with $extra_keys"
fi
cp -r "$hints" "$work/in/stages"

# Write the job
# Registers are free and the control rule is off: the top has three clocks,
# and the few registers that synthesis keeps inverted (set flops on a kit
# without them) have no partner that the rule accepts.
quoted() {
  local list="" item
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "[$list]"
}
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libraries[@]}")
mode: replace
golden_x: $EQUIV_GOLDEN_X
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
${extra_keys}
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the proof
cells=$(grep -E '^ (sg13g2_|RM_IHPSG13|dmr_plane )' "$work/in/net.v" | grep -vc '^ sg13g2_fill' || true)
echo "$top: proving $cells cells against the RTL, clocks $EQUIV_CLOCKS"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
line=$(grep -m1 'Verdict:' "$work/eqcheck.out" | sed 's/.*Verdict: //' || true)
echo "$top: ${line:-no verdict in $work/eqcheck.out}" | cut -c1-400
if [ "$status" -ne 0 ]; then
  grep -m4 'Found difference for\|diagnosis: suspect\|diagnosis: points' "$work/eqcheck.out" \
    | sed "s/^.*\] //; s/^/$top: /" | cut -c1-300 || true
fi

# Report the verdict
# Only exit 0 with its verdict line is a proof. Exit 2 is no answer, which
# a real fault can also end in.
case $status in
  0) if [[ $line == EQUIVALENT* ]]; then verdict proved; exit 0; fi
     verdict "FAILED (exit 0 without a verdict)" ;;
  1) verdict "NOT EQUIVALENT (exit 1)" ;;
  2) verdict "NOT PROVED (exit 2, no answer)" ;;
  *) tail -5 "$work/eqcheck.out"
     verdict "FAILED (exit $status)" ;;
esac
exit 1
