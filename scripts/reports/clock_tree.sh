#!/bin/sh
# one openroad session per corner, so that each corner is timed on its own libraries
set -u
here=$(dirname "$0")
export REPORT_DB="${1:-${REPORT_DB:-}}"
export REPORT_SPEF="${2:-${REPORT_SPEF:-}}"
report_dir=${REPORT_DIR:-build/reports}
threads=${REPORT_THREADS:-4}

if [ -z "$REPORT_DB" ]; then
  echo "clock_tree: no database given" >&2
  exit 1
fi
mkdir -p "$report_dir"
rm -f "$report_dir/clock_tree.txt" "$report_dir/clock_tree_slow.txt" "$report_dir/clock_tree_fast.txt"

status=0
for corner in slow fast; do
  if ! REPORT_CORNER=$corner openroad -no_init -no_splash -exit -threads "$threads" "$here/clock_tree.tcl" \
      > "$report_dir/clock_tree_$corner.log" 2>&1; then
    grep -E '^(clock_tree_|Error)' "$report_dir/clock_tree_$corner.log" | tail -3 >&2
    echo "clock_tree: the $corner corner failed, log in $report_dir/clock_tree_$corner.log" >&2
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

for corner in slow fast; do
  cat "$report_dir/clock_tree_$corner.txt"
  echo
done > "$report_dir/clock_tree.txt"
grep -h '^clock_tree_' "$report_dir/clock_tree_slow.log" "$report_dir/clock_tree_fast.log"
