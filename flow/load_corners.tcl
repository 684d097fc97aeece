# Session set-up for the stages after placement: the slow and the fast corner
set_thread_count $::env(THREADS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast

# The memory models have one view, which stands for both corners under the SDC's 10% memory derate.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

read_db $::env(INPUT_DB)

# wire parasitics for estimates, clock wires on M5
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(PLACE_DONT_USE)

# constraints with every warning fatal, so that a name that matches nothing stops the stage
proc read_mode {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
  if {[llength $warnings]} {
    puts [join $warnings \n]
    error "$sdc: [llength $warnings] warning(s) while reading the constraints"
  }
}
