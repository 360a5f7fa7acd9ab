# ============================================================================
# engine.toml : sign-off configuration, engine top level
# ============================================================================

include = "signoff/engine.limits.toml"
design  = "designs/engine.json"

# The engine holds four partitions and about 90,000 of its own instances,
# so every tool gets four times its usual time.
patience = 4

[files]
synth = "build/engine/synth.v"
odb   = "build/engine/final.odb"
gds   = "build/engine/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/engine/engine_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/engine/engine_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the project's own
# ----------------------------------------------------------------------------
# The chip's tick count arrives from the west at 500 ps. The chain ends carry
# register data in functional mode too, so they keep the tick's budget there.
[[timing.port]]
name      = ["tick_count*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The partition is hardened once and placed four times. Its views are
# written from its own routed database.
[[macro]]
name = "rse_partition"
lef  = "build/partition/rse_partition.lef"
gds  = "build/partition/final.gds"
lib  = { slow = "build/partition/rse_partition_slow.lib", typical = "build/partition/rse_partition_typical.lib", fast = "build/partition/rse_partition_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins and each is sampled by a two-stage synchroniser in its own clock domain"

# In scan shift the synchroniser stages are ordinary scan cells on the
# chains and the tester holds both resets inactive. The command does not
# search that mode, so it takes no entry.

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite access is answered OKAY, as the interface document states"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave ignores the protection attributes, as the interface document states"
