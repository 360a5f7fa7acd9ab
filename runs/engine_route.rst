==================================================
Muscari-RSE Engine Clock Tree and Global Route Run
==================================================

1 Placement
===========

The engine was synthesised from the RTL with packed carry arrays in the
partition (``e31ad86``) and placed on the partition's views written from its
final database (run 13), one corner per session. The placement (run 17)
reached WNS -18.5 ps and TNS -94.9 ps at SS, with hold at -0.35 ps at FF
before any clock tree. The channel rows are 65% to 74% full:

.. code-block:: text

   channel        rows_um2    cells_um2      use
   north            4126.0       3065.5    74.3%
   centre           3948.6       2787.2    70.6%
   south            4126.0       2697.8    65.4%
   west             3876.1       2660.5    68.6%
   vertical         2559.6       1802.2    70.4%
   east             3876.1       2701.3    69.7%

2 Clock tree
============

2.1 Cause
---------

With the stage as committed before (run 18), the core_clk registers arrived
between 609 and 1,137 ps at SS after the tree, and the design had 19,514
hold misses down to -512.5 ps and setup at -454.1 ps before any repair:

.. code-block:: text

   clocks: point                    slow     fast slow_min slow_max   offset
   clocks: core_clk                777.7    493.7    609.4   1137.1      0.0
   clocks: axi_clk                 782.8    436.0    780.1    787.5      5.1
   worst slack max -454.10
   worst slack min -512.53

The latest registers were the issue-window entries. Each entry has one
clock gate for its 174 registers, and the placer spreads those registers
along the channel that the entry's data crosses. The tree under one gate
then spans the whole bounding box of its registers. The gates read from the
database after the tree are listed below (arrival at the slow corner, ps).

======================================  =====  =============  =============  ============
Gate                                    Sinks  Register box   Gate arrival   Registers
======================================  =====  =============  =============  ============
``g_lane[2].g_half[0]`` entry 4          174    110 x 239 um   848            1,283..1,410
``g_lane[1].g_half[1]`` entry 2          174    92 x 347 um    686            895..1,162
``g_lane[0].g_half[0]`` entry 5          174    43 x 255 um    1,028          1,214..1,255
``g_lane[1].u_reorder`` entry 22 ctx     16     30 x 8 um      763            857..859
======================================  =====  =============  =============  ============

The tree below a window gate took 400 to 550 ps, against about 95 ps below a
reorder-buffer gate whose 16 registers sit together. ``-balance_levels``
was tried on the same placement and gave the same figures to the tenth of a
picosecond.

2.2 Fix
-------

Before the tree is built, each clock gate is copied once for every 40 um
square that holds some of its registers, and each copy is placed at the
centre of its registers. The copies share the gate's enable and test enable,
so the gating does not change. This gave 983 copies of the 327 gates.

The first run with the copies (run 19) left the enables unbuffered, and an
enable reaching copies 300 um apart gave -1,415 ps of setup before repair. A
``repair_design`` after the copies buffers them (run 20).

2.3 Results
-----------

The figures after the tree and before repair are compared below, at SS for
setup and the register spread and at FF for hold.

========================  ===================  ===================
Figure                    Run 18 (one gate)    Run 20 (copies)
========================  ===================  ===================
core_clk mean, SS         777.7 ps             696.5 ps
core_clk spread, SS       609.4..1,137.1 ps    607.3..885.3 ps
Partition offset, SS      +8.8..+9.8 ps        +4.9..+5.9 ps
Setup WNS                 -454.1 ps            -496.7 ps
Setup TNS                 -84.2 ns             -119.3 ns
Hold WNS                  -512.5 ps            -236.6 ps
Hold misses               19,514               15,233
========================  ===================  ===================

The spread that remains is in the tree above the gates. In run 19's tree
the earliest registers (lane 0's reorder buffer in the south channel) and
the latest (the event ingress in the east channel) were at the same depth,
but the
branches that cross a partition can only place their buffers in the
channels. The tree builder's own report for the gate tree gives an average
sink wire of 616 um:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_regs" for registers has 5781 sinks.
   [INFO CTS-0099]  Sinks 1310
   [INFO CTS-0101]  Average sink wire length 616.11 um
   [INFO CTS-0102]  Path depth 10 - 10

After setup repair the worst path of run 20 (-338.7 ps) ends at a copy's
enable, whose clock arrives at the gate, earlier than at its registers. Run 20 stopped in hold repair at its limit of
2% of the instances as buffers (RSZ-0060, 1,978 buffers, hold still -184.7
ps), because the limit raised an error. The stage now catches that error.

3 Global route
==============

The global route of run 21's tree (run 25) ended with overflow on every
layer from M2 to M7, after ten extra iterations (21 minutes at 10 threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              570396        632924          110.96%            10 /  1 / 242355
   M3              833068        845636          101.51%             2 / 10 / 209525
   M4              712755        666511           93.51%             9 /  1 / 194896
   M5              896143        578913           64.60%             2 /  8 / 66478
   M6              588519        390712           66.39%             7 /  1 / 89908
   M7              603887        205119           33.97%             1 /  5 / 6768
   Total          4204768       3319815           78.95%            31 / 26 / 809930
   worst slack max -789.92
   tns max -858720.88
   worst slack min -339.65

The congestion report lists its first 20,000 gcells. Of these, 18,741 have
no capacity at all, and nearly all are horizontal: the router has put
east-west wires over a partition, where M2, M4 and M6 are blocked and M7
runs north-south only. Every east-west connection must therefore use one of
the three 12 um horizontal channels, which are also 65% to 74% full of
cells. The overflow reported per 30 um square (um, origin at the south-west
corner) peaks along the centre channel, where the pin blocks of all four
partitions and the pair-site links meet:

.. code-block:: text

     y   x=0    30    60    90   120   150   180   210   240   270   300   330
   330    80   194   336   465   487   288   333   450   471   355    80    30
   210    42   114   290   295   555   677   522   428   469   417   219    98
   180   120   248   564   980  1053  1225  1060   970   923   732   459   326
   150    72   270   448   923   930   740   613   817   798   702   403   259
   120    61   157   273   464   416   414   188   219   333   311   169   103
    30    58    96   125   258   130    75     8    17    81   109    30     1

M7, the one layer over the partitions, is a third used. The demand that
overflows is east-west demand that the channels cannot carry at this cell
count (78,367 synthesised cells against the 48,000 allowed). No router
setting adds east-west capacity over a partition, so the detailed route
was not started. The fixes
lie in the RTL and the floorplan: fewer and narrower east-west buses across
the centre channel (the window halves at the pair sites and their offers),
and logic that keeps wide buses north-south, where M7 is free.

4 Smaller issue windows
=======================

The global route of run 25 showed that the channels cannot carry the engine's
wiring at 78,367 cells. The issue windows were the largest part (8 halves of
3,664 cells) and the reorder buffers the next (4 of 3,918). A half held seven
ops because the lane counted slots: a slot was taken at E0 and came back two
cycles after its grant, so the half also covered the ops in E0 and E1 and the
return. The windows were rebuilt so that a half tells its lane in the same
cycle whether it has room, and the lane holds its op in E1 until then, with a
skid register behind the registered ``descN_ready``. The testbench measured
the arrangements below at its default seed (specification, section 8.4).

====================================  =====  ========  ======
Lane to window                        Ops    Workload  Random
====================================  =====  ========  ======
none, E1 offers to the arbiter        1      3.093     2.471
slot counts                           3      2.001     2.008
slot counts                           5      3.390     3.024
slot counts (before)                  7      3.671     3.311
room signal, heads only               2      3.472     2.940
room signal, one pool entry           3      3.590     3.132
room signal, two pool entries         4      3.727     3.389
====================================  =====  ========  ======

Plain head-of-line order without windows, which would also drop the reorder
buffers, gave 3.093 on the workload, so the windows stay. Four ops a half
with the room signal reach the figures of seven with slot counts. A review of
the change found a lane flooded from one source taking 17 cycles to its class
at a tick change, and the lanes now take no descriptor in the two bubble
cycles. A new testbench phase (in ``same_source``) checks the 16-cycle bound
on every result of such floods, and it fails on the design without the pause.
The synthesised engine changed as follows.

======================  ===============  ===============
Figure                  Before           Room signal
======================  ===============  ===============
Synthesised cells       78,367           67,091
Registers               22,003           17,003
Cell area, synthesis    13,800 um2       11,455 um2
Window half             3,664 cells      1,952 cells
Workload, seeds 0-8     3.641 to 3.724   3.660 to 3.747
Random, seeds 0-8       3.31 to 3.42     3.315 to 3.410
======================  ===============  ===============

5 Global route trial
====================

The new RTL was placed on the partition's views of its third ECO round (run
29), with setup at +0.12 ps and hold at +0.11 ps at placement. Most of the
cells left the west and east channels, while the north and centre channels,
where the lanes and the pair sites are, stay about 70% full:

.. code-block:: text

   channel        rows_um2    cells_um2      use
   north            4126.0       2989.7    72.5%
   centre           3948.6       2704.7    68.5%
   south            4126.0       2606.6    63.2%
   west             3876.1       1276.7    32.9%
   vertical         2559.6       1678.5    65.6%
   east             3876.1       1511.7    39.0%

A global route of this placement with the clock nets left out (run 30, five
extra iterations, the stage's layer adjustments) still overflowed on every
layer from M2 to M7:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              602304        523440           86.91%             6 /  2 / 202290
   M3              833068        660409           79.27%             3 /  8 / 199422
   M4              712749        464686           65.20%             7 /  1 / 102990
   M5              896139        334796           37.36%             2 /  7 / 41720
   M6              588519        284129           48.28%             6 /  1 / 42765
   M7              603887         99167           16.42%             1 /  4 / 3309
   Total          4236666       2366627           55.86%            25 / 23 / 592496

Run 25 routed the clock tree and its repair buffers as well, so the two are
not strictly comparable, but demand fell by 29% and the overflow by 27%, and
the overflow is still spread along the north, centre and south channels and
over the partitions beside them. Channels that are
70% full of cells leave too few M2 and M3 tracks for their own pins, and the
east-west buses then have nowhere to go. The channels must hold far fewer
cells, about the engine's planned 32,000, before the engine can route. At the
cell counts of section 4 that means dropping the windows and reorder buffers,
which costs the workload figure (3.093), or more channel area than the three
horizontal and one vertical channel of the plan, which costs die area. Neither
was done in this pass. No clock tree or detailed route was run on this
placement.

6 Narrow buses
==============

The floorplan document plans a 21-bit word bus for the seed, one 64-bit
maintenance beat bus per pair site and one insert bus per site, where the RTL
had carried a 128-bit seed to every hasher, a 196-bit request beat to every
partition link and four 64-bit ``ins_`` buses to the queue. These buses are
now in the RTL (specification, sections 7.7 to 7.9), for 958 more cells
(68,049). The same placement and global-route trial as in section 5 gave the
following (runs 31 and 32).

======================  ===============  ===============
Figure                  Run 29 and 30    Run 31 and 32
======================  ===============  ===============
Synthesised cells       67,091           68,049
Setup WNS, placed       +0.12 ps         -206.6 ps
Hold WNS, placed        +0.11 ps         -3.40 ps
North channel use       72.5%            69.7%
Centre channel use      68.5%            68.5%
Global route demand     2,366,627        2,224,717
Overflow                592,496          492,633
M2 usage                86.9%            81.4%
======================  ===============  ===============

The buses took 17% off the overflow. The worst setup path of run 31 runs from
the tick-bubble register in the datapath through buffers across the die to
the arbiter of partition 1 at site E, then through that half's room signal
back to lane 1's tag counter in the north channel (1,148 ps against 941 ps).
Each partition link now keeps its own tick and bubble registers
(``c063350``). That RTL placed in the same way (run 33) gave -333.2 ps, TNS
-3.5 ns and hold +0.21 ps. Its worst path starts at the insert engine's hold
flag for partition 2 in the vertical channel, passes that partition's
arbiter at site W and the lane 2 half's room signal, and ends at lane 2's tag
counter (1,275 ps against 941 ps), so the room signal itself is the long
path. It should be registered, with one more pool entry in each half to take
the op already on its way. Between runs 25 and 30 the overflow fell by about 19,000 gcells for every
1,000 synthesised cells removed. At that rate it would reach zero near 36,000
cells, close to the planned 32,000. This extrapolates from two runs that
differ in their clock nets, so it is an estimate only.

7 Registered room flag, a trial
===============================

A half's room flag was made a register (``8d201f5``) that promises a free
pool entry at the next edge whatever the grants, so no grant of the current
cycle reaches a lane, and each half got a third pool entry to make up the
cycle. Placed as in run 33 (run 36):

======================  ===============  ===============
Figure                  Run 33           Run 36
======================  ===============  ===============
Synthesised cells       68,049           74,244
Window half             1,952 cells      2,367 cells
Setup WNS, placed       -333.2 ps        -97.8 ps
Setup TNS, placed       -3.5 ns          -0.42 ns
Workload, seeds 0-8     3.596 to 3.697   3.575 to 3.727
Random, seeds 0-8       3.276 to 3.359   3.334 to 3.428
======================  ===============  ===============

With two pool entries and the registered flag the default seed gave 3.618
and 3.240. The worst path of run 36 no longer crosses the die. It runs inside
lane 2's ingress, from the register that selects the fresh or the held hash,
through the choice of the half's room flag, to the lane's tag counter, over
long wires between the lane's own cells (1,045 ps against 941 ps). The trial
cost 6,195 cells and took the workload's lowest seed below 3.6, so it was
reverted (``ff00d53``). A registered site bit in E1 and a tag taken at
acceptance would shorten that path without the extra pool entry.

8 First pass to GDS
===================

The engine of ``c063350``'s RTL, unchanged since, was taken through every
stage on the partition's views written from run 35's final database (runs
37 to 41), however dirty, to reach a sign-off verdict. The figures at each
stage are given below. Slack before the detailed route rests on estimated or
global-route parasitics.

======================  ===========  ===============  =================
Figure                  Placed (37)  Clock tree (38)  Global route (39)
======================  ===========  ===============  =================
Setup WNS at SS         -337.8 ps    -394.0 ps        -1,163.1 ps
Setup TNS at SS         -4.9 ns      -23.3 ns         -676.6 ns
Hold WNS at FF          +0.20 ps     -154.9 ps        -363.7 ps
core_clk registers, SS  ideal        592 to 795 ps    693 to 1,117 ps
Overflow                n/a          n/a              575,209
Instances               n/a          91,086           91,086
======================  ===========  ===============  =================

The placed channels are 72.5% (north), 69.1% (centre), 61.8% (south),
64.2% (vertical), 40.8% (west) and 46.1% (east) full of cells. The clock
tree holds 609 clock-gate copies, and 13 and 27 delay buffers bring the
partitions' registers to within 7.6 ps of the core_clk mean and axi_clk to
within 8.2 ps of it. Its hold repair stopped at its buffer limit
(RSZ-0060). The worst setup paths after the tree are the room signal again,
from a window half's offer register in lane 0 to the E1 clock-gate enable of
lane 2 (-394.0 ps), and from the insert engine's hold flag for partition 2 to
lane 1's E0 gate (-323.2 ps). The worst hold paths (-145.5 ps) end at
window heads and reorder entries whose gated clocks arrive late against
their launch registers.

The global route overflows on every layer (M2 91.4%, M3 83.8% and M4 73.8%
used):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              598642        547103           91.39%             8 /  2 / 202651
   M3              833068        698038           83.79%             2 /  6 / 154222
   M4              712755        526193           73.83%             8 /  1 / 127767
   Total          4233014       2650482           62.61%            27 / 20 / 575209

The congestion report lists at most 20,000 gcells, which the stage's own
line gives as its count. The slew and capacitance repair on global-route
parasitics was first started as before. It had reported no progress on its
84,860 nets when it was stopped, and in run 25 it had taken over an hour on
one thread, so it is now skipped over an overflowing route (``5b3c135``). The clock nets detour
around the congestion, which spreads the core_clk registers to 1,117 ps.

The detailed route (run 41, ``145de26``) made two passes of the router on 8
threads, 1 h 42 min and 58 min, with a peak of 19.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2640061.
   [INFO DRT-0199]   Number of violations = 611006.
   [INFO DRT-0267] cpu time = 20:37:48, elapsed time = 02:40:09, memory = 17798.14 (MB), peak = 19077.59 (MB)

On parasitics extracted from that database the setup WNS was -1,021.1 ps
(TNS -466.9 ns) and the hold WNS -346.7 ps, with the core_clk registers at
688 to 1,069 ps at SS and the partitions' registers 54 to 61 ps early
against their mean. The router's report lists at most 10,000 markers of
each kind, and those it lists are shorts, metal and end-of-line spacing,
cut spacing and cut shorts, most on V6, M6 and M2 to M4.

The database of run 41 was lost. Its script was edited while the stage ran,
to correct a comment on the number of passes. The interpreter read the rest
of the script from the shifted offset, so the stage failed on its last line
after it had saved the database, and make deleted the database as the
failed target. The detailed route was started again on the same inputs.

9 Sign-off on the globally routed database
==========================================

So that the sign-off command could judge the engine in this pass, the
finish stage (``flow/engine/finish.tcl``) was run on the globally routed
database of run 39, in a build folder of its own, and ``signoff run
signoff/engine.toml -j 6`` judged its database, GDS and netlist (run 42,
``78a1003``). Extraction found no wire, so no SPEF was written. The
checks that follow came out as below.

======================  ========  =============================================
Check                   Result    Figure or cause
======================  ========  =============================================
lock, design, bench     PASS      16 of 16 testbench runs
coverage                PASS
mutants                 PASS      3 survivors, as before
equiv                   PASS      final netlist against the synthesised one
placement, grid         PASS
macros                  PASS
size                    OPEN      65,016 cells against 48,000
structure               FAIL      AXI response outputs constant, ``prot`` unread
crossings               FAIL      the scan-shift reset entry matches nothing
rtl                     FAIL      294 of 17,411 registers differ from the RTL
gatesim                 FAIL      0 of 24, partition assertion from seeds 2, 3
routing, lvs            FAIL      83,442 of 83,470 signal nets open
timing, power, ir       ERROR     extraction found no routed net
======================  ========  =============================================

The structure check's constant outputs (``s_axi_bresp``, ``s_axi_rresp``)
and unread inputs (``s_axi_awprot``, ``s_axi_arprot``) are those of the
interface document, section on the AXI4-Lite slave, and go under
``[[allow]]`` with that reason. The crossing entry for the resets in scan
shift matches nothing because the command does not search that mode, so it
is removed. The gate-level runs stop at the first clock edge (1 ns) in the
partition's assertions (``normal_outside_exclusive``, ``buffer_unique``),
which these runs judge as RTL. From a random or all-ones start the
assertions are evaluated on register values that no reset has yet set, and
all 12 runs pass from seed 1 on both netlists. The RTL check's 382 RTL registers without a partner are
the configuration counters ``counter[2]`` to ``counter[12]`` and the second
site's ``beat_count[1]`` in the insert queue, both unpacked arrays in the
RTL. Synthesis stores them as two flat arrays (``counter[0][0..255]`` and
``counter[1][0..159]`` in the final netlist, and ``beat_count[0][0..3]``),
so their names no longer match the RTL's. The differing registers
(``u_config.cdc_rdata``, the insert queue's entry registers, write pointer
and regfile write enables) are those fed by the unpartnered ones. The
partition's carry registers had the same problem and became packed arrays
(section 8 of the partition's routing record).

With those two changes to ``signoff/engine.toml``, ``signoff run
signoff/engine.toml --only structure,crossings`` on the same netlist passed
both checks (run 43). The other misses of run 42 are rows of
``signoff/pending``, and the check lines of run 42 are kept in
``runs/excerpts/engine_signoff_run42.txt``. The DRC deck ran on 274 of the
die's 1,369 windows of a GDS without routed wires, so its pass says little
about the engine's layout.

The project's own checks (``scripts/signoff_checks.sh engine``) ran on the
same final netlist and database, with the partition's final netlist of run
35 (floorplan check before its engine mode existed):

.. code-block:: text

   FAIL  engine_floorplan       FLOORPLAN CHECK FAIL (13)
   PASS  engine_scan            SCAN PASS: 20 chains, 38585 flops, pattern seen at every scan_out after exactly its chain length
   PASS  engine_slvt            SLVT PASS: 22.24% of 277807 cells over the whole, worst level rse_engine 24.92% (limit 28%)
   PASS  fourstate              FOURSTATE PASS: 34 control outputs known in each of 600 cycles after reset (860 descriptors, 787 results)
   FAIL  ir_sum                 IR FAIL: cannot read build/signoff/engine/ir/VDD.voltage.csv: No such file or directory
   FAIL  flat_timing            FLAT TIMING FAIL: cannot read build/engine/final.spef

The floorplan check then applied the partition's targets to the engine. Its
engine mode (``14042c0``) fails on the placed database of run 37 only on the
six north-south channel segments, which are 12.024 um wide against 12 um:
``flow/engine/floorplan.tcl`` rounds each partition's span up to
``ceil(163.08 / 0.054)`` sites, which evaluates one site high, and
``place_macro`` moves the partitions a little further east. The east-west
channels are 11.880 um. The IR sum and flat timing cannot run without the
engine's IR figures and SPEF.

10 Sign-off on the detailed-routed database
===========================================

The detailed route of run 41 was repeated on the same inputs (run 44) and
gave the same figures to the last digit: 611,006 violations after two
passes (2 h 23 min on 8 threads, peak 19.3 GB), setup WNS -1,021.07 ps,
TNS -466.9 ns and hold WNS -346.67 ps on extracted parasitics. The finish
stage filled the database, streamed the GDS and wrote the final netlist and
SPEF. Its own static IR estimate, with the bumps as sources and the flow's
default activity, gives 45.1 mV (6.44%) of worst drop on VDD and 34.0 mV
(4.86%) on VSS, against 2.5 mV and 3.0 mV on average. That estimate is not
the sign-off figure and was not analysed further.

``signoff run signoff/engine.toml --record -j 6`` then judged the final
database (run 45, ``26d9dec``). After 14 minutes the kernel's out-of-memory
killer stopped the command's own process at 20.4 GB, while the partition's
clean rebuild ran its first ECO round beside it (19 GB). The checks that
ended before that are given below, and their lines are kept in
``runs/excerpts/engine_signoff_run45.txt``.

======================  ========  =============================================
Check                   Result    Figure or cause
======================  ========  =============================================
lock, design, bench     PASS      16 of 16 testbench runs
structure, crossings    PASS      with run 43's configuration
coverage, equiv         PASS
placement, grid         PASS
macros                  PASS
parasitics              PASS      only the pending row failed, now removed
corners, power          PASS      only the pending rows failed, now removed
size                    OPEN      65,016 cells against 48,000
gatesim                 OPEN      0 of 24, partition assertion from seeds 2, 3
electrical              OPEN      3,275 pins over the slew limit at SS
slack                   OPEN      -1.021 ns setup at SS, -0.347 ns hold at FF
rtl                     OPEN      294 registers, as in run 42
======================  ========  =============================================

The remaining checks were started again with ``--only`` and an output
folder of their own, at three jobs. The rtl check finished with the same
294 differing registers and three regfile write enables as in run 42. The
routing and LVS checks then drove the free memory under 2.5 GB, and a
watch script stopped the command. Clocks, sdc, constrained, exceptions,
routing, lvs, levels, goals, ir, drc and record have therefore not been
judged on this database. They need the machine's memory to themselves.

The worst setup path runs from the insert engine's beat code register to
link 1's request register, and the slew misses sit on the links' request
multiplexers, whose nets detour round the congestion. The hold misses end
at window heads behind late gated clocks, as after the clock tree.

11 Size set and the second pass
===============================

Two sets of engine RTL changes were measured against the size limit, both
with the full testbench passing. The smaller one keeps one issue pool of
three ops in each lane, beside E1, and puts four head registers at the pair
sites. It synthesised to 52,304 cells, but its bus select waits for the heads'
free flags, which follow the grants of the same cycle. The placed path then
runs from the insert engine's hold flag through link 3's grant, the head's
free flag and lane 0's pool select to a head register, across the north
partition twice (run 46, never committed):

.. code-block:: text

   Startpoint: u_insert_engine/mnt_hold[3]$_SDFFE_PN0P_
   Endpoint: u_datapath/g_lane[0].g_half[1].u_heads/g_head[0].data_n[70]$_DFF_P_
     2   17.81   34.58  186.37  295.52 v u_datapath/g_link[3].u_link/place11729/Y (BUFx12f_ASAP7_75t_SL)
     4   13.43   25.14  102.77  649.28 ^ u_datapath/g_lane[0].u_pool/place10367/Y (BUFx12f_ASAP7_75t_SL)
     4   11.00   33.95  168.07 1408.94 v place9258/Y (BUFx6f_ASAP7_75t_L)
                               -472.03   slack (VIOLATED)

Its clock tree began at -716.1 ps and TNS -1,168 ns before repair (run 47),
and it was stopped there. The set that was kept (``ab484d1``) leaves the
window halves as they were and takes only the changes that move no cycle,
with 24 reorder tags: inverted storage where a flop drives a port, E1's hash
register on E1's gated clock, link data selected by the pick alone, shared
XOR terms in the hash, one register per event half and a one-stage insert
hasher. The configuration counters and the insert queue's beat counts became
packed arrays for the RTL check. Selecting the link data by the pick took the
credit and hold terms out of 180 data bits, and the room path no longer
binds at placement (run 48):

======================  ============  ============  ===============
Figure                  Before (37)   Pool (46)     Kept set (48)
======================  ============  ============  ===============
Synthesis cells         70,905        52,304        60,212
Sign-off count          65,016        47,723        55,112
Placed WNS at SS        -337.8 ps     -472.0 ps     -17.7 ps
Placed TNS at SS        -4.9 ns       -960.7 ns     -0.03 ns
North channel use       72.5%         63.3%         68.4%
Centre channel use      69.1%         70.1%         67.8%
South channel use       61.8%         49.4%         52.4%
======================  ============  ============  ===============

The testbench passes 16 of 16 runs with the kept set, coverage passes and
the mutant run catches its quota (``signoff run --only`` with output
folders of their own). Over seeds 0 to 8 the workload run gives 3.588 to
3.696 (3.667 at the default seed) and fails at seed 4 on its 3.6 goal, and
the random run gives 3.265 to 3.364. The floorplan now keeps every channel
at most 12 um (``ad5e159``, 11.880 to 11.976 um by the floorplan check).

The kept set was taken on through the clock tree (run 50) and the global
route (run 51) on the partition's run-35 views:

======================  ===============  =================
Figure                  Clock tree (50)  Global route (51)
======================  ===============  =================
Setup WNS at SS         -383.0 ps        -754.3 ps
Setup TNS at SS         -43.3 ns         -581.2 ns
Hold WNS at FF          -203.1 ps        -450.8 ps
Overflow                n/a              505,462
======================  ===============  =================

The tree stops hold repair at its buffer limit (RSZ-0060) again, and the
core_clk registers spread over 533 to 773 ps at SS. Setup after the tree is
bound by clock-gate enables: the E0 and E1 gates of the lanes sit near the
root, so their enables lose the tree's latency (``desc2_valid`` to lane 2's
E0 gate, -383.0 ps). The global route still overflows on M2 to M6:

.. code-block:: text

   M2              606800        462031           76.14%             8 /  2 / 157402
   M3              830158        642067           77.34%             2 /  8 / 164606
   M4              709476        445986           62.86%             8 /  2 / 89991
   Total          4229870       2316084           54.76%            28 / 25 / 505462

Taking 10,700 cells out removed only 12% of the overflow, far less than
the 19,000 gcells per 1,000 cells seen between runs 25 and 30. Over the
partitions only M7 is free, and it runs north-south, so all east-west
traffic (the lanes' 173-bit broadcasts to both sites and the links'
requests) must pass through the 12 um channels on M2, M4 and M6, which is
where the overflow sits. The size of the logic is therefore not the main
cause. A routable engine needs fewer east-west wires (for example lanes
hashed and windowed at their own site, as the floorplan document plans for
lanes 2 and 3) rather than fewer cells.

The mutant check on the kept set catches 28 of 30 mutants and 20 of 20 in
control logic. The two survivors are argued equivalent here, and no
induction run was made for them:

- ``rse_event_ingress.sv`` line 67, bit 2 of ``window_avail[h]`` stuck at
  0. Each half's count starts at ``WINDOW_DEPTH`` (1) after reset, and a
  slot is only given back after it was taken, so the count never exceeds 1
  and bit 2 is never set.
- ``rse_age_timer.sv`` line 23, ``age_interval != 0`` stuck at 1. With an
  interval of 0 the mutant ends an interval when the count reaches 0xFFFF.
  The count is held at 0 while the interval is 0, and otherwise stops at
  ``age_interval - 1``, at most 0xFFFE, so it never reaches 0xFFFF.

The engine's gate-level runs stop at the first clock edge from seeds 2 and 3
and from all ones, on the partition's ``normal_outside_exclusive``
assertion, because at the top the command simulates the partition as its
RTL, and the partition's reset arrives through the engine's synchroniser two
edges after a random start. As a trial, a copy of ``signoff/engine.toml``
gave the partition a model made from its final netlist (run 35's, written
by ``write_verilog`` without filler and tap cells) and the SRAM models, and
``signoff run --only gatesim`` on run 44's netlists then passed all 24 runs.
That configuration was not kept: the command also runs the bench, design
and mutant checks on the model, which CI cannot build, and its levels help
asks for the block to be simulated as its RTL at the top. The row stays in
``signoff/pending``.

12 Detailed route of the size set
=================================

The kept set's global route (run 51) went on to the detailed route on 8
threads (run 52, ``ad5e159``). Two passes took 1 h 53 min with a peak of
18.0 GB and left 486,101 violations, against 611,006 before the size set:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2096555.
   [INFO DRT-0199]   Number of violations = 486101.
   worst slack max -924.10
   tns max -846360.38
   worst slack min -608.48

The finish stage then stopped on the grid's connectivity check before its
IR estimate (run 53):

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_insert_engine/u_queue/hold22284/VDD at location (187.299um, 222.750um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The 171 cells that it lists (57 on VDD, 114 on VSS) all stand in the first
row above each of the three regfiles, at x 170 to 190 um. The placement
halo round the regfiles is 0.54 um, so that row takes cells, but the
regfiles' grid has a halo of 1.0 um, so the channel's M5 straps stop
above that row and its rails reach no strap. The earlier floorplan had the
east partitions 0.048 um further east, and an M5 strap at x 187.8 um then
crossed the end of those rails. ``flow/engine/pdn.tcl`` should give the
regfiles' grid the placement's halo, or the rows next to them a placement
blockage. That change reruns every stage from the grid, so it was not made
in this pass. The finish stage now reports a failed connectivity check in
its IR estimate and still hands its database to the sign-off command
(``e025203``), which judges the grid itself.

13 Sign-off on the size set's final database
============================================

``signoff run signoff/engine.toml --only`` with every check but routing,
lvs, drc and the mutants ran on run 53's final database on 4 threads (run
54, ``e025203``), beside the partition's clean rebuild. The machine was
replaced before the run ended, and its report folder, its log and every
database of runs 48 to 53 went with it. The figures below are the ones that
the run printed before then; the checks clocks, sdc, constrained,
exceptions, levels and goals had not printed a result, so run 54 gives none
for them.

==============  ======  =========================================================
Check           Result  Figure printed by run 54
==============  ======  =========================================================
size            OPEN    55,112 cells against 48,000 (listed)
grid            FAIL    VDD 63 and VSS 129 cell pins cut off from the grid
rtl             FAIL    every register matched the RTL; FAIL only because the
                        listed ``engine:rtl`` row no longer matched a miss
gatesim         OPEN    0 of 24 runs pass; from seed 1 too, the partition's
                        assertion ``normal_outside_exclusive`` stops the run at
                        2,000 ps, before the reset has set the registers it reads
ir              OPEN    VDD and VSS "not in one piece"
electrical      OPEN    2,664 pins over the slew limit at SS, worst 1.741 ns
slack           OPEN    setup at SS -0.9241 ns (3,533 of 33,512 endpoints), from
                        ``u_insert_engine`` ``mnt_hold[3]`` to lane 1's skid
                        clock-gate enable; output_setup -0.4401 ns; hold at SS
                        -0.60848 ns (4,523 endpoints); setup at TT -0.654 ns
==============  ======  =========================================================

The checks placement, structure, design, equiv, crossings, coverage, bench,
power, macros, parasitics and corners passed.

The grid's cut-off pins are the cells of section 12 in the first row above
each regfile. ``f4bb6d6`` gives the regfiles' grid a halo of 0.50 um, inside
the placement halo of 0.54 um, so that those rows keep their rails. The
project's own floorplan check on the same database failed on signal wire
shapes in all four monitor keep-outs (11, 73, 6 and 2 shapes on M1 to M7):
the keep-outs lie inside the partitions, whose abstract blocks M1 to M6
there and whose engine obstruction blocks M7, so these are wires that the
router left across obstructions among its 486,101 violations, not a missing
blockage. They stay as a miss of the keep-out target while the engine's
route overflows.

14 Grid halo, gate-level starts and views before the partition's tree
=====================================================================

The machine was replaced between sessions, so the partition was built
again from a clean checkout with ``make THREADS=8 signoff-partition`` (run
55, ``f4bb6d6``), and the engine was built beside it in a build folder of
its own on 6 threads (run 56, ``f4bb6d6``), on views written from its own
copy of the partition at the placed stage, the Makefile's default.

Grid. ``f4bb6d6`` gave the regfiles' grid a halo of 0.50 um. The sign-off
command's grid check, run through a copy of the configuration whose
``files.odb`` names the grid-stage database, still found one rail cut off
with 0.50 um:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 230 s
         fail connected/VSS: 4 pins and shapes are cut off: PHY_EDGE_ROW_835_2_Left_21/VSS,
         PHY_EDGE_ROW_835_2_Right_10/VSS, M1 (177.768um, 226.791um) - (188.622um, 226.809um), ...

That rail is the top of the last row below ``u_key_low`` (bottom edge at
227.376 um). The core M5 straps between the regfiles end at 226.821 um, 12
nm past the rail, and carry no via to it. With a halo of 0.27 um (one row)
the same check on a grid-stage database built from that change passes 7 of
7 (``97b88ae``). On run 56's placed database, with 0.50 um, the check found
10 cells of that row cut off (PSM-0039 at y 226.800 um), against 171 cells
with 1.0 um in run 53.

Gate-level starts. With the partition's assertions started after four
cycles of their reset (``acea630``), ``signoff run --only gatesim`` through a
copy of the configuration whose ``files.odb`` names run 56's floorplan
database (so both netlists are the synthesised one) passed 24 of 24 runs,
where run 54 passed none. The final netlist of the engine has not been
simulated with that RTL. The partition's mutants (27 of 30, 19 of 20, the
same four survivors) and coverage passed unchanged on the new RTL.

Views before the tree. Run 56 placed at -93.1 ps (TNS -5,979.7 ps, hold
-92.6 ps), but its clock tree came out 7.8 ns deep:

.. code-block:: text

   cts: 314 delay buffers, partition registers minus core_clk -3.7 ps
   cts: 398 delay buffers, core_clk minus axi_clk -8.9 ps
   clocks: core_clk               7787.7   4235.4   7713.5   7904.5      0.0
   clocks: u_partition0 pin       6536.9   6603.8
   worst slack max -2343.72
   worst slack min -2979.36
   cts: hold repair stopped at its buffer limit (RSZ-0060)

A view written before the partition's tree gives its clk pin the load of
every sink (1,248.4 fF at SS and 1,406.8 fF at FF), so the one feed buffer
of the four partitions drives 5 pF, their pins arrive several nanoseconds
late, and the delay-buffer rounds pad the register tree to match. The
partition's views written from its clock-tree database give the pin 19.5
fF. ``59fe5c4`` stops the engine's tree stage on a view whose clk pin is
over 50 fF; the check fails on run 56's views and passes on the clock-tree
view. Run 56 was stopped in its global route, since its tree is not one
that the flow would keep and its detailed route could not end in time for
a sign-off run in this session.

15 The current flow on the partition's clock-tree views
======================================================

The engine was built again from ``59fe5c4`` through global route on 6
threads (run 57), with the regfiles' grid halo at 0.27 um and on views
written from the clock-tree database of run 55's partition, one corner per
session (``make engine-groute`` with ``PARTITION_LEF``,
``PARTITION_LIB_SLOW`` and ``PARTITION_LIB_FAST`` set to them). The views'
clk pin is 19.5 fF at FF. These views come before the partition's routing
and ECO rounds, so the engine's figures are not final ones.

==========================  ================  ================
Figure                      Run 57            Runs 48 to 51
==========================  ================  ================
Setup WNS, placed           -193.0 ps         -17.7 ps
Setup WNS, clock tree       -316.2 ps         -383.0 ps
Setup TNS, clock tree       -23,019 ps        -43,335 ps
Hold WNS, clock tree        -188.6 ps         -203.1 ps
core_clk registers at SS    586 to 812 ps     533 to 773 ps
Setup WNS, global route     -944.2 ps         -754.3 ps
Hold WNS, global route      -346.4 ps         -450.8 ps
Global-route overflow       494,688           505,462
==========================  ================  ================

The tree is sane again on the clock-tree views: the partitions' registers
stand 41 to 43 ps after the mean core_clk register, and hold repair again
stopped at its buffer limit (RSZ-0060). The global route still overflows
on every layer from M2 to M7 (M2 74.8% and M3 77.3% used), as in run 51,
so the run was not taken to the detailed route. ``runs/engine_placed.png``
is run 57's placement: the four partitions, the channels filled with the
engine's cells and the three regfiles in the north arm of the vertical
channel.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              613934        459434           74.83%             8 /  2 / 152292
   M3              842111        650905           77.29%             2 /  8 / 165038
   Total          4255479       2327568           54.70%            30 / 26 / 494688
   route: global route, repaired
   worst slack max -944.18
   tns max -928710.75
   worst slack min -346.43

16 Detailed route with the narrow grid halo
===========================================

The machine was replaced again, with every build. The engine of
``7685b21`` was built on 6 threads in a build folder of its own (run 59),
with the regfiles' grid halo at 0.27 um and the partition's assertions
started after their reset, on views written from the clock-tree database
of run 58's partition, one corner per session (clk pin 19.5 fF at FF as in
run 57). It was taken through the detailed route, so that the grid and the
checks that run 54 never reached could be judged on a routed database.

==========================  ================  ================
Figure                      Run 59            Runs 57 and 52
==========================  ================  ================
Setup WNS, placed           -207.1 ps         -193.0 ps
Setup WNS, clock tree       -322.2 ps         -316.2 ps
Hold WNS, clock tree        -197.9 ps         -188.6 ps
core_clk registers at SS    507 to 746 ps     586 to 812 ps
Global-route overflow       488,764           494,688
Setup WNS, global route     -1,009.7 ps       -944.2 ps
Routing violations          463,090           486,101
Setup WNS, routed           -1,009.7 ps       -924.1 ps
Hold WNS, routed            -431.2 ps         -608.5 ps
Detailed route, 6 threads   3 h 21 min        n/a
==========================  ================  ================

The detailed route's first pass left 1,994,131 violations and its second,
the last that the stage runs, 463,090:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1994131.
   [INFO DRT-0199]   Number of violations = 463090.
   [INFO DRT-0267] cpu time = 19:14:35, elapsed time = 03:21:21, memory = 16608.36 (MB), peak = 17679.40 (MB)
   worst slack max -1009.72
   tns max -1400355.62
   worst slack min -431.23

On the extracted route the core_clk registers spread from 736 to 1,178 ps
at SS (mean 821.9 ps) and the partitions' registers stand 78 to 99 ps
before that mean, because the detours of the overflowing route lengthen
the tree's wires in the channels more than the partitions' feed.

The engine cannot have a final database until the partition has its GDS,
so ``signoff run --only sdc,constrained,exceptions,clocks,grid`` was run on
the routed database through a copy of the configuration whose
``files.odb`` names it and whose partition views are those of the run
(run 59, 25 min on 4 cores):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1492 s
   PASS  constrained  19 of 19 items passed, 1493 s
   FAIL  clocks       11 of 16 items passed, 1493 s
           fail port_skew/func/SS/core_clk: 0.35613 ns (at most 0.05), u_datapath/g_lane[0].u_reorder/done[0]$_SDFF_PN0_/CLK at 1.178, mean 0.8219; 400 of 1738 port registers over
           fail slew/func/TT: 253.58 ps (at most 60), u_config/counter[57]$_SDFF_PN0_/CLK; 19 of 15755 pins over
   PASS  sdc          21 of 21 items passed, 1493 s
   FAIL  grid         6 of 7 items passed, 129 s
           fail pins: 3200 supply pins are on no net of their kind (global_connect ties cells that were added late): rebuffer21824/VDD, ...

The sdc, constrained and exceptions checks, cut off with the machine in run
54, pass. The clock check fails on port-register skew at every corner
(400 of 1,738 port registers more than 50 ps from the mean) and on 19
clock pins over 60 ps at TT, on a tree whose wires follow the overflowing
route. The grid check's 3,200 pins belong to buffers that the global
route's repair added after the last ``global_connect``, which the finish
stage runs. On a copy of the routed database with ``global_connect`` run
the grid check passes 7 of 7, so the regfiles' grid halo of 0.27 um holds
on a routed engine. ``flow/engine/route.tcl`` now runs ``global_connect``
before it saves its database. Slack, electrical, gatesim, ir, routing and
lvs were not run on this database.

Once run 58's partition had its final GDS, the engine's finish stage was
run on run 59's routed database with a copy of that GDS, and ``signoff run
--only gatesim,slack,electrical,power,ir`` judged the final database
through a copy of the configuration (run 61, 17 min on 4 cores):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 626 s
   PASS  power        4 of 4 items passed, 684 s
   FAIL  electrical   1 of 13 items passed, 748 s
           fail slew/func/SS: 3582 pins over; worst place17985/A 1.474 ns (at most 0.32), place17986/A 1.433 ns (at most 0.32)
           fail capacitance/func/SS: 5 pins over; worst place18378/Y 99.57 fF (at most 92.16), u_config/_5235_/Y 96.32 fF (at most 92.16)
   FAIL  slack        18 of 36 items passed, 749 s
           fail setup/func/SS: -0.98218 ns (at least 0), desc1_valid to u_datapath/g_lane[1].u_ingress/u_e0_gate/u_icg_split3/ENA; 3758 of 33508 endpoints miss, by 1395 ns in all
           fail hold/func/SS: -0.43123 ns (at least 0), u_datapath/g_lane[0].u_reorder/g_entry[2].result_q[12]$_DFF_P_/QN to u_datapath/g_lane[0].u_reorder/head[20]$_SDFFE_PN0P_/SI; 4448 of 33506 endpoints miss, by 278.5 ns in all
   PASS  ir           2 of 2 items passed, 1004 s

The final netlist passes all 24 gate-level runs with the partition's
assertions started after their reset (``acea630``), where run 54 passed
none. The static drop is 0.63% (4.4 mV) at 72.8 mW, an estimate, because
the partitions' and regfiles' power is only what their Liberty views give.
Slack and slew fail as on every engine routed so far, on the detours of
the overflowing route. Structure, equivalence, routing, lvs, drc and the
mutants were not run on this database, whose partition views come from
the clock-tree stage.
