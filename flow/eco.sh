#!/bin/bash
# timing ECO rounds on the routed database: extraction, repair, routing of the touched nets
set -euo pipefail

input=$BUILD_DIR/eco_vt.odb
for round in $(seq 1 "$ECO_ROUNDS"); do
  spef=$BUILD_DIR/eco${round}.spef
  placed=$BUILD_DIR/eco${round}_placed.odb
  routed=$BUILD_DIR/eco${round}_routed.odb
  log=$LOG_DIR/eco${round}

  ECO_INPUT=$input ECO_SPEF=$spef $ECO_OPENROAD $FLOW_DIR/eco_extract.tcl > $log.extract.log 2>&1

  status=0
  ECO_ROUND=$round ECO_INPUT=$input ECO_SPEF=$spef ECO_OUTPUT=$placed \
    $ECO_OPENROAD $FLOW_DIR/eco.tcl > $log.repair.log 2>&1 || status=$?
  grep -E "^eco$round" $log.repair.log
  if [ $status -eq 3 ]; then
    break
  elif [ $status -ne 0 ]; then
    tail -20 $log.repair.log
    exit 1
  fi

  # The router stops on a pin without an access point (DRT-1231), which it can meet in a late pass
  # on a net that the ECO did not touch: in run signoff-6 each of two attempts stopped so, at a
  # different pin. The named instances' nets are cleared and routing runs again, up to
  # ECO_ROUTE_ATTEMPTS attempts while the time since the first is under ECO_ROUTE_BUDGET seconds.
  # Otherwise the routed database goes on without this round, and the log says so.
  # an ECO of many nets routes the whole block again (eco_route.tcl says why)
  touched=$(cat $placed.touched)
  reroute_all=0
  if [ "$touched" -gt "$ECO_REROUTE_NETS" ]; then
    reroute_all=1
    echo "eco$round: $touched nets touched, over $ECO_REROUTE_NETS, so every signal net is routed again"
  fi

  clear=""
  routed_ok=0
  first=$(date +%s)
  for attempt in $(seq 1 "$ECO_ROUTE_ATTEMPTS"); do
    start=$(date +%s)
    status=0
    ECO_INPUT=$placed ECO_OUTPUT=$routed ECO_CLEAR_INSTS="$clear" ECO_REROUTE_ALL=$reroute_all \
      $ECO_ROUTE_OPENROAD $FLOW_DIR/eco_route.tcl > $log.route$attempt.log 2>&1 || status=$?
    grep -E "^eco_route|Number of violations" $log.route$attempt.log | tail -4
    if [ $status -eq 0 ]; then
      routed_ok=1
      break
    fi
    # every pin that the router named before it stopped (two at once in run signoff-8)
    pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $log.route$attempt.log)
    if [ -z "$pins" ]; then
      tail -20 $log.route$attempt.log
      exit 1
    fi
    for pin in $pins; do
      echo "eco$round: $pin has no access point (attempt $attempt, $(( $(date +%s) - start )) s)"
      clear="$clear ${pin%/*}"
    done
    if [ $(( $(date +%s) - first )) -gt "$ECO_ROUTE_BUDGET" ]; then
      break
    fi
  done
  if [ $routed_ok -eq 0 ]; then
    echo "eco$round: routing did not finish, so $input goes on without this round's repairs"
    break
  fi
  input=$routed
done

cp "$input" "$BUILD_DIR/eco.odb"
echo "eco: $input is the result"
