#!/bin/bash
# Runs a command in its own process group and ends the group when one of its processes
# goes over CAP_MB of resident memory. The peak of the largest process is printed at the end.
cap=${CAP_MB:?}
echo 1000 > /proc/self/oom_score_adj
setsid "$@" &
leader=$!
peak=0
peak_name=""
while kill -0 $leader 2>/dev/null; do
  for pid in $(pgrep -g $leader); do
    rss=$(awk '/^VmRSS/ {print int($2 / 1024)}' /proc/$pid/status 2>/dev/null)
    [ -z "$rss" ] && continue
    if [ "$rss" -gt "$peak" ]; then peak=$rss; peak_name=$(tr '\0' ' ' < /proc/$pid/cmdline | cut -c1-80); fi
    if [ "$rss" -gt "$cap" ]; then
      echo "capped: process $pid at $rss MB over $cap MB, ending group $leader ($peak_name)" >&2
      kill -- -$leader
      sleep 5
      kill -9 -- -$leader 2>/dev/null
    fi
  done
  sleep 2
done
wait $leader
status=$?
echo "capped: exit $status, largest process $peak MB ($peak_name)" >&2
exit $status
