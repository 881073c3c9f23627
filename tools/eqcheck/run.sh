#!/usr/bin/env bash
# ============================================================================
# run.sh
# eqcheck job of one netlist against the RTL
# ============================================================================
set -euo pipefail

if [ $# -lt 7 ]; then
    echo "usage: run.sh TOP FILE_LIST NETLIST WORK_DIR 'CLOCKS' 'LIBS' BUDGET_S [HINTS_DIR]" >&2
    exit 2
fi

top=$1
file_list=$2
netlist=$3
work=$4
clocks=$5
libs=$6
budget=$7
hints=${8:-}
threads=${EQCHECK_THREADS:-4}

for input in "$file_list" "$netlist"; do
    if [ ! -s "$input" ]; then
        echo "run.sh: $input is missing or empty" >&2
        exit 2
    fi
done

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so the job runs in the resolved folder with its inputs in in/.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_words=()
for lib in $libs; do
    lib_words+=(--lib "$lib")
done

# Hardened blocks stay boxes in both designs and are compared at their pins
box_words=()
for box in ${EQCHECK_BLACKBOX:-}; do
    box_words+=(--blackbox "$box")
done

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------
# Scan chains exist only in the netlist, so scan_out is compared in neither
# design and scan_en is held at 0.
"${SYNTHESIS:-gatesyn}" ref --top "$top" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" -f "$file_list"

python3 "$(dirname "$0")/remove_port.py" "$netlist" "$work/in/net.v" "$top" scan_out

hint_line=""
if [ -n "$hints" ]; then
    cp -r "$hints" "$work/in/hints"
    hint_line="hints: ['in/hints']"
fi

# An x in the reference may take any value only where the RTL leaves it open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
clock_list=$(printf "'%s', " $clocks)
lib_list=$(printf "'%s', " $libs)

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock_gates: as_enables
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
$hint_line
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
exec "${EQUIVALENCE:-eqcheck}" --config job.yaml
