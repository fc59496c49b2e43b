# a bad input for the eco_vt stage's checks: the A input of one two-input AND gate moves to its B
# input's net, as a pin swap would leave it, which the stage must refuse ("a net's pins changed")
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "AND2x2_ASAP7_75t_L"} continue
  set a [$inst findITerm A]
  set b [$inst findITerm B]
  set b_net [$b getNet]
  puts "eco_vt fault: [$inst getName]/A moved from [[$a getNet] getName] to [$b_net getName]"
  $a disconnect
  $a connect $b_net
  break
}
