# Floorplan: L-shaped outline, rows and tracks
source $::env(FLOW_DIR)/load.tcl
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is the one fixed at RTL freeze (flow/config.mk). Its height must be a multiple of four rows (1.08 um), so
# that the notch edge at H/2 lies on a row boundary, and its width a multiple of two sites (0.108 um), so that W/2
# lies on a site boundary. The L is the bounding box less its northeast quarter, so its area is 3/4 of W x H.
set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
foreach {size step name} [list $height 1.08 height $width 0.108 width] {
  set steps [expr {$size / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "outline $name $size um is not a multiple of $step um"
  }
}
set l_area [expr {0.75 * $width * $height}]

set fh [open $::env(STAGE_DIR)/outline.txt w]
puts $fh [format "cell_area_um2 %.1f" $cell_area]
puts $fh [format "macro_area_um2 %.1f" $macro_area]
puts $fh [format "start_utilization %.2f" $::env(CORE_UTIL)]
puts $fh [format "width_um %.3f" $width]
puts $fh [format "height_um %.3f" $height]
puts $fh [format "l_area_um2 %.1f" $l_area]
puts $fh [format "utilization_synth %.4f" [expr {($cell_area + $macro_area) / $l_area}]]
close $fh
puts "Outline: [format %.3f $width] x [format %.3f $height] um, L area [format %.1f $l_area] um2, [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]% at synthesis"

# die and rows over the bounding box, the notch is cut out afterwards
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ties
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $::env(TIELO_CELL) 0]/[lindex $::env(TIELO_CELL) 1]]
repair_tie_fanout -separation 0 [get_lib_pins */[lindex $::env(TIEHI_CELL) 0]/[lindex $::env(TIEHI_CELL) 1]]

write_db $::env(STAGE_DIR)/floorplan_init.odb
