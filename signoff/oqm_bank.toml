# =============================================================================
# oqm_bank.toml  sign-off configuration of the bank partition
# =============================================================================

include = "signoff/oqm_bank.limits.toml"
design  = "designs/oqm_bank.json"

# The gate-level sweep run (about 330,000 cycles at each of four starts) gave
# no verdict within the default 20 minutes on the routed netlist
patience = 3

[files]
synth = "build/oqm_bank/synth.v"
def   = "build/oqm_bank/final.def"
gds   = "build/oqm_bank/final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The top's SRAMs, which the bench of the whole block instantiates
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oqm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oqm_bank.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Of each period, 60% lies outside the bank and 40% inside.

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches six chains after global placement"

# The bank has one clock, and rst_n arrives already synchronized from the top
# with an input delay, so no [[crossing]] is expected.
