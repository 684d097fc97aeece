# Session set-up shared by the OpenROAD stages
set_thread_count $::env(THREADS)

# Liberty, cells before memories so that the session works in ps and fF
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(INPUT_NETLIST)
  link_design $::env(DESIGN_NAME)
}

# wire parasitics for estimates
# The platform's clock wire (51 ohm/um) is far from the M5 that the tree uses (19 ohm/um).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Read a mode's constraints and stop on any warning, so that a name that matches nothing fails the stage.
proc read_constraints {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
  if {[llength $warnings]} {
    puts [join $warnings \n]
    error "$sdc: [llength $warnings] warning(s) while reading the constraints"
  }
}

set_dont_use $::env(PLACE_DONT_USE)
