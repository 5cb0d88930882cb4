# Channel widths between the slices

# Read the inputs
if {![info exists ::env(CHANNEL_ODB)] || $::env(CHANNEL_ODB) eq ""} {
  puts "channel_width: FAIL CHANNEL_ODB is not set"
  exit 1
}
if {![file readable $::env(CHANNEL_ODB)]} {
  puts "channel_width: FAIL missing $::env(CHANNEL_ODB)"
  exit 1
}
set limit 12.0
if {[info exists ::env(CHANNEL_LIMIT)] && $::env(CHANNEL_LIMIT) ne ""} {
  set limit $::env(CHANNEL_LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0} {
  puts "channel_width: FAIL CHANNEL_LIMIT $limit is not a width in um"
  exit 1
}
puts "channel_width: reading $::env(CHANNEL_ODB)"
read_db $::env(CHANNEL_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "channel_width: FAIL no block in $::env(CHANNEL_ODB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Find the slices and order them from west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_slice"} {
    if {![$inst isPlaced]} {
      puts "channel_width: FAIL [$inst getName] is not placed"
      exit 1
    }
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
}
if {[llength $slices] != 4} {
  puts "channel_width: FAIL found [llength $slices] instances of xbar_slice, expected 4"
  exit 1
}
set slices [lsort -integer -index 0 $slices]

# Measure the gap between each pair of neighbours
# Neighbours must share part of their height, otherwise the gap is no plain channel.
set failed 0
for {set i 0} {$i < 3} {incr i} {
  lassign [lindex $slices $i] -> west_x west_bottom west_top west_name
  lassign [lindex $slices [expr {$i + 1}]] east_x -> east_bottom east_top east_name
  set overlap [expr {min($west_top, $east_top) - max($west_bottom, $east_bottom)}]
  if {$overlap <= 0} {
    puts "channel_width: FAIL $west_name and $east_name do not face each other"
    exit 1
  }
  set width [expr {($east_x - $west_x) / double($dbu)}]
  if {$width < 0} {
    puts "channel_width: FAIL $west_name and $east_name overlap"
    exit 1
  }
  set verdict PASS
  if {$width > $limit} {
    set verdict FAIL
    incr failed
  }
  puts [format "channel_width: %s %s to %s %.3f um, %.1f um long, limit %s um" $verdict $west_name $east_name \
    $width [expr {$overlap / double($dbu)}] $limit]
}

# Judge the channels
if {$failed > 0} {
  puts "channel_width: FAIL $failed of 3 channels wider than $limit um"
  exit 1
}
puts "channel_width: PASS 3 channels at most $limit um"
