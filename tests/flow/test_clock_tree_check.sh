#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/lopperblade/6_cts.odb}
if [ ! -f "$database" ]; then
    echo "test_clock_tree_check: no clock tree database at $database" >&2
    echo "0 passed, 1 failed"
    exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$database" "$work/good.odb"
passed=0
failed=0

# One mode and corner is enough to see each fault.
check() {
    local name=$1 odb=$2
    make --no-print-directory -s clock-check DATABASE="$odb" CLOCK_CHECK_MODES=func CLOCK_CHECK_CORNERS=ss \
        REPORTS="$work/$name" > "$work/$name.out" 2>&1
    status=$?
    output=$(cat "$work/$name/clock_check/func_ss.log" 2>/dev/null)
}

# GOOD DATABASE
# The verdict must follow from the figures that the check prints.
check good "$work/good.odb"
baseline=$output
grep -E '^(clock|macro) ' <<<"$baseline" | sed 's/^/     /'
expected=$(awk '
    /^clock .* insertion max / {
        for (i = 1; i < NF; i++) {
            if ($i == "max" && $(i - 1) == "insertion" && $(i + 1) + 0 > 350) over = 1
            if ($i == "skew" && $(i + 1) + 0 > 80) over = 1
        }
        measured++
    }
    /^macro .* slew / {
        for (i = 1; i < NF; i++) if ($i == "slew" && $(i + 1) + 0 > 227) over = 1
    }
    END { print (measured == 0 ? "none" : (over ? "FAIL" : "PASS")) }' <<<"$baseline")
verdict=$(tail -n 1 <<<"$baseline")
exit_verdict=$([ "$status" -eq 0 ] && echo PASS || echo FAIL)
if [ "$expected" = none ]; then
    echo "miss good: the check measured nothing (exit $status)"
    tail -n 5 "$work/good.out" | sed 's/^/     /'
    failed=$((failed + 1))
elif [ "$verdict" = "$expected" ] && [ "$exit_verdict" = "$expected" ]; then
    echo "ok   good: $verdict, as its figures give"
    passed=$((passed + 1))
else
    echo "miss good: verdict $verdict with exit $status, but the figures give $expected"
    grep '^FAIL' <<<"$baseline" | head -n 5 | sed 's/^/     /'
    failed=$((failed + 1))
fi

# BROKEN TREES
for mutation in macro_on_root delay_chain; do
    if ! INPUT="$work/good.odb" OUTPUT="$work/$mutation.odb" MUTATION=$mutation \
        openroad -no_init -exit tests/flow/clock_tree_mutations.tcl > "$work/$mutation.mutation.log" 2>&1; then
        echo "miss $mutation: the fault could not be made"
        tail -n 3 "$work/$mutation.mutation.log" | sed 's/^/     /'
        failed=$((failed + 1))
        continue
    fi
    pin=$(sed -n 's/^broken pin: //p' "$work/$mutation.mutation.log")
    check "$mutation" "$work/$mutation.odb"
    rm -f "$work/$mutation.odb"
    if [ "$status" -ne 0 ] && grep '^FAIL ' <<<"$output" | grep -qF "$pin" \
        && ! grep '^FAIL ' <<<"$baseline" | grep -qF "$pin"; then
        echo "ok   $mutation: fails on $pin"
        grep '^FAIL ' <<<"$output" | grep -F "$pin" | head -n 2 | sed 's/^/     /'
        passed=$((passed + 1))
    else
        echo "miss $mutation: no FAIL line names $pin (exit $status)"
        grep -E '^(clock|FAIL) ' <<<"$output" | head -n 5 | sed 's/^/     /'
        failed=$((failed + 1))
    fi
done

# UNBUILT TREE
placed=$(dirname "$database")/5_dpl.odb
if [ -f "$placed" ]; then
    check placed "$placed"
    if [ "$status" -ne 0 ] && grep -q '^FAIL tree clk_core .* the tree is not built' <<<"$output"; then
        echo "ok   placed: fails with no tree on clk_core"
        passed=$((passed + 1))
    else
        echo "miss placed: the placed database did not fail for want of a tree (exit $status)"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
