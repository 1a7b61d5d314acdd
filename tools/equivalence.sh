#!/bin/sh
# Equivalence of a netlist with the RTL
set -eu

level=$1
netlist=$2
work=$3

# Run in the real folder, since the checker refuses a path through a link.
mkdir -p "$work"
real=$(realpath "$work")
rm -rf "$real/ref" "$real/net" "$real/stages"
mkdir -p "$real/ref" "$real/net"

# Write the reference without the scan outputs, which the RTL ties low.
libs=""
for lib in $EQ_LIBS; do
    libs="$libs --lib $lib"
done
boxes=""
for module in $EQ_BLACKBOX; do
    boxes="$boxes --blackbox $module"
done
echo "equivalence: reference of $level"
gatesyn ref --top "$level" $libs $boxes --remove-port scan_out \
    --findings "$real/ref/findings.txt" -o "$real/ref/ref.v" $EQ_FILES > "$real/ref.log" 2>&1 \
    || { cat "$real/ref.log"; exit 1; }

# Take the scan outputs off a copy of the netlist too.
python3 scripts/drop_ports.py "$netlist" "$real/net/net.v" scan_out

# Guide the search with the synthesis stages.
if [ -d "$EQ_STAGES" ]; then
    cp -r "$EQ_STAGES" "$real/stages"
fi

# Let an x of the RTL take any value only where the findings show one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$real/ref/findings.txt"; then
    golden_x=dont_care
    echo "equivalence: the RTL leaves values open, so its x may take any value:"
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$real/ref/findings.txt" | sed 's/^/  /'
fi

# Compare in functional mode, with both clocks and the scan controls held.
{
    echo "input_paths:"
    echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
    echo "  - ['net/net.v', 'ref/ref.v.boxes']"
    echo "verilog_design1_top: $level"
    echo "verilog_design2_top: $level"
    printf "liberty_files: ["
    separator=""
    for lib in $EQ_LIBS; do
        printf "%s'%s'" "$separator" "$lib"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [clk, ring_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "reset: {rst_n: 0, ring_rst_n: 0}"
    echo "reset_cycles: ${EQ_RESET_CYCLES:-4}"
    echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"
    if [ -d "$real/stages" ]; then
        echo "hints: ['stages']"
    fi
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: ${EQ_BUDGET_S:-900}"
    echo "report_json: report.json"
} > "$real/job.yaml"

echo "equivalence: $netlist against the RTL of $level"
cd "$real"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict' eqcheck.log || tail -5 eqcheck.log
exit $status
