#!/usr/bin/env bash
# Each check across the levels must fail on its bad input and say why.
set -uo pipefail

build=$1
top=$2
partition=$3
here=$(cd "$(dirname "$0")" && pwd)
status=0
mkdir -p "$build"

# expect NAME PATTERN MAKE-ARGUMENTS...: the make run must fail and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  echo "== $name"
  if make --no-print-directory LEVELS_TOP="$top" LEVELS_PARTITION="$partition" "$@" > "$build/$name.log" 2>&1; then
    echo "ERROR $name passed"
    status=1
  elif grep -E "$pattern" "$build/$name.log" | head -3 | grep .; then
    :
  else
    echo "ERROR $name failed without '$pattern', see $build/$name.log"
    status=1
  fi
}

# Flat timing
expect missing_spef "FAIL missing input .*6_final.spef" flat-timing-func-slow LEVELS_BUILD="$build/missing_spef" \
  LEVELS_INPUTS="LEVELS_TOP_NETLIST=$top/6_final.v LEVELS_TOP_SPEF=$build/none/6_final.spef \
  LEVELS_PARTITION_NETLIST=$partition/6_final.v LEVELS_PARTITION_SPEF=$partition/6_final.spef"
mkdir -p "$build/dropped"
python3 "$here/drop_nets.py" "$partition/6_final.spef" "$build/dropped/6_final.spef" 50
expect dropped_nets "FAIL [0-9]+ loaded nets have no parasitics" flat-timing-func-slow LEVELS_BUILD="$build/dropped" \
  LEVELS_INPUTS="LEVELS_TOP_NETLIST=$top/6_final.v LEVELS_TOP_SPEF=$top/6_final.spef \
  LEVELS_PARTITION_NETLIST=$partition/6_final.v LEVELS_PARTITION_SPEF=$build/dropped/6_final.spef"
expect tight_setup "FAIL setup WNS" flat-timing-func-slow LEVELS_BUILD="$build/tight_setup" \
  LEVELS_SDC_DIR="$here/tight_setup"
expect scan_enable_switch "FAIL LEVELS_SHIFT_SCAN_ENABLE is held, not free or case" flat-timing-shift-slow \
  LEVELS_BUILD="$build/scan_enable_switch" LEVELS_SHIFT_SCAN_ENABLE=held

# Clock insertion with the return clocks' window moved 100 ps later
expect rx_window_shifted "FAIL ch[0-3]_rx_clk at .* outside 410 to 490 ps" clock-levels-slow \
  LEVELS_BUILD="$build/rx_window" LEVELS_RX_WINDOW="410 490"

# Final layouts
for defect in wire cell; do
  LEVELS_SOURCE="$top/6_final.odb" LEVELS_DEFECT=$defect LEVELS_TARGET="$build/keepout_$defect/6_final.odb" \
    openroad -no_init -exit -threads 1 "$here/keepout_defect.tcl" > "$build/keepout_$defect.make.log" 2>&1
done
expect keepout_wire "FAIL wire of keepout_stray_wire lies in the keep-out" final-layout-giglio_pfc \
  LEVELS_BUILD="$build/keepout_wire" LEVELS_TOP="$build/keepout_wire"
expect keepout_cell "FAIL .* lies in the keep-out" final-layout-giglio_pfc \
  LEVELS_BUILD="$build/keepout_cell" LEVELS_TOP="$build/keepout_cell"
expect slvt_limit "FAIL SLVT share .* is over 0.1%" final-layout-pfc_channel \
  LEVELS_BUILD="$build/slvt_limit" LEVELS_SLVT_LIMIT=0.1

# Bench figures
expect bench_no_latency "FAIL bench_latency_cycles is missing" bench-figures BENCH_REPORT="$here/bench_no_latency/report.json"
expect bench_throughput "FAIL bench_return_gbytes_per_s .* is not at least 70" bench-figures LEVELS_MIN_GBYTES=70

exit $status
