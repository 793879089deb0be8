#!/bin/bash
# Global routing read from the router's log, over every route of the stage. "overflow LOG" fails
# where a gcell asks for more than detailed routing can fill or a gcell edge has no free track, and
# "congestion LOG" where a route ends with the router's congestion warning. A log without a
# finished route, or a figure line that can't be read, fails both.
set -u
mode=${1:-}
log=${2:-}

if [ ! -s "$log" ]; then
  echo "no global routing log $log"
  exit 1
fi
if ! grep -q "GRT-0014" "$log" || ! grep -q "GRT-9011" "$log"; then
  echo "no finished global route in $log"
  exit 1
fi

case $mode in
  overflow)
    status=0
    grep -E "GRT-9012|GRT-9014" "$log" && status=1
    grep "GRT-9010" "$log" | grep -v "; all have free tracks\.$" && status=1
    grep "GRT-9011" "$log" | grep -v "; 0\.0% of the die is above 100%\.$" && status=1
    grep "GRT-9011" "$log" | tail -n 1
    [ "$status" -eq 0 ] && echo "no overflow in $log" || echo "overflow in $log"
    exit $status
    ;;
  congestion)
    if grep "GRT-0115" "$log"; then
      echo "congestion warning in $log"
      exit 1
    fi
    echo "no congestion warning in $log"
    ;;
  *)
    echo "usage: route_overflow.sh overflow|congestion LOG"
    exit 1
    ;;
esac
