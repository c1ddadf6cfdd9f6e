#!/usr/bin/env bash
# eqcheck of the placed netlist against the RTL, in functional mode
# usage: tools/equiv.sh WORK NETLIST SYNTH_DIR "RTL FILES" "LIBERTY FILES"
# WORK must not lie behind a symbolic link: eqcheck refuses such paths.
set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
synth=$(realpath "$3")
rtl=$4
libs=$5
wall=${EQUIV_WALL_S:-1800}
threads=${EQUIV_THREADS:-8}

rm -rf "$work"
mkdir -p "$work/in"

# the reference, without the scan outputs that the RTL ties low
lib_flags=$(printf -- "--lib %s " $libs)
gatesyn ref --top hondara_mtx $lib_flags --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

# an x in the reference may take any value only where the findings say it stands
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case)\b" "$work/in/ref.findings" 2>/dev/null; then
  golden_x=dont_care
fi

# the netlist without its scan outputs and its tap cells
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*TAPCELL_\w+\s+\S+\s*\(\s*\);", "", text)
text = re.sub(r"(module\s+hondara_mtx\s*\()([^;]*)\);", lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != "scan_out") + ");", text, count=1)
text = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)
open(sys.argv[2], "w").write(text)
EOF

cp -r "$synth/hints" "$work/in/hints"
cp -r "$synth/stages" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: hondara_mtx"
  echo "verilog_design2_top: hondara_mtx"
  echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [clk_core, clk_trace]"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "hints: ['in/stages', 'in/hints']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalent" ;;
  1) echo "NOT equivalent" ;;
  2) echo "no answer within ${wall} s" ;;
  *) echo "eqcheck could not judge (exit $status)" ;;
esac
exit $status
