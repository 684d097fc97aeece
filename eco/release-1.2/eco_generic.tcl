# The release's synthesis up to its generic gates, which the functional ECO compares register by register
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

write_verilog -noattr -noexpr $out/generic.v
