#!/bin/bash
# Lockstep simulation of the block against a patched, renamed copy of its RTL, in the simulator (poppy).
# Usage: lockstep.sh PATCH...
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${LOCKSTEP_DIR:-$root/build/lockstep}")
cycles=${LOCKSTEP_CYCLES:-2000000}
seeds=${SEEDS:-1}
taps=${LOCKSTEP_TAPS:-8}
design_file=${DESIGN_FILE:-design.json}
threads=4
prefix=mutant_

[ $# -ge 1 ] || { echo "usage: lockstep.sh PATCH..." >&2; exit 2; }
for tool in poppy patch python3; do
    command -v "$tool" > /dev/null || { echo "lockstep: FAIL, $tool is not installed" >&2; exit 2; }
done

status=0
runs=0
for patch_file in "$@"; do
    patch_file=$(realpath "$patch_file")
    name=$(basename "$patch_file" .patch)
    folder=$out/$name
    rm -rf "$folder"
    mkdir -p "$folder/mutant"

    # MUTANT COPY
    cp -r "$root/rtl" "$folder/mutant/"
    if ! patch -s -d "$folder/mutant" -p1 < "$patch_file" > "$folder/patch.log" 2>&1; then
        echo "lockstep $name: FAIL, the patch does not apply (see $folder/patch.log)"
        status=1
        continue
    fi

    # Every module of the copy gets the prefix, at its declaration and at
    # each instance, so that both copies elaborate together. The macro and
    # cell models are shared.
    if ! python3 - "$root" "$folder" "$prefix" "$patch_file" "$design_file" > "$folder/files.f" 2> "$folder/rename.log" <<'PY'
import glob, json, os, re, sys
root, folder, prefix, patch_file, design_file = sys.argv[1:]
design = json.load(open(os.path.join(root, design_file)))
names = [os.path.join(root, f) for f in design["files"]]
copies = [os.path.join(folder, "mutant", f) for f in design["files"]]

def declared(files):
    found = []
    for f in files:
        found += re.findall(r"^\s*module\s+(\w+)", open(f).read(), re.M)
    return found

modules = declared(names)
word = "|".join(sorted(modules, key=len, reverse=True))
declaration = re.compile(r"^(\s*module\s+)(%s)\b" % word, re.M)
instance = re.compile(r"^(\s*)(%s)(\s*#\s*\(|\s+\w+\s*[\(\[])" % word, re.M)

for f in copies:
    text = open(f).read()
    text = declaration.sub(lambda m: m.group(1) + prefix + m.group(2), text)
    text = instance.sub(lambda m: m.group(1) + prefix + m.group(2) + m.group(3), text)
    open(f, "w").write(text)

renamed = declared(copies)
if sorted(renamed) != sorted(prefix + m for m in modules):
    sys.exit("rename incomplete: the copy declares %s" % " ".join(m for m in renamed if not m.startswith(prefix)))
defines = ["-D%s=%s" % item for item in sorted((design.get("defines") or {}).items())]
with open(os.path.join(folder, "copy.f"), "w") as listing:
    listing.write("\n".join(defines + sorted(glob.glob(os.path.join(root, "tb/models/*.v"))) + copies) + "\n")

header = open(patch_file).read().split("\n---", 1)[0]
signal = re.search(r"in the logic of (u_\w+(?:\.[\w\[\]]+)+)", header) or re.search(r"(u_\w+(?:\.[\w\[\]]+)+)", header)
if not signal:
    sys.exit("the patch names no mutated signal")
signal = signal.group(1)

# The testbench runs echo_canceller itself, so a path that the sign-off
# gives through a wrapping top loses the top's instance of the block.
if design["top"] != "echo_canceller":
    source = "".join(open(f).read() for f in names)
    body = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % design["top"], source, re.M | re.S)
    core = body and re.search(r"\becho_canceller\s*(?:#\s*\(.*?\)\s*\)\s*)?(\w+)\s*\(", body.group(1), re.S)
    if not core:
        sys.exit("%s holds no instance of echo_canceller" % design["top"])
    if signal.startswith(core.group(1) + "."):
        signal = signal[len(core.group(1)) + 1:]
print("mutated signal " + signal, file=sys.stderr)
print("design top " + design["top"], file=sys.stderr)

print("\n".join(defines + names + copies))
print("\n".join(sorted(glob.glob(os.path.join(root, "tb/models/*.v")))))
print(os.path.join(root, "tests/survivors/lockstep_tb.sv"))
PY
    then
        echo "lockstep $name: FAIL, $(tail -1 "$folder/rename.log")"
        status=1
        continue
    fi
    signal=$(sed -n 's/^mutated signal //p' "$folder/rename.log")
    top=$(sed -n 's/^design top //p' "$folder/rename.log")

    # The copy must elaborate alone, which it cannot while any instance
    # still names a module of the original.
    if ! poppy sim --lint-only -f "$folder/copy.f" --top "$prefix$top" > "$folder/copy.log" 2>&1; then
        echo "lockstep $name: FAIL, the renamed copy does not elaborate alone (see $folder/copy.log)"
        grep -m 4 'error' "$folder/copy.log"
        status=1
        continue
    fi

    # RUNS
    # Each seed runs twice, once with every register starting unknown and
    # once with all starting at zero, so that X-optimism in one start cannot
    # hide a difference that the other shows.
    for seed in $seeds; do
        for begin in x zero; do
            run="$name seed $seed, $begin start, $taps taps"
            runs=$((runs + 1))
            log=$folder/seed${seed}_$begin.log
            options=""
            [ $begin = zero ] && options="--x-initial 0"
            start=$(date +%s)
            poppy sim -f "$folder/files.f" --top lockstep_tb -G OUT_TAPS=$taps --seed "$seed" --threads "$threads" --build-threads "$threads" $options \
                +seed=$seed +cycles=$cycles > "$log" 2>&1
            code=$?
            seconds=$(( $(date +%s) - start ))

            # Only a finished run of the full length with no port difference
            # passes, and only if the mutated signal differed somewhere inside.
            errors=$(grep -c -E '^(ERROR|Error|%Error|FATAL|Fatal|%Fatal)|error:' "$log")
            ran=$(sed -n 's/^lockstep: PASS, \([0-9]*\) core cycles.*/\1/p' "$log")
            taps_run=$(sed -n 's/^lockstep: seed .* \([0-9]*\) output taps$/\1/p' "$log")
            inside=$(grep -F "lockstep: internal $signal differs in " "$log" | sed -n 's/.* differs in \([0-9]*\) cycles$/\1/p')
            grep -E '^lockstep: (seed|[0-9]+ transmit|writes|internal .* cycles$)' "$log" | sed "s/^lockstep: /lockstep $run: /"
            if [ $code -eq 0 ] && [ "$errors" -eq 0 ] && [ "$ran" = "$cycles" ] && [ "$taps_run" = "$taps" ] \
                && [ "${inside:-0}" -gt 0 ]; then
                echo "lockstep $run: PASS, $cycles core cycles with no port difference, $signal differed in $inside, $seconds s"
            else
                if grep -q 'lockstep: port' "$log"; then
                    reason="the ports differ"
                elif [ $code -eq 0 ] && [ "$ran" = "$cycles" ] && [ "$taps_run" != "$taps" ]; then
                    reason="the run had ${taps_run:-unknown} output taps, not $taps"
                elif [ $code -eq 0 ] && [ "$ran" = "$cycles" ]; then
                    reason="$signal never differed, so the run shows nothing"
                elif [ -z "$ran" ]; then
                    reason="the run did not finish"
                else
                    reason="the run ended after $ran of $cycles cycles"
                fi
                echo "lockstep $run: FAIL, $reason (exit $code, $seconds s, log $log)"
                grep -m 12 -E '^(ERROR|Error|%Error|FATAL|Fatal|%Fatal)|error:|lockstep: port' "$log"
                status=1
            fi
        done
    done
done
if [ $runs -eq 0 ]; then
    echo "lockstep: FAIL, nothing ran (seeds '$seeds')"
    status=1
fi
exit $status
