#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL: gatesyn writes the reference, eqcheck proves it
# Usage: equiv.sh DESIGN NETLIST STAGES WORKDIR CLOCKS SCAN_ENABLE SCAN_OUTPUTS RTL_FILES...
set -euo pipefail
design=$1 netlist=$2 stages=$3 workdir=$4 clocks=$5 scan_enable=$6 scan_outputs=$7
shift 7
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$workdir")
rm -rf "$work"
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do
    libs+=("$lib_dir/asap7sc7p5t_${group%_*}_${vt}_SS_nldm_${group#*_}.lib.gz")
  done
done

# Reference without the scan outputs, which the RTL only passes through
ref_args=()
for lib in "${libs[@]}"; do ref_args+=(--lib "$lib"); done
for port in $scan_outputs; do ref_args+=(--remove-port "$port"); done
gatesyn ref --top "$design" "${ref_args[@]}" -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" \
  > "$work/ref.log" 2>&1

# Netlist copy with the same ports taken off
python3 - "$root/$netlist" "$work/in/net.v" $scan_outputs <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
head, semicolon, body = text.partition(';')
for port in ports:
    head = re.sub(r'\s*\b%s\b\s*,?' % re.escape(port), '', head, count=1)
    body = re.sub(r'^\s*output\s+%s\s*;\s*$' % re.escape(port), '', body, flags=re.M)
    body = re.sub(r'^\s*assign\s+%s\s*=.*;\s*$' % re.escape(port), '', body, flags=re.M)
head = re.sub(r',\s*\)', ')', head)
open(target, 'w').write(head + semicolon + body)
PY
cp -r "$root/$stages" "$work/in/stages"

quoted() { local out=() item; for item in "$@"; do out+=("'$item'"); done; local IFS=,; echo "${out[*]}"; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [$(quoted "${libs[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $clocks)]
constants: {$scan_enable: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out
exit $status
