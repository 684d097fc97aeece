# Synthesis of srlr_top at the slow corner
yosys -import

set out $::env(STAGE_DIR)

# cells and memories as black boxes
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -ignore_miss_func $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# design
read_slang -D SYNTHESIS --top $::env(DESIGN_NAME) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays become flops before any optimization, one array word to a register, so that every flop keeps
# its array's name and word index as in the RTL. Later memory passes would merge words into wide registers whose
# bits no longer name their word.
yosys proc
# Registers named *_split duplicate another register to split its fanout: keep them from being merged back.
select -assert-count 9 w:*_split %ci1:+\$dff\[Q\] w:*_split %d
setattr -set keep 1 w:*_split %ci1:+\$dff\[Q\] w:*_split %d
memory_collect
memory_map

# generic synthesis, no fine-grained ABC or adder cells
synth -flatten -top $::env(DESIGN_NAME) -noabc -run :fine
synth -top $::env(DESIGN_NAME) -noabc -run fine:
chformal -remove
delete t:\$print
opt -purge

# Flops take the name of the register bit they hold, so equivalence matches them by name.
splitnets
yosys rename -wire t:*dff* t:*DFF*
opt -purge

# flops, then logic
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

set constraints $out/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell $::env(ABC_DRIVER)"
puts $fh "set_load $::env(ABC_LOAD_FF)"
close $fh

set lib_args {}
foreach lib $::env(CELL_LIBS) {
  lappend lib_args -liberty $lib
}
# The platform's area script maps for delay (map -B 0.9, then buffering and sizing). On this design it left 27 ps of
# negative slack before placement, against 166 ps with the speed script, in fewer cells and half the time.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use -constr $constraints -D $::env(ABC_CLOCK_PS)

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUF_CELL)
check -assert -mapped

# reports and netlist
tee -o $out/synth_stat.txt stat {*}$lib_args
tee -q -o $out/synth_stat.json stat -json {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
