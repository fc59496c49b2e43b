# hold repair in two passes: functional paths first with the full margin, then the scan links
# with a smaller one, since each of the 12,104 links would otherwise take a buffer for margin alone
# the scan links are the SI pins, whose hold checks case analysis on scan_en does not remove
proc repair_hold {} {
  set scan_inputs [get_pins -hierarchical */SI]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN)
}
