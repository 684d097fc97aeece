# Timing and electrical repair on the extracted parasitics of the routed database, then detailed routing again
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

# extracted parasitics of the routed database, one rule set for both corners
set ::env(SPEF_OUT) $out/before.spef
exec openroad -no_init -exit -log $out/extract_before.log $::env(FLOW_DIR)/eco_extract.tcl > $out/extract_before.out 2>@1
read_spef -corner slow $out/before.spef
read_spef -corner fast $out/before.spef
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

global_route -start_incremental

# slew, capacitance and fanout
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# setup at the slow corner in the functional mode, first by Vt swaps, which keep every cell's footprint
# A trial on R9's routed database that also resized and rebuffered for setup routed 1,915 nets again; some took
# detours five times their length (_007145_: 49.5 to 241.5 um) and setup fell from -31.9 to -308.4 ps.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap {*}$::env(ECO_REPAIR_TIMING_ARGS) -verbose
# then larger cells for what the swaps leave inside the margin, with no new buffers. On R11's routed database the
# swaps stopped at +0.07 ps on the worst endpoint, and this step sized up two cells and reached +5.2 ps (run record
# R12, ECO step). A resized cell changes footprint, so it is legalized and its nets are routed again below.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup {*}$::env(ECO_REPAIR_TIMING_ARGS) -verbose
# then buffer removal and pin swaps on the endpoints still inside the margin. On R12's routed database the Vt swaps
# reached -44.4 ps and the size-up -13.3 ps (u_box.ctx_vsq[2][90]); the buffer-removal step removed no buffer but
# swapped the pins of four cells (-5.6 ps), and the pin-swap step those of three more (+5.0 ps) (run record R12, ECO
# moves). A swapped pin keeps its cell but not its wire (the size-up step swaps pins too), which is one reason why
# every signal net is routed again below.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence unbuffer {*}$::env(ECO_REPAIR_TIMING_ARGS) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence swap {*}$::env(ECO_REPAIR_TIMING_ARGS) -verbose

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
# nets whose cells were removed lost a pin too
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set touched [$net getName] $net
  }
}
# Every other signal net loses its wires too and is routed again along its global route. In R12's ECO, with only
# the touched nets' wires removed, the incremental router stopped in its first pass with DRT-1231 on a pin of a cell
# that the repair had not changed (u_sgr_filter.u_box.ctx_vsum[2][52] SE: no access point). The clock nets keep
# their wires unless a repair touched them, so that the clock arrivals stay those of the extraction.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $out/congestion.rpt

# detailed routing along the global routes
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/eco_drc.rpt -output_maze $out/maze.log -drc_report_iter_step 1 -verbose 1
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "antenna violations on the routed wires: $antennas"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $out/eco.odb

# timing on the new extracted parasitics, after the database is written
set_thread_count $::env(THREADS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/after.spef
read_spef -corner slow $out/after.spef
read_spef -corner fast $out/after.spef
set_case_analysis 0 [get_ports {scan_en scan_mode}]
timing_summary $out/timing.rpt
tee -file $out/timing.rpt -append -quiet {report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 -group_path_count 5}
tee -file $out/timing.rpt -append -quiet {report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 -group_path_count 5}
