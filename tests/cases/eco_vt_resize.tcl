# a bad input for the eco_vt stage's checks: one buffer takes a larger drive, whose layout differs,
# which the stage must refuse ("changed layout")
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
  puts "eco_vt fault: [$inst getName] from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L"
  replace_cell [sta::get_instance_error instance [$inst getName]] BUFx4_ASAP7_75t_L
  break
}
