# =============================================================================
# vireo_oqm.toml  sign-off configuration of the top level
# =============================================================================

include = "signoff/vireo_oqm.limits.toml"
design  = "design.json"

# The flat timing audit of the top (clocks, sdc, constrained, exceptions)
# had not ended within three times the default time-outs
patience = 8

# The bank's views, written by its own flow one corner at a session
[vars]
bank_views = "build/oqm_bank/views"

[files]
synth = "build/vireo_oqm/synth.v"
def   = "build/vireo_oqm/final.def"
gds   = "build/vireo_oqm/final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The banks' own SRAMs are listed too, since the bank's RTL is simulated here.

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "oqm_bank"
lef  = "$bank_views/oqm_bank.lef"
gds  = "$bank_views/oqm_bank.gds"
lib  = { slow = "$bank_views/oqm_bank.lib", typical = "$bank_views/oqm_bank_typical.lib", fast = "$bank_views/oqm_bank_fast.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vireo_oqm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vireo_oqm.shift.sdc"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# The control port hands one access at a time between ctl_clk and clk with a
# four-phase request and acknowledge.

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctl.request_out*"]
reason = "control request, ctl_clk to clk, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctl.ack_clk*"]
reason = "control acknowledge, clk to ctl_clk, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ctl.hold_we*", "u_ctl.hold_word*", "u_ctl.hold_wdata*"]
reason = "address, write data and direction, held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_ctl.rdata_hold*"]
reason = "read data, held from before the acknowledge rises until the request falls"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own domain's reset synchronizer"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "wa_data[117]", "wa_data[118]", "wa_data[119]", "wa_data[120]", "wa_data[121]", "wa_data[122]",
    "wa_data[123]", "wa_data[124]", "wa_data[125]", "wa_data[126]", "wa_data[127]", "cc0_data[38]",
    "cc0_data[39]", "cc0_data[40]", "cc0_data[41]", "cc0_data[42]", "cc0_data[43]", "cc0_data[44]",
    "cc0_data[45]", "cc0_data[46]", "cc0_data[47]", "cc1_data[38]", "cc1_data[39]", "cc1_data[40]",
    "cc1_data[41]", "cc1_data[42]", "cc1_data[43]", "cc1_data[44]", "cc1_data[45]", "cc1_data[46]",
    "cc1_data[47]", "cc2_data[38]", "cc2_data[39]", "cc2_data[40]", "cc2_data[41]", "cc2_data[42]",
    "cc2_data[43]", "cc2_data[44]", "cc2_data[45]", "cc2_data[46]", "cc2_data[47]", "cc3_data[38]",
    "cc3_data[39]", "cc3_data[40]", "cc3_data[41]", "cc3_data[42]", "cc3_data[43]", "cc3_data[44]",
    "cc3_data[45]", "cc3_data[46]", "cc3_data[47]", "cc4_data[38]", "cc4_data[39]", "cc4_data[40]",
    "cc4_data[41]", "cc4_data[42]", "cc4_data[43]", "cc4_data[44]", "cc4_data[45]", "cc4_data[46]",
    "cc4_data[47]", "cc5_data[38]", "cc5_data[39]", "cc5_data[40]", "cc5_data[41]", "cc5_data[42]",
    "cc5_data[43]", "cc5_data[44]", "cc5_data[45]", "cc5_data[46]", "cc5_data[47]", "cc6_data[38]",
    "cc6_data[39]", "cc6_data[40]", "cc6_data[41]", "cc6_data[42]", "cc6_data[43]", "cc6_data[44]",
    "cc6_data[45]", "cc6_data[46]", "cc6_data[47]", "cc7_data[38]", "cc7_data[39]", "cc7_data[40]",
    "cc7_data[41]", "cc7_data[42]", "cc7_data[43]", "cc7_data[44]", "cc7_data[45]", "cc7_data[46]",
    "cc7_data[47]", "ctl_addr[0]", "ctl_addr[1]"
]
reason = "reserved bits of the work-add and core request words, and the byte offset of the control address"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the top's eight chains after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Each supply bump feeds every M9 strap of its net under its 16 um square, at
# five points 4 um apart, those over the block alone. VDD bumps lie at
# (30 + 60i, 30 + 60j) and VSS bumps at (60 + 60i, 60 + 60j), those whose
# centre lies on the outline: 45 and 42 of them. The source lists are
# generated by 'python3 scripts/bump_sources.py --toml'. Each bank draws the
# power of its own whole sign-off run through the top's grid.

[power]
macro_mw.oqm_bank = 49.6
sources.VDD = [
    ["M9", 24.0, 22.0], ["M9", 24.0, 26.0], ["M9", 24.0, 30.0], ["M9", 24.0, 34.0], ["M9", 24.0, 38.0],
    ["M9", 30.0, 22.0], ["M9", 30.0, 26.0], ["M9", 30.0, 30.0], ["M9", 30.0, 34.0], ["M9", 30.0, 38.0],
    ["M9", 36.0, 22.0], ["M9", 36.0, 26.0], ["M9", 36.0, 30.0], ["M9", 36.0, 34.0], ["M9", 36.0, 38.0],
    ["M9", 24.0, 82.0], ["M9", 24.0, 86.0], ["M9", 24.0, 90.0], ["M9", 24.0, 94.0], ["M9", 24.0, 98.0],
    ["M9", 30.0, 82.0], ["M9", 30.0, 86.0], ["M9", 30.0, 90.0], ["M9", 30.0, 94.0], ["M9", 30.0, 98.0],
    ["M9", 36.0, 82.0], ["M9", 36.0, 86.0], ["M9", 36.0, 90.0], ["M9", 36.0, 94.0], ["M9", 36.0, 98.0],
    ["M9", 24.0, 142.0], ["M9", 24.0, 146.0], ["M9", 24.0, 150.0], ["M9", 24.0, 154.0], ["M9", 24.0, 158.0],
    ["M9", 30.0, 142.0], ["M9", 30.0, 146.0], ["M9", 30.0, 150.0], ["M9", 30.0, 154.0], ["M9", 30.0, 158.0],
    ["M9", 36.0, 142.0], ["M9", 36.0, 146.0], ["M9", 36.0, 150.0], ["M9", 36.0, 154.0], ["M9", 36.0, 158.0],
    ["M9", 24.0, 202.0], ["M9", 24.0, 206.0], ["M9", 24.0, 210.0], ["M9", 24.0, 214.0], ["M9", 24.0, 218.0],
    ["M9", 30.0, 202.0], ["M9", 30.0, 206.0], ["M9", 30.0, 210.0], ["M9", 30.0, 214.0], ["M9", 30.0, 218.0],
    ["M9", 36.0, 202.0], ["M9", 36.0, 206.0], ["M9", 36.0, 210.0], ["M9", 36.0, 214.0], ["M9", 36.0, 218.0],
    ["M9", 24.0, 262.0], ["M9", 24.0, 266.0], ["M9", 24.0, 270.0], ["M9", 24.0, 274.0], ["M9", 24.0, 278.0],
    ["M9", 30.0, 262.0], ["M9", 30.0, 266.0], ["M9", 30.0, 270.0], ["M9", 30.0, 274.0], ["M9", 30.0, 278.0],
    ["M9", 36.0, 262.0], ["M9", 36.0, 266.0], ["M9", 36.0, 270.0], ["M9", 36.0, 274.0], ["M9", 36.0, 278.0],
    ["M9", 24.0, 322.0], ["M9", 24.0, 326.0], ["M9", 24.0, 330.0], ["M9", 24.0, 334.0], ["M9", 24.0, 338.0],
    ["M9", 30.0, 322.0], ["M9", 30.0, 326.0], ["M9", 30.0, 330.0], ["M9", 30.0, 334.0], ["M9", 30.0, 338.0],
    ["M9", 36.0, 322.0], ["M9", 36.0, 326.0], ["M9", 36.0, 330.0], ["M9", 36.0, 334.0], ["M9", 36.0, 338.0],
    ["M9", 84.0, 22.0], ["M9", 84.0, 26.0], ["M9", 84.0, 30.0], ["M9", 84.0, 34.0], ["M9", 84.0, 38.0],
    ["M9", 90.0, 22.0], ["M9", 90.0, 26.0], ["M9", 90.0, 30.0], ["M9", 90.0, 34.0], ["M9", 90.0, 38.0],
    ["M9", 96.0, 22.0], ["M9", 96.0, 26.0], ["M9", 96.0, 30.0], ["M9", 96.0, 34.0], ["M9", 96.0, 38.0],
    ["M9", 84.0, 82.0], ["M9", 84.0, 86.0], ["M9", 84.0, 90.0], ["M9", 84.0, 94.0], ["M9", 84.0, 98.0],
    ["M9", 90.0, 82.0], ["M9", 90.0, 86.0], ["M9", 90.0, 90.0], ["M9", 90.0, 94.0], ["M9", 90.0, 98.0],
    ["M9", 96.0, 82.0], ["M9", 96.0, 86.0], ["M9", 96.0, 90.0], ["M9", 96.0, 94.0], ["M9", 96.0, 98.0],
    ["M9", 84.0, 142.0], ["M9", 84.0, 146.0], ["M9", 84.0, 150.0], ["M9", 84.0, 154.0], ["M9", 84.0, 158.0],
    ["M9", 90.0, 142.0], ["M9", 90.0, 146.0], ["M9", 90.0, 150.0], ["M9", 90.0, 154.0], ["M9", 90.0, 158.0],
    ["M9", 96.0, 142.0], ["M9", 96.0, 146.0], ["M9", 96.0, 150.0], ["M9", 96.0, 154.0], ["M9", 96.0, 158.0],
    ["M9", 84.0, 202.0], ["M9", 84.0, 206.0], ["M9", 84.0, 210.0], ["M9", 84.0, 214.0], ["M9", 84.0, 218.0],
    ["M9", 90.0, 202.0], ["M9", 90.0, 206.0], ["M9", 90.0, 210.0], ["M9", 90.0, 214.0], ["M9", 90.0, 218.0],
    ["M9", 96.0, 202.0], ["M9", 96.0, 206.0], ["M9", 96.0, 210.0], ["M9", 96.0, 214.0], ["M9", 96.0, 218.0],
    ["M9", 84.0, 262.0], ["M9", 84.0, 266.0], ["M9", 84.0, 270.0], ["M9", 84.0, 274.0], ["M9", 84.0, 278.0],
    ["M9", 90.0, 262.0], ["M9", 90.0, 266.0], ["M9", 90.0, 270.0], ["M9", 90.0, 274.0], ["M9", 90.0, 278.0],
    ["M9", 96.0, 262.0], ["M9", 96.0, 266.0], ["M9", 96.0, 270.0], ["M9", 96.0, 274.0], ["M9", 96.0, 278.0],
    ["M9", 84.0, 322.0], ["M9", 84.0, 326.0], ["M9", 84.0, 330.0], ["M9", 84.0, 334.0], ["M9", 84.0, 338.0],
    ["M9", 90.0, 322.0], ["M9", 90.0, 326.0], ["M9", 90.0, 330.0], ["M9", 90.0, 334.0], ["M9", 90.0, 338.0],
    ["M9", 96.0, 322.0], ["M9", 96.0, 326.0], ["M9", 96.0, 330.0], ["M9", 96.0, 334.0], ["M9", 96.0, 338.0],
    ["M9", 144.0, 22.0], ["M9", 144.0, 26.0], ["M9", 144.0, 30.0], ["M9", 144.0, 34.0], ["M9", 144.0, 38.0],
    ["M9", 150.0, 22.0], ["M9", 150.0, 26.0], ["M9", 150.0, 30.0], ["M9", 150.0, 34.0], ["M9", 150.0, 38.0],
    ["M9", 156.0, 22.0], ["M9", 156.0, 26.0], ["M9", 156.0, 30.0], ["M9", 156.0, 34.0], ["M9", 156.0, 38.0],
    ["M9", 144.0, 82.0], ["M9", 144.0, 86.0], ["M9", 144.0, 90.0], ["M9", 144.0, 94.0], ["M9", 144.0, 98.0],
    ["M9", 150.0, 82.0], ["M9", 150.0, 86.0], ["M9", 150.0, 90.0], ["M9", 150.0, 94.0], ["M9", 150.0, 98.0],
    ["M9", 156.0, 82.0], ["M9", 156.0, 86.0], ["M9", 156.0, 90.0], ["M9", 156.0, 94.0], ["M9", 156.0, 98.0],
    ["M9", 144.0, 142.0], ["M9", 144.0, 146.0], ["M9", 144.0, 150.0], ["M9", 144.0, 154.0], ["M9", 144.0, 158.0],
    ["M9", 150.0, 142.0], ["M9", 150.0, 146.0], ["M9", 150.0, 150.0], ["M9", 150.0, 154.0], ["M9", 150.0, 158.0],
    ["M9", 156.0, 142.0], ["M9", 156.0, 146.0], ["M9", 156.0, 150.0], ["M9", 156.0, 154.0], ["M9", 156.0, 158.0],
    ["M9", 144.0, 202.0], ["M9", 144.0, 206.0], ["M9", 144.0, 210.0], ["M9", 144.0, 214.0], ["M9", 144.0, 218.0],
    ["M9", 150.0, 202.0], ["M9", 150.0, 206.0], ["M9", 150.0, 210.0], ["M9", 150.0, 214.0], ["M9", 150.0, 218.0],
    ["M9", 156.0, 202.0], ["M9", 156.0, 206.0], ["M9", 156.0, 210.0], ["M9", 156.0, 214.0], ["M9", 156.0, 218.0],
    ["M9", 144.0, 262.0], ["M9", 144.0, 266.0], ["M9", 144.0, 270.0], ["M9", 144.0, 274.0], ["M9", 144.0, 278.0],
    ["M9", 150.0, 262.0], ["M9", 150.0, 266.0], ["M9", 150.0, 270.0], ["M9", 150.0, 274.0], ["M9", 150.0, 278.0],
    ["M9", 156.0, 262.0], ["M9", 156.0, 266.0], ["M9", 156.0, 270.0], ["M9", 156.0, 274.0], ["M9", 156.0, 278.0],
    ["M9", 144.0, 322.0], ["M9", 144.0, 326.0], ["M9", 144.0, 330.0], ["M9", 144.0, 334.0], ["M9", 144.0, 338.0],
    ["M9", 150.0, 322.0], ["M9", 150.0, 326.0], ["M9", 150.0, 330.0], ["M9", 150.0, 334.0], ["M9", 150.0, 338.0],
    ["M9", 156.0, 322.0], ["M9", 156.0, 326.0], ["M9", 156.0, 330.0], ["M9", 156.0, 334.0], ["M9", 156.0, 338.0],
    ["M9", 204.0, 22.0], ["M9", 204.0, 26.0], ["M9", 204.0, 30.0], ["M9", 204.0, 34.0], ["M9", 204.0, 38.0],
    ["M9", 210.0, 22.0], ["M9", 210.0, 26.0], ["M9", 210.0, 30.0], ["M9", 210.0, 34.0], ["M9", 210.0, 38.0],
    ["M9", 216.0, 22.0], ["M9", 216.0, 26.0], ["M9", 216.0, 30.0], ["M9", 216.0, 34.0], ["M9", 216.0, 38.0],
    ["M9", 204.0, 82.0], ["M9", 204.0, 86.0], ["M9", 204.0, 90.0], ["M9", 204.0, 94.0], ["M9", 204.0, 98.0],
    ["M9", 210.0, 82.0], ["M9", 210.0, 86.0], ["M9", 210.0, 90.0], ["M9", 210.0, 94.0], ["M9", 210.0, 98.0],
    ["M9", 216.0, 82.0], ["M9", 216.0, 86.0], ["M9", 216.0, 90.0], ["M9", 216.0, 94.0], ["M9", 216.0, 98.0],
    ["M9", 204.0, 142.0], ["M9", 204.0, 146.0], ["M9", 204.0, 150.0], ["M9", 204.0, 154.0], ["M9", 204.0, 158.0],
    ["M9", 210.0, 142.0], ["M9", 210.0, 146.0], ["M9", 210.0, 150.0], ["M9", 210.0, 154.0], ["M9", 210.0, 158.0],
    ["M9", 216.0, 142.0], ["M9", 216.0, 146.0], ["M9", 216.0, 150.0], ["M9", 216.0, 154.0], ["M9", 216.0, 158.0],
    ["M9", 204.0, 202.0], ["M9", 204.0, 206.0], ["M9", 204.0, 210.0], ["M9", 204.0, 214.0], ["M9", 204.0, 218.0],
    ["M9", 210.0, 202.0], ["M9", 210.0, 206.0], ["M9", 210.0, 210.0], ["M9", 210.0, 214.0], ["M9", 210.0, 218.0],
    ["M9", 216.0, 202.0], ["M9", 216.0, 206.0], ["M9", 216.0, 210.0], ["M9", 216.0, 214.0], ["M9", 216.0, 218.0],
    ["M9", 204.0, 262.0], ["M9", 204.0, 266.0], ["M9", 204.0, 270.0], ["M9", 204.0, 274.0], ["M9", 204.0, 278.0],
    ["M9", 210.0, 262.0], ["M9", 210.0, 266.0], ["M9", 210.0, 270.0], ["M9", 210.0, 274.0], ["M9", 210.0, 278.0],
    ["M9", 216.0, 262.0], ["M9", 216.0, 266.0], ["M9", 216.0, 270.0], ["M9", 216.0, 274.0], ["M9", 216.0, 278.0],
    ["M9", 204.0, 322.0], ["M9", 204.0, 326.0], ["M9", 204.0, 330.0], ["M9", 204.0, 334.0], ["M9", 204.0, 338.0],
    ["M9", 210.0, 322.0], ["M9", 210.0, 326.0], ["M9", 210.0, 330.0], ["M9", 210.0, 334.0], ["M9", 210.0, 338.0],
    ["M9", 216.0, 322.0], ["M9", 216.0, 326.0], ["M9", 216.0, 330.0], ["M9", 216.0, 334.0], ["M9", 216.0, 338.0],
    ["M9", 264.0, 22.0], ["M9", 264.0, 26.0], ["M9", 264.0, 30.0], ["M9", 264.0, 34.0], ["M9", 264.0, 38.0],
    ["M9", 270.0, 22.0], ["M9", 270.0, 26.0], ["M9", 270.0, 30.0], ["M9", 270.0, 34.0], ["M9", 270.0, 38.0],
    ["M9", 276.0, 22.0], ["M9", 276.0, 26.0], ["M9", 276.0, 30.0], ["M9", 276.0, 34.0], ["M9", 276.0, 38.0],
    ["M9", 264.0, 82.0], ["M9", 264.0, 86.0], ["M9", 264.0, 90.0], ["M9", 264.0, 94.0], ["M9", 264.0, 98.0],
    ["M9", 270.0, 82.0], ["M9", 270.0, 86.0], ["M9", 270.0, 90.0], ["M9", 270.0, 94.0], ["M9", 270.0, 98.0],
    ["M9", 276.0, 82.0], ["M9", 276.0, 86.0], ["M9", 276.0, 90.0], ["M9", 276.0, 94.0], ["M9", 276.0, 98.0],
    ["M9", 264.0, 142.0], ["M9", 264.0, 146.0], ["M9", 264.0, 150.0], ["M9", 264.0, 154.0], ["M9", 264.0, 158.0],
    ["M9", 270.0, 142.0], ["M9", 270.0, 146.0], ["M9", 270.0, 150.0], ["M9", 270.0, 154.0], ["M9", 270.0, 158.0],
    ["M9", 276.0, 142.0], ["M9", 276.0, 146.0], ["M9", 276.0, 150.0], ["M9", 276.0, 154.0], ["M9", 276.0, 158.0],
    ["M9", 264.0, 202.0], ["M9", 264.0, 206.0], ["M9", 264.0, 210.0], ["M9", 264.0, 214.0], ["M9", 264.0, 218.0],
    ["M9", 270.0, 202.0], ["M9", 270.0, 206.0], ["M9", 270.0, 210.0], ["M9", 270.0, 214.0], ["M9", 270.0, 218.0],
    ["M9", 276.0, 202.0], ["M9", 276.0, 206.0], ["M9", 276.0, 210.0], ["M9", 276.0, 214.0], ["M9", 276.0, 218.0],
    ["M9", 264.0, 262.0], ["M9", 264.0, 266.0], ["M9", 264.0, 270.0], ["M9", 264.0, 274.0], ["M9", 264.0, 278.0],
    ["M9", 270.0, 262.0], ["M9", 270.0, 266.0], ["M9", 270.0, 270.0], ["M9", 270.0, 274.0], ["M9", 270.0, 278.0],
    ["M9", 276.0, 262.0], ["M9", 276.0, 266.0], ["M9", 276.0, 270.0], ["M9", 276.0, 274.0], ["M9", 276.0, 278.0],
    ["M9", 264.0, 322.0], ["M9", 264.0, 326.0], ["M9", 264.0, 330.0], ["M9", 264.0, 334.0], ["M9", 264.0, 338.0],
    ["M9", 270.0, 322.0], ["M9", 270.0, 326.0], ["M9", 270.0, 330.0], ["M9", 270.0, 334.0], ["M9", 270.0, 338.0],
    ["M9", 276.0, 322.0], ["M9", 276.0, 326.0], ["M9", 276.0, 330.0], ["M9", 276.0, 334.0], ["M9", 276.0, 338.0],
    ["M9", 324.0, 22.0], ["M9", 324.0, 26.0], ["M9", 324.0, 30.0], ["M9", 324.0, 34.0], ["M9", 324.0, 38.0],
    ["M9", 330.0, 22.0], ["M9", 330.0, 26.0], ["M9", 330.0, 30.0], ["M9", 330.0, 34.0], ["M9", 330.0, 38.0],
    ["M9", 336.0, 22.0], ["M9", 336.0, 26.0], ["M9", 336.0, 30.0], ["M9", 336.0, 34.0], ["M9", 336.0, 38.0],
    ["M9", 324.0, 82.0], ["M9", 324.0, 86.0], ["M9", 324.0, 90.0], ["M9", 324.0, 94.0], ["M9", 324.0, 98.0],
    ["M9", 330.0, 82.0], ["M9", 330.0, 86.0], ["M9", 330.0, 90.0], ["M9", 330.0, 94.0], ["M9", 330.0, 98.0],
    ["M9", 336.0, 82.0], ["M9", 336.0, 86.0], ["M9", 336.0, 90.0], ["M9", 336.0, 94.0], ["M9", 336.0, 98.0],
    ["M9", 324.0, 142.0], ["M9", 324.0, 146.0], ["M9", 324.0, 150.0], ["M9", 324.0, 154.0], ["M9", 324.0, 158.0],
    ["M9", 330.0, 142.0], ["M9", 330.0, 146.0], ["M9", 330.0, 150.0], ["M9", 330.0, 154.0], ["M9", 330.0, 158.0],
    ["M9", 336.0, 142.0], ["M9", 336.0, 146.0], ["M9", 336.0, 150.0], ["M9", 336.0, 154.0], ["M9", 336.0, 158.0],
    ["M9", 324.0, 202.0], ["M9", 324.0, 206.0], ["M9", 324.0, 210.0], ["M9", 324.0, 214.0], ["M9", 324.0, 218.0],
    ["M9", 330.0, 202.0], ["M9", 330.0, 206.0], ["M9", 330.0, 210.0], ["M9", 330.0, 214.0], ["M9", 330.0, 218.0],
    ["M9", 336.0, 202.0], ["M9", 336.0, 206.0], ["M9", 336.0, 210.0], ["M9", 336.0, 214.0], ["M9", 336.0, 218.0],
    ["M9", 324.0, 262.0], ["M9", 324.0, 266.0], ["M9", 324.0, 270.0], ["M9", 324.0, 274.0], ["M9", 324.0, 278.0],
    ["M9", 330.0, 262.0], ["M9", 330.0, 266.0], ["M9", 330.0, 270.0], ["M9", 330.0, 274.0], ["M9", 330.0, 278.0],
    ["M9", 336.0, 262.0], ["M9", 336.0, 266.0], ["M9", 336.0, 270.0], ["M9", 336.0, 274.0], ["M9", 336.0, 278.0],
    ["M9", 324.0, 322.0], ["M9", 324.0, 326.0], ["M9", 324.0, 330.0], ["M9", 324.0, 334.0], ["M9", 324.0, 338.0],
    ["M9", 330.0, 322.0], ["M9", 330.0, 326.0], ["M9", 330.0, 330.0], ["M9", 330.0, 334.0], ["M9", 330.0, 338.0],
    ["M9", 336.0, 322.0], ["M9", 336.0, 326.0], ["M9", 336.0, 330.0], ["M9", 336.0, 334.0], ["M9", 336.0, 338.0],
    ["M9", 384.0, 22.0], ["M9", 384.0, 26.0], ["M9", 384.0, 30.0], ["M9", 384.0, 34.0], ["M9", 384.0, 38.0],
    ["M9", 390.0, 22.0], ["M9", 390.0, 26.0], ["M9", 390.0, 30.0], ["M9", 390.0, 34.0], ["M9", 390.0, 38.0],
    ["M9", 396.0, 22.0], ["M9", 396.0, 26.0], ["M9", 396.0, 30.0], ["M9", 396.0, 34.0], ["M9", 396.0, 38.0],
    ["M9", 384.0, 82.0], ["M9", 384.0, 86.0], ["M9", 384.0, 90.0], ["M9", 384.0, 94.0], ["M9", 384.0, 98.0],
    ["M9", 390.0, 82.0], ["M9", 390.0, 86.0], ["M9", 390.0, 90.0], ["M9", 390.0, 94.0], ["M9", 390.0, 98.0],
    ["M9", 396.0, 82.0], ["M9", 396.0, 86.0], ["M9", 396.0, 90.0], ["M9", 396.0, 94.0], ["M9", 396.0, 98.0],
    ["M9", 384.0, 142.0], ["M9", 384.0, 146.0], ["M9", 384.0, 150.0], ["M9", 384.0, 154.0], ["M9", 384.0, 158.0],
    ["M9", 390.0, 142.0], ["M9", 390.0, 146.0], ["M9", 390.0, 150.0], ["M9", 390.0, 154.0], ["M9", 390.0, 158.0],
    ["M9", 396.0, 142.0], ["M9", 396.0, 146.0], ["M9", 396.0, 150.0], ["M9", 396.0, 154.0], ["M9", 396.0, 158.0],
    ["M9", 444.0, 22.0], ["M9", 444.0, 26.0], ["M9", 444.0, 30.0], ["M9", 444.0, 34.0], ["M9", 444.0, 38.0],
    ["M9", 450.0, 22.0], ["M9", 450.0, 26.0], ["M9", 450.0, 30.0], ["M9", 450.0, 34.0], ["M9", 450.0, 38.0],
    ["M9", 456.0, 22.0], ["M9", 456.0, 26.0], ["M9", 456.0, 30.0], ["M9", 456.0, 34.0], ["M9", 456.0, 38.0],
    ["M9", 444.0, 82.0], ["M9", 444.0, 86.0], ["M9", 444.0, 90.0], ["M9", 444.0, 94.0], ["M9", 444.0, 98.0],
    ["M9", 450.0, 82.0], ["M9", 450.0, 86.0], ["M9", 450.0, 90.0], ["M9", 450.0, 94.0], ["M9", 450.0, 98.0],
    ["M9", 456.0, 82.0], ["M9", 456.0, 86.0], ["M9", 456.0, 90.0], ["M9", 456.0, 94.0], ["M9", 456.0, 98.0],
    ["M9", 444.0, 142.0], ["M9", 444.0, 146.0], ["M9", 444.0, 150.0], ["M9", 444.0, 154.0], ["M9", 444.0, 158.0],
    ["M9", 450.0, 142.0], ["M9", 450.0, 146.0], ["M9", 450.0, 150.0], ["M9", 450.0, 154.0], ["M9", 450.0, 158.0],
    ["M9", 456.0, 142.0], ["M9", 456.0, 146.0], ["M9", 456.0, 150.0], ["M9", 456.0, 154.0], ["M9", 456.0, 158.0],
    ["M9", 504.0, 22.0], ["M9", 504.0, 26.0], ["M9", 504.0, 30.0], ["M9", 504.0, 34.0], ["M9", 504.0, 38.0],
    ["M9", 510.0, 22.0], ["M9", 510.0, 26.0], ["M9", 510.0, 30.0], ["M9", 510.0, 34.0], ["M9", 510.0, 38.0],
    ["M9", 516.0, 22.0], ["M9", 516.0, 26.0], ["M9", 516.0, 30.0], ["M9", 516.0, 34.0], ["M9", 516.0, 38.0],
    ["M9", 504.0, 82.0], ["M9", 504.0, 86.0], ["M9", 504.0, 90.0], ["M9", 504.0, 94.0], ["M9", 504.0, 98.0],
    ["M9", 510.0, 82.0], ["M9", 510.0, 86.0], ["M9", 510.0, 90.0], ["M9", 510.0, 94.0], ["M9", 510.0, 98.0],
    ["M9", 516.0, 82.0], ["M9", 516.0, 86.0], ["M9", 516.0, 90.0], ["M9", 516.0, 94.0], ["M9", 516.0, 98.0],
    ["M9", 504.0, 142.0], ["M9", 504.0, 146.0], ["M9", 504.0, 150.0], ["M9", 504.0, 154.0], ["M9", 504.0, 158.0],
    ["M9", 510.0, 142.0], ["M9", 510.0, 146.0], ["M9", 510.0, 150.0], ["M9", 510.0, 154.0], ["M9", 510.0, 158.0],
    ["M9", 516.0, 142.0], ["M9", 516.0, 146.0], ["M9", 516.0, 150.0], ["M9", 516.0, 154.0], ["M9", 516.0, 158.0],
]
sources.VSS = [
    ["M9", 57.0, 52.0], ["M9", 57.0, 56.0], ["M9", 57.0, 60.0], ["M9", 57.0, 64.0], ["M9", 57.0, 68.0],
    ["M9", 63.0, 52.0], ["M9", 63.0, 56.0], ["M9", 63.0, 60.0], ["M9", 63.0, 64.0], ["M9", 63.0, 68.0],
    ["M9", 57.0, 112.0], ["M9", 57.0, 116.0], ["M9", 57.0, 120.0], ["M9", 57.0, 124.0], ["M9", 57.0, 128.0],
    ["M9", 63.0, 112.0], ["M9", 63.0, 116.0], ["M9", 63.0, 120.0], ["M9", 63.0, 124.0], ["M9", 63.0, 128.0],
    ["M9", 57.0, 172.0], ["M9", 57.0, 176.0], ["M9", 57.0, 180.0], ["M9", 57.0, 184.0], ["M9", 57.0, 188.0],
    ["M9", 63.0, 172.0], ["M9", 63.0, 176.0], ["M9", 63.0, 180.0], ["M9", 63.0, 184.0], ["M9", 63.0, 188.0],
    ["M9", 57.0, 232.0], ["M9", 57.0, 236.0], ["M9", 57.0, 240.0], ["M9", 57.0, 244.0], ["M9", 57.0, 248.0],
    ["M9", 63.0, 232.0], ["M9", 63.0, 236.0], ["M9", 63.0, 240.0], ["M9", 63.0, 244.0], ["M9", 63.0, 248.0],
    ["M9", 57.0, 292.0], ["M9", 57.0, 296.0], ["M9", 57.0, 300.0], ["M9", 57.0, 304.0], ["M9", 57.0, 308.0],
    ["M9", 63.0, 292.0], ["M9", 63.0, 296.0], ["M9", 63.0, 300.0], ["M9", 63.0, 304.0], ["M9", 63.0, 308.0],
    ["M9", 57.0, 352.0], ["M9", 57.0, 356.0], ["M9", 57.0, 360.0], ["M9", 57.0, 364.0], ["M9", 57.0, 368.0],
    ["M9", 63.0, 352.0], ["M9", 63.0, 356.0], ["M9", 63.0, 360.0], ["M9", 63.0, 364.0], ["M9", 63.0, 368.0],
    ["M9", 117.0, 52.0], ["M9", 117.0, 56.0], ["M9", 117.0, 60.0], ["M9", 117.0, 64.0], ["M9", 117.0, 68.0],
    ["M9", 123.0, 52.0], ["M9", 123.0, 56.0], ["M9", 123.0, 60.0], ["M9", 123.0, 64.0], ["M9", 123.0, 68.0],
    ["M9", 117.0, 112.0], ["M9", 117.0, 116.0], ["M9", 117.0, 120.0], ["M9", 117.0, 124.0], ["M9", 117.0, 128.0],
    ["M9", 123.0, 112.0], ["M9", 123.0, 116.0], ["M9", 123.0, 120.0], ["M9", 123.0, 124.0], ["M9", 123.0, 128.0],
    ["M9", 117.0, 172.0], ["M9", 117.0, 176.0], ["M9", 117.0, 180.0], ["M9", 117.0, 184.0], ["M9", 117.0, 188.0],
    ["M9", 123.0, 172.0], ["M9", 123.0, 176.0], ["M9", 123.0, 180.0], ["M9", 123.0, 184.0], ["M9", 123.0, 188.0],
    ["M9", 117.0, 232.0], ["M9", 117.0, 236.0], ["M9", 117.0, 240.0], ["M9", 117.0, 244.0], ["M9", 117.0, 248.0],
    ["M9", 123.0, 232.0], ["M9", 123.0, 236.0], ["M9", 123.0, 240.0], ["M9", 123.0, 244.0], ["M9", 123.0, 248.0],
    ["M9", 117.0, 292.0], ["M9", 117.0, 296.0], ["M9", 117.0, 300.0], ["M9", 117.0, 304.0], ["M9", 117.0, 308.0],
    ["M9", 123.0, 292.0], ["M9", 123.0, 296.0], ["M9", 123.0, 300.0], ["M9", 123.0, 304.0], ["M9", 123.0, 308.0],
    ["M9", 117.0, 352.0], ["M9", 117.0, 356.0], ["M9", 117.0, 360.0], ["M9", 117.0, 364.0], ["M9", 117.0, 368.0],
    ["M9", 123.0, 352.0], ["M9", 123.0, 356.0], ["M9", 123.0, 360.0], ["M9", 123.0, 364.0], ["M9", 123.0, 368.0],
    ["M9", 177.0, 52.0], ["M9", 177.0, 56.0], ["M9", 177.0, 60.0], ["M9", 177.0, 64.0], ["M9", 177.0, 68.0],
    ["M9", 183.0, 52.0], ["M9", 183.0, 56.0], ["M9", 183.0, 60.0], ["M9", 183.0, 64.0], ["M9", 183.0, 68.0],
    ["M9", 177.0, 112.0], ["M9", 177.0, 116.0], ["M9", 177.0, 120.0], ["M9", 177.0, 124.0], ["M9", 177.0, 128.0],
    ["M9", 183.0, 112.0], ["M9", 183.0, 116.0], ["M9", 183.0, 120.0], ["M9", 183.0, 124.0], ["M9", 183.0, 128.0],
    ["M9", 177.0, 172.0], ["M9", 177.0, 176.0], ["M9", 177.0, 180.0], ["M9", 177.0, 184.0], ["M9", 177.0, 188.0],
    ["M9", 183.0, 172.0], ["M9", 183.0, 176.0], ["M9", 183.0, 180.0], ["M9", 183.0, 184.0], ["M9", 183.0, 188.0],
    ["M9", 177.0, 232.0], ["M9", 177.0, 236.0], ["M9", 177.0, 240.0], ["M9", 177.0, 244.0], ["M9", 177.0, 248.0],
    ["M9", 183.0, 232.0], ["M9", 183.0, 236.0], ["M9", 183.0, 240.0], ["M9", 183.0, 244.0], ["M9", 183.0, 248.0],
    ["M9", 177.0, 292.0], ["M9", 177.0, 296.0], ["M9", 177.0, 300.0], ["M9", 177.0, 304.0], ["M9", 177.0, 308.0],
    ["M9", 183.0, 292.0], ["M9", 183.0, 296.0], ["M9", 183.0, 300.0], ["M9", 183.0, 304.0], ["M9", 183.0, 308.0],
    ["M9", 177.0, 352.0], ["M9", 177.0, 356.0], ["M9", 177.0, 360.0], ["M9", 177.0, 364.0], ["M9", 177.0, 368.0],
    ["M9", 183.0, 352.0], ["M9", 183.0, 356.0], ["M9", 183.0, 360.0], ["M9", 183.0, 364.0], ["M9", 183.0, 368.0],
    ["M9", 237.0, 52.0], ["M9", 237.0, 56.0], ["M9", 237.0, 60.0], ["M9", 237.0, 64.0], ["M9", 237.0, 68.0],
    ["M9", 243.0, 52.0], ["M9", 243.0, 56.0], ["M9", 243.0, 60.0], ["M9", 243.0, 64.0], ["M9", 243.0, 68.0],
    ["M9", 237.0, 112.0], ["M9", 237.0, 116.0], ["M9", 237.0, 120.0], ["M9", 237.0, 124.0], ["M9", 237.0, 128.0],
    ["M9", 243.0, 112.0], ["M9", 243.0, 116.0], ["M9", 243.0, 120.0], ["M9", 243.0, 124.0], ["M9", 243.0, 128.0],
    ["M9", 237.0, 172.0], ["M9", 237.0, 176.0], ["M9", 237.0, 180.0], ["M9", 237.0, 184.0], ["M9", 237.0, 188.0],
    ["M9", 243.0, 172.0], ["M9", 243.0, 176.0], ["M9", 243.0, 180.0], ["M9", 243.0, 184.0], ["M9", 243.0, 188.0],
    ["M9", 237.0, 232.0], ["M9", 237.0, 236.0], ["M9", 237.0, 240.0], ["M9", 237.0, 244.0], ["M9", 237.0, 248.0],
    ["M9", 243.0, 232.0], ["M9", 243.0, 236.0], ["M9", 243.0, 240.0], ["M9", 243.0, 244.0], ["M9", 243.0, 248.0],
    ["M9", 237.0, 292.0], ["M9", 237.0, 296.0], ["M9", 237.0, 300.0], ["M9", 237.0, 304.0], ["M9", 237.0, 308.0],
    ["M9", 243.0, 292.0], ["M9", 243.0, 296.0], ["M9", 243.0, 300.0], ["M9", 243.0, 304.0], ["M9", 243.0, 308.0],
    ["M9", 237.0, 352.0], ["M9", 237.0, 356.0], ["M9", 237.0, 360.0], ["M9", 237.0, 364.0], ["M9", 237.0, 368.0],
    ["M9", 243.0, 352.0], ["M9", 243.0, 356.0], ["M9", 243.0, 360.0], ["M9", 243.0, 364.0], ["M9", 243.0, 368.0],
    ["M9", 297.0, 52.0], ["M9", 297.0, 56.0], ["M9", 297.0, 60.0], ["M9", 297.0, 64.0], ["M9", 297.0, 68.0],
    ["M9", 303.0, 52.0], ["M9", 303.0, 56.0], ["M9", 303.0, 60.0], ["M9", 303.0, 64.0], ["M9", 303.0, 68.0],
    ["M9", 297.0, 112.0], ["M9", 297.0, 116.0], ["M9", 297.0, 120.0], ["M9", 297.0, 124.0], ["M9", 297.0, 128.0],
    ["M9", 303.0, 112.0], ["M9", 303.0, 116.0], ["M9", 303.0, 120.0], ["M9", 303.0, 124.0], ["M9", 303.0, 128.0],
    ["M9", 297.0, 172.0], ["M9", 297.0, 176.0], ["M9", 297.0, 180.0], ["M9", 297.0, 184.0], ["M9", 297.0, 188.0],
    ["M9", 303.0, 172.0], ["M9", 303.0, 176.0], ["M9", 303.0, 180.0], ["M9", 303.0, 184.0], ["M9", 303.0, 188.0],
    ["M9", 297.0, 232.0], ["M9", 297.0, 236.0], ["M9", 297.0, 240.0], ["M9", 297.0, 244.0], ["M9", 297.0, 248.0],
    ["M9", 303.0, 232.0], ["M9", 303.0, 236.0], ["M9", 303.0, 240.0], ["M9", 303.0, 244.0], ["M9", 303.0, 248.0],
    ["M9", 297.0, 292.0], ["M9", 297.0, 296.0], ["M9", 297.0, 300.0], ["M9", 297.0, 304.0], ["M9", 297.0, 308.0],
    ["M9", 303.0, 292.0], ["M9", 303.0, 296.0], ["M9", 303.0, 300.0], ["M9", 303.0, 304.0], ["M9", 303.0, 308.0],
    ["M9", 297.0, 352.0], ["M9", 297.0, 356.0], ["M9", 297.0, 360.0], ["M9", 297.0, 364.0], ["M9", 297.0, 368.0],
    ["M9", 303.0, 352.0], ["M9", 303.0, 356.0], ["M9", 303.0, 360.0], ["M9", 303.0, 364.0], ["M9", 303.0, 368.0],
    ["M9", 357.0, 52.0], ["M9", 357.0, 56.0], ["M9", 357.0, 60.0], ["M9", 357.0, 64.0], ["M9", 357.0, 68.0],
    ["M9", 363.0, 52.0], ["M9", 363.0, 56.0], ["M9", 363.0, 60.0], ["M9", 363.0, 64.0], ["M9", 363.0, 68.0],
    ["M9", 357.0, 112.0], ["M9", 357.0, 116.0], ["M9", 357.0, 120.0], ["M9", 357.0, 124.0], ["M9", 357.0, 128.0],
    ["M9", 363.0, 112.0], ["M9", 363.0, 116.0], ["M9", 363.0, 120.0], ["M9", 363.0, 124.0], ["M9", 363.0, 128.0],
    ["M9", 357.0, 172.0], ["M9", 357.0, 176.0], ["M9", 357.0, 180.0], ["M9", 357.0, 184.0], ["M9", 357.0, 188.0],
    ["M9", 363.0, 172.0], ["M9", 363.0, 176.0], ["M9", 363.0, 180.0], ["M9", 363.0, 184.0], ["M9", 357.0, 232.0],
    ["M9", 357.0, 236.0], ["M9", 357.0, 240.0], ["M9", 357.0, 244.0], ["M9", 357.0, 248.0], ["M9", 357.0, 292.0],
    ["M9", 357.0, 296.0], ["M9", 357.0, 300.0], ["M9", 357.0, 304.0], ["M9", 357.0, 308.0], ["M9", 357.0, 352.0],
    ["M9", 357.0, 356.0], ["M9", 357.0, 360.0], ["M9", 357.0, 364.0], ["M9", 357.0, 368.0], ["M9", 417.0, 52.0],
    ["M9", 417.0, 56.0], ["M9", 417.0, 60.0], ["M9", 417.0, 64.0], ["M9", 417.0, 68.0], ["M9", 423.0, 52.0],
    ["M9", 423.0, 56.0], ["M9", 423.0, 60.0], ["M9", 423.0, 64.0], ["M9", 423.0, 68.0], ["M9", 417.0, 112.0],
    ["M9", 417.0, 116.0], ["M9", 417.0, 120.0], ["M9", 417.0, 124.0], ["M9", 417.0, 128.0], ["M9", 423.0, 112.0],
    ["M9", 423.0, 116.0], ["M9", 423.0, 120.0], ["M9", 423.0, 124.0], ["M9", 423.0, 128.0], ["M9", 417.0, 172.0],
    ["M9", 417.0, 176.0], ["M9", 417.0, 180.0], ["M9", 417.0, 184.0], ["M9", 423.0, 172.0], ["M9", 423.0, 176.0],
    ["M9", 423.0, 180.0], ["M9", 423.0, 184.0], ["M9", 477.0, 52.0], ["M9", 477.0, 56.0], ["M9", 477.0, 60.0],
    ["M9", 477.0, 64.0], ["M9", 477.0, 68.0], ["M9", 483.0, 52.0], ["M9", 483.0, 56.0], ["M9", 483.0, 60.0],
    ["M9", 483.0, 64.0], ["M9", 483.0, 68.0], ["M9", 477.0, 112.0], ["M9", 477.0, 116.0], ["M9", 477.0, 120.0],
    ["M9", 477.0, 124.0], ["M9", 477.0, 128.0], ["M9", 483.0, 112.0], ["M9", 483.0, 116.0], ["M9", 483.0, 120.0],
    ["M9", 483.0, 124.0], ["M9", 483.0, 128.0], ["M9", 477.0, 172.0], ["M9", 477.0, 176.0], ["M9", 477.0, 180.0],
    ["M9", 477.0, 184.0], ["M9", 483.0, 172.0], ["M9", 483.0, 176.0], ["M9", 483.0, 180.0], ["M9", 483.0, 184.0],
]
