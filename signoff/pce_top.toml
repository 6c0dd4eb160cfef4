# ----------------------------------------------------------------------------
# pce_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/pce_top.limits.toml", "flow/pce_top/power_sources.toml"]
design  = "designs/pce_top.json"

[files]
synth = "build/pce_top/synth.v"
odb   = "build/pce_top/final.odb"
gds   = "build/pce_top/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func_aged"
sdc  = ["constraints/pce_top.sdc"]

[[mode]]
name = "func_fresh"
sdc  = ["constraints/pce_top.sdc"]

[[mode]]
name = "shift_aged"
sdc  = ["constraints/pce_top.sdc"]

[[mode]]
name = "shift_fresh"
sdc  = ["constraints/pce_top.sdc"]

# ============================================================================
# Port budgets beyond the locked ones
# ============================================================================
# The locked budgets hold in the functional modes. The SDC keeps the same
# delays in the shift modes, where the core clock runs at 100 MHz.
[[timing.port]]
name      = "smp_*"
modes     = ["shift_aged", "shift_fresh"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "mtx_*"
modes     = ["shift_aged", "shift_fresh"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "apb_*"
modes     = ["shift_aged", "shift_fresh"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# The tester drives and samples the scan ports with half of the 10 ns shift
# period, as APB gets.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# Clocks and the asynchronous resets carry no budget, only the driver.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "pce_part"
lef   = "build/pce_part/pce_part.lef"
gds   = "build/pce_part/final.gds"
lib   = { slow = "build/pce_part/pce_part_slow.lib", fast = "build/pce_part/pce_part_fast.lib", typical = "build/pce_part/pce_part_typical.lib" }
