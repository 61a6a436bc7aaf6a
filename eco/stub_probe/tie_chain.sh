#!/bin/bash
# Takes up the tie-low nets of every cluster in batches, each batch routed on the result of
# the one before, since one scratch route of all 133 tie nets passed 8 GB.
chain=$1 source=$2 size=${3:-12}
scripts=$(cd "$(dirname "$0")" && pwd)
previous=$source
for first in $(seq 0 $size 132); do
  last=$(( first + size - 1 < 132 ? first + size - 1 : 132 ))
  probe=$chain/b$first
  TIE_CLUSTERS="$(seq -s ' ' $first $last)" "$scripts/run.sh" "$probe" "$previous" - prewire_inputs > "$chain/b$first.log" 2>&1
  status=$?
  grep -E "tie pins|outputs with|stub route|stub splice: (open|held|result)|capped: process|^===" "$chain/b$first.log"
  if [ $status -ne 0 ]; then
    echo "batch $first-$last failed ($status)"
    exit 1
  fi
  rm -f "$probe/tie_work/prewired.odb" "$probe/tie_work/routed.odb"
  [ "$previous" != "$source" ] && rm -f "$previous"
  previous=$probe/build/lopperblade/9_final.odb
done
echo "chain result $previous"
