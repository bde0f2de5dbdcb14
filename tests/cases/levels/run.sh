#!/usr/bin/env bash
# Each check across the levels must fail on its bad input and say why.
# run.sh BUILD TOP PARTITION [CASE...]: without cases named, every case is run.
set -uo pipefail

build=$1
top=$2
partition=$3
shift 3
cases=" $* "
ran=" "
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
status=0
mkdir -p "$build"

selected() {
  [ "$cases" = "  " ] || [[ "$cases" == *" $1 "* ]]
}

# check NAME PATTERN COMMAND...: the command must fail and print a line that starts with PATTERN,
# since make's echo of a recipe can hold the pattern too
check() {
  local name=$1 pattern=$2
  shift 2
  selected "$name" || return 0
  ran="$ran$name "
  echo "== $name"
  if "$@" > "$build/$name.log" 2>&1; then
    echo "ERROR $name passed"
    status=1
  elif grep -m 3 -E "^($pattern)" "$build/$name.log"; then
    :
  else
    echo "ERROR $name failed without '$pattern', see $build/$name.log"
    status=1
  fi
}

# expect NAME PATTERN MAKE-ARGUMENTS...: the make run must fail and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  check "$name" "$pattern" make --no-print-directory -C "$root" LEVELS_TOP="$top" LEVELS_PARTITION="$partition" "$@"
}

# Flat timing
expect missing_spef "FAIL missing input .*6_final.spef" flat-timing-func-slow LEVELS_BUILD="$build/missing_spef" \
  LEVELS_INPUTS="LEVELS_TOP_NETLIST=$top/6_final.v LEVELS_TOP_SPEF=$build/none/6_final.spef \
  LEVELS_PARTITION_NETLIST=$partition/6_final.v LEVELS_PARTITION_SPEF=$partition/6_final.spef"
if selected dropped_nets; then
  mkdir -p "$build/dropped"
  python3 "$here/drop_nets.py" "$partition/6_final.spef" "$build/dropped/6_final.spef" 50
fi
expect dropped_nets "FAIL [0-9]+ loaded nets have no parasitics" flat-timing-func-slow LEVELS_BUILD="$build/dropped" \
  LEVELS_INPUTS="LEVELS_TOP_NETLIST=$top/6_final.v LEVELS_TOP_SPEF=$top/6_final.spef \
  LEVELS_PARTITION_NETLIST=$partition/6_final.v LEVELS_PARTITION_SPEF=$build/dropped/6_final.spef"
expect tight_setup "FAIL setup WNS .* the limit is 0 ps" flat-timing-func-slow LEVELS_BUILD="$build/tight_setup" \
  LEVELS_SDC_DIR="$here/tight_setup"
expect scan_enable_switch "FAIL LEVELS_SHIFT_SCAN_ENABLE is held, not free or case" flat-timing-shift-slow \
  LEVELS_BUILD="$build/scan_enable_switch" LEVELS_SHIFT_SCAN_ENABLE=held
expect limit_word "FAIL LEVELS_PORT_WINDOW is 'wide', not a number" flat-timing-func-slow \
  LEVELS_BUILD="$build/limit_word" LEVELS_PORT_WINDOW=wide

# Clock insertion with the return clocks' window moved 100 ps later, and a session that stops
# on a corner without libraries
expect rx_window_shifted "FAIL ch[0-3]_rx_clk at .* outside 410 to 490 ps" clock-levels-slow \
  LEVELS_BUILD="$build/rx_window" LEVELS_RX_WINDOW="410 490"
expect clock_stopped "FAIL CLOCK LEVELS: the session failed or stopped without a FAIL line" clock-levels-typical \
  LEVELS_BUILD="$build/clock_stopped"

# Final layouts
for defect in wire cell; do
  selected keepout_$defect || continue
  LEVELS_SOURCE="$top/6_final.odb" LEVELS_DEFECT=$defect LEVELS_TARGET="$build/keepout_$defect/6_final.odb" \
    openroad -no_init -exit -threads 1 "$here/keepout_defect.tcl" > "$build/keepout_$defect.make.log" 2>&1
done
expect keepout_wire "FAIL wire of keepout_stray_wire lies in the keep-out" final-layout-giglio_pfc \
  LEVELS_BUILD="$build/keepout_wire" LEVELS_TOP="$build/keepout_wire"
expect keepout_cell "FAIL .* lies in the keep-out" final-layout-giglio_pfc \
  LEVELS_BUILD="$build/keepout_cell" LEVELS_TOP="$build/keepout_cell"
expect slvt_limit "FAIL SLVT share .* is over 0.1%" final-layout-pfc_channel \
  LEVELS_BUILD="$build/slvt_limit" LEVELS_SLVT_LIMIT=0.1
expect layout_missing "FAIL no copy of pfc_channel without fill" final-layout-pfc_channel \
  LEVELS_BUILD="$build/layout_missing" LEVELS_PARTITION="$build/none"

# Bench figures
expect bench_no_latency "FAIL bench_latency_cycles is missing" bench-figures BENCH_REPORT="$here/bench_no_latency/report.json"
expect bench_throughput "FAIL bench_return_gbytes_per_s .* is not at least 70" bench-figures LEVELS_MIN_GBYTES=70
expect bench_text_figure "FAIL bench_latency_cycles is '14.4', not a number" bench-figures \
  BENCH_REPORT="$here/bench_text_figure/report.json"
expect bench_missing_report "FAIL can't read" bench-figures BENCH_REPORT="$build/none/report.json"

# Views against flat timing, on copies of one good pair of figure files: a session cut short, a
# lane without a path on both sides, no lane figures on either side and a tolerance that is not
# a number
compare="$root/flow/pfc_channel/views_compare.py"
figures="$here/views_compare"
mkdir -p "$build/views"
grep -v '^end' "$figures/flat.txt" > "$build/views/flat_stopped.txt"
for side in flat view; do
  sed 's/^lane tx_lane\[3\] - max .*/untimed tx_lane[3] max/' "$figures/$side.txt" > "$build/views/${side}_untimed.txt"
  grep -v '^lane' "$figures/$side.txt" > "$build/views/${side}_no_lanes.txt"
done
check views_stopped "FAIL .*flat_stopped.txt has no end line" \
  python3 "$compare" "$build/views/flat_stopped.txt" "$figures/view.txt" 5
check views_untimed_lane "FAIL no timed path to tx_lane\[3\] max in flat timing" \
  python3 "$compare" "$build/views/flat_untimed.txt" "$build/views/view_untimed.txt" 5
check views_no_lanes "FAIL no tx lane against txc figures" \
  python3 "$compare" "$build/views/flat_no_lanes.txt" "$build/views/view_no_lanes.txt" 5
check views_tolerance "FAIL nan is not a number, in the tolerance" \
  python3 "$compare" "$figures/flat.txt" "$figures/view.txt" nan
check views_difference "FAIL tx lane against txc max tx_lane\[0\] .* tolerance 0.5 ps" \
  python3 "$compare" "$figures/flat.txt" "$figures/view.txt" 0.5

# A case named on the command line that does not exist would pass unseen.
for name in $cases; do
  if [[ "$ran" != *" $name "* ]]; then
    echo "ERROR no bad input case $name"
    status=1
  fi
done
exit $status
