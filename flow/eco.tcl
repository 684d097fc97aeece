# One ECO round (flow/eco_rounds.sh runs them): timing and electrical repair on the extracted parasitics of the routed
# database, then incremental routing
source $::env(FLOW_DIR)/load_corners.tcl
set ::clock_tree_built 1
read_mode $::env(FUNC_SDC)

set out $::env(STAGE_DIR)
set block [ord::get_db_block]

if {![grt::have_detailed_routes]} {
  error "the database holds no detailed routes"
}

proc timing_summary {file} {
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
}

# extracted parasitics of the routed database, one rule set for both corners: from the round before, which extracted
# the database that it routed (ECO_SPEF), or extracted here
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
} else {
  set spef $out/before.spef
  set ::env(SPEF_OUT) $spef
  exec openroad -no_init -exit -log $out/extract_before.log $::env(FLOW_DIR)/eco_extract.tcl > $out/extract_before.out 2>@1
}
# The resizer estimates the nets that it changes from the placement; without an estimate set up it used wire load
# models (EST-0027), and its estimate ran 9 to 13 ps above the extraction after each of R16's rounds. The extraction
# read next overrides the estimate on every net that the repair leaves alone. (R16's third round with the 15 ps
# margin below ran so; the first round has not yet run with it.)
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
set_case_analysis 0 [get_ports {scan_en scan_mode}]
timing_summary $out/timing_before.rpt
tee -file $out/timing_before.rpt -append -quiet {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 -group_path_count 5}

# Where each cell stands now, so that only the nets of new, resized or moved cells are routed again. A cell swapped
# to another Vt keeps its footprint and pins, so its nets keep their wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} stem
  return [list $stem [$master getWidth] [$master getHeight]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}
# and which pins each net reaches, so that a net whose pins change (a swapped pin, a load moved to a new buffer)
# loses its wires although its cells stay where they were
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# slew, capacitance and fanout
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# Load pins that stay over the slew limit on the extracted parasitics. repair_design judges nets on its own estimate
# (EST-0027: wire load models here), so it misses a long branch that routing made slow: in R14 _258340_/A, 77 um
# from its driver u_box.ctx_vsq[2][36] QN, read 341.8 ps (limit 320) on the extraction, and a further round's
# repair_design found no violation there and left it at 342.3 ps. Each such load gets a buffer of its own, placed
# halfway between its net's driver and the load's cell, so that the driver no longer carries that branch.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc buffer_slow_loads {buffer_cell} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set loads [dict create]
  set drivers 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      incr drivers
      continue
    }
    dict lappend loads [[$iterm getNet] getName] $pin
  }
  set count 0
  dict for {net_name pins} $loads {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      puts "eco: slow loads on $net_name, which no cell drives, left alone"
      continue
    }
    lassign [cell_centre [$driver getInst]] x0 y0
    set x1 0
    set y1 0
    foreach pin $pins {
      lassign [cell_centre [[sta::sta_to_db_pin $pin] getInst]] x y
      set x1 [expr {$x1 + $x / [llength $pins]}]
      set y1 [expr {$y1 + $y / [llength $pins]}]
    }
    set x [ord::dbu_to_microns [expr {round(($x0 + $x1) / 2.0)}]]
    set y [ord::dbu_to_microns [expr {round(($y0 + $y1) / 2.0)}]]
    # without names of its own, insert_buffer stopped with a segmentation fault in makeNewInstName
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_slew_buf_$::env(ECO_ROUND)_$count -net_name eco_slew_net_$::env(ECO_ROUND)_$count
    puts "eco: buffer for [llength $pins] slow loads of $net_name ([join [lmap pin $pins {get_full_name $pin}] {, }]) at ($x, $y)"
    incr count
  }
  puts "eco: $count slow-load buffers, $drivers driver pins over the limit left to repair_design"
}
buffer_slow_loads $::env(ECO_SLEW_BUFFER)

# Useful skew: a later clock for registers that miss setup and whose own outputs have time to spare.
#
# The rounds' Vt swaps and size-ups gain little on a path whose capture clock comes early: in R21 the worst path
# after the first round (-31.1 ps) captured 79 ps before its launch, on two branches of the self-guided tree, and the
# next two rounds only moved the worst path within that tree (-46.9 and -47.9 ps). Here each register that ends a
# failing path at SS by at most largest_miss_ps, is no port register and has at least spare_ps of setup slack on every
# path that it starts gets a buffer in its clock, shared with the other such registers on the same leaf net. A buffer
# whose delay would leave any of its registers' outgoing paths with less than spare_ps / 2 is taken out again. Hold
# that the later clock costs is repaired after this step, with the rest of the round's hold repair, and the leaf net
# and the buffer's own net are routed again with the round's other touched nets.
#
# Arguments: the round number, the buffer cell, the least spare slack (ps), the largest miss to treat (ps).
proc eco_useful_skew {round buffer_cell spare_ps largest_miss_ps} {
  set block [ord::get_db_block]
  # registers on port paths: their clocks stay as the tree built them, for the port budgets
  set port_registers [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -from [all_inputs] -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -path_delay max -scenes slow -to [all_outputs] -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }

  # A later find_timing_paths reuses the paths of the one before, so each list is read out at once.
  set failing {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max 0] {
    lappend failing [list [get_property $path endpoint] [get_property $path slack]]
  }
  set groups [dict create]
  set skipped 0
  foreach entry $failing {
    lassign $entry pin slack
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![string match SDF* [get_property $cell ref_name]] || [dict exists $port_registers $name]} {
      incr skipped
      continue
    }
    if {-$slack > $largest_miss_ps} {
      incr skipped
      continue
    }
    set clock_pin [get_pins $name/CLK]
    set out_paths [find_timing_paths -path_delay max -scenes slow -from $clock_pin -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $out_paths]} {
      set out_slack [get_property [lindex $out_paths 0] slack]
    } else {
      set out_slack 1e9
    }
    if {$out_slack < $spare_ps} {
      incr skipped
      continue
    }
    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend groups $net $clock_pin
  }

  set count 0
  set registers 0
  dict for {net_name clock_pins} $groups {
    set clock_pins [lsort -unique $clock_pins]
    # the buffer at the registers' centre; detailed placement legalizes it
    set x 0.0
    set y 0.0
    foreach pin $clock_pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $clock_pins]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $clock_pins]}]
    }
    set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
    set before [dict create]
    foreach pin $clock_pins {
      dict set before [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    if {[llength $clock_pins] > 1} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $clock_pins -location $location \
        -buffer_name eco_skew_buf_${round}_$count -net_name eco_skew_net_${round}_$count
    } else {
      insert_buffer -buffer_cell $buffer_cell -load_pins $clock_pins -location $location \
        -buffer_name eco_skew_buf_${round}_$count -net_name eco_skew_net_${round}_$count
    }
    # the new buffer and net, found from the registers' side
    set new_net [[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet]
    set inst [[$new_net getFirstOutput] getInst]
    if {[$new_net getName] eq $net_name || ![string match BUF* [[$inst getMaster] getName]]} {
      error "eco: no skew buffer in front of [get_full_name [lindex $clock_pins 0]]"
    }
    $new_net setSigType CLOCK
    # every outgoing path of the group keeps half the spare slack, or the buffer goes
    set least 1e9
    foreach pin $clock_pins {
      set out_paths [find_timing_paths -path_delay max -scenes slow -from $pin -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $out_paths]} {
        set least [expr {min($least, [get_property [lindex $out_paths 0] slack])}]
      }
    }
    set delay [expr {[get_property [lindex $clock_pins 0] arrival_max_rise] - [dict get $before [get_full_name [lindex $clock_pins 0]]]}]
    if {$least < $spare_ps / 2.0} {
      # undone by hand: remove_buffers with a name that matches nothing would strip every buffer, the tree's too
      set original [$block findNet $net_name]
      foreach pin $clock_pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $original
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $new_net
      puts [format "eco: skew buffer on %s taken out again: %.1f ps later, outgoing slack %.1f ps" $net_name $delay $least]
      continue
    }
    puts [format "eco: skew buffer %s on %s: %d registers %.1f ps later, least outgoing slack %.1f ps" \
      [$inst getName] $net_name [llength $clock_pins] $delay $least]
    incr count
    incr registers [llength $clock_pins]
  }
  puts "eco: $count skew buffers for $registers registers; [llength $failing] failing endpoints, $skipped not treated"
}

# A BUFx2 SLVT buffer puts a leaf's registers about 17 ps later at SS. A register is treated when it misses setup by
# at most 40 ps and every path that it starts has 40 ps to spare; on the extraction after R21's first round, 33
# buffers for 40 registers took setup from -31.1 to -17.5 ps before any other repair, in 80 s.
eco_useful_skew $::env(ECO_ROUND) BUFx2_ASAP7_75t_SL 40 40

# The setup margin of a later round covers what its routing costs: each of R16's rounds at 5 ps reached +5.1 ps on the
# repair's estimate and lost 9 to 13 ps in routing, and a third round at 15 ps on the second's database reached
# +15.0 ps on its estimate and +1.5 ps on the new extraction (427 Vt swaps, 46 size-ups, 93 nets touched).
set setup_margin [expr {$::env(ECO_ROUND) == 1 ? $::env(ECO_SETUP_MARGIN) : $::env(ECO_LATER_SETUP_MARGIN)}]

# setup at the slow corner in the functional mode, first by Vt swaps, which keep every cell's footprint
# A trial on R9's routed database that also resized and rebuffered for setup routed 1,915 nets again; some took
# detours five times their length (_007145_: 49.5 to 241.5 um) and setup fell from -31.9 to -308.4 ps.
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap {*}$::env(ECO_REPAIR_TIMING_ARGS) -verbose
# then larger cells for what the swaps leave inside the margin, with no new buffers. On R11's routed database the
# swaps stopped at +0.07 ps on the worst endpoint, and this step sized up two cells and reached +5.2 ps (run record
# R12, ECO step). A resized cell changes footprint, so it is legalized and its nets are routed again below.
repair_timing -setup -setup_margin $setup_margin -sequence sizeup {*}$::env(ECO_REPAIR_TIMING_ARGS) -verbose
# then buffer removal and pin swaps on the endpoints still inside the margin. On R12's routed database the Vt swaps
# reached -44.4 ps and the size-up -13.3 ps (u_box.ctx_vsq[2][90]); the buffer-removal step removed no buffer but
# swapped the pins of four cells (-5.6 ps), and the pin-swap step those of three more (+5.0 ps) (run record R12, ECO
# moves). A swapped pin keeps its cell but not its wire (the size-up step swaps pins too), so the nets whose pins
# changed are routed again below.
# The buffer-removal step runs in the first round only. On the database of an earlier round it stopped with RSZ-0074
# (no global route tree for net5119 from rebuffer5137/Y) in a second round on R14's routed ECO database; the pin
# swaps that it also makes are the next step's.
if {$::env(ECO_ROUND) == 1} {
  repair_timing -setup -setup_margin $setup_margin -sequence unbuffer {*}$::env(ECO_REPAIR_TIMING_ARGS) -verbose
}
repair_timing -setup -setup_margin $setup_margin -sequence swap {*}$::env(ECO_REPAIR_TIMING_ARGS) -verbose

# hold at the fast corner, with the scan paths
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose

# legalize only what repair added or resized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [footprint [$inst getMaster]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# nets whose pins changed, and new nets
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set destroyed [destroy_wires [dict values $touched]]
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"
# flow/eco_rounds.sh stops when a round touches nothing
set ::env(ECO_TOUCHED) [dict size $touched]

global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Incremental detailed routing in a session of its own (flow/eco_route.tcl), which also writes the routed database
# and its timing. Only the touched nets lost their wires: in R13, with every signal wire removed, the router gave
# some nets long detours and setup fell from +5.0 ps on the repair's estimate to -196.4 ps
# (u_box.ctx_vsum[2][50] QN at 46 fF). The incremental router can stop with DRT-1231 on a pin of a cell that the
# repair did not change, as in R12 (u_box.ctx_vsum[2][52] SE, no access point); then the wires of that cell's nets
# and of its neighbours' within 2 um are removed too and the routing runs again.
proc pins_without_access {file} {
  set pins {}
  if {[catch {open $file} handle]} {
    return $pins
  }
  foreach {all pin} [regexp -all -inline -line {Pin (\S+) does not have access point} [read $handle]] {
    lappend pins $pin
  }
  close $handle
  return [lsort -unique $pins]
}
proc neighbour_nets {inst distance} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set margin [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set nets [dict create]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
set ::env(INPUT_DB) $out/eco_placed.odb
set attempts 5
for {set attempt 1} {1} {incr attempt} {
  write_db $out/eco_placed.odb
  file delete -force $out/eco.odb
  set route_log $out/eco_route_$attempt.log
  if {![catch {exec openroad -no_init -exit -log $route_log $::env(FLOW_DIR)/eco_route.tcl > $out/eco_route_$attempt.out 2>@1}]} {
    break
  }
  set pins [concat [pins_without_access $route_log] [pins_without_access $out/eco_route_$attempt.out]]
  set pins [lsort -unique $pins]
  if {$pins eq "" || $attempt >= $attempts} {
    error "ECO routing failed in attempt $attempt, see $route_log"
  }
  set nets {}
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "ECO routing: no cell $name for the pin without access point $pin"
    }
    lappend nets {*}[neighbour_nets $inst 2.0]
  }
  puts "eco: routing attempt $attempt stopped on [llength $pins] pins without access point ([join $pins {, }]);\
    [destroy_wires $nets] more wires removed"
}
if {![file exists $out/eco.odb]} {
  error "the ECO routing wrote no database"
}
puts "eco: routed in attempt $attempt"
