#!/usr/bin/env bash
# usage: sim/run_units.sh [bench ...]   (from the project root; output under build/infra/units)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${UNITS_DIR:-$root/build/infra/units}
threads=${THREADS:-2}
cd "$root"

declare -A sources=(
  [macros]="rtl/vdc_icg.sv rtl/vdc_ram_256x64.sv rtl/vdc_rf_128x64.sv rtl/vdc_rf_64x64.sv sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_128x64.sv sim/macros/fakeregfile_64x64.sv sim/cells/ICGx1_ASAP7_75t_R.sv"
  [icg]="rtl/vdc_icg.sv sim/cells/ICGx1_ASAP7_75t_R.sv"
  [sync]="rtl/vdc_sync.sv rtl/vdc_rst_sync.sv"
)

benches=("$@")
[ ${#benches[@]} -eq 0 ] && benches=(macros icg sync)

passed=0
failed=0
for bench in "${benches[@]}"; do
  dir=$out/$bench
  rm -rf "$dir"
  mkdir -p "$dir"

  # a bench that does not build, crashes or ends without PASS counts as failed
  if verilator --binary --timing -Wno-fatal -j "$threads" --top-module "${bench}_tb" --Mdir "$dir/obj" \
       ${sources[$bench]} "sim/tests/${bench}_tb.sv" >"$dir/build.log" 2>&1 \
     && "$dir/obj/V${bench}_tb" >"$dir/run.log" 2>&1 \
     && grep -qx PASS "$dir/run.log" && ! grep -q "%Error" "$dir/run.log"; then
    passed=$((passed + 1))
    echo "PASS $bench"
  else
    failed=$((failed + 1))
    echo "FAIL $bench (see $dir)"
    tail -n 5 "$dir/run.log" "$dir/build.log" 2>/dev/null
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
