# ======================================================================
# sor_slice.toml : sign-off configuration of the slice
# ======================================================================

include = "signoff/sor_slice.limits.toml"
design  = "designs/sor_slice.json"

[files]
synth = "build/sor_slice/synth.v"
odb   = "build/sor_slice/final.odb"
gds   = "build/sor_slice/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sor_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sor_slice.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets, derived from the top's in the slice budget document
# ----------------------------------------------------------------------
[[timing.port]]
name      = "vin*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.283]
output_ns = [0.0, 0.283]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.540]
output_ns = [0.0, 0.540]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The top's memories, for the bench, which tests the slice where it stands
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------
# Test logic added in layout
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and chained after global placement"

# ----------------------------------------------------------------------
# Ports without a load
# ----------------------------------------------------------------------
# The slice's only asynchronous reset is its reset synchronizer, cleared
# by rst_n, and no reset bypass or clock mux reads test_mode. Its clock
# gates open on scan_en. test_mode reaches the slice so that both levels
# have the same test port group (the plan's port groups), and nothing in
# the slice reads it.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no reset bypass or clock mux for test_mode to select; its port stands for the common test port group"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is registered twice before the synchronous clears"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "rst_n is held high while the chains shift"
