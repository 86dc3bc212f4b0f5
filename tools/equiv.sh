#!/usr/bin/env bash
# eqcheck of a netlist against gatesyn's reference of the RTL
# usage: tools/equiv.sh DESIGN NETLIST FOLDER SCAN
# Reads RTL_FILES, CELL_LIBS, MACRO_LIBS and THREADS from the environment.
set -euo pipefail

design=$1
netlist=$2
folder=$3
scan=$4

# eqcheck takes no path through a link and no input beside its job file.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")
hints=$(realpath "$(dirname "$netlist")")/synth/stages

# reference of the RTL
ref_options=()
if [ "$scan" = 1 ]; then
  ref_options+=(--remove-port scan_out)
fi
lib_options=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  lib_options+=(--lib "$(realpath "$lib")")
done
gatesyn ref --top "$design" "${lib_options[@]}" "${ref_options[@]}" --threads "$THREADS" \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $RTL_FILES > "$folder/ref.log" 2>&1

# The scan outputs leave a copy of the netlist as plain wires.
if [ "$scan" = 1 ]; then
  python3 - "$netlist" "$folder/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", re.sub(r"\bscan_out\s*,", "", head, count=1), count=1)
body = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + sep + body)
EOF
else
  cp "$netlist" "$folder/in/net.v"
fi

if [ -d "$hints" ]; then
  cp -r "$hints" "$folder/in/stages"
fi

# An x of the reference may take any value only where the RTL leaves it open.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/in/findings.txt"; then
  golden_x=dont_care
  echo "eqcheck: golden_x dont_care for these findings:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$folder/in/findings.txt" | head -20
fi

libs=""
for lib in $CELL_LIBS $MACRO_LIBS; do
  libs="$libs'$(realpath "$lib")', "
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  echo "liberty_files: [${libs%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  if [ "$scan" = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  if [ -d "$folder/in/stages" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: $THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "eqcheck of $netlist: equivalent" ;;
  1) echo "eqcheck of $netlist: NOT equivalent, see $folder/run.log" ;;
  *) echo "eqcheck of $netlist: no answer (exit $status), see $folder/run.log" ;;
esac
exit $status
