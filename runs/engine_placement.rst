=================================
Muscari-RSE Engine Placement Run
=================================

1 Cause
=======

The first engine placement stopped in global placement, because the channel
rows could not hold the engine's cells:

.. code-block:: text

   [INFO GPL-0016] Core area:                  116369.045 um^2
   [INFO GPL-0017] Fixed instances area:       104425.386 um^2
   [INFO GPL-0018] Movable instances area:      13921.357 um^2
   [ERROR GPL-0301] Utilization 116.559 % exceeds 100%.

The four channels of that floorplan (north, centre and south east-west
channels and one north-south channel) covered 15,550 um2, but the rows in them
held only 12,020 um2 (824,403 sites). The tap cell halo of 2.0 um beside and
1.08 um above and below every macro had cut a third of the north-south channel
and a fifth of each east-west channel away.

2 Fix
=====

The floorplan gained a 12 um channel along the west edge (AXI4-Lite,
configuration, clocks, resets, tick and scan) and one along the east edge
(event ingress). The halo was cut to 0.54 um on every side, which still keeps
the channel rails off the macros' edges. The slivers beside the insert queue
regfiles stay under the 2 um minimum row width and are dropped. With the
159.84 um partition the rows now hold 21,635 um2 (1,483,877 sites).

Four further changes were needed on the way:

* The partition's Liberty view was dropped from the engine's synthesis. Read
  beside the partition's RTL it stopped the elaboration with
  ``ERROR: Module `rse_partition' referenced in module `rse_engine' in cell
  `u_partition3' does not have a parameter named 'w'``. The partition is a
  black box there in any case.
* ``place_pins -random`` is obsolete in this OpenROAD (PPL-0113, no pin was
  placed and global placement stopped with GPL-0326), and without it the pin
  placer piled each lane's pins at one end of its quarter. Every pin group is
  now spread evenly over its span with ``place_pin``.
* A tie cell drove a constant into a whole partition link (156 pins, 1.67 ns of
  slew at SS), since modules keep their ports through synthesis and
  ``repair_design`` leaves tie nets alone. ``repair_tie_fanout`` now gives
  every load its own tie cell before repair.
* Global placement does not converge in the narrow channels. Every run
  diverged near 20% overflow and reverted to its best snapshot (GPL-0323,
  GPL-0999), which leaves some cells over the partitions. The legaliser is
  therefore allowed 90 um of displacement (the largest move was 81.3 um).

The partition views were taken from the partition's placed database with M7
open over the partition (M1 to M6 obstructed), so engine signals cross the
partitions on M7. The engine obstructs M7 over each monitor keep-out.

3 Results
=========

The figures before and after the fix are compared below. Slack is at SS with
both corners loaded and placement parasitics, hold is at FF, and clocks are
ideal. Run A kept the timing-driven buffers of global placement but had no tie
repair. Run B undid those buffers (``-keep_resize_below_overflow 0``), which
left 8,800 buffers for ``repair_design`` to place over the partitions, and
349 of them found no legal site (DPL-0036). Run C is the run of the committed
scripts.

==========================  =============  =============  =============  =============
Figure                      Before         Run A          Run B          Run C
==========================  =============  =============  =============  =============
Partition abstract (um)     158.76         160.92         159.84         159.84
Die (um)                    331.7 x 355.3  360.0 x 359.6  357.8 x 357.5  357.8 x 357.5
Channel rows (um2)          12,020         21,763         21,635         21,635
Engine cells, synthesis     87,315         80,652         81,616         81,616
Placement utilisation       116.6%         63.7%          63.5%          63.5%
Overflow at revert          stopped        0.203          0.202          0.210
Cell area placed (um2)                     13,205         failed         13,307
WNS (ps)                                   -128.2                        -119.0
TNS (ps)                                   -128.2                        -1,381.1
Failing endpoints                          1                             51
Hold WNS at FF (ps)                        -8.9                          -9.0
Slew violations                            253                           116
==========================  =============  =============  =============  =============

The tool's lines for run C are:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    63.541 %
   [WARNING GPL-0999] Revert to iter:  400 overflow: 0.210 HPWL: 1441456960
   [INFO GPL-1013] Total timing-driven delta area: 607.60 (+4.47%)
   max displacement           81.3 u
   [INFO RSZ-0094] Found 581 endpoints with setup violations.
   worst slack max -119.04
   tns max -1381.10
   worst slack min -8.99

The channel use of run C (standard cells with their centre in the channel,
over the area of the channel's rows) is given below. The whole engine is at
60.3%.

==========  ==========  ===========  ======
Channel     Rows um2    Cells um2    Use
==========  ==========  ===========  ======
north       4,051.2     2,919.4      72.1%
centre      3,877.4     2,632.2      67.9%
south       4,051.2     2,463.4      60.8%
west        3,801.9     1,871.3      49.2%
vertical    2,476.5     1,538.3      62.1%
east        3,801.5     1,882.1      49.5%
==========  ==========  ===========  ======

4 Worst paths
=============

Every failing path of run C is one cycle of the lane, window and link logic,
and each needs an RTL change rather than placement. The three kinds are listed
below.

========  =====================================================  ==========================================
Slack ps  Path                                                   Logic on it
========  =====================================================  ==========================================
-119.0    ``desc2_valid`` to ``g_lane[2].u_ingress/desc_ready``  input at 400 ps, accept into the reorder
                                                                 buffer's occupancy in the south channel,
                                                                 back to the ready register in the north
-59.8     ``g_lane[0].u_window/valid[4]`` to                     oldest-entry offer, link arbiter grant,
          ``g_lane[0].u_ingress/desc_ready``                     window dequeue and free-slot count, ready
-55.0     ``g_lane[3].u_window/age[18]`` to                      age compare and oldest-entry select, five-way
          ``g_link[2].u_link/req_data[20]``                      grant and request data mux at the pair site
========  =====================================================  ==========================================

The first path spans the die twice. ``descN_ready`` can be kept from a free
count registered in the lane, so that the input valid only updates it. In the
second and third, the window's offer, the grant and the dequeue all fall in one
cycle, and the offers cross a partition (about 160 um on M7) to the pair
sites. Registering each window's offer at its pair site, and deciding the
dequeue from the registered grant, would cut both. The near-critical paths of
run A also ran from a lane's hash register through the window's bypass into a
request register (582 ps of wire and buffers over a partition).

5 What was not run
==================

The engine has no scan flop swap or chain stitching yet, so its flops are
plain flops and the placed area lacks the scan flops' extra area. No clock
tree, global route or IR analysis was run on this placement. The 116 slew
violations (worst 514 ps against 320 ps, in the links and the lane 1 window)
come from ``repair_timing``, and no second ``repair_design`` was run after it.
Hold was not repaired. The slack above rests on placement parasitics, ideal
clocks and the partition's abstract. Runs B and C were synthesised from the
RTL as it stood when each started.

``make engine-early`` on run C gives SIGNOFF FAIL. The scan ports carry a
500 ps budget in the functional SDC, and the limits give the scan ports a
budget in ``scan_shift`` only:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  exceptions   3 of 3 items passed, 78 s
   PASS  constrained  19 of 19 items passed, 78 s
   FAIL  sdc          19 of 21 items passed, 79 s
           fail input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 29 more: no [[timing.port]] gives input_ns
           fail output_delay/func: scan_out[10], scan_out[11], scan_out[12] and 13 more: no [[timing.port]] gives output_ns

6 Second placement, windows split by pair site
==============================================

The worst paths of section 4 were removed in the RTL. Each lane now keeps
registered credit counts for its two window halves and its reorder tags, so
``descN_ready`` no longer waits on the reorder buffer's occupancy. The issue
window is split into one half per pair site, and each partition offers from
a head register beside its link, so the grant, request mux and dequeue are
local to the pair site. The hash is one stage, fed from a seed copy in the
lane. The event lane holds one op in each half.

The engine was synthesised and placed again with the flow of the day, which
now swaps and stitches the engine's own scan flops, and with the partition's
abstract as it stood (163.08 um square), so the comparison with run C is not
exact. Runs 1 and 2 were intermediate RTL versions, and two more were stopped
during placement when the next version was ready.

The figures of each placement are given below, with slack at SS.

=========  ===============================================  =======  ========  ========  =========
Run        RTL                                              Cells    WNS ps    TNS ps    Failing
=========  ===============================================  =======  ========  ========  =========
C          windows of eight entries per lane                87,315   -119.0    -1,381    51
1          windows split by pair site                       73,037   -269.1    -49,510   599
2          seed copy in the lane, arrival register at site  75,463   -85.6     -7,073    226
5          head registers at the links (committed)          78,367   -4.65     -27.2     12
=========  ===============================================  =======  ========  ========  =========

Cells are the synthesised count. In run 1 the one-stage hash was fed straight
from the seed register in the configuration unit (-269 ps), and in run 2 the
window's offer, grant and dequeue still crossed about 200 um twice, because
the placer kept the window control beside the lane. Run 5 left these paths:

.. code-block:: text

   -4.65  g_lane[3].g_half[0].u_window/offer_valid[0] -> g_link[0].u_link/req_data[80]
   -0.80  g_lane[3].g_half[1].u_window/offer_valid[1] -> g_link[3].u_link/req_data[77]
   -0.07  g_lane[1].u_ingress/e0_key[39] -> g_lane[1] window_given[1]

In the testbench the change lifted the workload figure from 3.53..3.64 to
3.641..3.724 descriptors per cycle over seeds 0 to 8, mostly because the
event lane takes fewer forced grants (about 30 to 49 per partition in 4,000
cycles, down from about 100 to 167). The random-source figure moved from
3.27..3.39 to 3.31..3.42, still short of 3.6. Latency is 14 cycles from the
accepting edge to ``resN_valid``, as before.

Hold after run 5 is -2.5 ps at FF, unrepaired, and 66 slew violations remain
after ``repair_timing``. No clock tree or route was run on this placement.
