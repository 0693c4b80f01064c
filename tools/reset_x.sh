#!/bin/bash
# Four-state reset check of the RTL top in the simulator (poppy).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RESET_X_DIR:-$root/build/reset_x}
seed=${SEED:-1}
mkdir -p "$out" || exit 2

# FILE LIST
if ! python3 - "$root" > "$out/files.f" <<'PY'
import glob, json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
files = [os.path.join(root, name) for name in design["files"]]
files += sorted(glob.glob(os.path.join(root, "tb/models/*.v")))
files.append(os.path.join(root, "tests/reset_x_tb.sv"))
missing = [name for name in files if not os.path.isfile(name)]
if missing or not design["files"]:
    sys.exit("missing sources: " + " ".join(missing))
print("\n".join(files))
PY
then
    echo "reset_x: cannot build the file list" >&2
    exit 2
fi

# CASES
status=0
for test_case in both core axi; do
    log=$out/$test_case.log
    poppy sim -f "$out/files.f" --top reset_x_tb --seed "$seed" +case=$test_case > "$log" 2>&1
    code=$?
    errors=$(grep -c -E '^(ERROR|Error|FATAL|Fatal)' "$log")
    if [ $code -eq 0 ] && [ "$errors" -eq 0 ] && grep -q "^reset_x $test_case: PASS" "$log"; then
        grep "^reset_x $test_case:" "$log"
    else
        echo "reset_x $test_case: FAIL (exit $code, $errors errors, log $log)"
        grep -m 12 -E -A1 '^(ERROR|Error|FATAL|Fatal)|error:|^reset_x' "$log" | grep -v -- '^--$'
        status=1
    fi
done
exit $status
