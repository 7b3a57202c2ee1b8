# =============================================================================
# iecc_layout.toml: layout, macros, structure and crossings of both grades
# =============================================================================

# A stage's database, or a saved copy of a run, can stand in while working:
# -D stage=cts, or -D stage=snapshot -D synth=snapshot, or -D flow=build/trial
[vars]
flow  = "build/iecc"
stage = "final"
synth = "synth"

[files]
synth = "$flow/$synth/iecc_synth.v"
def   = "$flow/$stage/iecc.def"
gds   = "$flow/$stage/iecc.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["us_req_cmd[26]", "us_req_cmd[27]", "us_req_cmd[28]", "us_req_cmd[29]", "us_req_cmd[30]", "us_req_cmd[31]",
          "us_req_cmd[41]", "us_req_cmd[42]", "us_req_cmd[43]", "us_req_cmd[44]", "us_req_cmd[45]", "us_req_cmd[46]",
          "us_req_cmd[47]", "us_req_cmd[48]", "us_req_cmd[49]", "us_req_cmd[50]", "us_req_cmd[51]", "us_req_cmd[52]",
          "us_req_cmd[53]", "us_req_cmd[54]", "us_req_cmd[55]", "us_req_cmd[56]", "us_req_cmd[57]", "us_req_cmd[58]",
          "us_req_cmd[59]", "us_req_cmd[60]", "us_req_cmd[61]", "us_req_cmd[62]", "us_req_cmd[63]"]
reason = "reserved command bits, ignored as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is read"

[[allow]]
what   = "unread_input"
names  = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
          "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
          "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register is wider than 16 writable bits"

[[allow]]
what   = "constant_output"
names  = ["hrdata[29]", "hrdata[30]"]
reason = "no register holds bits 29 and 30, which read as 0"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["fc_req", "fc_lo"]
reason = "rate-change handshake from the controller, asynchronous by the interface specification"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "rst_n enters the ck_lo and ctl_clk reset synchronizers only"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_ctrl.en_hi_q", "u_clk_ctrl.en_lo_q", "u_clk_ctrl.sel_q", "u_clk_ctrl.u_fc_req_sync_ctl.sync_q",
          "u_clk_ctrl.u_rst_sync_ctl.chain_q[2]", "u_regs.ack_c_q", "u_regs.request_h_q"]
reason = "mux enables and select, port-block acknowledge, ctl_clk reset status and the register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.command_q", "u_regs.snapshot_q"]
reason = "the command word loads only after the ctl_clk side has seen the request fall, or in its reset, and the status word is captured before the acknowledge rises and held until the request falls. Each is taken after its synchronizer"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/lef/iecc.lef"
built     = "$flow/views/iecc.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built     = "$flow/views/lib/*.lib"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built     = "$flow/views/sdc/*.sdc"
