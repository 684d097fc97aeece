# Checks that stop the flow: legal memories, constrained endpoints, connected supplies

# Every memory must be fixed inside the die, clear of the notch and of the other memories.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "memory [$inst getName] is not fixed inside the die"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    error "memory [$inst getName] reaches into the notch"
  }
  foreach other $memories {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "memories [$inst getName] and [$other getName] overlap"
    }
  }
  lappend memories $inst
}

# legal placement of every cell
check_placement -verbose

# every supply pin on its net, and every net's shapes joined to its pins
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Every endpoint must be constrained and every clock must reach its registers.
tee -variable setup_problems -quiet {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -generated_clocks -loops -multiple_clock -no_clock}
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  error "check_setup is not clean"
}
