#!/usr/bin/env bash
# Scan shift simulation of one level's netlist: scan_shift.sh LEVEL BUILD_DIR FLOW_RESULTS [NETLIST]
set -euo pipefail

level=$1
build=$2
results=$3
netlist=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
fail() { echo "ERROR $*"; echo "SCAN FAIL"; exit 1; }

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$build"
rm -f "$build"/{chains.hex,chains.txt,compile.log,scan.vvp,scan.log} "$build"/*_source.* "$build"/*_sim.v

# Netlists: the partition's final one, and the top's latest stage after scan stitching
partition=${SCAN_PARTITION_NETLIST:-$results/pfc_channel/base/6_final.v}
if [ "$level" = pfc_channel ] && [ -n "$netlist" ]; then
  partition=$netlist
fi
[ -f "$partition" ] || fail "partition netlist $partition does not exist"
cp "$partition" "$build/pfc_channel_source.v"
if [ "$level" = pfc_channel ]; then
  sources=("$build/pfc_channel_source.v")
  tb=scan_channel_tb
  chains=8
elif [ "$level" = giglio_pfc ]; then
  top=${SCAN_TOP_RESULTS:-$results/giglio_pfc/base}
  if [ -n "$netlist" ]; then
    cp "$netlist" "$build/giglio_pfc_source.v"
  else
    # The newest result after scan stitching, which happens at global placement. A stage file
    # older than another one is left from an earlier run.
    candidates=()
    for stage in 6_final.v 6_final.odb 5_route.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb 4_1_cts.odb \
                 3_place.odb 3_5_place_dp.odb 3_4_place_resized.odb 3_3_place_gp.odb \
                 3_2_place_iop.odb 3_1_place_gp_skip_io.odb; do
      [ -f "$top/$stage" ] && candidates+=("$top/$stage")
    done
    [ ${#candidates[@]} -gt 0 ] || fail "no netlist or database of giglio_pfc after scan stitching in $top"
    newest=$(ls -t "${candidates[@]}" | head -1)
    if [ "${newest##*.}" = v ]; then
      cp "$newest" "$build/giglio_pfc_source.v"
    else
      command -v openroad > /dev/null || fail "openroad is not installed"
      cp "$newest" "$build/giglio_pfc_source.odb"
      NETLIST_ODB=$build/giglio_pfc_source.odb NETLIST_OUT=$build/giglio_pfc_source.v \
        openroad -no_init -exit -threads 1 "$here/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
        || fail "write_verilog from $newest failed, see $build/write_netlist.log"
    fi
    echo "giglio_pfc netlist from $newest"
  fi
  sources=("$build/giglio_pfc_source.v" "$build/pfc_channel_source.v")
  tb=scan_top_tb
  chains=40
else
  fail "unknown level $level"
fi
for source in "${sources[@]}"; do
  python3 "$here/sim_netlist.py" "$source" "${source%_source.v}_sim.v" || fail "no simulation copy of $source"
done
sims=("${sources[@]/_source.v/_sim.v}")

# Cell models and chain table
python3 "$here/cell_models.py" --out "$build/cells" || fail "no cell models in $build/cells"
libraries=("$build/cells/cells_combinational.v" "$build/cells/cells_sequential.v"
           "$root/rtl/models/fakeregfile_128x64.sv" "$root/rtl/models/fakeram_256x64.sv")
netlist_args=()
library_args=()
for sim in "${sims[@]}"; do netlist_args+=(--netlist "$sim"); done
for library in "${libraries[@]}"; do library_args+=(--library "$library"); done
python3 "$here/scan_chains.py" "${netlist_args[@]}" "${library_args[@]}" --top "$level" \
  --chains $chains --hex "$build/chains.hex" --report "$build/chains.txt" \
  || fail "chain trace of $level failed, see $build/chains.txt"

# Simulation
iverilog -g2012 -o "$build/scan.vvp" -s $tb "$here/pfc_scan_shifter.sv" "$here/$tb.sv" \
  "${sims[@]}" "${libraries[@]}" > "$build/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$build/compile.log" | head -20; fail "iverilog could not compile the $level netlist"; }
timeout 3600 vvp -n "$build/scan.vvp" +chains="$build/chains.hex" > "$build/scan.log" 2>&1 \
  || fail "simulation of $level ended abnormally or ran past an hour, see $build/scan.log"
awk '/ERROR|^chain|^scan shift/ && ++shown <= 60' "$build/scan.log"
grep -qx "SCAN PASS" "$build/scan.log" || fail "scan shift of $level failed, see $build/scan.log"
echo "SCAN PASS $level"
