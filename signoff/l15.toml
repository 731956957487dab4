# ============================================================================
# l15.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/l15.limits.toml"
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
