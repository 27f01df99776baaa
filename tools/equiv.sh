#!/bin/sh
# ============================================================================
# equiv.sh
# Level netlist against its RTL in eqcheck
# ============================================================================
# equiv.sh LEVEL NETLIST STAGES_DIR WORK_DIR
# The reference comes from gatesyn ref. Scan is held off (scan_en 0) and the
# scan outputs are taken off both sides, since the stitched chains exist in
# the netlist alone. eqcheck refuses paths through symbolic links and inputs
# in its working folder, so it runs in the real folder with its inputs one
# folder below.
set -eu

if [ $# -ne 4 ]; then
  echo "usage: equiv.sh LEVEL NETLIST STAGES_DIR WORK_DIR" >&2
  exit 2
fi
level=$1
netlist=$2
stages=$3
work=$4

for path in "$netlist" "$stages"; do
  if [ ! -e "$path" ]; then
    echo "equiv.sh: missing $path" >&2
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Sources in the order of synthesis: each folder's packages first
folders="rtl/common rtl/slice"
boxes=""
clocks="clk"
if [ "$level" = hje_top ]; then
  folders="$folders rtl/top"
  boxes="--blackbox hje_slice"
  clocks="clk, apb_pclk"
fi
sources=""
for folder in $folders; do
  sources="$sources $(ls "$folder"/*_pkg.sv 2>/dev/null || true)"
  sources="$sources $(ls "$folder"/*.sv | grep -v '_pkg\.sv$')"
done

libs=$(echo 'source flow/common/kit.tcl; puts [join [kit_libs SS] " "]' | tclsh)
lib_words=""
lib_list=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Reference without the scan outputs
"${GATESYN:-gatesyn}" ref --top "$level" $lib_words $boxes --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  echo "equiv.sh: the reference of $level was not written" >&2
  exit 1
}

# Netlist copy whose scan outputs are plain wires
python3 - "$netlist" "$work/in/net.v" <<'EOF_PY'
import re
import sys

text = open(sys.argv[1], encoding="utf-8").read()
head_end = text.index(");") + 2
head = text[:head_end]
head = re.sub(r",\s*scan_out\s*\)", ")", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text[head_end:], flags=re.M)
# The RTL ties the hardened blocks' scan inputs low; the chains reach them
# in the netlist alone.
body = re.sub(r"\.scan_in\(\{[^}]*\}\)", ".scan_in(8'b00000000)", body)
open(sys.argv[2], "w", encoding="utf-8").write(head + body)
EOF_PY
if grep -q '^ *output .*scan_out' "$work/in/net.v"; then
  echo "equiv.sh: scan_out is still a port of the netlist copy" >&2
  exit 1
fi
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_WALL_S:-3600}
EOF

cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equiv.sh: $level is not proved equal to its RTL (eqcheck exit $status, log $work/run.log)" >&2
  exit 1
fi
echo "equiv.sh: $level netlist $netlist equals its RTL"
