# Gate netlists of the hard macro, plain and with supplies
set_thread_count $::env(THREADS)
read_db $::env(FINAL_DB)

# Taps, fillers and decaps have supply pins only, so they stay out of the plain netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set supply_only 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set supply_only 0 }
    }
    if {$supply_only} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_OUTPUT)
write_verilog -include_pwr_gnd $::env(VIEWS_POWER_OUTPUT)
