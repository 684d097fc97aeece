# Parasitics of the routed database
set_thread_count $::env(THREADS)
read_db $::env(FINAL_DB)

# routing present on every signal net
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} {
  error "$unrouted signal nets of $::env(FINAL_DB) have no routing, so no SPEF can be extracted"
}

# extraction with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_OUTPUT)
if {![file exists $::env(VIEWS_OUTPUT)]} {
  error "extraction gave no SPEF"
}
