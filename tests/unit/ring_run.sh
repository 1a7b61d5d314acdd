#!/usr/bin/env bash
# Ring and wrapper unit benches
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/rtl_ring
mkdir -p "$out"

declare -A sources=(
  [ring_clock_gate_tb]="rtl/sdn_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv"
  [ring_sram_tb]="rtl/sdn_sram_256x34.sv rtl/sdn_sram_256x64.sv rtl/sdn_sram_64x21.sv tb/models/fakeram7_256x34.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x21.sv"
  [ring_chain_tb]="rtl/sdn_top_ring.sv rtl/sdn_plane_ring.sv rtl/sdn_ring_station.sv rtl/sdn_cdc_handshake.sv rtl/sdn_sync.sv"
)

failed=0
for bench in ring_clock_gate_tb ring_sram_tb ring_chain_tb; do
  echo "building $bench"
  # Build each bench in its own folder
  rm -rf "$out/$bench"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "$bench" --Mdir "$out/$bench" \
      "tests/unit/$bench.sv" ${sources[$bench]} > "$out/$bench.build.log" 2>&1; then
    echo "$bench: FAIL (build, see $out/$bench.build.log)"
    failed=1
    continue
  fi

  # Run with two seeds
  for seed in 1 2; do
    log="$out/$bench.seed$seed.log"
    "$out/$bench/V$bench" +verilator+seed+$seed > "$log" 2>&1 || true
    if grep -q ": PASS$" "$log" && ! grep -q "FAIL\|ERROR" "$log"; then
      echo "$bench seed $seed: PASS"
    else
      echo "$bench seed $seed: FAIL (see $log)"
      failed=1
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "ring unit benches: FAIL"
  exit 1
fi
echo "ring unit benches: PASS"
