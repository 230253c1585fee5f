# ============================================================================
# hrs_slice.toml : sign-off of the port slice
# ============================================================================
include = "signoff/hrs_slice.limits.toml"
design  = "designs/hrs_slice.json"
patience = 3

[files]
synth = "build/hrs_slice/synth/hrs_slice.v"
def   = "build/hrs_slice/final/hrs_slice.def"
gds   = "build/hrs_slice/final/hrs_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hrs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hrs_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets (the slice's own, met in all eight placements)
# ----------------------------------------------------------------------------
# func: 140 ps from an input pin to capture, 150 ps from the mean clock
# arrival to an output pin, and no output change earlier than 30 ps. Each
# output carries its own heaviest load in the routed top with a margin
# (constraints/hrs_slice_boundary.sdc), so load_ff is a floor under the
# lightest of those, 2.06 fF on a functional output and 1.36 fF on scan_out,
# which shift mode holds to the lower one.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.030, 0.7389]
load_ff   = 1

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.030, 0.7489]
output_ns = [-0.030, 0.7389]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2

# shift: 1 ns for a scan port, whose chain crosses to the next segment in
# the half cycle after the lock-up latch opens, and half the 10 ns cycle on
# each side of any other port. The first entry that matches a port binds,
# so the scan entries stand ahead of "*".
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.030, 9.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [-0.030, 9.0]
load_ff   = 1

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.030, 5.0]
output_ns = [-0.030, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 1

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The registers become scan flops after the floorplan, and the chains are
# stitched after the first placement, so scan_in and scan_out are rewired
# in the layout alone.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers after the floorplan and the chains are stitched by location after the first placement"

[[allow]]
what   = "latch"
names  = ["g_lockup*"]
reason = "scan lock-up latches (DLLx1, open while clk is low) end each chain, so that the next slice's first flop takes the data half a shift cycle later"

[[allow]]
what   = "unread_input"
names  = ["mac_rx_sideband[12]", "mac_rx_sideband[13]", "mac_rx_sideband[14]", "mac_rx_sideband[15]"]
reason = "the MAC drives the epoch field of its sideband as 0 and ingress stamps the table's epoch in its place, so these bits are never read"
