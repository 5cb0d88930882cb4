# SLVT swap for the flavour check

# Read the placed slice and the SLVT library of the kit
foreach name {SWAP_ODB SWAP_OUT SWAP_PERCENT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "vt_share_slvt_swap: FAIL $name is not set"
    exit 1
  }
}
set slvt_lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]
foreach path [list $::env(SWAP_ODB) $slvt_lef] {
  if {![file readable $path]} {
    puts "vt_share_slvt_swap: FAIL missing $path"
    exit 1
  }
}
read_db $::env(SWAP_ODB)
read_lef $slvt_lef
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every n-th regular-VT logic cell to its SLVT twin
# The twin has the same outline and pins, so the placement stays legal.
set step [expr {max(1, int(round(100.0 / $::env(SWAP_PERCENT))))}]
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t)_R$} [$master getName] -> base]} {
    continue
  }
  incr index
  if {$index % $step != 0} {
    continue
  }
  set twin [$db findMaster ${base}_SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "vt_share_slvt_swap: swapped $swapped cells to SLVT, one in $step regular-VT logic cells"
if {$swapped == 0} {
  puts "vt_share_slvt_swap: FAIL nothing was swapped"
  exit 1
}
write_db $::env(SWAP_OUT)
