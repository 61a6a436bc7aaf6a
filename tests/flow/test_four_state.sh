#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# UNCHANGED RTL
baseline=$(python3 scripts/four_state.py 2>&1)
baseline_status=$?
echo "$baseline" | sed 's/^/     /'
if [ $baseline_status -eq 0 ] && grep -q "^PASS four-state:" <<<"$baseline"; then
    echo "ok   unchanged: PASS"
    passed=$((passed + 1))
else
    echo "miss unchanged: did not pass (exit $baseline_status)"
    failed=$((failed + 1))
fi

# RES_VALID WITHOUT RESET
# The port register keeps its reset of res_last, so only res_valid can start unknown.
cp -r rtl "$work/rtl"
sed -i "/^    if (rst) begin$/{n;/^      res_valid <= 1'b0;$/d}" "$work/rtl/output_stream.sv"
removed=$(diff rtl/output_stream.sv "$work/rtl/output_stream.sv" | grep -c "^< ")
if [ "$removed" -ne 1 ]; then
    echo "miss res_valid_unreset: the fault could not be made ($removed lines changed)"
    failed=$((failed + 1))
else
    output=$(python3 scripts/four_state.py --rtl "$work/rtl" 2>&1)
    status=$?
    echo "$output" | sed 's/^/     /'
    if [ $status -ne 0 ] && grep -q "^FAIL res_valid is x at" <<<"$output" && grep -q "^FAIL four-state:" <<<"$output"; then
        echo "ok   res_valid_unreset: FAIL names res_valid"
        passed=$((passed + 1))
    else
        echo "miss res_valid_unreset: no FAIL for res_valid (exit $status)"
        failed=$((failed + 1))
    fi
fi

# NETLIST
# Given a netlist, the same judgement runs on it unchanged and with the res_valid port
# flop cut from its reset, which must fail on res_valid at the first judged edge.
netlist=${1:-}
if [ -n "$netlist" ]; then
    output=$(python3 scripts/four_state.py --netlist "$netlist" --work "$work/unchanged" 2>&1)
    status=$?
    echo "$output" | sed 's/^/     /'
    if [ $status -eq 0 ] && grep -q "^PASS four-state:" <<<"$output"; then
        echo "ok   netlist unchanged: PASS"
        passed=$((passed + 1))
    else
        echo "miss netlist unchanged: did not pass (exit $status)"
        failed=$((failed + 1))
    fi

    if python3 tests/flow/four_state_faults.py "$netlist" "$work/res_valid_unreset.v"; then
        output=$(python3 scripts/four_state.py --netlist "$work/res_valid_unreset.v" --work "$work/fault" 2>&1)
        status=$?
        echo "$output" | sed 's/^/     /'
        if [ $status -ne 0 ] && grep -q "^FAIL res_valid is x at 5.317 ns" <<<"$output" && grep -q "^FAIL four-state:" <<<"$output"; then
            echo "ok   netlist res_valid_unreset: FAIL names res_valid at the first judged edge"
            passed=$((passed + 1))
        else
            echo "miss netlist res_valid_unreset: no FAIL for res_valid at 5.317 ns (exit $status)"
            failed=$((failed + 1))
        fi
    else
        echo "miss netlist res_valid_unreset: the fault could not be made"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
