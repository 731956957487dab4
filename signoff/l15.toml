# ============================================================================
# l15.toml
# Sign-off configuration of the top level
# ============================================================================

include = ["signoff/l15.limits.toml", "signoff/l15.bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/l15/1_synth.v"
def   = "build/l15/6_final.def"
gds   = "build/l15/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l15.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/l15.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The test pins carry no data in functional mode, so the clk chains and the
# scan and test enables get a tenth of the period outside the block.

[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.09]
output_ns = [0.0, 0.09]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# ----------------------------------------------------------------------------
# Memories and the hardened bank
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macro/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/macro/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["model/macro/fakeram7_64x28.sv"]

[[macro]]
name = "l15_bank"
lef  = "build/l15_bank/views/l15_bank.lef"
gds  = "build/l15_bank/6_final.gds"
lib  = { slow = "build/l15_bank/views/l15_bank_slow.lib", fast = "build/l15_bank/views/l15_bank_fast.lib", typical = "build/l15_bank/views/l15_bank_typical.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after a first placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_araddr[4]", "axi_araddr[5]", "axi_arlen", "axi_arsize",
          "axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every read is one aligned 64-byte line in two 256-bit incrementing beats, normal non-cacheable non-bufferable, unprivileged secure data (Interface, AXI read address channel)"

[[allow]]
what   = "unread_input"
names  = ["pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]",
          "pwdata[7]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]",
          "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
          "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]",
          "pwdata[30]", "pwdata[31]"]
reason = "reserved bits of the writable registers, ignored on write and read as 0 (Interface, Registers)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Functional mode only: test_mode bypasses the reset synchronizers, and in
# shift mode scan_en holds every register's data path.

# In shift test_mode takes both resets around their synchronizers, and the
# scan enable opens the functional paths, so the resets are entries of their
# own there.

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in shift test_mode passes both resets around their synchronizers; the tester holds them steady through every shift and capture cycle (Specification, Scan and clock gating)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop synchronizer u_reset.u_core_sync and the equal-depth distribution behind it (Specification, Resets)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through u_reset.u_apb_sync in pclk and u_reset.u_apb_core_sync in clk for the core side of the handshake (Specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request", "u_regs.acknowledge"]
modes  = ["func", "shift"]
reason = "levels of the four-phase register handshake, each through a two-flop synchronizer (u_regs.u_request_sync, u_apb_slave.u_acknowledge_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.address", "u_apb_slave.write", "u_apb_slave.write_data"]
modes  = ["func", "shift"]
reason = "the transfer's fields are held from the rise of the request until the acknowledge has fallen, and the core side uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data", "u_regs.error"]
modes  = ["func", "shift"]
reason = "read data and error are held from the rise of the acknowledge until the next request, and the pclk side loads them until the synchronized acknowledge rises"
