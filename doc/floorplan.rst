=======================
Muscari-RSE Floorplan
=======================

1 Partition
===========

1.1 Outline
-----------

The partition is a square core at 53% utilization, counting standard cells and
SRAMs at the first synthesis, with a 1.08 um margin on every side. For the
estimate of 22,000 cells of 0.11 um2 (2,420 um2) and 8,507 um2 of SRAM, the
core needs 20,617 um2. Its side is rounded up to whole 1.08 um steps, which
gives a 143.64 um core and a partition of 145.8 x 145.8 um at 52.7%. The
partition routes and places straps on M1 to M6 and has its power pins on M6.

1.2 Way groups
--------------

Each way's key SRAM (``fakeram_256x128``, 16.72 x 84 um) and its two score
banks (``fakeram7_128x64``, 16.72 x 21.6 um) form one column. The key SRAM is
flush with the north edge of the core and the banks stand below it, towards
the pins, so a column runs from about y = 15 um to the top of the core. The
SRAM pins lie on one long edge, and each column is turned so that this edge
faces the logic beside it, where the 128-bit key compare of P1 is placed.

The columns are listed below, west to east. Positions are approximate, since
every corner is snapped to the site and row grid.

====== ========= ============ ========== ====================================
Way    x (um)    Orientation  Pins face  Logic region faced
====== ========= ============ ========== ====================================
0      1.1       MY           east       17.8 to 41.1 um, west of the keep-out
1      64.2      R0           west       8.1 um channel east of the keep-out
2      80.9      MY           east       97.7 to 128.0 um
3      128.0     R0           west       97.7 to 128.0 um
====== ========= ============ ========== ====================================

Ways 1 and 2 stand back to back. The band below the columns, about 14 um high,
holds the port registers next to the pin block. Macros use R0, MX, MY or R180
only.

1.3 Monitor keep-out
--------------------

The keep-out is a 15 x 15 um box centred one third of the partition's width
from its west edge and at half its height (about x = 48.6 um, y = 72.9 um).
Its sides are widened to the site grid and its top and bottom to the middle of
a row, so the rows outside it keep their rails. No cell, tap, end cap, fill,
route or strap enters it on M1 to M7. An 84 um key SRAM cannot clear the box
vertically in a 144 um core, which is why one way group stands west of it and
three east.

1.4 Pins
--------

All signal pins stand in one block at the middle of the south edge, on M5 with
one pin every three tracks (0.144 um), about 47 um wide for 328 pins. The
block faces the pair site in the engine's centre channel.

2 Engine
========

2.1 Outline
-----------

The engine has two rows of two partitions with a channel along each side of
every partition: three east-west channels (north edge, centre, south edge) and
three north-south channels (west edge, centre, east edge). A channel is the
widest whole number of rows or sites within 12 um, 11.88 um for the east-west
channels and 11.988 um for the north-south ones. The specification limits the
width of a channel but not their number. Without the west and east channels the
rows held about 12,000 um2, against 13,900 um2 of standard cells at the first
synthesis, and global placement stopped at 116%. With them the rows hold
21,635 um2.

The die follows from the partition's side P and a 1.08 um margin, as the table
shows. For the present partition abstract (P = 159.84 um) the die is
357.80 x 357.48 um.

================== ========================================================
Direction          Sum
================== ========================================================
width              1.08 + 3 x 11.988 + 2P + 1.08 = 38.124 + 2P
height             1.08 + 3 x 11.88 + 2P + 1.08 = 37.8 + 2P
================== ========================================================

The partitions are placed as follows. R0 in the north row and MX in the south
row turn every pin block towards the centre channel, and leave every keep-out a
third of the way in from its partition's west edge in die coordinates. The
corners are given for P = 159.84 um.

================ =============== =========== ==========================
Instance         Position        Orient      Lower-left corner (um)
================ =============== =========== ==========================
``u_partition0`` north-west      R0          13.10, 184.68
``u_partition1`` north-east      R0          184.90, 184.68
``u_partition2`` south-west      MX          13.10, 12.96
``u_partition3`` south-east      MX          184.90, 12.96
================ =============== =========== ==========================

2.2 Units
---------

The engine's units follow the data flow. Each pair site is the part of the
centre channel between the pin blocks of one north and one south partition
(around x = 74 um for site W and x = 232 um for site E), so the partition links
cross the channel straight and never run along it. Every lane has a window
half at each pair site, and the half's head registers offer to the links
beside them.

======================== ===============================================================
Place                    Units
======================== ===============================================================
north channel, west half lane 0 and 1 pins, input registers, credit counts and hashers
north channel, east half lane 2 and 3 pins, input registers and credit counts
west channel, centre     AXI slave, configuration, counters, tick register, reset synchronisers
site W                   window halves of all five lanes, request registers, arbiters, credit counts, response registers, beat assembly register and insert transfer unit of partitions 0 and 2
site E                   the same for partitions 1 and 3
east channel, centre     event pins, input register, credit counts and hasher
vertical channel, north  insert queue regfiles, insert and aging engine
south channel, west half lane 0 and 1 reorder buffers and result pins
south channel, east half lane 2 and 3 hashers, reorder buffers and result pins
======================== ===============================================================

Lanes 2 and 3 are registered under their north pins and carried on M7 over
``u_partition1`` and ``u_partition3`` to the south channel, where they are
hashed. The M7 run is about 320 um and is buffered in the centre channel.
Each hasher sends its ops on M7 over the partition between it and each pair
site. The vertical channel's south arm holds only repeaters and clock
buffers.

The RTL has the window split and the narrow buses of section 3.3, but not
yet the south-channel hashing of lanes 2 and 3. It hashes all four lanes the
same way, straight from their input registers, so that hashing is an open RTL
change. The placed engine of the run records was built before the narrow
buses. With the window split its worst setup slack at SS went from -119.0 ps
to -4.65 ps, and its total from -1,381 ps to -27 ps (Muscari-RSE Engine
Placement Run, second placement).

2.3 Pins
--------

The engine's pins are placed as follows.

=========== =============================================== ================================
Edge        Ports                                           Place
=========== =============================================== ================================
north       ``desc0_`` .. ``desc3_``                        one quarter each, west to east
south       ``res0_`` .. ``res3_``                          one quarter each, west to east
east        ``evt_``                                        east channel, 60 um centred on the centre channel
west        ``s_axi_``, clocks, resets, ``tick_count``,     west channel, the same span
            ``scan_``
=========== =============================================== ================================

Each group is spread evenly over its span in the order of its names, on M5 along
the north and south edges and on M4 along the side edges, so that its input
registers spread along the channel below. The west span takes 173 pins, one
every 0.35 um (seven M4 tracks), and the east span 138.

3 Channel cuts
==============

3.1 Tracks
----------

The routing layers of the ASAP7 technology LEF are listed below, with the raw
tracks that cross an 11.88 um east-west channel, an 11.988 um north-south
channel and a 145.8 um partition. M1 is left out because it carries the cells' own
pins. M8 and M9 carry power only. A partition blocks M1 to M6, so only M7
crosses it, and the 15 um keep-out column removes 235 of its tracks.

====== ============ ========== ============= ============= ===============
Layer  Direction    Pitch (um) Across E-W    Across V      Over partition
====== ============ ========== ============= ============= ===============
M2     horizontal   0.036      330
M3     vertical     0.036                    333
M4     horizontal   0.048      247
M5     vertical     0.048                    249
M6     horizontal   0.064      185
M7     vertical     0.064                    187           2,043
Total                          762           769           2,043
====== ============ ========== ============= ============= ===============

"Across E-W" counts the horizontal tracks that cross a cut of an east-west
channel, and "Across V" the vertical tracks that cross a cut of a north-south
channel.

3.2 Buses
---------

The buses that cross the cuts are listed below with their widths, return
signals included.

=================================== ====== ==============================================================
Bus                                 Bits   Content
=================================== ====== ==============================================================
lane, registered descriptor          163   data 152, valid, tag 5, window and tag returns 5
lane, hashed op to a window half     177   key 128, cost 8, idx 32, partition, tag 5, valid, room of the two partitions 2
event, hashed op to a window half    171   key 128, amount 6, kind, idx 32, partition, valid, returned slots 2
partition link, per partition        328   req 196 + valid + credit, mnt 2, rsp 28 + valid, ins 64 + 3, cfg 21, clock, reset, scan 9
maintenance beats, per pair site      75   data 64, beat code 3, partition, strobe, ``mnt_valid``, ``mnt_ready`` and hold of two partitions
insert entries, per pair site         69   data 64, valid, victim, partition, miss request, miss grant
responses to the insert engine        24   per pair site, kind, mstat, class and count of two partitions
responses to reorder buffers          48   per pair site, class, score, hit, status, tag, lane, valid of two partitions
responses to counters                 14   per pair site
context to a reorder buffer           23   context 16, tag 5, valid, tag return
``cfg_`` broadcast                    21   valid, address 4, data 16
engine word bus                       21   valid, address 4, data 16 (seed words, AGE_INTERVAL, MAX_KICKS)
tick                                  16   registered ``tick_count``
control                                8   enable, clearing, clear_start, idle, count pulses
scan to a pair site                   17   ``scan_en`` and two partitions' chains
result, per lane                      34   data 32, valid, ready
=================================== ====== ==============================================================

3.3 Arrangements that do not fit
--------------------------------

Four arrangements put a cut over 60% and were replaced. The figures below come
from the bus widths above and the tracks of section 3.1.

.. list-table::
   :header-rows: 1
   :widths: 40 22 14 24

   * - Arrangement
     - Cut
     - Bits / tracks
     - Replaced by
   * - Four lanes hashed in the north channel, each sent whole (152 + 34
       bits) to both pair sites
     - north channel centre
     - 744 / 762 (98%)
     - lanes 2 and 3 hashed in the south channel
   * - One window per lane offering an op to each of the four partitions
     - north or south channel centre
     - 700 / 762 (92%)
     - windows split by pair site, one hashed op crossing
   * - One 196-bit maintenance bus per partition
     - vertical channel, north arm
     - 784 / 769 (102%)
     - one 64-bit beat bus per pair site
   * - Full-width buses in the centre channel: one 196-bit maintenance bus,
       two 64-bit ``ins_`` buses per site and a 128-bit seed
     - centre channel beside the crossing
     - 737 / 762 (97%)
     - 64-bit beat bus, one insert bus per site, engine word bus

Each of the three full-width buses of the last row is too wide even alone: the
maintenance bus gives 565 (74%), the two ``ins_`` buses 501 (66%) and the seed
543 (71%). The narrow buses cost little. The beats of an exclusive op are
assembled in a register at the pair site, one insert transfer per site runs at
a time, and each hasher keeps a copy of the seed loaded while the table
clears.

3.4 Cut table
-------------

Every cut of the adopted arrangement is listed below. No cut uses more than
60% of its raw tracks.

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 10 10

   * - Cut
     - Bits crossing
     - Bits
     - Tracks
     - Use
   * - north channel, centre
     - lane 0 and 1 ops to their site E halves (2 x 177)
     - 354
     - 762
     - 47%
   * - south channel, centre
     - lane 2 and 3 ops to their site W halves (2 x 177), site W responses to
       the lane 2 and 3 reorder buffers (48), site E responses to the lane 0
       and 1 reorder buffers (48)
     - 450
     - 762
     - 59%
   * - centre channel, west mouth to site W
     - ``cfg_`` 21, word bus 21, tick 16, control 8, scan 33, counters 28
     - 127
     - 762
     - 17%
   * - centre channel, either side of the crossing
     - beats 75, inserts 69, insert responses 24, word bus 21, ``cfg_`` 21,
       tick 16, control 8, scan 17, counters 14, event op 171
     - 436
     - 762
     - 57%
   * - vertical channel, foot of the north arm
     - beats 2 x 75, inserts 2 x 69, insert responses 2 x 24, word bus 21,
       control 8
     - 365
     - 769
     - 47%
   * - west channel, level with the centre channel
     - pins of the far half of the west span (AXI, clocks, resets, tick,
       scan)
     - 87
     - 769
     - 11%
   * - east channel, level with the centre channel
     - pins of the far half of the east span (``evt_``)
     - 69
     - 769
     - 9%
   * - partition pin block to its pair site
     - partition link
     - 328
     - 3,034
     - 11%
   * - over ``u_partition0``
     - lane 0 and 1 ops to site W (2 x 177), contexts 46, word bus 21,
       control 4
     - 425
     - 2,043
     - 21%
   * - over ``u_partition1``
     - lane 0 and 1 ops to site E (2 x 177), lanes 2 and 3 registered (2 x
       163), word bus 21, control 4
     - 705
     - 2,043
     - 35%
   * - over ``u_partition2``
     - lane 2 and 3 ops to site W (2 x 177), site W responses 48, scan 33,
       word bus 21, contexts 46
     - 502
     - 2,043
     - 25%
   * - over ``u_partition3``
     - lane 2 and 3 ops to site E (2 x 177), lanes 2 and 3 registered (2 x
       163), site E responses 48, word bus 21
     - 749
     - 2,043
     - 37%

The pin block row counts the vertical tracks of M3, M5 and M7 across the 47 um
block. The south channel centre is the tightest cut, so no further bus may be
routed along the south channel. The engine's global route must show no
overflow on these cuts.

4 Power grid
============

The package bumps stand at 50 um pitch over the engine, alternating VDD and
VSS, which gives each rail one bump per 5,000 um2 and about 20 bumps per rail
over the die. Each bump feeds the M9 mesh at every strap point under its pad.
The M8 and M9 straps carry power only and are sized from the early grid study
kept in the run records. The engine's M7 straps land on the partitions' M6
power pins and stay out of every keep-out.

Inside the partition, M1 and M2 follow-pins feed the rows, and M5 and M6 straps
run over the whole core, denser over the SRAM groups. A macro grid joins the
SRAMs' M4 rails to M5. The IR-drop shares of the two levels are derived in the
specification, section 8.8.
