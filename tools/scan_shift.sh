#!/bin/bash
# Shifts a pattern through every scan chain of the stitched netlist in the
# simulator (poppy), with the kit's cell models.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
design_file=${DESIGN_FILE:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_file") \
    || { echo "scan_shift: cannot read the top from $design_file" >&2; exit 2; }
build=${BUILD_DIR:-build/$top}
layout=${SCAN_DEF:-$build/clone/clone.def}
stitch_log=${SCAN_LOG:-$build/clone/scan_chains.rpt}
out=${SCAN_SHIFT_DIR:-build/scan_shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out" || exit 2

# The LEFs are the flow's, from flow/settings.mk by way of make.
for setting in TECH_LEF CELL_LEF MACRO_LEF; do
    [ -n "${!setting:-}" ] || { echo "scan_shift: $setting is not set; run it through make" >&2; exit 2; }
done
for input in "$layout" "$stitch_log" "$TECH_LEF" "$CELL_LEF" $MACRO_LEF; do
    [ -s "$input" ] || { echo "scan_shift: missing $input" >&2; exit 2; }
done

# CHAINS FROM THE STITCHING
# The flow reports each chain as "Scan chain N: LENGTH flops on PORT".
chains=$(grep -E '^Scan chain [0-9]+: [0-9]+ flops on ' "$stitch_log" | sort -u)
count=$(printf '%s\n' "$chains" | grep -c . )
expected=${SCAN_CHAINS:-8}
if [ "$count" -ne "$expected" ] || [ "$(printf '%s\n' "$chains" | awk '{print $3}' | sort -u | wc -l)" -ne "$expected" ]; then
    echo "scan_shift: expected $expected chains in $stitch_log, found:" >&2
    printf '%s\n' "$chains" >&2
    exit 2
fi
plusargs=$(printf '%s\n' "$chains" | awk '{sub(":", "", $3); printf "+length%s=%s ", $3, $4}')
chained=$(printf '%s\n' "$chains" | awk '{sum += $4} END {print sum}')

# NETLIST
NETLIST_DEF=$layout NETLIST_VERILOG=$out/netlist.v \
    openroad -no_init -no_splash -exit scripts/write_netlist.tcl > "$out/netlist.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/netlist.v" ]; then
    echo "scan_shift: cannot write the netlist from $layout (see $out/netlist.log)" >&2
    exit 2
fi
flops=$(grep -c -E '^ *sg13g2_sdf[a-z0-9_]+ ' "$out/netlist.v")
# Spare flops are held in reset with their clocks tied off, on no chain,
# unless a change lists them as used.
used=/dev/null
if [ -n "${SPARES_USED:-}" ]; then
    [ -s "$SPARES_USED" ] || { echo "scan_shift: cannot read the used spares in $SPARES_USED" >&2; exit 2; }
    used=$SPARES_USED
fi
spares=$(grep -E "^ *sg13g2_sdf[a-z0-9_]+ ${SPARE_PREFIX:?}" "$out/netlist.v" | awk '{print $2}' \
    | grep -v -x -F -f <(sed -e 's/#.*//' -e '/^ *$/d' "$used") | grep -c .)
plain=$(grep -c -E '^ *sg13g2_df[a-z0-9_]+ ' "$out/netlist.v")

# CELL MODELS
# Flops get 0.1 ns from clock to Q. Without it a flop behind a deeper clock
# buffer would take the new value of its neighbour in the same time step.
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
{
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$out/sg13g2_stdcell.v"
    ls tb/models/*.v | grep -v /sg13g2_
    echo "$out/netlist.v"
    echo "$out/scan_shift_tb.sv"
} > "$out/files.f"

# The bench instantiates echo_canceller, so a copy names the netlist's top.
sed "s/^\(\s*\)echo_canceller\(\s\+dut\b\)/\1$top\2/" tests/scan_shift_tb.sv > "$out/scan_shift_tb.sv"
grep -q "^\s*$top\s\+dut\b" "$out/scan_shift_tb.sv" || { echo "scan_shift: no dut of $top in the bench" >&2; exit 2; }

# SHIFT
poppy sim -f "$out/files.f" --top scan_shift_tb -nospecify --seed 1 $plusargs > "$out/shift.log" 2>&1
code=$?
grep -E '^scan_shift|^(ERROR|Error|FATAL|Fatal)|error:' "$out/shift.log" | head -40

status=0
if [ $code -ne 0 ] || ! grep -q '^scan_shift: PASS' "$out/shift.log"; then
    echo "scan_shift: FAIL (exit $code, log $out/shift.log)"
    status=1
fi

# COVERAGE
echo "scan_shift: $flops scan flops in the netlist, $spares of them spares, $chained on chains, $plain without scan"
if [ "$((flops - spares))" -ne "$chained" ] || [ "$plain" -ne 0 ]; then
    echo "scan_shift: FAIL, $((flops - spares - chained)) scan flops and $plain plain flops are on no chain"
    status=1
fi
exit $status
