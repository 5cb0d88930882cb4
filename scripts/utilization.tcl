# Partition utilization against its target

# Targets by level
# Utilization is standard-cell plus macro area over core area, with taps counted and fill and decaps left out.
set targets {
  xbar_slice {utilization 52 aspect 1.4}
  xbar_ingress {utilization 58 width fixed}
}
set rise_limit 5.0

# Read the inputs
foreach name {UTIL_DESIGN UTIL_SYNTH_ODB UTIL_PLACED_ODB UTIL_FINAL_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "utilization: FAIL $name is not set"
    exit 1
  }
}
set design $::env(UTIL_DESIGN)
if {![dict exists $targets $design]} {
  puts "utilization: FAIL no target for $design"
  exit 1
}
set target [dict get $targets $design]
set start [dict get $target utilization]
foreach name {UTIL_SYNTH_ODB UTIL_PLACED_ODB UTIL_FINAL_ODB} {
  if {![file readable $::env($name)]} {
    puts "utilization: FAIL missing $::env($name)"
    exit 1
  }
}

# Open a database in its own session
proc open_block {path design} {
  puts "utilization: reading $path"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "utilization: FAIL cannot read $path: $message"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "utilization: FAIL no block in $path"
    exit 1
  }
  set block [$chip getBlock]
  if {[$block getName] ne $design} {
    puts "utilization: FAIL $path holds [$block getName], not $design"
    exit 1
  }
  return $block
}

# Sum cell and macro areas in um2
proc areas {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc core_size {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
}

# Measure the placed and final databases
set measured {}
foreach {stage variable} {placed UTIL_PLACED_ODB final UTIL_FINAL_ODB} {
  set block [open_block $::env($variable) $design]
  lassign [areas $block] cells macros
  lassign [core_size $block] width height
  if {$width <= 0 || $height <= 0} {
    puts "utilization: FAIL $::env($variable) has no core area"
    exit 1
  }
  set utilization [expr {100.0 * ($cells + $macros) / ($width * $height)}]
  dict set measured $stage $utilization
  puts [format "utilization: %-6s %5.1f%%, cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
    $stage $utilization $cells $macros $width $height]
  if {$stage eq "placed"} {
    set placed_block $block
  }
}

# Add the scan swap to the synthesized area
# The swap follows the floorplan, so its count is taken from the placed database.
set synth_block [open_block $::env(UTIL_SYNTH_ODB) $design]
lassign [areas $synth_block] synth_cells synth_macros
set dbu [$placed_block getDbUnitsPerMicron]
set scan_flops 0
set scan_area 0.0
foreach inst [$placed_block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set plain [[$placed_block getDataBase] findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
  if {$plain eq "NULL"} {
    puts "utilization: FAIL no plain twin of [$master getName]"
    exit 1
  }
  set delta [expr {([$master getWidth] * double([$master getHeight]) \
    - [$plain getWidth] * double([$plain getHeight])) / $dbu / $dbu}]
  set scan_area [expr {$scan_area + $delta}]
  incr scan_flops
}
set needed [expr {$synth_cells + $synth_macros + $scan_area}]
puts [format "utilization: synthesized cells %.1f um2, macros %.1f um2, scan swap %.1f um2 for %d flops" \
  $synth_cells $synth_macros $scan_area $scan_flops]

# Size the core for the target on the row and site grid
set site [[lindex [$placed_block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {$needed * 100.0 / $start}]
lassign [core_size $placed_block] placed_width placed_height
if {[dict exists $target aspect]} {
  set aspect [dict get $target aspect]
  set width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set height [expr {round($width * $aspect / $row_height) * $row_height}]
} else {
  set width $placed_width
  set height [expr {round($core_area / $width / $row_height) * $row_height}]
}
set sized [expr {100.0 * $needed / ($width * $height)}]
puts [format "utilization: core for %s%% is %.3f x %.3f um (%d sites, %d rows), giving %.2f%%" $start $width $height \
  [expr {round($width / $site_width)}] [expr {round($height / $row_height)}] $sized]

# Keep the placed margins around the sized core
set die [$placed_block getDieArea]
set core [$placed_block getCoreArea]
set west [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
set south [expr {([$core yMin] - [$die yMin]) / double($dbu)}]
set east [expr {([$die xMax] - [$core xMax]) / double($dbu)}]
set north [expr {([$die yMax] - [$core yMax]) / double($dbu)}]
puts [format "utilization: DIE_AREA = 0 0 %.3f %.3f" [expr {$west + $width + $east}] [expr {$south + $height + $north}]]
puts [format "utilization: CORE_AREA = %.3f %.3f %.3f %.3f" $west $south [expr {$west + $width}] [expr {$south + $height}]]

# Judge the placed database
set placed [dict get $measured placed]
set ceiling [expr {$start + $rise_limit}]
if {$placed > $ceiling} {
  puts [format "utilization: FAIL placed %s at %.1f%%, more than %.1f points over its %s%% target" \
    $design $placed $rise_limit $start]
  exit 1
}
puts [format "utilization: PASS placed %s at %.1f%%, final %.1f%%, target %s%%, limit %.1f%%" \
  $design $placed [dict get $measured final] $start $ceiling]
