#!/bin/bash
# Vt ECO on the routed database: an extraction in a session of its own, then Vt swaps
# only (flow/eco_vt.tcl), so no net is routed again
set -euo pipefail

spef=$BUILD_DIR/eco_vt.spef
ECO_INPUT=$BUILD_DIR/routed.odb ECO_SPEF=$spef $ECO_OPENROAD $FLOW_DIR/eco_extract.tcl > $LOG_DIR/eco_vt.extract.log 2>&1
ECO_INPUT=$BUILD_DIR/routed.odb ECO_SPEF=$spef ECO_OUTPUT=$BUILD_DIR/eco_vt.odb \
  $ECO_OPENROAD $FLOW_DIR/eco_vt.tcl > $LOG_DIR/eco_vt.swap.log 2>&1 || { tail -20 $LOG_DIR/eco_vt.swap.log; exit 1; }
grep -E "^eco_vt" $LOG_DIR/eco_vt.swap.log
