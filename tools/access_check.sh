#!/bin/bash
# Access check of the sparse delay lines and the coefficient gates, on the RTL top in the simulator (poppy).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${ACCESS_DIR:-$root/build/access}
design_file=${DESIGN_FILE:-design.json}
seed=${SEED:-1}
mkdir -p "$out" || exit 2

# FILE LIST
# The bench instantiates echo_canceller as dut. For a top that wraps it, a
# copy of the bench in the output folder instantiates the top instead and
# reaches the block's signals through the top's instance of echo_canceller.
if ! python3 - "$root" "$design_file" "tests/access_tb.sv" "$out" > "$out/files.f" <<'PY'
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
    source = "".join(open(name).read() for name in files)
    body = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % top, source, re.M | re.S)
    core = body and re.search(r"\becho_canceller\s*(?:#\s*\(.*?\)\s*\)\s*)?(\w+)\s*\(", body.group(1), re.S)
    if not core:
        sys.exit("%s holds no instance of echo_canceller" % top)
    text, count = re.subn(r"^(\s*)echo_canceller(\s+dut\b)", r"\g<1>%s\2" % top, text, flags=re.M)
    if count != 1:
        sys.exit("%s instantiates echo_canceller as dut %d times" % (bench, count))
    text = re.sub(r"\bdut\.", "dut.%s." % core.group(1), text)
bench_copy = os.path.join(out, os.path.basename(bench))
with open(bench_copy, "w") as handle:
    handle.write(text)
defines = design.get("defines") or {}
print("".join("-D%s=%s\n" % item for item in sorted(defines.items())) + "\n".join(files + [bench_copy]))
PY
then
    echo "access: cannot build the file list from $design_file" >&2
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
