#!/bin/bash
# global route stage: the trunk taps balanced on a first global route (flow/tap_balance.tcl), then
# the stage's own global route and repairs on the balanced database (flow/global_route.tcl), each
# in a session of its own
set -euo pipefail

$ROUTE_OPENROAD $FLOW_DIR/tap_balance.tcl > $LOG_DIR/tap_balance.log 2>&1 || { tail -20 $LOG_DIR/tap_balance.log; exit 1; }
grep -E "^(clock|tap_routes|tap_balance):" $LOG_DIR/tap_balance.log || true
$ROUTE_OPENROAD $FLOW_DIR/global_route.tcl
