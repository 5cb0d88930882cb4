# Root clock gate held open for the idle power check

foreach name {GATES_ODB GATES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "idle_power_gates_open: FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(GATES_ODB)]} {
  puts "idle_power_gates_open: FAIL missing $::env(GATES_ODB)"
  exit 1
}
read_db $::env(GATES_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Drive the enable of the root gate from a tie cell
# The leaf gates stay as they are, because the payloads behind them load on their enables alone.
# The tie cell is left unplaced, which only the estimated parasitics of its own net notice.
set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] gates_open_tie]
set high [odb::dbNet_create $block gates_open_high]
[$tie findITerm H] connect $high
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_root_gate* [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $high
  incr opened
}
puts "idle_power_gates_open: tied the enable of $opened root clock gate high"
if {$opened == 0} {
  puts "idle_power_gates_open: FAIL no root clock gate found"
  exit 1
}
write_db $::env(GATES_OUT)
