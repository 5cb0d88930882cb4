# Cell names clear of net names

# Rename each cell that shares its name with a net, since one Verilog module can't declare both
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] eq "NULL" } {
    continue
  }
  set new_name ${name}_cell
  while { [$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL" } {
    append new_name _
  }
  $inst rename $new_name
  incr renamed
}
puts "pre_final: renamed $renamed cells that shared a net's name"
