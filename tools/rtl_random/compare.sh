#!/bin/bash
# Scratch layouts for the RTL comparison: changes a copy of a routed database
# with one of the scripts here, then runs the sign-off's comparison with the RTL
# alone on it. An analysis, not a check; the scratch layouts are not timed.
#   compare.sh NAME SCRIPT.tcl [SEED]
# The script's own settings (PATTERN, KEEP, PINS) come from the environment.
# BUILD_DIR (default build/echo_canceller) gives the database and netlist,
# WORK (default build/rtl_random) the folder of the scratch layouts, and
# SIGNOFF_CONFIG (default signoff/echo_canceller.toml) the level's sign-off.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
[ $# -ge 2 ] || { echo "usage: compare.sh NAME SCRIPT.tcl [SEED]" >&2; exit 2; }
name=$1
script=$(realpath "$2")
seed=${3:-}
build=${BUILD_DIR:-build/echo_canceller}
work=$(realpath -m "${WORK:-build/rtl_random}")/$name
for input in "$build/final/final.odb" "$build/synth/synth.v" "$script"; do
    [ -s "$input" ] || { echo "compare: missing $input" >&2; exit 2; }
done
rm -rf "$work"
mkdir -p "$work/final" "$work/synth" || exit 2
cp "$build/synth/synth.v" "$work/synth/synth.v" || exit 2
DATABASE=$(realpath "$build/final/final.odb") OUT_DEF=$work/final/final.def \
    laypnr -exit -no_init "$script" > "$work/layout.log" 2>&1
status=$?
grep -E '^(copy_loads|clock_roots|own_hold_loops|reconnect):' "$work/layout.log"
[ $status -eq 0 ] && [ -s "$work/final/final.def" ] || { echo "compare: the layout script failed, see $work/layout.log" >&2; exit 1; }
signoff run "${SIGNOFF_CONFIG:-signoff/echo_canceller.toml}" -D build="$work" --only rtl -j 4 ${seed:+--seed $seed} \
    --out "$work/signoff" > "$work/signoff.log" 2>&1
grep -E -A1 '^(PASS|FAIL|OPEN) +rtl' "$work/signoff.log" | cut -c1-400
grep -q -E '^(PASS|FAIL|OPEN) +rtl' "$work/signoff.log" || { echo "compare: no verdict for rtl, see $work/signoff.log" >&2; exit 1; }
