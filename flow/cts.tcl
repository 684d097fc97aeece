# Clock trees, the constraints again on the built tree, setup repair at the slow corner and hold repair at the fast one
source $::env(FLOW_DIR)/load_corners.tcl
read_mode $::env(FUNC_SDC)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# memory clock pins off the tree builder
# The tree builder gives memories a macro tree of their own, which arrives far from the registers. We take their clock
# pins off before the tree is built, and afterwards drive each memory from a buffer of its own beside its clock pins,
# fed from the nearest leaf of its own branch.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    dict lappend memory_clocks $inst [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# The builder balances the latency of the trees behind the clock gates with the free tree by delay buffers at the
# root (nine in R9). It builds no dummy loads: on R9's placement the tree without them had 59.1 ps of skew at SS
# against 62.7 ps with its 2,089 dummy loads, each tree's mean insertion delay within 3 ps (run record R10, clock trees), so they
# bought no balance for their area and clock power.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# memories onto the register tree
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      set output [[$iterm getInst] findITerm Y]
      if {[string match BUF* $master] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } elseif {[string match SDF* $master]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_MEMORY_BUFFER)]
set index 0
dict for {memory pins} $memory_clocks {
  lassign [lindex $pins 0] first_pin root
  lassign [$first_pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf [tree_leaves $root] {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  # Some levels above the leaf, so that the memory's own buffer and its longer wire bring it near the registers'
  # arrival. A late memory clock costs hold buffers on every memory input.
  set source $nearest
  for {set level 0} {$level < $::env(CTS_MEMORY_LEVELS)} {incr level} {
    foreach iterm [$source getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  # beside the pins, on the core side; detailed placement legalizes it
  set memory_box [$memory getBBox]
  set x [expr {$pin_x < ([$memory_box xMin] + [$memory_box xMax]) / 2 ? [$memory_box xMin] - 3000 : [$memory_box xMax] + 1000}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "memory clock: [$memory getName] from [$source getName] through [$buffer getName], leaf driver [format %.1f [expr {$best / 1000.0}]] um away"
  incr index
}

# tree means balanced at the slow corner, with the self-guided tree's routing allowance
# The builder matches the trees' mean insertion delay on the placement estimate. Routing then moves them apart: on
# R21's extracted layout the self-guided tree (sgr_clk) arrived 58 ps later against the free tree than this stage's
# estimate gave, from the detoured wire into its clock gate, the gate's routed load and the wires of its western half.
# That put 59 of the 173 port registers of clk, all on the free tree, more than 5% of the period before the mean.
# Each tree counts here with its mean plus its allowance (CTS_TREE_ALLOWANCE, ps), and ahead of the root of each
# tree that is more than CTS_BALANCE_TOLERANCE before the latest we add buffers one at a time, each of the size that
# brings the tree nearest the latest, before the port budgets are taken from the tree.
proc tree_registers {net} {
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        lappend registers $pin
      }
    }
  }
  return $registers
}

proc tree_mean {net} {
  set registers [tree_registers $net]
  if {![llength $registers]} {
    error "clock tree [get_full_name $net] reaches no register"
  }
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

# tree roots: each clock gate's output and the builder's register tree of clk
set roots [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set roots [[[$inst findITerm GCLK] getNet] getName] [get_pins [$inst getName]/CLK]
  }
}
set register_tree [$block findNet clk_regs]
if {$register_tree eq "NULL"} {
  error "no register tree clk_regs under the clock root"
}
dict set roots clk_regs [get_pins [[[$register_tree getFirstOutput] getInst] getName]/A]

set allowance [dict create]
dict for {net root} $roots {
  dict set allowance $net 0.0
}
foreach entry $::env(CTS_TREE_ALLOWANCE) {
  lassign [split $entry :] net value
  if {![dict exists $roots $net]} {
    error "CTS_TREE_ALLOWANCE names $net, which is no tree root"
  }
  dict set allowance $net $value
}

estimate_parasitics -placement
set targets [dict create]
dict for {net root} $roots {
  dict set targets $net [expr {[tree_mean [get_nets $net]] + [dict get $allowance $net]}]
}
set latest [tcl::mathfunc::max {*}[dict values $targets]]
set index 0
dict for {net root} $roots {
  set gap [expr {$latest - [dict get $targets $net]}]
  puts [format "clock tree %s: mean %.1f ps, allowance %.1f ps, %.1f ps before the latest" $net \
    [expr {[dict get $targets $net] - [dict get $allowance $net]}] [dict get $allowance $net] $gap]
  while {$gap > $::env(CTS_BALANCE_TOLERANCE)} {
    set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins $root \
      -buffer_name clkbuf_balance_$index -net_name clknet_balance_$index]
    set name [get_full_name $buffer]
    set best ""
    foreach master $::env(CTS_BUFFERS) {
      replace_cell $name $master
      estimate_parasitics -placement
      set offset [expr {$latest - [tree_mean [get_nets $net]] - [dict get $allowance $net]}]
      if {$best eq "" || abs($offset) < abs($best_offset)} {
        set best $master
        set best_offset $offset
      }
    }
    if {abs($best_offset) >= $gap} {
      remove_buffers [get_cells $name]
      estimate_parasitics -placement
      break
    }
    replace_cell $name $best
    estimate_parasitics -placement
    puts [format "  %s (%s) ahead of %s: %.1f ps before the latest" $name $best [get_full_name $root] $best_offset]
    set root [get_pins $name/A]
    set gap $best_offset
    incr index
  }
}

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew > $out/skew_before_repair.rpt
report_worst_slack -max > $out/timing_before_repair.rpt
report_worst_slack -min >> $out/timing_before_repair.rpt
report_tns >> $out/timing_before_repair.rpt

# setup repair at the slow corner
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(CTS_REPAIR_TIMING_ARGS) -verbose

# hold repair at the fast corner
# Scan shift paths (flop to the next flop's scan input) need hold repair too, so the scan enable is released for this
# step. The enable and the test mode are static in every mode that sign-off times, so their own paths are not timed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/cts.odb

# reports in the functional mode
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_tns > $out/timing.rpt
report_wns >> $out/timing.rpt
foreach corner {slow fast} {
  tee -file $out/timing.rpt -append -quiet [list report_checks -path_delay max -scenes $corner -format slack_only]
  tee -file $out/timing.rpt -append -quiet [list report_checks -path_delay min -scenes $corner -format slack_only]
}
tee -file $out/timing.rpt -append -quiet {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 -group_path_count 5}
tee -file $out/timing.rpt -append -quiet {report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 -group_path_count 5}
report_clock_skew > $out/skew.rpt
report_design_area > $out/area.rpt
tee -file $out/area.rpt -append {report_cell_usage -verbose}
