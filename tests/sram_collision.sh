#!/bin/bash
# Usage: sram_collision.sh, with COLLISION_MODELS naming another models folder than tb/models
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${COLLISION_DIR:-$root/build/collision}")
models=$(realpath -m "${COLLISION_MODELS:-$root/tb/models}")
mkdir -p "$out" || exit 2
command -v verilator > /dev/null || { echo "collision: FAIL, verilator is not installed"; exit 1; }

# BUILD
rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module sram_collision_tb --Mdir "$out/obj" -o sram_collision \
        "$models"/*.v "$root/tests/sram_collision_tb.sv" > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "collision: FAIL, the bench does not build (log $out/build.log)"
    exit 1
fi

# RUNS
# Each run names the model errors that it must raise, exactly once each and
# no others. The error limit lets a run go on past them to check the data.
declare -A raises=(
    [none]=""
    [early]=""
    [wide]="u_wide.u_array: port A meets port B at address 12|u_wide.u_array: port B meets port A at address 12"
    [narrow]="u_narrow.u_array: port A meets port B at address 12|u_narrow.u_array: port B meets port A at address 12"
    [delay]="u_wide.u_array: A_DLY must be tied high|u_narrow.u_array: B_DLY must be tied high"
)
passed=0
failed=0
for run in none early wide narrow delay; do
    log=$out/$run.log
    (cd "$out" && timeout 60 ./obj/sram_collision +meet=$run +verilator+error+limit+100) < /dev/null > "$log" 2>&1
    code=$?
    problems=()
    [ $code -eq 0 ] || problems+=("exit $code")
    grep -q "^sram_collision $run: PASS" "$log" || problems+=("$(grep -m 1 '^sram_collision' "$log" || echo 'no verdict from the bench')")
    errors=$(grep -c '%Error' "$log")
    wanted=0
    if [ -n "${raises[$run]}" ]; then
        IFS='|' read -r -a messages <<< "${raises[$run]}"
        for message in "${messages[@]}"; do
            wanted=$((wanted + 1))
            count=$(grep '%Error' "$log" | grep -c -F "$message")
            [ "$count" -eq 1 ] || problems+=("'$message' raised $count times")
        done
    fi
    [ "$errors" -eq "$wanted" ] || problems+=("$errors errors where $wanted are planted")
    if [ ${#problems[@]} -eq 0 ]; then
        echo "collision $run: PASS, $errors errors as planted"
        passed=$((passed + 1))
    else
        summary=$(printf '%s, ' "${problems[@]}")
        echo "collision $run: FAIL, ${summary%, } (log $log)"
        grep -m 6 -E '%Error|^MISMATCH' "$log"
        failed=$((failed + 1))
    fi
done
echo "collision: $passed passed, $failed failed"
[ $failed -eq 0 ]
