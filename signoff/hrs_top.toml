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
# Scan and test ports in func mode
# ----------------------------------------------------------------------------
# The tester holds them still in func mode; they keep the MAC budgets so that
# every input and output is timed in both modes.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.356]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Hardened slice and memories
# ----------------------------------------------------------------------------
[[macro]]
name = "hrs_slice"
lef  = "build/hrs_slice/views/hrs_slice.lef"
gds  = "build/hrs_slice/final/hrs_slice.gds"
lib  = { slow = "build/hrs_slice/views/hrs_slice_slow.lib", typical = "build/hrs_slice/views/hrs_slice_typical.lib", fast = "build/hrs_slice/views/hrs_slice_fast.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
