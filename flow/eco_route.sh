#!/bin/bash
# Runs flow/eco_route.tcl, the detailed route of an ECO pass, with the
# unchanged nets' wires kept. When the router stops with DRT-1231 (a pin
# without an access point), the pin's net loses its wires too and the route
# starts again, up to three times; a fourth start removes every wire and
# routes the whole design on the pass's guides, as the stage did up to run
# 23. Any other failure fails the stage.
#
#   flow/eco_route.sh LOG OPENROAD_COMMAND...
#
# INPUT_ODB, ODB and REPORTS_DIR are passed on to flow/eco_route.tcl; LOG is
# the first start's log, and each later start writes LOG with .N before
# .log. The pins named go to REPORTS_DIR/eco_route_restarts.txt.
set -u
log=$1
shift
restarts=$REPORTS_DIR/eco_route_restarts.txt
: > "$restarts"
clear=""
for start in 1 2 3 4 5; do
  if [ "$start" = 1 ]; then
    this_log=$log
  else
    this_log=${log%.log}.$start.log
  fi
  if [ "$start" = 5 ]; then
    clear=all
  fi
  if ECO_ROUTE_CLEAR="$clear" "$@" -log "$this_log" flow/eco_route.tcl; then
    echo "start $start: routed (ECO_ROUTE_CLEAR: ${clear:-none})" >> "$restarts"
    exit 0
  fi
  if [ "$start" = 5 ]; then
    break
  fi
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$this_log" | tail -n 1)
  if [ -z "$pin" ]; then
    echo "start $start: failed without DRT-1231, see $this_log" | tee -a "$restarts"
    exit 1
  fi
  echo "start $start: DRT-1231 on $pin, its net loses its wires" | tee -a "$restarts"
  clear="$clear $pin"
done
echo "start 5: failed with every wire removed, see $this_log" | tee -a "$restarts"
exit 1
