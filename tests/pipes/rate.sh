#!/bin/bash
# Data tone rate of the partition from the pipes runs of the workload: a data tone every 16 cycles
# with one pipe and every 8 with two or three (specification, Detection partition). A run that did
# not pass or printed no figure fails.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
runs=${PIPES_BUILD:-$root/build/pipes}

status=0
for count in 1 2 3; do
  limit=$([ "$count" -eq 1 ] && echo 16 || echo 8)
  log=$runs/$count/workload.log
  if [ "$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)" != "BENCH PASS" ]; then
    echo "PIPES=$count: no passing workload run in $log"
    status=1
    continue
  fi
  figure=$(awk '$1 == "FIGURE" && $2 == "data_tone_cycles" { print $3 }' "$log" | tail -n 1)
  if [ -z "$figure" ]; then
    echo "PIPES=$count: no data_tone_cycles figure in $log"
    status=1
  elif awk -v figure="$figure" -v limit="$limit" 'BEGIN { exit !(figure + 0 <= limit) }'; then
    echo "PIPES=$count: a data tone every $figure cycles, limit $limit: met"
  else
    echo "PIPES=$count: a data tone every $figure cycles, limit $limit: MISS"
    status=1
  fi
done
exit $status
