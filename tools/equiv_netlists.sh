#!/bin/bash
set -euo pipefail
top=$1 golden=$2 candidate=$3 liberty=$4 out=$5
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/report.json"
mkdir -p "$out/in"

# INPUTS
# As in equiv.sh, eqcheck runs in the real output folder with its inputs one folder below.
libs=()
for lib in $liberty; do
  name=$(basename "$lib" .gz)
  case $lib in *.gz) gzip -dc "$lib" > "$out/in/$name" ;; *) cp "$lib" "$out/in/$name" ;; esac
  libs+=("in/$name")
done

# REMOVED OUTPUTS
# Outputs named in EQUIV_REMOVE_PORTS become wires in both netlists.
strip_ports() {
  python3 - "$1" "$2" ${EQUIV_REMOVE_PORTS:-} <<'EDIT'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header, body = text.split(";", 1)
names = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    body, count = re.subn(rf"^(\s*)output(\s+(\[[^]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, count=1, flags=re.M)
    if not count:
        sys.exit(f"{source}: no output declaration of {port}")
header = header[:header.index("(") + 1] + ",\n    ".join(name for name in names if name not in ports) + ")"
open(target, "w").write(header + ";" + body)
EDIT
}
strip_ports "$golden" "$out/in/golden.v"
strip_ports "$candidate" "$out/in/candidate.v"

# HINTS
# Folders of synthesis stages named in EQUIV_HINTS guide the search; nothing in them is believed.
hint_list=
index=0
for hints in ${EQUIV_HINTS:-}; do
  index=$((index + 1))
  cp -r "$(realpath "$hints")" "$out/in/hints$index"
  hint_list="$hint_list'in/hints$index', "
done

clocks=(${EQUIV_CLOCKS:-clk})
clock_list=$(printf "'%s', " "${clocks[@]}")

# JOB
# Both designs are gate netlists with the same register names, so the registers are paired one to one.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
registers: paired
clock: [${clock_list%, }]
constants: {scan_en: 0}
threads: $EQUIV_THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
if [ ${#clocks[@]} -gt 1 ]; then printf 'crossings: best_effort\ncontrol_rule: off\n' >> "$out/job.yaml"; fi
# With EQUIV_TIMED set, a design of one clock leaves pulses at its ports and register pins to the timer, and
# both designs must have plain clocks and clears.
if [ -n "${EQUIV_TIMED:-}" ]; then
  [ ${#clocks[@]} = 1 ] || { echo "EQUIV_TIMED needs a design of one clock" >&2; exit 4; }
  printf 'ports: timed\ncontrols: plain\n' >> "$out/job.yaml"
fi
if [ -n "$hint_list" ]; then printf 'hints: [%s]\n' "${hint_list%, }" >> "$out/job.yaml"; fi

# CHECK
cd "$out"
$EQUIV --config job.yaml
