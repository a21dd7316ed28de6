# =============================================================================
# mup_pipe.toml         Pipe partition sign-off configuration
# =============================================================================

include = "signoff/mup_pipe.limits.toml"
design  = "designs/mup_pipe.json"

[files]
synth = "build/mup_pipe/synth.v"
def   = "build/mup_pipe/final.def"
gds   = "build/mup_pipe/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mup_pipe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mup_pipe.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mup_pipe.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mup_pipe.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/mup_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/mup_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

# -----------------------------------------------------------------------------
# Test logic added in layout
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch ends every scan chain, as the test plan requires"

[[allow]]
what   = "unread_input"
names  = ["rx0_side[56]", "rx0_side[57]", "rx0_side[58]", "rx0_side[59]",
          "rx0_side[60]", "rx0_side[61]", "rx0_side[62]", "rx0_side[63]"]
reason = "the interface ignores the received sideband's status byte, since the pipe writes its own status there"

[[allow]]
what   = "unread_input"
names  = ["ack_data[16]", "ack_data[17]", "ack_data[18]", "ack_data[19]",
          "ack_data[20]", "ack_data[21]", "ack_data[22]", "ack_data[23]"]
reason = "bits 23:16 of the acknowledgment word are zero in the interface's format"

# -----------------------------------------------------------------------------
# Pipe port budgets, derived from the top's wiring in the specification
# -----------------------------------------------------------------------------

# Lane receive: 270 ps outside the engine and 60 ps of top wire and buffer
[[timing.port]]
name     = ["rx0_valid", "rx0_sop", "rx0_eop", "rx0_mty", "rx0_data", "rx0_side"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.0, 0.330]

# Lane transmit and both ready signals: 340 ps outside and 60 ps of top wire
[[timing.port]]
name      = ["rx0_ready", "tx0_valid", "tx0_sop", "tx0_eop", "tx0_mty", "tx0_data", "tx0_side"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = "tx0_ready"
modes    = ["func", "capture", "mbist"]
input_ns = [0.0, 0.400]

# Buses with a flop at both ends share the cycle with the top
[[timing.port]]
name       = ["cfg_req*", "tbl_wr*", "ack*", "mbist*", "core_rst*"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Scan ports take 40% of the shift period, as at the engine's pins
[[timing.port]]
name       = "scan*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
