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

4 Not run
=========

The engine's detailed route, GDS and sign-off run were not made. The global
route stage's ``repair_design`` on the overflowing routes ran single-threaded
for over an hour and left 102,285 instances at WNS -964.5 ps, TNS -656.4 ns
and hold -413.9 ps, with slew misses remaining. Those figures rest on the
overflowing routes and are given only as the stage's output.

The partition's views were written again from the final database of its
second ECO round (partition run 26), one corner per session. Its clock
insertion midpoint fell from 193.5 to 178.2 ps at SS and from 109.2 to 101.0
ps at FF, so the engine's tree, balanced to the earlier views, must be
balanced again to these.

