#!/bin/bash
set -euo pipefail
top=$1 rtl=$2 netlist=$3 stages=$4 liberty=$5 out=$6
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/report.json"
mkdir -p "$out/in"

# INPUTS
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real output
# folder with its inputs copied one folder below.
libs=()
for lib in $liberty; do
  name=$(basename "$lib" .gz)
  case $lib in *.gz) gzip -dc "$lib" > "$out/in/$name" ;; *) cp "$lib" "$out/in/$name" ;; esac
  libs+=("in/$name")
done
cp "$netlist" "$out/in/net.v"
cp -r "$(realpath "$stages")" "$out/in/stages"

# REMOVED OUTPUTS
# Outputs named in EQUIV_REMOVE_PORTS, such as scan outputs that only a stitched netlist drives, leave
# both sides. The netlist copy keeps their nets as wires.
remove_flags=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
  remove_flags+=(--remove-port "$port")
  python3 - "$out/in/net.v" "$port" <<'EDIT'
import re, sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
header, body = text.split(";", 1)
names = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
if port not in names:
    sys.exit(f"{path}: no port {port}")
header = header[:header.index("(") + 1] + ",\n    ".join(name for name in names if name != port) + ")"
body, count = re.subn(rf"^(\s*)output(\s+(\[[^]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, count=1, flags=re.M)
if not count:
    sys.exit(f"{path}: no output declaration of {port}")
open(path, "w").write(header + ";" + body)
EDIT
done

# REFERENCE
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$out/$lib"); done
$SYNTH ref --top "$top" "${lib_flags[@]}" "${remove_flags[@]}" --findings "$out/in/ref.found" -o "$out/in/ref.v" $rtl

# The checker takes an x of the reference as any value only where the reference has one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$out/in/ref.found"; then golden_x=dont_care; fi

clocks=(${EQUIV_CLOCKS:-clk})
clock_list=$(printf "'%s', " "${clocks[@]}")

# JOB
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

# A design of several clocks names them all in EQUIV_CLOCKS. Its free registers then need best-effort
# crossings and no control rule, so the paths between the clocks and pulses on clocks and resets go unjudged.
if [ ${#clocks[@]} -gt 1 ]; then printf 'crossings: best_effort\ncontrol_rule: off\n' >> "$out/job.yaml"; fi

# CHECK
cd "$out"
$EQUIV --config job.yaml
