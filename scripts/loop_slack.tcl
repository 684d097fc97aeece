# Setup slack of the window-advance loop, register by register (paths from the loop to each of its registers), at
# the slow corner, on a placed database or on the final one with its extracted parasitics
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  read_spef $::env(SPEF)
} else {
  read_constraints $::env(FUNC_SDC)
  estimate_parasitics -placement
}

# The loop closes in one core cycle with no exception. Before the clock tree the bound is the placement target.
set bound $::env(LOOP_SLACK_MIN_PS)

set registers {}
foreach pattern $::env(LOOP_REGISTERS) {
  set matched [get_cells -quiet $pattern]
  if {[llength $matched] == 0} {
    puts "FAIL: no register matches $pattern"
    exit 1
  }
  lappend registers {*}$matched
}

set worst ""
set failed 0
foreach register [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $registers] {
  set name [get_full_name $register]
  set slack ""
  foreach path [find_timing_paths -path_delay max -from $registers -to $register] {
    set slack [get_property $path slack]
  }
  if {$slack eq "" || $slack > 1e20} {
    puts "FAIL: no timed path from the loop reaches $name"
    set failed 1
    continue
  }
  puts [format "%-60s %8.1f ps" $name $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < $bound} {
    set failed 1
  }
}

report_checks -path_delay max -from $registers -to $registers -format full_clock_expanded -digits 1
puts [format "window-advance loop worst setup slack %.1f ps (bound %.1f ps)" $worst $bound]
if {$failed} {
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
