#!/bin/bash
# Builds and runs the core unit benches in Verilator; the first argument narrows the list.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/core/sim
jobs=${JOBS:-3}
mkdir -p "$out"

declare -A sources=(
  [ingress]="vdc_ingress.sv"
  [deadline]="vdc_deadline.sv"
  [xbar]="vdc_xbar.sv vdc_sync.sv vdc_rst_sync.sv"
  [dist]="vdc_dist.sv vdc_ingress.sv vdc_deadline.sv vdc_bus_stage.sv vdc_sync.sv vdc_rst_sync.sv vdc_pwr_filter.sv"
)

status=0
for bench in ${1:-ingress deadline xbar dist}; do
  files=""
  for file in ${sources[$bench]}; do
    files="$files $root/rtl/$file"
  done
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTH --top-module "${bench}_tb" \
    -Mdir "$out/$bench" "$root/tests/core/${bench}_tb.sv" $files > "$out/$bench.build.log" 2>&1
  if "$out/$bench/V${bench}_tb" > "$out/$bench.log" 2>&1 && grep -q "PASS" "$out/$bench.log"; then
    echo "$bench: $(grep PASS "$out/$bench.log")"
  else
    echo "$bench: failed, see $out/$bench.log"
    status=1
  fi
done
exit $status
