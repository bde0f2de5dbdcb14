#!/usr/bin/env bash
# The scan shift check on partition netlists with chain 3 broken, or with the lockup latch behind
# chain 0's head flop bypassed, must fail, and name the chain.
set -uo pipefail

build=$1
results=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
source=${SCAN_PARTITION_NETLIST:-$results/pfc_channel/base/6_final.v}

[ -f "$source" ] || { echo "ERROR partition netlist $source does not exist"; exit 1; }
mkdir -p "$build"
python3 "$root/tb/scan/cell_models.py" --out "$build/cells" > /dev/null || exit 1

for case in cut:3 scan_enable:3 lockup:0; do
  defect=${case%:*}
  chain=${case#*:}
  python3 "$here/break_chain.py" "$source" "$build/$defect.v" --defect $defect --chain $chain \
    --library "$build/cells/cells_combinational.v" --library "$build/cells/cells_sequential.v" \
    --library "$root/rtl/models/fakeregfile_128x64.sv" || exit 1
  if "$root/tb/scan/scan_shift.sh" pfc_channel "$build/$defect" "$results" "$build/$defect.v" > "$build/$defect.log" 2>&1; then
    echo "ERROR the scan check passed on the netlist with a $defect defect in chain $chain"
    exit 1
  fi
  grep -E "^ERROR" "$build/$defect.log" | head -8
  if ! grep -qE "^ERROR chain $chain[: ]" "$build/$defect.log"; then
    echo "ERROR the scan check failed on the $defect defect without naming chain $chain, see $build/$defect.log"
    exit 1
  fi
  # grep -q would stop reading early and leave the first grep's broken pipe as the status.
  if grep -E "^ERROR chain [0-9]+" "$build/$defect.log" | grep -vE "^ERROR chain $chain[: ]" > /dev/null; then
    echo "ERROR the scan check blamed another chain for the $defect defect, see $build/$defect.log"
    exit 1
  fi
  echo "scan check failed on the $defect defect in chain $chain, as it must"
done
