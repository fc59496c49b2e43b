#!/bin/bash
# timing ECO rounds on the routed database: extraction, repair, routing of the touched nets
set -euo pipefail

input=$BUILD_DIR/routed.odb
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

  # the router stops on the first pin without an access point: clear that instance's nets and route again
  clear=""
  for attempt in 1 2 3 4 5 6; do
    status=0
    ECO_INPUT=$placed ECO_OUTPUT=$routed ECO_CLEAR_INSTS="$clear" \
      $ECO_ROUTE_OPENROAD $FLOW_DIR/eco_route.tcl > $log.route$attempt.log 2>&1 || status=$?
    grep -E "^eco_route|Number of violations" $log.route$attempt.log | tail -3
    [ $status -eq 0 ] && break
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $log.route$attempt.log | head -1)
    if [ -z "$pin" ]; then
      tail -20 $log.route$attempt.log
      exit 1
    fi
    inst=${pin%/*}
    echo "eco$round: $pin has no access point, its instance's nets are routed again"
    clear="$clear $inst"
  done
  [ $status -eq 0 ] || exit 1
  input=$routed
done

cp "$input" "$BUILD_DIR/eco.odb"
echo "eco: $input is the result"
