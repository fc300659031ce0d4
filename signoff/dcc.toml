include = ["signoff/dcc.limits.toml", "signoff/dcc_power.toml"]
design = "design.json"
# the flat block of about 76,000 cells takes several times the default tool time-outs
patience = 4

[files]
synth = "build/dcc/synth.v"
odb = "build/dcc/final.odb"
gds = "build/dcc/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement; scan_en is low in functional mode"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset input, asserted at once and released through its own two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset input, asserted at once and released through its own two-flop synchronizer on fab_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core domain's reset state, synchronized into fab_clk so that AHB answers ERROR while the core domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["reg_request", "reg_acknowledge", "irq_status"]
reason = "four-phase request and acknowledge of the register crossing, and the level interrupt, each through a dcc_sync pair"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_address", "reg_write_data"]
reason = "held stable by the AHB side from before reg_request rises until reg_acknowledge is seen; captured only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["reg_read_data"]
reason = "held stable by the register side from before reg_acknowledge rises until reg_request falls; captured only on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "AHB-Lite HTRANS[0] tells SEQ from NONSEQ; the slave treats both alike and only HTRANS[1] selects a transfer"
