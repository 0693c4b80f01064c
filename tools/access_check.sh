#!/bin/bash
# Access check of the sparse delay lines and the coefficient gates, on the RTL top in the simulator (poppy).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${ACCESS_DIR:-$root/build/access}
seed=${SEED:-1}
mkdir -p "$out" || exit 2

# FILE LIST
if ! python3 - "$root" > "$out/files.f" <<'PY'
import glob, json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
files = [os.path.join(root, name) for name in design["files"]]
files += sorted(glob.glob(os.path.join(root, "tb/models/*.v")))
files.append(os.path.join(root, "tests/access_tb.sv"))
missing = [name for name in files if not os.path.isfile(name)]
if missing or not design["files"]:
    sys.exit("missing sources: " + " ".join(missing))
print("\n".join(files))
PY
then
    echo "access: cannot build the file list" >&2
    exit 2
fi

# RUN
log=$out/access.log
poppy sim -f "$out/files.f" --top access_tb --seed "$seed" +seed=$seed > "$log" 2>&1
code=$?
errors=$(grep -c -E '^(ERROR|Error|FATAL|Fatal)' "$log")
if [ $code -eq 0 ] && [ "$errors" -eq 0 ] && grep -q "^access: PASS" "$log"; then
    grep "^access:" "$log"
    exit 0
fi
echo "access: FAIL (exit $code, $errors errors, log $log)"
grep -m 12 -E -A1 '^(ERROR|Error|FATAL|Fatal)|error:|^access' "$log" | grep -v -- '^--$'
exit 1
