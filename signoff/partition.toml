# ============================================================================
# partition.toml : sign-off configuration, hardened partition
# ============================================================================

include = "signoff/partition.limits.toml"
design  = "designs/partition.json"

[files]
synth = "build/partition/synth.v"
odb   = "build/partition/final.odb"
gds   = "build/partition/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/partition/partition_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/partition/partition_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Both sides of every partition port are registers, and each side leaves
# 400 ps outside for the engine's wires and the clock offset between levels.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAMs have one typical Liberty view, so the SDC derates them by 10%.
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.v"]

# The engine around the partition in the testbench holds the insert queue.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["req_data[195]"]
reason = "bit 195 of the request is a spare that the engine drives low"

[[allow]]
what   = "unread_input"
names  = ["cfg_data[15]"]
reason = "no partition register is wider than 15 bits, and the engine zero-extends every value on cfg_data"
