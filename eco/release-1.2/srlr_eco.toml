# Release 1.2: the functional ECO on release 1.1's layout. Same limits as release 1.1; the RTL and bench are the
# patched copy that flow/eco_source.sh writes, and the layout is release 1.1's final database with the patch.
include = "signoff/srlr.limits.toml"
name = "srlr_eco"
design = "build/srlr_eco/source/design.json"
# 155,000 cells: every tool gets four times its usual time
patience = 4

[files]
synth = "build/srlr_eco/synth/synth.v"
odb = "build/srlr_eco/final/final.odb"
gds = "build/srlr_eco/final/final.gds"

[frozen]
start = "build/srlr/final/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The patch removes ten gates that fed only the old next-state inputs of claim_waiting, cfg_ack and lrp_ready
# (flow/eco_patch.py, build/srlr_eco/patch/patch.json), and adds one register, stream_fault, as a scan flip-flop on
# the clock net of its nearest neighbour on clk; nothing else of the start's placement or clock tree changes.
except = ["_278381_", "_278383_", "_278765_", "_278767_", "_283730_", "_283731_", "_285493_", "_285494_", "_285495_",
  "_285663_", "u_cfg_cdc.stream_fault$_SDFFE_PN0P_"]
reason = "the ECO of release 1.2 removes the ten gates of the old claim, acknowledge and port-ready cones and adds the register stream_fault (eco/01-commit-hold.patch); fill is taken out under the patch and placed again by the final stage"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/srlr_eco/source/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/srlr_eco/source/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/srlr_eco/source/tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the register file serves single word transfers with no wait states, so burst and protection are ignored and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register field lies above bit 14"

[[allow]]
what = "unread_input"
names = ["lrp_data[42]", "lrp_data[43]", "lrp_data[44]", "lrp_data[45]", "lrp_data[46]", "lrp_data[47]", "lrp_data[56]", "lrp_data[57]"]
reason = "bits 47:42 and 57:56 are zero in both the slice header and the unit word, and the block does not check them"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the test mode pin is kept for the SoC's test controller, and no logic needs it because every reset is synchronous and no clock is muxed"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register file has zero wait states and always answers OKAY"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "only the block ID 0x534C5231 reads above bit 15, and these of its bits are zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_req", "u_cfg_cdc.status_ack"]
reason = "level request of the configuration and level acknowledge of the status word, each into a two-flop srlr_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_ack", "u_cfg_cdc.status_req"]
reason = "level acknowledge of the configuration and level request of the status word, each into a two-flop srlr_sync on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.shadow"]
reason = "the shadow set is held from the request's rise to the acknowledge's fall, and the core copies it into its taken set only while the synchronised request is high and not yet acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_word"]
reason = "the status word is held from the request's rise to the acknowledge's fall, and the register file captures it only in the first cycle that it sees the synchronised request"

# The patch's size, from the plan of the fix: seven registers change and one is added (stream_fault), and their
# cones as synthesis maps them took 70 new cells, 10 removed and 148 touched nets when the patch ran on release
# 1.1's placed database; the bounds leave room for the repair rounds after routing.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 400
