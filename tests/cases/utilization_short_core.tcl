# Short core for the utilization check

foreach name {SHORT_ODB SHORT_OUT SHORT_PERCENT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "utilization_short_core: FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(SHORT_ODB)]} {
  puts "utilization_short_core: FAIL missing $::env(SHORT_ODB)"
  exit 1
}
read_db $::env(SHORT_ODB)
set block [ord::get_db_block]

# Lower the top edge of the core, and remove the rows above it
set core [$block getCoreArea]
set top [expr {[$core yMax] - int([$core dy] * $::env(SHORT_PERCENT) / 100.0)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set short [odb::Rect]
$short init [$core xMin] [$core yMin] [$core xMax] $top
$block setCoreArea $short
puts [format "utilization_short_core: core top lowered by %s%% to %.3f um, %d rows removed" $::env(SHORT_PERCENT) \
  [expr {$top / double([$block getDbUnitsPerMicron])}] $removed]
if {$removed == 0} {
  puts "utilization_short_core: FAIL no row removed"
  exit 1
}
write_db $::env(SHORT_OUT)
