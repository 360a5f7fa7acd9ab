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

# ----------------------------------------------------------------------------
# Power sources
# ----------------------------------------------------------------------------
# The package bumps, 50 um apart with VDD and VSS alternating, fed at the
# M8 and M9 strap crossings under each bump pad. This table is generated:
# flow/engine/pdn.tcl writes it to build/engine/bumps.toml for the engine
# floorplan, and make stops if the two differ.
[power.sources]
VDD = [["M9", 36.080, 36.080], ["M9", 36.080, 30.080], ["M9", 36.080, 24.530], ["M9", 30.080, 36.080], ["M9", 30.080, 30.080], ["M9", 30.080, 24.530], ["M9", 24.080, 36.080], ["M9", 24.080, 30.080], ["M9", 24.080, 24.530], ["M9", 36.080, 138.080], ["M9", 36.080, 132.080], ["M9", 36.080, 126.080], ["M9", 30.080, 138.080], ["M9", 30.080, 132.080], ["M9", 30.080, 126.080], ["M9", 24.080, 138.080], ["M9", 24.080, 132.080], ["M9", 24.080, 126.080], ["M9", 36.080, 239.530], ["M9", 36.080, 234.080], ["M9", 36.080, 228.080], ["M9", 30.080, 239.530], ["M9", 30.080, 234.080], ["M9", 30.080, 228.080], ["M9", 24.080, 239.530], ["M9", 24.080, 234.080], ["M9", 24.080, 228.080], ["M9", 36.080, 336.080], ["M9", 36.080, 330.080], ["M9", 36.080, 324.530], ["M9", 30.080, 336.080], ["M9", 30.080, 330.080], ["M9", 30.080, 324.530], ["M9", 24.080, 336.080], ["M9", 24.080, 330.080], ["M9", 24.080, 324.530], ["M9", 90.080, 89.530], ["M9", 90.080, 84.080], ["M9", 90.080, 78.080], ["M9", 84.080, 89.530], ["M9", 84.080, 84.080], ["M9", 84.080, 78.080], ["M9", 78.080, 89.530], ["M9", 78.080, 84.080], ["M9", 78.080, 78.080], ["M9", 90.080, 186.080], ["M9", 90.080, 180.080], ["M9", 90.080, 174.530], ["M9", 84.080, 186.080], ["M9", 84.080, 180.080], ["M9", 84.080, 174.530], ["M9", 78.080, 186.080], ["M9", 78.080, 180.080], ["M9", 78.080, 174.530], ["M9", 90.080, 288.080], ["M9", 90.080, 282.080], ["M9", 90.080, 276.080], ["M9", 84.080, 288.080], ["M9", 84.080, 282.080], ["M9", 84.080, 276.080], ["M9", 78.080, 288.080], ["M9", 78.080, 282.080], ["M9", 78.080, 276.080], ["M9", 138.080, 36.080], ["M9", 138.080, 30.080], ["M9", 138.080, 24.530], ["M9", 132.080, 36.080], ["M9", 132.080, 30.080], ["M9", 132.080, 24.530], ["M9", 126.080, 36.080], ["M9", 126.080, 30.080], ["M9", 126.080, 24.530], ["M9", 138.080, 138.080], ["M9", 138.080, 132.080], ["M9", 138.080, 126.080], ["M9", 132.080, 138.080], ["M9", 132.080, 132.080], ["M9", 132.080, 126.080], ["M9", 126.080, 138.080], ["M9", 126.080, 132.080], ["M9", 126.080, 126.080], ["M9", 138.080, 239.530], ["M9", 138.080, 234.080], ["M9", 138.080, 228.080], ["M9", 132.080, 239.530], ["M9", 132.080, 234.080], ["M9", 132.080, 228.080], ["M9", 126.080, 239.530], ["M9", 126.080, 234.080], ["M9", 126.080, 228.080], ["M9", 138.080, 336.080], ["M9", 138.080, 330.080], ["M9", 138.080, 324.530], ["M9", 132.080, 336.080], ["M9", 132.080, 330.080], ["M9", 132.080, 324.530], ["M9", 126.080, 336.080], ["M9", 126.080, 330.080], ["M9", 126.080, 324.530], ["M9", 186.080, 89.530], ["M9", 186.080, 84.080], ["M9", 186.080, 78.080], ["M9", 180.080, 89.530], ["M9", 180.080, 84.080], ["M9", 180.080, 78.080], ["M9", 174.080, 89.530], ["M9", 174.080, 84.080], ["M9", 174.080, 78.080], ["M9", 186.080, 186.080], ["M9", 186.080, 180.080], ["M9", 186.080, 174.530], ["M9", 180.080, 186.080], ["M9", 180.080, 180.080], ["M9", 180.080, 174.530], ["M9", 174.080, 186.080], ["M9", 174.080, 180.080], ["M9", 174.080, 174.530], ["M9", 186.080, 288.080], ["M9", 186.080, 282.080], ["M9", 186.080, 276.080], ["M9", 180.080, 288.080], ["M9", 180.080, 282.080], ["M9", 180.080, 276.080], ["M9", 174.080, 288.080], ["M9", 174.080, 282.080], ["M9", 174.080, 276.080], ["M9", 240.080, 36.080], ["M9", 240.080, 30.080], ["M9", 240.080, 24.530], ["M9", 234.080, 36.080], ["M9", 234.080, 30.080], ["M9", 234.080, 24.530], ["M9", 228.080, 36.080], ["M9", 228.080, 30.080], ["M9", 228.080, 24.530], ["M9", 240.080, 138.080], ["M9", 240.080, 132.080], ["M9", 240.080, 126.080], ["M9", 234.080, 138.080], ["M9", 234.080, 132.080], ["M9", 234.080, 126.080], ["M9", 228.080, 138.080], ["M9", 228.080, 132.080], ["M9", 228.080, 126.080], ["M9", 240.080, 239.530], ["M9", 240.080, 234.080], ["M9", 240.080, 228.080], ["M9", 234.080, 239.530], ["M9", 234.080, 234.080], ["M9", 234.080, 228.080], ["M9", 228.080, 239.530], ["M9", 228.080, 234.080], ["M9", 228.080, 228.080], ["M9", 240.080, 336.080], ["M9", 240.080, 330.080], ["M9", 240.080, 324.530], ["M9", 234.080, 336.080], ["M9", 234.080, 330.080], ["M9", 234.080, 324.530], ["M9", 228.080, 336.080], ["M9", 228.080, 330.080], ["M9", 228.080, 324.530], ["M9", 288.080, 89.530], ["M9", 288.080, 84.080], ["M9", 288.080, 78.080], ["M9", 282.080, 89.530], ["M9", 282.080, 84.080], ["M9", 282.080, 78.080], ["M9", 276.080, 89.530], ["M9", 276.080, 84.080], ["M9", 276.080, 78.080], ["M9", 288.080, 186.080], ["M9", 288.080, 180.080], ["M9", 288.080, 174.530], ["M9", 282.080, 186.080], ["M9", 282.080, 180.080], ["M9", 282.080, 174.530], ["M9", 276.080, 186.080], ["M9", 276.080, 180.080], ["M9", 276.080, 174.530], ["M9", 288.080, 288.080], ["M9", 288.080, 282.080], ["M9", 288.080, 276.080], ["M9", 282.080, 288.080], ["M9", 282.080, 282.080], ["M9", 282.080, 276.080], ["M9", 276.080, 288.080], ["M9", 276.080, 282.080], ["M9", 276.080, 276.080], ["M9", 336.080, 36.080], ["M9", 336.080, 30.080], ["M9", 336.080, 24.530], ["M9", 330.080, 36.080], ["M9", 330.080, 30.080], ["M9", 330.080, 24.530], ["M9", 324.080, 36.080], ["M9", 324.080, 30.080], ["M9", 324.080, 24.530], ["M9", 336.080, 138.080], ["M9", 336.080, 132.080], ["M9", 336.080, 126.080], ["M9", 330.080, 138.080], ["M9", 330.080, 132.080], ["M9", 330.080, 126.080], ["M9", 324.080, 138.080], ["M9", 324.080, 132.080], ["M9", 324.080, 126.080], ["M9", 336.080, 239.530], ["M9", 336.080, 234.080], ["M9", 336.080, 228.080], ["M9", 330.080, 239.530], ["M9", 330.080, 234.080], ["M9", 330.080, 228.080], ["M9", 324.080, 239.530], ["M9", 324.080, 234.080], ["M9", 324.080, 228.080], ["M9", 336.080, 336.080], ["M9", 336.080, 330.080], ["M9", 336.080, 324.530], ["M9", 330.080, 336.080], ["M9", 330.080, 330.080], ["M9", 330.080, 324.530], ["M9", 324.080, 336.080], ["M9", 324.080, 330.080], ["M9", 324.080, 324.530]]
VSS = [["M9", 39.080, 87.080], ["M9", 39.080, 81.080], ["M9", 39.080, 75.080], ["M9", 33.080, 87.080], ["M9", 33.080, 81.080], ["M9", 33.080, 75.080], ["M9", 27.080, 87.080], ["M9", 27.080, 81.080], ["M9", 27.080, 75.080], ["M9", 39.080, 189.030], ["M9", 39.080, 183.080], ["M9", 39.080, 177.080], ["M9", 33.080, 189.030], ["M9", 33.080, 183.080], ["M9", 33.080, 177.080], ["M9", 27.080, 189.030], ["M9", 27.080, 183.080], ["M9", 27.080, 177.080], ["M9", 39.080, 285.080], ["M9", 39.080, 279.080], ["M9", 39.080, 274.030], ["M9", 33.080, 285.080], ["M9", 33.080, 279.080], ["M9", 33.080, 274.030], ["M9", 27.080, 285.080], ["M9", 27.080, 279.080], ["M9", 27.080, 274.030], ["M9", 87.080, 39.030], ["M9", 87.080, 33.080], ["M9", 87.080, 27.080], ["M9", 81.080, 39.030], ["M9", 81.080, 33.080], ["M9", 81.080, 27.080], ["M9", 75.080, 39.030], ["M9", 75.080, 33.080], ["M9", 75.080, 27.080], ["M9", 87.080, 135.080], ["M9", 87.080, 129.080], ["M9", 87.080, 124.030], ["M9", 81.080, 135.080], ["M9", 81.080, 129.080], ["M9", 81.080, 124.030], ["M9", 75.080, 135.080], ["M9", 75.080, 129.080], ["M9", 75.080, 124.030], ["M9", 87.080, 237.080], ["M9", 87.080, 231.080], ["M9", 87.080, 225.080], ["M9", 81.080, 237.080], ["M9", 81.080, 231.080], ["M9", 81.080, 225.080], ["M9", 75.080, 237.080], ["M9", 75.080, 231.080], ["M9", 75.080, 225.080], ["M9", 87.080, 339.030], ["M9", 87.080, 333.080], ["M9", 87.080, 327.080], ["M9", 81.080, 339.030], ["M9", 81.080, 333.080], ["M9", 81.080, 327.080], ["M9", 75.080, 339.030], ["M9", 75.080, 333.080], ["M9", 75.080, 327.080], ["M9", 141.080, 87.080], ["M9", 141.080, 81.080], ["M9", 141.080, 75.080], ["M9", 135.080, 87.080], ["M9", 135.080, 81.080], ["M9", 135.080, 75.080], ["M9", 129.080, 87.080], ["M9", 129.080, 81.080], ["M9", 129.080, 75.080], ["M9", 141.080, 189.030], ["M9", 141.080, 183.080], ["M9", 141.080, 177.080], ["M9", 135.080, 189.030], ["M9", 135.080, 183.080], ["M9", 135.080, 177.080], ["M9", 129.080, 189.030], ["M9", 129.080, 183.080], ["M9", 129.080, 177.080], ["M9", 141.080, 285.080], ["M9", 141.080, 279.080], ["M9", 141.080, 274.030], ["M9", 135.080, 285.080], ["M9", 135.080, 279.080], ["M9", 135.080, 274.030], ["M9", 129.080, 285.080], ["M9", 129.080, 279.080], ["M9", 129.080, 274.030], ["M9", 189.080, 39.030], ["M9", 189.080, 33.080], ["M9", 189.080, 27.080], ["M9", 183.080, 39.030], ["M9", 183.080, 33.080], ["M9", 183.080, 27.080], ["M9", 177.080, 39.030], ["M9", 177.080, 33.080], ["M9", 177.080, 27.080], ["M9", 189.080, 135.080], ["M9", 189.080, 129.080], ["M9", 189.080, 124.030], ["M9", 183.080, 135.080], ["M9", 183.080, 129.080], ["M9", 183.080, 124.030], ["M9", 177.080, 135.080], ["M9", 177.080, 129.080], ["M9", 177.080, 124.030], ["M9", 189.080, 237.080], ["M9", 189.080, 231.080], ["M9", 189.080, 225.080], ["M9", 183.080, 237.080], ["M9", 183.080, 231.080], ["M9", 183.080, 225.080], ["M9", 177.080, 237.080], ["M9", 177.080, 231.080], ["M9", 177.080, 225.080], ["M9", 189.080, 339.030], ["M9", 189.080, 333.080], ["M9", 189.080, 327.080], ["M9", 183.080, 339.030], ["M9", 183.080, 333.080], ["M9", 183.080, 327.080], ["M9", 177.080, 339.030], ["M9", 177.080, 333.080], ["M9", 177.080, 327.080], ["M9", 237.080, 87.080], ["M9", 237.080, 81.080], ["M9", 237.080, 75.080], ["M9", 231.080, 87.080], ["M9", 231.080, 81.080], ["M9", 231.080, 75.080], ["M9", 225.080, 87.080], ["M9", 225.080, 81.080], ["M9", 225.080, 75.080], ["M9", 237.080, 189.030], ["M9", 237.080, 183.080], ["M9", 237.080, 177.080], ["M9", 231.080, 189.030], ["M9", 231.080, 183.080], ["M9", 231.080, 177.080], ["M9", 225.080, 189.030], ["M9", 225.080, 183.080], ["M9", 225.080, 177.080], ["M9", 237.080, 285.080], ["M9", 237.080, 279.080], ["M9", 237.080, 274.030], ["M9", 231.080, 285.080], ["M9", 231.080, 279.080], ["M9", 231.080, 274.030], ["M9", 225.080, 285.080], ["M9", 225.080, 279.080], ["M9", 225.080, 274.030], ["M9", 291.080, 39.030], ["M9", 291.080, 33.080], ["M9", 291.080, 27.080], ["M9", 285.080, 39.030], ["M9", 285.080, 33.080], ["M9", 285.080, 27.080], ["M9", 279.080, 39.030], ["M9", 279.080, 33.080], ["M9", 279.080, 27.080], ["M9", 291.080, 135.080], ["M9", 291.080, 129.080], ["M9", 291.080, 124.030], ["M9", 285.080, 135.080], ["M9", 285.080, 129.080], ["M9", 285.080, 124.030], ["M9", 279.080, 135.080], ["M9", 279.080, 129.080], ["M9", 279.080, 124.030], ["M9", 291.080, 237.080], ["M9", 291.080, 231.080], ["M9", 291.080, 225.080], ["M9", 285.080, 237.080], ["M9", 285.080, 231.080], ["M9", 285.080, 225.080], ["M9", 279.080, 237.080], ["M9", 279.080, 231.080], ["M9", 279.080, 225.080], ["M9", 291.080, 339.030], ["M9", 291.080, 333.080], ["M9", 291.080, 327.080], ["M9", 285.080, 339.030], ["M9", 285.080, 333.080], ["M9", 285.080, 327.080], ["M9", 279.080, 339.030], ["M9", 279.080, 333.080], ["M9", 279.080, 327.080], ["M9", 339.080, 87.080], ["M9", 339.080, 81.080], ["M9", 339.080, 75.080], ["M9", 333.080, 87.080], ["M9", 333.080, 81.080], ["M9", 333.080, 75.080], ["M9", 327.080, 87.080], ["M9", 327.080, 81.080], ["M9", 327.080, 75.080], ["M9", 339.080, 189.030], ["M9", 339.080, 183.080], ["M9", 339.080, 177.080], ["M9", 333.080, 189.030], ["M9", 333.080, 183.080], ["M9", 333.080, 177.080], ["M9", 327.080, 189.030], ["M9", 327.080, 183.080], ["M9", 327.080, 177.080], ["M9", 339.080, 285.080], ["M9", 339.080, 279.080], ["M9", 339.080, 274.030], ["M9", 333.080, 285.080], ["M9", 333.080, 279.080], ["M9", 333.080, 274.030], ["M9", 327.080, 285.080], ["M9", 327.080, 279.080], ["M9", 327.080, 274.030]]
