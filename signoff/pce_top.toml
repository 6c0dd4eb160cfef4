# ----------------------------------------------------------------------------
# pce_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/pce_top.limits.toml", "flow/pce_top/power_sources.toml"]
design  = "designs/pce_top.json"

# Another build folder can be judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/pce_top/synth.v"
odb   = "$build/pce_top/final.odb"
gds   = "$build/pce_top/final.gds"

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
lef   = "$build/pce_part/pce_part.lef"
gds   = "$build/pce_part/final.gds"
lib   = { slow = "$build/pce_part/pce_part_slow.lib", fast = "$build/pce_part/pce_part_fast.lib", typical = "$build/pce_part/pce_part_typical.lib" }

# ============================================================================
# Unread inputs
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the bridge tracks an access from apb_psel to apb_pready and decodes word addresses only (interface specification, section 3.1)"

# ============================================================================
# Lockup latches
# ============================================================================
[[allow]]
what   = "latch"
names  = ["clk_scan_lockup_*"]
reason = "low-level lockup latches on scan links between clock branches of the core clock, placed by the clock tree stage beside the launching register"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.reset_out_n"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_apb_core_reset_sync.first_stage", "u_apb_core_reset_sync.reset_out_n", "u_core_reset_sync.first_stage", "u_core_reset_sync.reset_out_n"]
reason = "core reset, synchronized into the core domain and, for the bridge, into the APB domain"

[[crossing]]
scheme = "reset"
from   = ["apb_core_reset_n"]
reason = "the APB domain's copy of the core reset, which the core synchronizes back to see its release"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.request_write", "u_apb_bridge.request_wdata", "u_apb_bridge.request_address"]
reason = "held stable while the request is high; the core takes them after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.response_error", "u_regs.response_rdata"]
reason = "held stable while the acknowledge is high; the bridge takes them after its synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func_aged", "func_fresh"]
reason = "scan data moves only in shift, where the chains are timed at 100 MHz"
