# Partition black boxes

# Drop the parameters that elaboration leaves on each partition instance, because the netlist reader rejects them
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    setparam -unset $name t:$module
  }
  puts "synth: [dict size $names] parameters dropped from $module instances"
}
