#!/bin/bash
# Proves the latest layout netlist equal to the RTL with eqcheck.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
here=$root/tools/equivalence

fail() {
    echo "equivalence: FAIL, $1" >&2
    exit "${2:-2}"
}

# SETTINGS
for setting in DESIGN RTL_FILES BUILD_DIR SYNTH_DIR SYNTH_NETLIST SLOW_LIB_FILES MACRO_SLOW_LIB_FILES TECH_LEF CELL_LEF MACRO_LEF; do
    [ -n "${!setting:-}" ] || fail "$setting is not set; run it through make"
done
threads=${THREADS:-8}
[ "$threads" -gt 8 ] && threads=8
budget=${EQUIVALENCE_BUDGET:-1800}
stages=${EQUIVALENCE_STAGES:-$SYNTH_DIR/stages}
# A layout made by a functional change implements the released netlist with
# the change's cones, which the layout step is proved against instead.
layout_netlist=${EQUIVALENCE_LAYOUT_NETLIST:-$SYNTH_NETLIST}

# LAYOUT
# The latest stage of the flow is taken unless a DEF is named.
layout=${1:-}
if [ -z "$layout" ]; then
    for stage in final route cts clone; do
        if [ -s "$BUILD_DIR/$stage/$stage.def" ]; then
            layout=$BUILD_DIR/$stage/$stage.def
            break
        fi
    done
fi
[ -n "$layout" ] || fail "no layout DEF under $BUILD_DIR"
[ -s "$layout" ] || fail "missing $layout"
name=$(basename "$layout" .def)

# WORK FOLDER
# eqcheck refuses paths through links (build is one) and inputs in its own
# folder, so each job runs in a resolved folder with its inputs one level down.
mkdir -p build/equivalence || fail "cannot make build/equivalence"
work=$(realpath build/equivalence)/${EQUIVALENCE_NAME:-$(basename "$BUILD_DIR")_$name}
rm -rf "$work"
for job in rtl layout copies; do
    mkdir -p "$work/$job/inputs" || fail "cannot make $work/$job"
done
echo "equivalence: $layout against the RTL in $work"

for input in $RTL_FILES $SLOW_LIB_FILES $MACRO_SLOW_LIB_FILES "$SYNTH_NETLIST" "$layout_netlist"; do
    [ -s "$input" ] || fail "missing $input"
done
[ -s "$stages/hints.lec" ] || fail "no synthesis stages in $stages (synthesize -stages)"
cp -r "$stages" "$work/rtl/inputs/stages" || fail "cannot copy $stages"
cp "$layout" "$work/layout/inputs/layout.def" || fail "cannot copy $layout"

# SYNTHESIS NETLIST
# The RTL ties the scan outputs to zero, so they come off every netlist.
python3 "$here/ports.py" "$SYNTH_NETLIST" "$work/rtl/inputs/synth.v" --remove-output scan_out \
    || fail "cannot take scan_out off $SYNTH_NETLIST"
python3 "$here/ports.py" "$layout_netlist" "$work/layout/inputs/synth.v" --remove-output scan_out \
    || fail "cannot take scan_out off $layout_netlist"

# LAYOUT NETLIST
netlists=$work/layout/inputs
LAYOUT_DEF=$netlists/layout.def NETLIST_DIR=$netlists \
    openroad -no_init -no_splash -exit "$here/layout_netlist.tcl" > "$work/layout/netlist.log" 2>&1
[ $? -eq 0 ] && [ -s "$netlists/folded.v" ] || fail "cannot write the netlist of $layout (see $work/layout/netlist.log)"
grep -E '^(Left out|Register copies folded):' "$work/layout/netlist.log"
python3 "$here/ports.py" "$netlists/folded.v" "$netlists/netlist.v" --remove-output scan_out \
    || fail "cannot take scan_out off the layout netlist"
rm "$netlists/folded.v"
registers=$(grep -c -E '^ *sg13g2_s?df[a-z0-9_]+ ' "$netlists/layout.v")
copies=$(grep -c -E '^ *sg13g2_s?df[a-z0-9_]+ .*_clone[0-9]+ ' "$netlists/layout.v")
rebuilt=$(grep -c . "$netlists/copies.txt")
echo "equivalence: $registers flip-flops in the layout, $copies of them copies, $rebuilt with rebuilt data logic"

# REFERENCE
# The level's defines choose its parts of the RTL, as in synthesis.
defines=()
for define in ${RTL_DEFINES:-}; do defines+=(-D "$define"); done
libraries=()
for lib in $SLOW_LIB_FILES $MACRO_SLOW_LIB_FILES; do libraries+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN" "${libraries[@]}" --remove-port scan_out \
    --findings "$work/rtl/inputs/findings.txt" -o "$work/rtl/inputs/ref.v" "${defines[@]}" $RTL_FILES > "$work/rtl/ref.log" 2>&1 \
    || fail "cannot write the reference (see $work/rtl/ref.log)"
[ -s "$work/rtl/inputs/ref.v" ] || fail "no reference written (see $work/rtl/ref.log)"
# Values that the RTL leaves open would need golden_x dont_care, which proves less.
open_values=$(grep -c -E '^(x|z|undriven|full_case|parallel_case|stop) ' "$work/rtl/inputs/findings.txt")
[ "$open_values" -eq 0 ] || fail "the RTL leaves $open_values values open (see $work/rtl/inputs/findings.txt)"

# JOBS
liberty=$(for lib in $SLOW_LIB_FILES $MACRO_SLOW_LIB_FILES; do printf "'%s', " "$(realpath "$lib")"; done)
for job in rtl layout copies; do
    sed -e "s|@DESIGN@|$DESIGN|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
        "$here/$job.yaml" > "$work/$job/job.yaml" || fail "cannot write the $job job"
done

# PROOF
# Runs one job in its folder. The wall budget ends the search itself, and the
# timeout only catches a run that does not stop at its budget.
prove() {
    local folder=$1 label=$2 start code seconds verdict reason
    start=$(date +%s)
    (cd "$folder" && timeout --kill-after=60 $((budget + 600)) eqcheck --config job.yaml > eqcheck.out 2>&1)
    code=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$folder/report.json" 2>/dev/null)
    grep -E 'Verdict:|Found difference|diagnosis:' "$folder/eqcheck.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400
    echo "equivalence: $label: eqcheck exit $code, verdict ${verdict:-none}, $seconds s"
    case $code in
    0) reason="" ;;
    1) reason="differ" ;;
    2) reason="have no answer within $budget s" ;;
    3) reason="were refused (candidate)" ;;
    4) reason="were refused (job, library or golden)" ;;
    124|137) reason="were killed after $seconds s" ;;
    *) reason="could not be checked" ;;
    esac
    [ $code -eq 0 ] && [ "$verdict" != "EQUIVALENT" ] && reason="ended with exit 0 but the verdict ${verdict:-none}"
    [ -z "$reason" ] || fail "$label $reason (see $folder/eqcheck.out)" 1
}

# The proof runs in two steps, RTL to synthesis netlist and synthesis netlist
# to layout, because a single job from the RTL to the layout had no answer
# after 8 minutes where the two steps take half a minute. The folded netlist
# assumes that each copy's data pin equals its source's, so that is proved first.
if [ "$rebuilt" -gt 0 ]; then
    python3 "$here/ports.py" "$netlists/layout.v" "$work/copies/inputs/copies_source.v" \
        --data-pins "$netlists/copies.txt" --column 1 || fail "cannot bring out the sources' data pins"
    python3 "$here/ports.py" "$netlists/layout.v" "$work/copies/inputs/copies_copy.v" \
        --data-pins "$netlists/copies.txt" --column 0 || fail "cannot bring out the copies' data pins"
    prove "$work/copies" "the data pins of $rebuilt register copies and their sources"
fi
prove "$work/rtl" "the RTL and the synthesis netlist"
if [ "$layout_netlist" = "$SYNTH_NETLIST" ]; then
    prove "$work/layout" "the synthesis netlist and $name"
    echo "equivalence: PASS, $name is equal to the RTL"
else
    # The two netlists build the multipliers otherwise, which the proof does
    # not decide, so no step joins them.
    prove "$work/layout" "the change's netlist and $name"
    echo "equivalence: PASS, $name is equal to the change's netlist, and the RTL to its synthesis; the two netlists are not compared"
fi
