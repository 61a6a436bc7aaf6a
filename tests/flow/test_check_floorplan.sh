#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/lopperblade/5_dpl.odb}
if [ ! -f "$database" ]; then
    echo "test_check_floorplan: no placed database at $database" >&2
    echo "0 passed, 1 failed"
    exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

check() {
    openroad -python -exit scripts/check_floorplan.py "$@" 2>&1 | grep -v ORD-0039
}

judge() {
    local name=$1 status=$2 item=$3 message=$4 output=$5
    if [ "$status" -ne 0 ] && grep -q "^FAIL $item:" <<<"$output" && grep -Eq "$message" <<<"$output" \
        && ! grep -Eq "$message" <<<"$baseline"; then
        echo "ok   $name: $item fails with '$message'"
        passed=$((passed + 1))
    else
        echo "miss $name: $item did not fail with '$message' (exit $status)"
        grep -E "^(PASS|FAIL) $item:" <<<"$output" | sed 's/^/     /'
        failed=$((failed + 1))
    fi
}

# BASELINE
baseline=$(check "$database")
baseline_status=$?
echo "$baseline" | sed 's/^/     /'
if ! grep -Eq "^[0-9]+ passed, [0-9]+ failed$" <<<"$baseline"; then
    echo "test_check_floorplan: the check did not run on $database (exit $baseline_status)" >&2
    echo "0 passed, 1 failed"
    exit 1
fi

# DATABASE FAULTS
while read -r mutation item message; do
    if openroad -python -exit tests/flow/floorplan_mutations.py "$mutation" "$database" "$work/$mutation.odb" > "$work/$mutation.log" 2>&1; then
        output=$(check "$work/$mutation.odb")
        judge "$mutation" $? "$item" "$message" "$output"
    else
        echo "miss $mutation: the fault could not be made"
        tail -3 "$work/$mutation.log" | sed 's/^/     /'
        failed=$((failed + 1))
    fi
    rm -f "$work/$mutation.odb"
done <<'CASES'
low_utilization utilization % of the core, target 54
wide_core aspect aspect [0-9.]+, target 1.6
no_channel_blockages keepouts has no soft blockage at its mouth
row_in_halo keepouts a row comes within
pixel_pin_east pins px_data\[3\] is not on the left edge
macro_turned macros is R0, not MX or R180
macros_swapped macros north row from west to east is
grid_without_m8 layers the grid has no straps on M8
chain_broken chains chain 3 after [0-9]+ flops reaches 0 scan loads
chain_mixes_clocks chains chain 7 is clocked by clk_core, clk_fabric
chain_ends_on_first_stage chains chain 7 ends on the synchronizer first stage
chain_shortened chains not balanced
spares_removed spares fewer than 2%
spares_moved_from_middle spares from the nearest spare cluster
spare_cluster_spread spares spreads over
spare_touchable spares is not dont_touch
CASES

# THRESHOLD VOLTAGE
# The share is judged both ways, since the unchanged database may already miss it.
for mutation in all_slvt no_slvt; do
    openroad -python -exit tests/flow/floorplan_mutations.py $mutation "$database" "$work/$mutation.odb" > /dev/null 2>&1
    output=$(check "$work/$mutation.odb")
    rm -f "$work/$mutation.odb"
    expected=$([ $mutation = all_slvt ] && echo FAIL || echo PASS)
    if grep -q "^$expected slvt:" <<<"$output"; then
        echo "ok   $mutation: slvt gives $expected"
        passed=$((passed + 1))
    else
        echo "miss $mutation: slvt did not give $expected"
        failed=$((failed + 1))
    fi
done

# SETTINGS FAULTS
output=$(check "$database" --settings tests/cases/floorplan/signal_on_m8.tcl)
judge signal_on_m8 $? layers "signal layers end at M8" "$output"
output=$(check "$database" --settings tests/cases/floorplan/strap_on_m6.tcl)
judge strap_on_m6 $? layers "a power strap in the flow settings is on M6" "$output"

# CONFIGURATION FAULTS
# The eight-channel derivative's macro count on the base's database, and a die outline that
# the database does not have.
output=$(check "$database" --macros 14)
judge macro_count $? macros "12 macros in the design, 14 expected" "$output"
output=$(check "$database" --die 100 62.5)
judge die_outline $? outline "die width [0-9.]+ um, derived 100.000" "$output"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
