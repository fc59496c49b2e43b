# yosys maps to DFFHQN, which has no scan input, so each flop is rebuilt on its scan twin with the same name
proc swap_scan_flops {block} {
  set map {}
  foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    dict set map $plain $scan
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  set db [ord::get_db]
  set count 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d+)_ASAP7_75t_(\w+)$} $master -> plain vt]} continue
    if {![dict exists $map $plain]} {
      error "no scan flop for $master"
    }
    set scan_master [$db findMaster [dict get $map $plain]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }

    # until the chains are stitched, SI takes the flop's own output, which loads QN as a chain will
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    [$scan_inst findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: $count flops swapped"
}

# yosys ties SE of the gates it infers low, but test_mode must open every gate
proc tie_gate_enables {block} {
  set test_mode [[$block findBTerm test_mode] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL" || $net eq $test_mode} continue
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} continue
    $enable disconnect
    $enable connect $test_mode
    incr count
  }

  # tie cells left without loads
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
  puts "scan: $count clock gates take test_mode on SE"
}
