# Threshold flavour share

# Read the inputs
if {![info exists ::env(VT_ODB)] || $::env(VT_ODB) eq ""} {
  puts "vt_share: FAIL VT_ODB is not set"
  exit 1
}
if {![file readable $::env(VT_ODB)]} {
  puts "vt_share: FAIL missing $::env(VT_ODB)"
  exit 1
}
set limit 25.0
if {[info exists ::env(VT_LIMIT)] && $::env(VT_LIMIT) ne ""} {
  set limit $::env(VT_LIMIT)
}
if {![string is double -strict $limit] || $limit < 0 || $limit > 100} {
  puts "vt_share: FAIL VT_LIMIT $limit is not a percentage"
  exit 1
}
puts "vt_share: reading $::env(VT_ODB)"
read_db $::env(VT_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt_share: FAIL no block in $::env(VT_ODB)"
  exit 1
}

# Count the standard cells by flavour
# Taps and other physical-only cells carry no logic and are left out, because they would dilute the share.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || [string match BLOCK* $type] || [string match PAD* $type]} {
    incr macros
  } elseif {[$master isFiller] || [string match ENDCAP* $type] \
      || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict set unknown [$master getName] 1
  }
}
if {[dict size $unknown] > 0} {
  puts "vt_share: FAIL cells of no known flavour: [join [lsort [dict keys $unknown]] {, }]"
  exit 1
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "vt_share: FAIL no standard cells in [$block getName]"
  exit 1
}

# Print each share
puts "vt_share: [$block getName], $cells cells ($physical physical-only cells and $macros macros left out)"
foreach flavour {R L SL SRAM} {
  set count [dict get $counts $flavour]
  puts [format "vt_share: %-4s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Judge the SLVT share
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  puts [format "vt_share: FAIL SLVT share %.1f%% exceeds %s%%" $share $limit]
  exit 1
}
puts [format "vt_share: PASS SLVT share %.1f%%, limit %s%%" $share $limit]
