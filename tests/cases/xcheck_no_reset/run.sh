#!/usr/bin/env bash
# The X check on the top's RTL with CTRL.ENABLE left without a reset must fail on cu_ready.
set -uo pipefail

build=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$(dirname "$build")"

if "$root/tb/xcheck/xcheck.sh" giglio_pfc "$build" "$here/control_enable_reset.patch" > "$build.log" 2>&1; then
  echo "ERROR the X check passed on the RTL without the CTRL.ENABLE reset"
  exit 1
fi
grep -E "^ERROR" "$build.log" | head -4
if ! grep -qE "^ERROR .* cu_ready is .*[xX]" "$build.log"; then
  echo "ERROR the X check failed without an unknown cu_ready, see $build.log"
  exit 1
fi
echo "X check failed on the RTL without the CTRL.ENABLE reset, as it must"
