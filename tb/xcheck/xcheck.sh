#!/usr/bin/env bash
# Four-state reset check of one level's RTL in Icarus: xcheck.sh LEVEL BUILD_DIR [PATCH]
set -euo pipefail

level=$1
build=$2
patch_file=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
fail() { echo "ERROR $*"; echo "XCHECK FAIL"; exit 1; }

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
case $level in
  giglio_pfc) tb=xcheck_top_tb ;;
  pfc_channel) tb=xcheck_channel_tb ;;
  *) fail "unknown level $level" ;;
esac
mkdir -p "$build"
rm -f "$build"/{xcheck.vvp,xcheck.log,compile.log}

# RTL of the level and its partitions, patched in a copy for a bad case
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$root/designs/$level.json")
[ ${#files[@]} -gt 0 ] || fail "no RTL files listed in designs/$level.json"
source_root=$root
if [ -n "$patch_file" ]; then
  command -v patch > /dev/null || fail "patch is not installed"
  rm -rf "$build/src"
  for file in "${files[@]}"; do
    mkdir -p "$build/src/$(dirname "$file")"
    cp "$root/$file" "$build/src/$file"
  done
  patch -p1 -d "$build/src" < "$patch_file" || fail "patch $patch_file does not apply"
  source_root=$build/src
fi
sources=()
for file in "${files[@]}"; do sources+=("$source_root/$file"); done

# The RTL instantiates two kit cells (ICGx2 and BUFx4), taken from the scan check's models.
python3 "$root/tb/scan/cell_models.py" --out "$build/cells" > /dev/null || fail "no cell models in $build/cells"
iverilog -g2012 -I "$here" -o "$build/xcheck.vvp" -s $tb "$here/$tb.sv" "${sources[@]}" "$root"/rtl/models/*.sv \
  "$build/cells/cells_sequential.v" "$build/cells/cells_combinational.v" > "$build/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$build/compile.log" | grep -i error | head -20; fail "iverilog could not compile the $level RTL"; }
timeout 600 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 \
  || fail "simulation of $level ended abnormally or ran past 10 minutes, see $build/xcheck.log"
awk '/ERROR|^xcheck|^data outputs/ && ++shown <= 30' "$build/xcheck.log"
grep -qx "XCHECK PASS" "$build/xcheck.log" || fail "X check of $level failed, see $build/xcheck.log"
echo "XCHECK PASS $level"
