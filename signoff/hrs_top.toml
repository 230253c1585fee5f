# ============================================================================
# hrs_top.toml : sign-off of the top level
# ============================================================================
include  = "signoff/hrs_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/hrs_top/synth/hrs_top.v"
def   = "build/hrs_top/final/hrs_top.def"
gds   = "build/hrs_top/final/hrs_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hrs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hrs_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened slice and memories
# ----------------------------------------------------------------------------
[[macro]]
name = "hrs_slice"
lef  = "build/hrs_slice/views/hrs_slice.lef"
gds  = "build/hrs_slice/final/hrs_slice.gds"
lib  = { slow = "build/hrs_slice/views/hrs_slice_slow.lib", fast = "build/hrs_slice/views/hrs_slice_fast.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
