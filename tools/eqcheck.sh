#!/usr/bin/env bash
# ------------------------------------------------------------------
# eqcheck.sh
# eqcheck job: RTL against a zaurak_tpf netlist
# ------------------------------------------------------------------
#
# tools/eqcheck.sh NETLIST HINTS_DIR OUT_DIR RTL_FILE..
set -euo pipefail

for input in "$1" "$2"; do
  if [ ! -e "$input" ]; then
    echo "EQUIVALENCE FAIL: $input is missing" >&2
    exit 1
  fi
done
netlist=$(realpath "$1")
hints=$(realpath "$2")
out=$3
shift 3
rtl=("$@")
top=zaurak_tpf
threads=${EQCHECK_THREADS:-4}
budget_s=3600

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lib_dir=$platform/lib/NLDM

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

macros=(fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46 fakeregfile_64x64)
cell_libs=()
for vt in RVT LVT SLVT; do
  cell_libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
              "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macro_libs=()
for macro in "${macros[@]}"; do
  macro_libs+=("$lib_dir/$macro.lib")
done

# ------------------------------------------------------------------
# Inputs, one folder below the real working folder
# ------------------------------------------------------------------

# eqcheck refuses a path through a link (build/ is one) and inputs in
# its own working folder.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$hints" "$work/in/hints"

ref_libs=()
for lib in "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "${macro_libs[@]}"; do
  ref_libs+=(--lib "$lib")
done
gatesyn ref --top $top "${ref_libs[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" --threads $threads "${rtl[@]}"

# The chain outputs are not compared: scan_out becomes an unread wire
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(";", text.index("module "))
head = text[:head_end]
body = text[head_end:]
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body, count = re.subn(r"\boutput\s*\[31:0\]\s*scan_out\s*;", "wire [31:0] scan_out_cut;", body)
if count != 1:
    sys.exit("eqcheck.sh: no scan_out declaration in the netlist")
body = re.sub(r"\bscan_out\b", "scan_out_cut", body)
# Taps, fill and decap have no Liberty view and no logic
body = re.sub(r"(?m)^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*\n", "", body)
open(sys.argv[2], "w").write(head + body)
EOF

# ------------------------------------------------------------------
# Job
# ------------------------------------------------------------------

quote() { local item list=""; for item in "$@"; do list+="${list:+, }'$item'"; done; echo "[$list]"; }

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote "${cell_libs[@]}" "${macro_libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
# keys that the hints of synthesis ask for
$(sed -n 's/^# the job needs \([a-z_]*: [a-z_]*\)$/\1/p' "$work/in/hints/hints.lec")
threads: $threads
budget_wall_s: $budget_s
report_json: report.json
log_file: eqcheck.log
EOF

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

cd "$work"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
tail -n 20 run.txt
case $status in
  0) echo "EQUIVALENCE PASS: $netlist" ;;
  *) echo "EQUIVALENCE FAIL (eqcheck exit $status): $netlist"; exit 1 ;;
esac
