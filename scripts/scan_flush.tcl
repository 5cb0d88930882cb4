# Scan flush netlist and chain trace

foreach name {FLUSH_ODB FLUSH_NETLIST FLUSH_TRACE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(FLUSH_ODB)]} {
  puts "FAIL missing $::env(FLUSH_ODB)"
  exit 1
}
read_db $::env(FLUSH_ODB)
set block [ord::get_db_block]

# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
proc scan_loads {net inverted} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list port [$port getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set through [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $through]
        }
      }
    }
  }
  return $found
}

# Walk each chain from its scan input, counting flops and inverters
proc trace_chain {block bit} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  set net [$port getNet]
  set flops {}
  set inverters 0
  set end none
  while {$net ne "NULL"} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] kind object inverted
    incr inverters $inverted
    if {$kind eq "port"} {
      set end $object
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  return [list $flops $inverters $end]
}

# List the scan inputs
set bits {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> bit]} {
    lappend bits $bit
  }
}
set bits [lsort -integer $bits]
if {[llength $bits] == 0} {
  puts "FAIL no scan_in bits in [$block getName]"
  exit 1
}

# Cut one chain in the middle for the negative run
if {[info exists ::env(FLUSH_BREAK)] && $::env(FLUSH_BREAK) ne ""} {
  set bit $::env(FLUSH_BREAK)
  if {$bit ni $bits} {
    puts "FAIL no chain $bit to break"
    exit 1
  }
  set flops [lindex [trace_chain $block $bit] 0]
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
  [$victim findITerm SI] disconnect
  puts "Flush: disconnected SI of [$victim getName], flop [expr {[llength $flops] / 2 + 1}] of chain $bit"
  set broken [file join [file dirname $::env(FLUSH_NETLIST)] broken.odb]
  write_db $broken
  puts "Flush: wrote $broken"
}

# Write one trace line a chain
set trace [open $::env(FLUSH_TRACE) w]
foreach bit $bits {
  lassign [trace_chain $block $bit] flops inverters end
  puts $trace "$bit [llength $flops] $inverters $end"
}
close $trace
puts "Flush: traced [llength $bits] chains into $::env(FLUSH_TRACE)"

# Leave the physical cells out of the netlist, since a routed level has fill and decap
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLUSH_NETLIST)
puts "Flush: wrote $::env(FLUSH_NETLIST)"
