#!/bin/bash
# Usage: prove.sh PATCH... (each patch names its module of scopes.v on a line "Scope: NAME")
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/survivors
work=$(realpath -m "${SURVIVORS_DIR:-$root/build/survivors}")
budget=${SURVIVORS_BUDGET:-1200}
export TMPDIR=/tmp

[ $# -ge 1 ] || { echo "usage: prove.sh PATCH..." >&2; exit 2; }
for tool in yosys yosys-abc patch; do
    command -v "$tool" > /dev/null || { echo "survivors: FAIL, $tool is not installed" >&2; exit 2; }
done

# SOURCES
# The clock gate cell comes from the testbench's models. Its latch and gated
# clock become clock enables, so one clock drives every register.
sources="tb/models/sg13g2_slgcp_1.v rtl/clock_gate.v rtl/memory_init.v rtl/adaptation_control.v
    rtl/gain_update.v rtl/input_fir_update.v rtl/output_fir_lane.v rtl/output_fir.v"

read_copy() {
    local copy=$1 scope=$2 name=$3 files="" file
    for file in $sources; do
        files="$files $copy/$file"
    done
    cat <<EOF
read_verilog -formal -sv $files $here/scopes.v
hierarchy -top $scope
proc
flatten
memory_map
opt_clean
rename $scope $name
design -stash $name
EOF
}

failed=0
for patch_file in "$@"; do
    patch_file=$(realpath "$patch_file")
    name=$(basename "$patch_file" .patch)
    scope=$(sed -n 's/^Scope: *\([a-z_]*\).*/\1/p' "$patch_file" | head -1)
    if [ -z "$scope" ]; then
        echo "survivors: $name: FAIL, the patch names no scope"
        failed=1
        continue
    fi
    folder=$work/$name
    rm -rf "$folder"
    mkdir -p "$folder/gold" "$folder/gate"
    for copy in gold gate; do
        cp -r "$root/rtl" "$root/tb" "$folder/$copy/"
    done
    if ! patch -s -d "$folder/gate" -p1 < "$patch_file" > "$folder/patch.log" 2>&1; then
        echo "survivors: $name: FAIL, the patch does not apply (see $folder/patch.log)"
        failed=1
        continue
    fi
    start=$(date +%s)

    # MITER
    # Both copies get the same inputs, and every output of the scope is
    # compared in every cycle.
    {
        read_copy "$folder/gold" "$scope" gold
        read_copy "$folder/gate" "$scope" gate
        cat <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
chformal -lower
formalff -declockgate
async2sync
dffunmap
opt_clean
write_json $folder/miter_free.json
EOF
    } > "$folder/miter.ys"
    if ! yosys -q -l "$folder/miter.log" "$folder/miter.ys" > /dev/null 2>&1; then
        echo "survivors: $name: FAIL, the miter was not built (see $folder/miter.log)"
        failed=1
        continue
    fi
    if ! python3 "$here/share_power_up.py" "$folder/miter_free.json" "$folder/miter.json"; then
        echo "survivors: $name: FAIL, the power-up state was not shared"
        failed=1
        continue
    fi

    # MODEL
    cat > "$folder/model.ys" <<EOF
read_json $folder/miter.json
hierarchy -top miter
chformal -assume -early
formalff -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map $folder/model.aim $folder/model.aig
EOF
    if ! yosys -q -l "$folder/model.log" "$folder/model.ys" > /dev/null 2>&1; then
        echo "survivors: $name: FAIL, no model written (see $folder/model.log)"
        failed=1
        continue
    fi

    # PROOF
    # Signal correspondence merges the registers that the two copies share,
    # so each product is built once, and the property left over goes to PDR.
    (cd "$folder" && timeout --kill-after=30 "$budget" yosys-abc -c "read_aiger model.aig; fold; strash; print_stats; scorr -F 16; print_stats; dprove" \
        > proof.log 2>&1)
    code=$?
    seconds=$(( $(date +%s) - start ))
    grep -E 'Latches|Networks are|Property|asserted|UNDECIDED|NOT EQUIVALENT' "$folder/proof.log" | grep -v '^Latch-corr\|^Fraiging\|^K-step\|^Min-reg\|^Rewriting\|^Seq sim' | tail -4
    if [ $code -eq 0 ] && grep -q '^Networks are equivalent' "$folder/proof.log"; then
        echo "survivors: $name: PASS, every output of $scope is equal, proved in $seconds s"
    else
        case $code in
        0) reason="not proved" ;;
        124|137) reason="no answer within $budget s" ;;
        *) reason="ABC exit $code" ;;
        esac
        echo "survivors: $name: FAIL, $reason, $seconds s (see $folder/proof.log)"
        failed=1
    fi
done
exit $failed
