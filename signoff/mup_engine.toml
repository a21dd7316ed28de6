# =============================================================================
# mup_engine.toml       Engine top sign-off configuration
# =============================================================================

include = ["signoff/mup_engine.limits.toml", "signoff/mup_engine_bumps.toml"]
design  = "designs/mup_engine.json"
patience = 4

[files]
synth = "build/mup_engine/synth.v"
def   = "build/mup_engine/final.def"
gds   = "build/mup_engine/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mup_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mup_engine.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mup_engine.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mup_engine.sdc"]

# -----------------------------------------------------------------------------
# Macros and the hardened pipe
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/mup_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/mup_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/mup_fault_pkg.sv", "tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "mup_pipe"
lef  = "build/mup_pipe/mup_pipe.lef"
gds  = "build/mup_pipe/final.gds"
lib  = { slow = "build/mup_pipe/mup_pipe_slow.lib", fast = "build/mup_pipe/mup_pipe_fast.lib", typical = "build/mup_pipe/mup_pipe_typical.lib" }

# -----------------------------------------------------------------------------
# Test logic added in layout
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_pipe*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, which joins each pipe's scan inputs to the chain before it; with scan_en low the pipes read no scan input"

# -----------------------------------------------------------------------------
# Clock and reset crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done", "u_reset.top_release", "u_tap.mbist_start_toggle", "u_tap.mbist_mode", "u_test_bus.fail",
          "u_test_bus.busy"]
reason = "MBIST start and mode into core_clk, and done, busy, core-in-reset and the fail bits into tck, each bit from one flop through two; the fail bits are steady before done rises"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset.sync_first"]
reason = "the core reset pin is sampled as data by the top's two-flop synchronizer, so its assertion and its release both take effect through it, two clock edges late; every core register resets synchronously"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
reason = "the pipes' scan inputs reach only the scan multiplexers of their first flops, which select functional data while scan_en is low"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP reset clears the TAP's flops asynchronously, as the test access port standard allows, and is released with tck stopped or TMS high, so the TAP stays in Test-Logic-Reset"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch ends every scan chain, as the test plan requires"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Committed by make handoff-commit and compared with build/handoff/, as make
# handoff last wrote it. The manifest is left out, because its commit line
# changes with every commit. The GDS is written without dates, so its
# checksum names the layout.
[[rebuilt]]
committed = "handoff/mup_engine.lef"
built     = "build/handoff/mup_engine.lef"

[[rebuilt]]
committed = "handoff/mup_engine_integration.sdc"
built     = "build/handoff/mup_engine_integration.sdc"

[[rebuilt]]
committed = "handoff/mup_engine_pins.csv"
built     = "build/handoff/mup_engine_pins.csv"

[[rebuilt]]
committed = "handoff/mup_engine_gds.sha256"
built     = "build/handoff/mup_engine_gds.sha256"

[[rebuilt]]
committed = "handoff/scan/*.txt"
built     = "build/handoff/scan/*.txt"
