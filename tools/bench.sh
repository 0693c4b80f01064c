#!/bin/bash
# Runs of the testbench on the RTL in the simulator (poppy).
# Usage: bench.sh [PLUSARGS...], one run for each argument, or for each entry
# of the design description (DESIGN_FILE, design.json by default)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${BENCH_DIR:-$root/build/bench}")
design_file=${DESIGN_FILE:-design.json}
seed=${SEED:-1}
mkdir -p "$out" || exit 2
cd "$root" || exit 2

# FILE LIST AND RUNS
# The bench's defines pick the top and its cases, so they go into the file list.
if ! python3 - "$out" "$design_file" "$@" <<'PY'
import glob, json, os, sys
out, design_file, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(design_file))
bench = design["bench"]
files = design["files"] + sorted(glob.glob("tb/models/*.v")) + bench["files"]
missing = [name for name in files if not os.path.isfile(name)]
missing += [name for name in bench.get("data", []) if not os.path.exists(name)]
if missing or not design["files"] or not bench["files"]:
    sys.exit("missing sources: " + " ".join(missing))
defines = dict(design.get("defines") or {})
defines.update(bench.get("defines") or {})
period = design["clocks"][0]["period_ns"]
with open(os.path.join(out, "files.f"), "w") as handle:
    handle.write("".join("-D%s=%s\n" % item for item in sorted(defines.items())))
    handle.write("\n".join(files) + "\n")
with open(os.path.join(out, "runs.txt"), "w") as handle:
    for run in runs or bench["plusargs"]:
        handle.write("%s +period_ns=%s\n" % (run, period))
with open(os.path.join(out, "top.txt"), "w") as handle:
    handle.write(bench["top"] + "\n")
print("bench: %s from %s, %d runs" % (design["top"], design_file, len(runs or bench["plusargs"])))
PY
then
    echo "bench: FAIL, cannot build the file list from $design_file" >&2
    exit 2
fi
top=$(cat "$out/top.txt")

# RUNS
# The cases are read from the bench's data folders, so every run starts in the project's root.
passed=0
failed=0
while read -r -a plusargs; do
    name=$(printf '%s' "${plusargs[*]}" | sed -e 's/ +period_ns=.*//' -e 's/^+//' -e 's/ +/,/g')
    log=$out/$name.log
    poppy sim -f "$out/files.f" --top "$top" --seed "$seed" --threads 1 "${plusargs[@]}" < /dev/null > "$log" 2>&1
    code=$?
    errors=$(grep -c -E '^(ERROR|Error|FATAL|Fatal)' "$log")
    if [ $code -eq 0 ] && [ "$errors" -eq 0 ] && [ "$(grep -E -v '^\s*$' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        echo "bench $name: PASS"
        passed=$((passed + 1))
    else
        echo "bench $name: FAIL (exit $code, $errors errors, log $log)"
        grep -m 12 -E '^(ERROR|Error|FATAL|Fatal)|error:|^MISMATCH|mismatches in case' "$log"
        failed=$((failed + 1))
    fi
done < "$out/runs.txt"
echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
