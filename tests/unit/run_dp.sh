#!/bin/bash
# Datapath unit benches
# Usage: tests/unit/run_dp.sh [WIDTH...]   (default 15 16 17)

set -u
cd "$(dirname "$0")/../.."
build=build/rtl_dp
widths=("$@")
if [ ${#widths[@]} -eq 0 ]; then
  widths=(15 16 17)
fi

common="rtl/sdn_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/sdn_clock_gate.sv"
fft="rtl/sdn_dp_sdf_stage.sv rtl/sdn_dp_twiddle.sv rtl/sdn_dp_delay.sv"
declare -A sources=(
  [dp_fft_fwd_tb]="$fft rtl/sdn_fft_fwd.sv"
  [dp_fft_inv_tb]="$fft rtl/sdn_fft_inv.sv"
  [dp_gain_tb]="rtl/sdn_gain.sv"
  [dp_window_tb]="rtl/sdn_window_analysis.sv rtl/sdn_window_synthesis.sv"
)
failures=0

for width in "${widths[@]}"; do
  vectors=$build/unit_w$width
  echo "width $width: writing vectors to $vectors"
  if ! python3 model/gen_unit_vectors.py --width "$width" --out "$vectors" > "$build/vectors_w$width.log" 2>&1; then
    echo "width $width: vector writer failed, see $build/vectors_w$width.log"
    failures=$((failures + 1))
    continue
  fi

  for bench in dp_fft_fwd_tb dp_fft_inv_tb dp_gain_tb dp_window_tb; do
    work=$build/sim_w$width/$bench
    log=$work.log
    mkdir -p "$work"

    # Build and run, then look for the bench's own verdict
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GW="$width" \
        --top-module "$bench" -Mdir "$work" -o sim $common ${sources[$bench]} \
        "tests/unit/$bench.sv" > "$log" 2>&1; then
      echo "width $width: $bench FAIL (build, see $log)"
      failures=$((failures + 1))
      continue
    fi
    "$work/sim" +vectors="$vectors" >> "$log" 2>&1
    if grep -q "^PASS$" "$log" && ! grep -q "%Error" "$log"; then
      echo "width $width: $bench PASS ($(grep -E 'checked' "$log" | tail -1))"
    else
      echo "width $width: $bench FAIL (see $log)"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "$failures datapath bench runs failed"
  exit 1
fi
echo "all datapath bench runs passed"
