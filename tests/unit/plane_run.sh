#!/bin/sh
# Build and run the partition bench; exits 1 if any run fails or cannot run.
set -u
cd "$(dirname "$0")/../.."
build=build/rtl_plane
vectors=$build/vec
mkdir -p "$vectors"
status=0

# Take the FFT width from the partition's default, which the top never overrides
width=$(sed -n 's/.*parameter int FFT_WIDTH = \([0-9]*\).*/\1/p' rtl/sdn_plane.sv)
if [ -z "$width" ]; then
  echo "plane_run: FAIL (no FFT_WIDTH default in rtl/sdn_plane.sv)"
  exit 1
fi

echo "plane_run: writing vectors from the reference model at FFT_WIDTH $width"
vectors_for() {
  name=$1
  shift
  python3 tests/unit/plane_vectors.py "$vectors/$name" --width "$width" "$@" || status=1
}
vectors_for stream --stripes 4
vectors_for stripes --stripes 4,3,2 --seed 2
vectors_for flat --stripes 3 --style flat --profile zero
vectors_for edge --stripes 3 --style edge --profile strong --seed 4
vectors_for profile --stripes 3 --seed 8 --reload-at 25
vectors_for reset_first --stripes 3 --seed 5 --profile-seed 9
vectors_for reset_second --stripes 2 --seed 6 --profile-seed 9
# An odd count of tiles that leaves each transpose reader idle on its second buffer
vectors_for reset_idle --stripes 2,3 --seed 7 --profile-seed 9

echo "plane_run: building plane_tb"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/sdn_plane.json'))['files']))")
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module plane_tb \
    -Mdir "$build/plane_tb_vl" $files tb/models/*.sv tests/unit/plane_tb.sv \
    > "$build/plane_tb.build.log" 2>&1; then
  echo "plane_run: plane_tb FAIL (build, see $build/plane_tb.build.log)"
  exit 1
fi

bench=$build/plane_tb_vl/Vplane_tb

run() {
  name=$1
  shift
  echo "plane_run: running $name"
  "$bench" "$@" > "$build/$name.log" 2>&1
  grep "FIGURE\|credit stalls" "$build/$name.log"
  if tail -n 5 "$build/$name.log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    echo "plane_run: $name PASS"
  else
    grep -m 5 "BENCH FAIL\|mismatch" "$build/$name.log"
    echo "plane_run: $name FAIL (see $build/$name.log)"
    status=1
  fi
}

run stream +case=$vectors/stream
run stripes +case=$vectors/stripes
run stalls +case=$vectors/stripes +gaps=20 +hold=5 +seed=3
run held +case=$vectors/stripes +gaps=5 +hold=20 +seed=7
run flat +case=$vectors/flat
run edge +case=$vectors/edge +hold=10 +seed=2
run profile +test=profile +case=$vectors/profile
run reset_late +test=reset +case=$vectors/reset_first +case2=$vectors/reset_second +reset_at=9000 +hold=10
run reset_idle +test=idle_reset +case=$vectors/reset_idle +case2=$vectors/reset_second
run reset_early +test=reset +case=$vectors/reset_first +case2=$vectors/reset_second +reset_at=4100 +seed=3

# Repeat two runs at the other FFT widths the design accepts
for other in 15 16 17; do
  if [ "$other" -eq "$width" ]; then
    continue
  fi
  echo "plane_run: building plane_tb at FFT_WIDTH $other"
  python3 tests/unit/plane_vectors.py "$vectors/stripes_$other" --width "$other" --stripes 4,3,2 --seed 2 || status=1
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module plane_tb \
      -GWIDTH="$other" -Mdir "$build/plane_tb_${other}_vl" $files tb/models/*.sv tests/unit/plane_tb.sv \
      > "$build/plane_tb_$other.build.log" 2>&1; then
    echo "plane_run: plane_tb at FFT_WIDTH $other FAIL (build)"
    status=1
    continue
  fi
  bench=$build/plane_tb_${other}_vl/Vplane_tb
  run "stripes_$other" +case=$vectors/stripes_$other
  run "stalls_$other" +case=$vectors/stripes_$other +gaps=20 +hold=5 +seed=3
done

if [ "$status" -eq 0 ]; then
  echo "plane_run: all partition runs passed"
else
  echo "plane_run: some partition runs failed"
fi
exit "$status"
