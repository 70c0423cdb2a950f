#!/usr/bin/env bash
# Equivalence of a level's placed netlist with its RTL: equiv.sh LEVEL DATABASE FOLDER
set -euo pipefail

level=$1
database=$(realpath "$2")
root=$(pwd)
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in"
mkdir -p "$work/in"
threads=${THREADS:-4}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref

# Netlist of the layout
cat > "$work/write_netlist.tcl" <<TCL
read_db $database
write_verilog $work/in/layout.v
TCL
laypnr -exit -no_splash -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1

# Scan outputs are rewired by the flow and have no counterpart in the RTL:
# take them off the netlist's ports and keep them as wires.
python3 - "$work/in/layout.v" "$work/in/net.v" "$level" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module %s \((.*?)\);" % re.escape(sys.argv[3]), text, re.S)
if not header:
    sys.exit("equiv: no module %s in the netlist" % sys.argv[3])
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start()] + "module %s (%s);" % (sys.argv[3], ",\n    ".join(ports)) + text[header.end():]
text, count = re.subn(r"\boutput (\[\d+:0\] )scan_out;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equiv: no scan_out output in the netlist")
open(sys.argv[2], "w").write(text)
PY

# Reference from the RTL
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
macros=$(python3 -c 'import json,sys; print(" ".join(m for m in json.load(open(sys.argv[1]))["macros"] if m.startswith("RM_")))' "designs/$level.json")
lib_args=(--lib "$libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
lib_list="'$libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in $macros; do
    lib_args+=(--lib "$libs/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
    lib_list="$lib_list, '$libs/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done
(cd "$root" && gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files) > "$work/ref.log" 2>&1

# Stages of synthesis guide the search
stages=$(dirname "$database")/stages
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

# Job: functional mode, scan held off, from reset
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0, test_mode: 0}
reset: {core_rst_n: 0}
reset_cycles: 2
$hints
budget_wall_s: 1200
threads: $threads
report_json: 'report.json'
YAML

# Only exit 0 is a proof; 1 is a difference and 2 no answer
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E "Verdict|diagnosis" eqcheck.log | head -20
if [ "$status" -ne 0 ]; then
    echo "equiv: $level is not proved equal to its RTL (exit $status), see $work/eqcheck.log"
    exit 1
fi
echo "equiv: $level placed netlist proved equal to its RTL"
