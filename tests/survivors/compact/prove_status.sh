#!/bin/bash
# Usage: prove_status.sh PATCH... (each a change inside status_scope's units)
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/survivors/compact
work=$(realpath -m "${SURVIVORS_DIR:-$root/build/survivors_compact}/proofs")
budget=${SURVIVORS_BUDGET:-600}
units="reset_synchronizer memory_init axi_slave control_registers adaptation_control"
export TMPDIR=/tmp

[ $# -ge 1 ] || { echo "usage: prove_status.sh PATCH..." >&2; exit 2; }
for tool in yosys yosys-abc patch; do
    command -v "$tool" > /dev/null || { echo "prove: FAIL, $tool is not installed" >&2; exit 2; }
done

failed=0
for patch_file in "$@"; do
    patch_file=$(realpath "$patch_file")
    name=$(basename "$patch_file" .patch)
    folder=$work/$name
    rm -rf "$folder"
    mkdir -p "$folder/gold" "$folder/gate"
    cp -r "$root/rtl" "$folder/gold/"
    cp -r "$root/rtl" "$folder/gate/"
    if ! patch -s -d "$folder/gate" -p1 < "$patch_file" > "$folder/patch.log" 2>&1; then
        echo "prove $name: FAIL, the patch does not apply (see $folder/patch.log)"
        failed=1
        continue
    fi
    start=$(date +%s)

    # MITER
    # Both copies get the same inputs, and every output of the scope is
    # compared at every step of the solver.
    {
        for copy in gold gate; do
            echo "read_verilog -sv $(for unit in $units; do printf '%s ' "$folder/$copy/rtl/$unit.v"; done) $here/status_scope.v"
            printf 'hierarchy -top status_scope\nproc\nflatten\nopt_clean\nrename status_scope %s\ndesign -stash %s\n' $copy $copy
        done
        cat <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
write_rtlil $folder/miter.il
EOF
    } > "$folder/miter.ys"

    # MODEL
    # The clocks come from the solver's steps, so every register samples at
    # its own clock's edges. All registers power up at zero in both copies.
    cat > "$folder/model.ys" <<EOF
read_rtlil $folder/miter.il
read_verilog -formal -sv $here/status_scope.v
hierarchy -top status_clocks
proc
flatten
opt_clean
chformal -lower
clk2fflogic
async2sync
dffunmap
setundef -undriven -anyseq
setundef -zero -init
opt -fast
techmap
opt -fast
simplemap
aigmap
opt_clean
stat
write_aiger -zinit -map $folder/model.aim $folder/model.aig
EOF
    if ! yosys -q -l "$folder/miter.log" "$folder/miter.ys" > /dev/null 2>&1 \
        || ! yosys -q -l "$folder/model.log" "$folder/model.ys" > /dev/null 2>&1; then
        echo "prove $name: FAIL, no model written (see $folder/miter.log and $folder/model.log)"
        failed=1
        continue
    fi

    # PROOF
    # Signal correspondence merges the registers that the copies share, and
    # PDR takes what is left. A change that leaves the copies alike leaves no
    # register at all, and PDR cannot answer on that, so a SAT check of the
    # bare output does.
    (cd "$folder" && timeout --kill-after=30 "$budget" yosys-abc -c "read_aiger model.aig; strash; print_stats; scorr -F 8; print_stats; write_aiger reduced.aig" \
        > proof.log 2>&1)
    code=$?
    if [ $code -eq 0 ] && sed 's/\x1b\[[0-9;]*m//g' "$folder/proof.log" | tail -1 | grep -q 'lat = *0 '; then
        (cd "$folder" && yosys-abc -c "read_aiger reduced.aig; iprove" >> proof.log 2>&1)
        code=$?
        grep -q '^UNSATISFIABLE' "$folder/proof.log" && echo "Property proved by the output alone." >> "$folder/proof.log"
    elif [ $code -eq 0 ]; then
        (cd "$folder" && timeout --kill-after=30 "$budget" yosys-abc -c "read_aiger reduced.aig; pdr -T $budget" >> proof.log 2>&1)
        code=$?
    fi
    seconds=$(( $(date +%s) - start ))
    grep -E 'lat =|^Invariant|Property proved|was asserted|SATISFIABLE' "$folder/proof.log" | sed 's/\x1b\[[0-9;]*m//g' | tail -4
    if [ $code -eq 0 ] && grep -q '^Property proved' "$folder/proof.log"; then
        echo "prove $name: PASS, every output of status_scope is equal, proved in $seconds s"
    else
        frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$folder/proof.log")
        if [ -n "$frame" ]; then
            reason="the outputs differ in step $frame (core cycle $((frame / 2)))"
        elif [ $code -eq 124 ] || [ $code -eq 137 ]; then
            reason="no answer within $budget s"
        else
            reason="not proved (ABC exit $code)"
        fi
        echo "prove $name: FAIL, $reason, $seconds s (see $folder/proof.log)"
        failed=1
    fi
done
exit $failed
