#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/lopperblade/9_final.v}
chains=${2:-build/lopperblade/6_scan_chains.tsv}
for input in "$netlist" "$chains"; do
    if [ ! -f "$input" ]; then
        echo "test_scan_shift: $input does not exist" >&2
        echo "0 passed, 1 failed"
        exit 1
    fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

shift_check() {
    python3 scripts/scan_shift.py --chains "$chains" --work "$work/run" "$@" 2>&1
}

judge() {
    local name=$1 pattern=$2 output=$3
    if grep -Eq "$pattern" <<<"$output"; then
        echo "ok   $name"
        passed=$((passed + 1))
    else
        echo "miss $name: no line matches '$pattern'"
        grep -E "^(SCAN SHIFT|FAIL)" <<<"$output" | head -5 | sed 's/^/     /'
        failed=$((failed + 1))
    fi
}

# UNCHANGED NETLIST
output=$(shift_check --netlist "$netlist")
status=$?
echo "$output" | sed 's/^/     /'
[ "$status" -eq 0 ] || output="exit $status"
judge "unchanged netlist passes" "^SCAN SHIFT PASS: " "$output"

# NETLIST FAULTS
# One netlist holds every fault, each on chains of its own, and the chains left
# untouched must still pass.
if python3 tests/flow/scan_shift_faults.py "$netlist" "$chains" "$work/faults.v" > "$work/expected.txt" 2> "$work/faults.log"; then
    output=$(shift_check --netlist "$work/faults.v")
    status=$?
    [ "$status" -ne 0 ] || output="exit 0"
    judge "faulty netlist fails" "^SCAN SHIFT FAIL: chains " "$output"
    sed -n 's/^clock gate /     clock gate without scan enable: /p' "$work/expected.txt"
    named=""
    while read -r chain kind; do
        case $kind in
            wrong) pattern="^FAIL chain $chain shift: " what="wrong bits" ;;
            unknown) pattern="^FAIL chain $chain shift: .*, [1-9][0-9]* of them unknown" what="unknown bits" ;;
            order) pattern="^FAIL chain $chain order: " what="flop order" ;;
        esac
        judge "chain $chain fails on $what" "$pattern" "$output"
        named="$named $chain"
    done < <(grep -E '^[0-9]+ ' "$work/expected.txt")
    for chain in $(sed -n 's/^chain \([0-9]*\) on .*/\1/p' <<<"$output"); do
        if [[ " $named " != *" $chain "* ]]; then
            if grep -q "^FAIL chain $chain " <<<"$output"; then
                echo "miss chain $chain has no fault but fails"
                failed=$((failed + 1))
            else
                echo "ok   chain $chain has no fault and passes"
                passed=$((passed + 1))
            fi
        fi
    done
else
    echo "miss the faults could not be made"
    tail -3 "$work/faults.log" | sed 's/^/     /'
    failed=$((failed + 1))
fi

# CHECKS THAT CANNOT RUN
output=$(shift_check --netlist "$work/missing.v")
judge "a missing netlist fails" "^SCAN SHIFT FAIL: .*missing.v does not exist" "$output"

awk '/^endmodule/ { print " garbage #(1) u_garbage ();" } { print }' "$netlist" > "$work/unparsed.v"
output=$(shift_check --netlist "$work/unparsed.v")
judge "an unparsed line fails" "^SCAN SHIFT FAIL: .*unparsed" "$output"

head -n 100 "$chains" > "$work/short.tsv"
printf '0\t100\tclk_core\n' >> "$work/short.tsv"
output=$(python3 scripts/scan_shift.py --netlist "$netlist" --chains "$work/short.tsv" --work "$work/run" 2>&1)
judge "a cut chain table fails" "^SCAN SHIFT FAIL: .*line 101 is not understood" "$output"

mkdir -p "$work/bin"
ln -s "$(python3 -c 'import sys; print(sys.executable)')" "$work/bin/python3"
output=$(PATH="$work/bin" shift_check --netlist "$netlist")
judge "a missing simulator fails" "^SCAN SHIFT FAIL: iverilog is not installed" "$output"

output=$(shift_check --netlist "$netlist" --timeout 30)
judge "a time-out fails" "^SCAN SHIFT FAIL: .*timed out" "$output"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
