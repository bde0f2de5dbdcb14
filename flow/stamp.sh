#!/bin/sh
# Content stamp of one level's flow inputs, run before each ORFS call of that level.
#
# ORFS decides by dates, and the checkout is laid anew each time, so every input would look newer
# than a result that is still good, while a changed hook script or config.mk is no prerequisite of
# any stage at all. This script hashes the content of the level's inputs instead (listed below).
# When the hash matches the stamp that the last run left, every file of the level's work area gets
# one common date, now, so that ORFS finds its results up to date and goes on from where it
# stopped. When it differs, or no stamp exists, the level's work area is removed and the level
# is built again from synthesis. A level's views are written after this, so the top, stamped
# later, stays newer than the partition's views it read.
#
# usage: stamp.sh LEVEL WORK_HOME
set -eu
level=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
stamps=$work/stamps
mkdir -p "$stamps"
# The level's inputs: the RTL files that its design description lists, the description itself
# without its bench (the test list is no flow input), the constraints, the level's own folder and
# the shared scripts that ORFS runs. The ECO and the views are run again by every make call, so
# their scripts are left out.
hash=$(cd "$root" && python3 - "$level" <<'EOF'
import hashlib
import json
import pathlib
import sys

level = sys.argv[1]
description = json.loads(pathlib.Path(f"designs/{level}.json").read_text())
names = list(description["files"])
names += [str(path) for path in pathlib.Path("constraints").rglob("*") if path.is_file()]
names += [str(path) for path in pathlib.Path("flow", level).rglob("*")
          if path.is_file() and not path.name.startswith(("eco", "view"))]
names += [f"flow/{name}" for name in ("design_files.py", "flow.mk", "keep_modules.tcl", "scan_enable.tcl",
                                      "scan_stitch.tcl", "scan_swap.tcl")]
digest = hashlib.sha256()
for name in sorted(set(names)):
    digest.update(f"{hashlib.sha256(pathlib.Path(name).read_bytes()).hexdigest()}  {name}\n".encode())
description.pop("bench", None)
digest.update(json.dumps(description, sort_keys=True).encode())
print(digest.hexdigest())
EOF
)
test -n "$hash"
areas="$work/results/asap7/$level $work/logs/asap7/$level $work/objects/asap7/$level $work/reports/asap7/$level"
if [ -r "$stamps/$level" ] && [ "$(cat "$stamps/$level")" = "$hash" ]; then
  now=$(date +%s)
  for area in $areas; do
    if [ -d "$area" ]; then
      find "$area" -exec touch -h -d "@$now" {} +
    fi
  done
  exit 0
fi
if [ -r "$stamps/$level" ]; then
  echo "stamp.sh: the inputs of $level changed since its last run; its work area is built again"
fi
rm -rf $areas
echo "$hash" > "$stamps/$level"
