#!/bin/sh
# Build and run the top's unit benches; exits 1 if any fails or cannot run.
set -u
cd "$(dirname "$0")/../.."
build=build/rtl_top
mkdir -p "$build"
status=0

echo "top_run: writing vectors from the reference model"
python3 tests/unit/top_frame_vectors.py "$build/unit" || status=1
python3 tests/unit/top_scale_vectors.py "$build/unit" || status=1

run_bench() {
  name=$1
  shift
  echo "top_run: building $name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -Mdir "$build/${name}_vl" rtl/sdn_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv "$@" \
      > "$build/$name.build.log" 2>&1; then
    echo "top_run: $name FAIL (build, see $build/$name.build.log)"
    status=1
    return
  fi
  echo "top_run: running $name"
  "$build/${name}_vl/V$name" > "$build/$name.log" 2>&1
  if grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q "BENCH FAIL\|ERROR" "$build/$name.log"; then
    echo "top_run: $name PASS"
  else
    grep -m 5 "ERROR\|BENCH FAIL" "$build/$name.log"
    echo "top_run: $name FAIL (see $build/$name.log)"
    status=1
  fi
}

run_bench top_frame_tb rtl/sdn_top_frame.sv rtl/sdn_top_config.sv rtl/sdn_top_scale.sv tests/unit/top_frame_tb.sv
run_bench top_scale_tb rtl/sdn_top_scale.sv tests/unit/top_scale_tb.sv

if [ "$status" -eq 0 ]; then
  echo "top_run: all top unit benches passed"
else
  echo "top_run: some top unit benches failed"
fi
exit "$status"
