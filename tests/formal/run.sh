#!/bin/bash
# Usage: tests/formal/run.sh [WORK]
# Proves that every word the resampler offers carries the frame's accept flag, and shows
# the proof failing on a copy that decides the frame one cycle late.
set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$(mktemp -d)}
limit=${FORMAL_TIMEOUT:-600}
mkdir -p "$work"

for tool in sby yosys yosys-smtbmc z3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL accept flag: $tool not found"
    exit 1
  fi
done

# RUN ONE COPY
# Prints the sby verdict of a task, or ERROR when sby gives none.
verdict() {
  local copy=$1 task=$2
  rm -rf "$work/$copy" "$work/${copy}_$task"
  mkdir -p "$work/$copy"
  cp "$here/accept_flag.sby" "$here/accept_flag.sv" "$work/$copy/"
  cp "$3" "$work/$copy/resampler.sv"
  (cd "$work/$copy" && timeout "$limit" sby -f -d "$work/${copy}_$task" accept_flag.sby "$task") \
    > "$work/${copy}_$task.log" 2>&1
  sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/${copy}_$task.log" | tail -n 1 | grep . || echo ERROR
}

# LATE DECISION
# The faulty copy loads accept_frame from frame_decided, a cycle after frame_decision.
late=$work/late_resampler.sv
sed '443s/else if (frame_decision) begin/else if (frame_decided) begin/' "$root/rtl/resampler.sv" > "$late" || exit 1
if cmp -s "$late" "$root/rtl/resampler.sv"; then
  echo "FAIL accept flag: line 443 of rtl/resampler.sv no longer loads accept_frame on frame_decision"
  exit 1
fi

status=0
proof=$(verdict design prove "$root/rtl/resampler.sv")
echo "accept flag, design, k-induction: $proof"
[ "$proof" = PASS ] || status=1
search=$(verdict late bmc "$late")
echo "accept flag, late decision, bounded search: $search"
[ "$search" = FAIL ] || status=1
if [ $status -eq 0 ]; then
  echo "PASS accept flag"
else
  echo "FAIL accept flag (logs in $work)"
fi
exit $status
