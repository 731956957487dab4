# ============================================================================
# l15_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/l15_bank.limits.toml"
design  = "designs/l15_bank.json"
patience = 3

[files]
synth = "build/l15_bank/1_synth.v"
def   = "build/l15_bank/6_final.def"
gds   = "build/l15_bank/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l15_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/l15_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The hit path crosses up to 480 um of spine, so req and rsp leave half the
# period to the top; every other pin is registered on both sides and gets 30%.

[[timing.port]]
name      = ["req_valid", "req_line*", "req_chunk*", "req_core*", "req_tag*", "req_slot*", "rsp_valid", "rsp_core*", "rsp_tag*", "rsp_data*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.273]
output_ns = [0.0, 0.273]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 3.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["model/macro/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["model/macro/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after a first placement"
