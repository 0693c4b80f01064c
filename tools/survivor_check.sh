#!/bin/bash
# Directed test of a surviving mutant on the RTL and on a patched copy, in the simulator (poppy).
# Usage: survivor_check.sh kills|keeps CASE PATCH, or survivor_check.sh enables PATTERN PATCH
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${SURVIVOR_DIR:-$root/build/survivors_compact}")
cases=$(realpath -m "${SURVIVOR_CASES:-$out/cases}")
design_file=${DESIGN_FILE:-design_compact.json}
seed=${SEED:-1}

[ $# -eq 3 ] || { echo "usage: survivor_check.sh kills|keeps CASE PATCH, or enables PATTERN PATCH" >&2; exit 2; }
kind=$1
test_name=$2
patch_file=$(realpath -m "$3")
for tool in poppy patch python3; do
    command -v "$tool" > /dev/null || { echo "survivor: FAIL, $tool is not installed"; exit 2; }
done
case $kind in
    kills|keeps)
        bench=tb/echo_canceller_tb.sv
        top=echo_canceller_tb
        [ -f "$cases/tests/cases/$test_name.cyc" ] || { echo "survivor: FAIL, no case $test_name in $cases/tests/cases"; exit 2; }
        ;;
    enables)
        bench=tests/survivors/compact/enables_tb.sv
        top=enables_tb
        ;;
    *)
        echo "survivor: FAIL, unknown kind $kind" >&2
        exit 2
        ;;
esac
name=$(basename "$patch_file" .patch)
folder=$out/$name
rm -rf "$folder"
mkdir -p "$folder/mutant"

# MUTANT COPY
cp -r "$root/rtl" "$folder/mutant/"
if ! patch -s -d "$folder/mutant" -p1 < "$patch_file" > "$folder/patch.log" 2>&1; then
    echo "survivor $name: FAIL, the patch does not apply (see $folder/patch.log)"
    exit 1
fi

# FILE LISTS
for copy in original mutant; do
    rtl=$root/rtl
    [ $copy = mutant ] && rtl=$folder/mutant/rtl
    if ! python3 - "$root" "$design_file" "$rtl" "$bench" > "$folder/$copy.f" <<'PY'
import glob, json, os, sys
root, design_file, rtl, bench = sys.argv[1:]
design = json.load(open(os.path.join(root, design_file)))
defines = dict(design.get("defines") or {})
defines.update(design["bench"].get("defines") or {})
files = [os.path.join(rtl, name[4:]) if name.startswith("rtl/") else os.path.join(root, name) for name in design["files"]]
files += sorted(glob.glob(os.path.join(root, "tb/models/*.v"))) + [os.path.join(root, bench)]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("missing sources: " + " ".join(missing))
print("".join("-D%s=%s\n" % item for item in sorted(defines.items())) + "\n".join(files))
PY
    then
        echo "survivor $name: FAIL, cannot build the file list from $design_file"
        exit 1
    fi
done

# RUNS
# The bench reads its cases from tests/cases under the folder it starts in.
run() {
    local copy=$1 log=$folder/$1.log
    if [ $kind = enables ]; then
        (cd "$folder" && poppy sim -f "$copy.f" --top $top --seed "$seed" --threads 4 --build-threads 4 +seed=$seed) > "$log" 2>&1
    else
        (cd "$cases" && poppy sim -f "$folder/$copy.f" --top $top --seed "$seed" --threads 1 +test=$test_name +period_ns=6.25) > "$log" 2>&1
    fi
    echo $?
}

verdict() {
    local log=$folder/$1.log code=$2
    if [ $kind = enables ]; then
        if [ "$code" -eq 0 ] && grep -q '^enables: PASS' "$log"; then echo pass
        elif grep -q '^enables: FAIL' "$log"; then echo fail
        else echo broken
        fi
    else
        if [ "$code" -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log")" = "BENCH PASS" ]; then echo pass
        elif grep -q '^BENCH FAIL' "$log" && grep -q '^MISMATCH' "$log"; then echo fail
        else echo broken
        fi
    fi
}

original=$(verdict original "$(run original)")
mutant=$(verdict mutant "$(run mutant)")
first=$(grep -m 1 -E '^MISMATCH|enables: .*(gated clock|reads while)' "$folder/mutant.log" | sed 's/^ERROR: [^ ]* //')
label="survivor $name, $kind $test_name"

if [ "$original" != pass ]; then
    echo "$label: FAIL, the RTL does not pass ($original, log $folder/original.log)"
    grep -m 6 -E '^MISMATCH|ERROR|error:|^enables' "$folder/original.log"
    exit 1
fi
case $kind in
    kills)
        if [ "$mutant" = fail ]; then
            echo "$label: PASS, the RTL passes and the mutant fails: $first"
            exit 0
        fi
        echo "$label: FAIL, the mutant $([ "$mutant" = pass ] && echo passes || echo "does not run") (log $folder/mutant.log)"
        ;;
    keeps)
        if [ "$mutant" = pass ]; then
            echo "$label: PASS, the RTL and the mutant both pass"
            exit 0
        fi
        echo "$label: FAIL, the mutant $([ "$mutant" = fail ] && echo "fails: $first" || echo "does not run") (log $folder/mutant.log)"
        ;;
    enables)
        if [ "$mutant" = fail ] && grep -E 'enables: .*(gated clock|reads while)' "$folder/mutant.log" | grep -q -F -- "$test_name"; then
            echo "$label: PASS, the RTL passes and the mutant fails: $first"
            exit 0
        fi
        echo "$label: FAIL, the mutant $([ "$mutant" = pass ] && echo passes || echo "gives no fault at $test_name") (log $folder/mutant.log)"
        ;;
esac
grep -m 6 -E '^MISMATCH|ERROR|error:|^enables' "$folder/mutant.log"
exit 1
