#!/bin/bash
# Four-state reset check of the RTL top in the simulator (poppy).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RESET_X_DIR:-$root/build/reset_x}
design_file=${DESIGN_FILE:-design.json}
seed=${SEED:-1}
mkdir -p "$out" || exit 2

# FILE LIST
# The bench instantiates echo_canceller as dut. For a top that wraps it, a
# copy of the bench in the output folder instantiates the top instead.
if ! python3 - "$root" "$design_file" "tests/reset_x_tb.sv" "$out" > "$out/files.f" <<'PY'
import glob, json, os, re, sys
root, design_file, bench, out = sys.argv[1:]
design = json.load(open(os.path.join(root, design_file)))
files = [os.path.join(root, name) for name in design["files"]]
files += sorted(glob.glob(os.path.join(root, "tb/models/*.v")))
missing = [name for name in files + [os.path.join(root, bench)] if not os.path.isfile(name)]
if missing or not design["files"]:
    sys.exit("missing sources: " + " ".join(missing))
top = design["top"]
text = open(os.path.join(root, bench)).read()
if top != "echo_canceller":
    text, count = re.subn(r"^(\s*)echo_canceller(\s+dut\b)", r"\g<1>%s\2" % top, text, flags=re.M)
    if count != 1:
        sys.exit("%s instantiates echo_canceller as dut %d times" % (bench, count))
bench_copy = os.path.join(out, os.path.basename(bench))
with open(bench_copy, "w") as handle:
    handle.write(text)
defines = design.get("defines") or {}
print("".join("-D%s=%s\n" % item for item in sorted(defines.items())) + "\n".join(files + [bench_copy]))
PY
then
    echo "reset_x: cannot build the file list from $design_file" >&2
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
