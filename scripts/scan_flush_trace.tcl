# Scan chain trace and netlist of one level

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

# Read the chains of the partitions inside, one trace file a partition
set inner {}
if {[info exists ::env(FLUSH_PARTITION_TRACES)]} {
  foreach item $::env(FLUSH_PARTITION_TRACES) {
    lassign [split $item =] master path
    if {![file readable $path]} {
      puts "FAIL missing $path"
      exit 1
    }
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
      if {![regexp {^(\d+) (\d+) (\d+) (\S+)} $line -> bit flops inverters end]} {
        puts "FAIL unparsed line in $path: $line"
        exit 1
      }
      dict set inner $master $bit [list $flops $inverters $end]
    }
    close $handle
  }
}

# Apply an edit to the database, for a negative run
if {[info exists ::env(FLUSH_EDIT)] && $::env(FLUSH_EDIT) ne ""} {
  source $::env(FLUSH_EDIT)
}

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
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend found [list block [list $inst $bit] $inverted]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      set through [expr {[regexp {^(INV|CKINV)} [$master getName]] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $through]
        }
      }
    }
  }
  return $found
}

# Walk a chain from its scan input, through the partitions' chains, counting flops and inverters
proc trace_chain {block inner bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  set count 0
  set inverters 0
  set end none
  set path {}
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
    if {$kind eq "flop"} {
      lappend flops $object
      incr count
      if {[lindex $path end] ne "top"} {
        lappend path top
      }
      set net [[$object findITerm QN] getNet]
      continue
    }
    lassign $object inst chain
    set master [[$inst getMaster] getName]
    lappend path [$inst getName]:$chain
    if {![dict exists $inner $master $chain]} {
      break
    }
    lassign [dict get $inner $master $chain] inside inside_inverters inside_end
    incr count $inside
    incr inverters $inside_inverters
    set output [$inst findITerm $inside_end]
    if {$output eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  return [list $flops $count $inverters $end [join $path +]]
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

# Write one trace line a chain
set trace [open $::env(FLUSH_TRACE) w]
foreach bit $bits {
  lassign [trace_chain $block $inner $bit] flops count inverters end path
  if {$path eq ""} {
    set path -
  }
  puts $trace "$bit $count $inverters $end $path"
}
close $trace
puts "Flush: traced [llength $bits] chains of [$block getName] into $::env(FLUSH_TRACE)"

# Leave the physical cells out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLUSH_NETLIST)
puts "Flush: wrote $::env(FLUSH_NETLIST)"
