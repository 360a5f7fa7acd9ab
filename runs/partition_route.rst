===============================================
Partition clock tree, routing and GDS
===============================================

1 Result
========

The placed ``rse_partition`` was taken through the clock tree and global
routing with the project's own stages, and detailed routing was started::

   make partition-cts THREADS=8
   make partition-route THREADS=8

Global routing closed with no overflow and timing within 4 ps. Detailed
routing did not converge (10,333 violations after three passes, about 20
minutes a pass) and was stopped, so no routed, filled or streamed database
exists yet.

Slack is at SS for setup and at FF for hold, both corners loaded in one
session, with a 10 ps hold margin in every repair. The figures at the end of
each stage are given below.

====================  ========  ========  ========  ========  ========  ==============
Stage                 WNS ps    TNS ps    Hold ps   Overflow  DRC       Area um2
====================  ========  ========  ========  ========  ========  ==============
Placed (ideal clock)  -0.03     -0.03     -9.65     n/a       n/a       14,434 (56%)
Clock tree            -1.02     -1.43     +8.70     n/a       n/a       14,983 (58%)
Global route          -3.48     -7.60     +6.07     0         n/a       15,067 (58%)
Detailed route        not run   not run   not run   0         10,333    15,067 (58%)
====================  ========  ========  ========  ========  ========  ==============

The detailed-route count is the router's own after its third pass, not a
sign-off figure.

2 Clock tree
============

The tree builder gives macros a tree of their own, so the twelve SRAM clock
pins are taken off ``clk`` before the build and each is joined afterwards to
the nearest leaf of the free register tree (none behind a clock gate). The
longest such join is 56 um, to the key SRAM of way 3. Clock wires are
estimated on M5 (``set_wire_rc -clock -layer M5``), and the tree is built
from BUFx4f, BUFx8 and BUFx12f in LVT.

After the tree the SDC is read again with the tree marked as built, so that
the port budgets count from the registers' mean clock arrival. Insertion
delay is about 330 ps. Before repair the partition read as follows:

.. code-block:: text

   worst slack max -22.28
   tns max -1027.32
   worst slack min -125.81

Setup repair closed to -1 ps. Hold repair inserted 4,087 buffers (2% of the
area). Of the 4,942 hold buffers in the database after global route, 1,804
chains end on a scan-in pin, where a QN drives the next flop's SI with no
logic between them, and 265 end on SRAM inputs, which need 50 ps of hold.

3 Global route
==============

The first global route, with the platform's 25% reserve on every layer,
ended without overflow, but with 557 mm of wire against 364 mm of placed
HPWL and a slack of -524 ps:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 557235 um
   worst slack max -524.47
   tns max -79883.17

The SRAM columns block M1 to M4 from y = 32 um to the top of the die, and
the middle column separates the west and east halves of the logic. A
west-east net therefore crosses on M6 or passes under the columns. With M6
reduced by the straps and the reserve, the router's overflow passes sent
nets on long detours: a 75 um net from the P2 hit decode ran 345 um down
under the column and back, and a clock branch to the east half carried
50 fF. Repair on those parasitics made no progress, so the run was stopped.

The reserve was compared at global route alone, without repair:

==========================================  ==========  =========  ============
Layer reserve                               WNS ps      TNS ps     Wire um
==========================================  ==========  =========  ============
25% on M2 to M6 (platform)                  -524        -79,883    557,235
10% on M2 to M6                             -66         -12,639    not kept
25% on M2 to M4, none on M5 and M6          -51         -8,942     504,165
15% on M2 to M4, none on M5 and M6          -48         -4,444     501,781
==========================================  ==========  =========  ============

The last setting was kept. Usage after it is at most 39% on any layer (M3)
and 15% on M5 and M6, and repair on global-route parasitics reached
-3.5 ps of setup and +6.1 ps of hold, with 988 more hold buffers.

4 Detailed route
================

Detailed routing ran on 8 threads from the repaired global route. Its
violations fell slowly and lay mostly on M2 to M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30050.
   [INFO DRT-0199]   Number of violations = 11567.
   [INFO DRT-0199]   Number of violations = 10333.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      144    386      0   1681      0    179      0     59
   Short                0    624     45    817     10    322     14    165
   eolKeepOut           0   1977      0    945      0    932      0    322

The run was stopped after the third pass, at 22 GB, because at that rate it
could not finish. The likely cause is the lower reserve on M2 to M4 (15%
against the platform's 25%), which let the global route fill the lower
layers beyond what the detailed router can realise beside the SRAM columns.
The next attempt should restore a larger reserve on M2 and M3 while M5 and
M6 keep none, and judge it at global route for both wire length and the
number of guides on M2 and M3.

5 Second pass: spread placement and higher reserve
==================================================

The detailed router's markers of the first pass lay beside the M2-to-M5 via
stacks that the 2.7 um straps set in every row, in the clusters of logic that
the placement had packed against the SRAM columns (the rows between the north
ends of the columns stayed empty). The second pass changed two settings:

* global placement density 0.60 to 0.50, routability-driven, so the logic
  fills those rows;
* global-route reserve 30% on M2 and M3 and 20% on M4 (was 15%), M5 and M6
  still at none.

The stages were rerun from placement with ``make partition-groute`` and
``make partition-route`` (8 threads). Global route ended without overflow at
529 mm of wire (502 mm before). Detailed routing converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19669.
   [INFO DRT-0199]   Number of violations = 5196.
   [INFO DRT-0199]   Number of violations = 4152.
   ...
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:50:37, elapsed time = 02:07:59, memory = 18514.82 (MB), peak = 21544.46 (MB)

It took 13 iterations (the last four on stubborn tiles) and 2 h 8 min, with
448 mm of wire and 570,554 vias.

The figures of each stage of the second pass follow. Slack is at SS for
setup and FF for hold, both corners in one session, estimated before
detailed routing and extracted (OpenRCX) after it.

========================  ========  =========  ========  ========  ========  ============
Stage                     WNS ps    TNS ps     Hold ps   Overflow  DRC       Area um2
========================  ========  =========  ========  ========  ========  ============
Placed (ideal clock)      +0.03     0          -13.9     n/a       n/a       14,399 (56%)
Clock tree                -0.35     -0.59      -44.0     n/a       n/a       15,037 (58%)
Global route, repaired    -4.19     -13.34     +9.54     0         n/a       15,164 (59%)
Detailed route            -52.01    -1,803.6   +2.29     0         0         15,164 (59%)
ECO on the routed SPEF    -60.10    -1,469.6   -5.22     0         0         n/a
========================  ========  =========  ========  ========  ========  ============

Hold repair after the tree stopped short of its margin (RSZ-0064, 227
buffers) and was completed at global route.

Setup lost 48 ps between the global route and the extracted detailed route.
The worst path runs from ``u_maint_ctrl/victim_way[0]``, whose gated clock
arrives 90 ps after the mean, through two high-fanout buffers (fanout 60
and 105, 227 ps of slew) into ``u_miss_unit/ins_data``. Sign-off also found
114 pins over the 320 ps slew limit at SS, all on such nets.

``flow/partition/eco.tcl`` then repaired design rules, setup and hold on the
routed SPEF, legalised only the 254 new or resized cells and routed their
578 nets again (the router took five iterations to reach no violation). The
slew misses were cleared, but the extracted result was worse: the new worst
path runs from ``p0_data[128]`` through the forwarding buffer's lookup to a
score SRAM's ``wd_in`` (-60.1 ps), where a buffer cloned by the repair sits
on a rerouted net (194 ps in one stage), and hold fell to -5.2 ps. The repair
saw the changed nets only through estimates (EST-0027), so the ECO needs a
second round on its own extracted SPEF, which was not run.

6 Sign-off
==========

``signoff run signoff/partition.toml --record`` was run on the final database
and GDS built from the ECO database (fill, DEF and GDS written before
extraction). It ended in SIGNOFF FAIL with 23 checks passed:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.060103 ns (at least 0), p0_data[128]$_DFF_P_/QN to g_way[0].u_way.g_bank[0].u_score_sram/u_macro/wd_in[12]; 144 of 11736 endpoints miss, by 1.47 ns in all
           fail hold/func/FF: -0.005223 ns (at least 0), p1_key[79]$_DFF_P_/QN to u_fwd_buffer/g_entry[21].data_q[56]$_DFF_P_/SI; 1 of 11736 endpoints miss
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.063779 ns (at most 0.05), p2_word[31]$_DFF_P_/CLK at 0.3933, mean 0.3296; 2 of 326 port registers over
           fail slew/func/TT: 75.704 ps (at most 60), u_fwd_buffer/lookup_match[3][5]$_DFF_P_/CLK; 8 of 5284 pins over
   FAIL  rtl          5 of 6 items passed
           fail registers: 11 of 5314 registers' next states differ from the RTL: carry_kind[0][0], carry_kind[0][1], carry_kind[0][2], carry_lane[0][0], carry_lane[0][1] and 6 more
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed

The sign-off setup and hold slack equal the flow's own extracted figures
after the ECO to the picosecond. Power on the workload run is 74.2 mW at TT,
62.8 mW of it in the SRAMs, and the static drop is 0.35% on VDD and 0.28% on
VSS against the partition's 1.4%. The DRC deck ran on 58 of the die's 289
windows, as the command draws them. The mutant check ran while the
testbench was being changed, so its figure (24 of 30) is not kept here; the
mutant figures in signoff/pending come from runs on a fixed testbench. The
misses are listed in signoff/pending with their figures.

An earlier full run on the database before the ECO found 59,232 router
patches missing from the GDS (LVS gds/wires, and 15,567 V1 enclosure
markers in DRC), because ``finish.tcl`` had extracted parasitics before
writing the DEF, and extraction drops the patches. The DEF and GDS are now
written first. That run also stopped every gate-level run on an engine
assertion that judged the state before reset (fixed in the engine RTL), and
found the two unread spare inputs, now listed under ``[[allow]]``.

7 Second ECO round
==================

The worst path after the first round ran through a buffer that the round's
``repair_timing`` had cloned onto a rerouted net. The clone saw its new pin
with no wire, and on the extracted database its stage took about 194 ps (83
ps of wire and 111 ps of cell on a 100 um net with 14 loads). The second
round (``eco2.tcl``, run 22) therefore sizes and swaps threshold voltage
only. On the first round's extracted parasitics that gave:

.. code-block:: text

   [INFO RSZ-0051] Resized 553 instances: 130 up, 0 up match, 0 down, 423 VT
   eco2: after sizing
   worst slack max 10.05
   tns max 0.00

The round also steps the overloaded clock leaf from BUFx8 to BUFx16f (worst
sink 54.6 ps at TT, estimated), moves the two late port registers one
buffer up their gated tree (about 21 ps from the mean, estimated) and puts
a BUFx2 ahead of the one hold miss. The figures above are estimates before
routing. The detailed route of the round reroutes every net, as the first
round's did. Its first run (run 22, 5 threads) had 18,279 violations after
its first pass and was stopped so that the engine's routing could have the
machine. The round was then run again on 12 threads (run 26), and its
detailed route converged to 0 violations in 1 h 14 min (peak 25.5 GB).
On its own extracted parasitics:

.. code-block:: text

   eco2: after repair, extracted
   worst slack max -17.88
   tns max -153.62
   worst slack min 1.32
   eco2: after repair, extracted clock-pin slew at TT: worst 69.0 ps, 2 pins over 60 ps, lookup_match registers 45.2 ps
   eco2: after repair, extracted port-register skew at SS: 31.7 ps at u_maint_ctrl/block_miss$_SDFFE_PN0P_/CLK (mean 329.8 ps), 0 over 50 ps

The figures of the two rounds are compared below, from the flow's own
extraction.

==========================  ===============  ===============
Figure                      First round      Second round
==========================  ===============  ===============
Setup WNS at SS             -60.1 ps         -17.9 ps
Setup TNS at SS             -1.47 ns         -0.15 ns
Hold WNS at FF              -5.2 ps          +1.3 ps
Clock-pin slew at TT        75.7 ps, 8 pins  69.0 ps, 2 pins
Port-register skew at SS    63.8 ps          31.7 ps
Routing violations          0                0
==========================  ===============  ===============

Setup lost 28 ps between the estimate on the first round's parasitics
(+10.1 ps) and the extraction after rerouting, because every net was routed
again. The two clock pins over 60 ps are not among the eight ``lookup_match``
pins.

Of the 553 changes, 423 are threshold swaps, which keep the cell's outline
and pins and need no new wire. A round of swaps alone, which would keep the
wiring, has not been tried.

8 Register names
================

The RTL now declares the op-field carry registers as packed arrays, and its
synthesis names them by one index (``carry_kind[5]``). The routed database
was built from the earlier synthesis, which named them ``carry_kind[0][5]``.
The register-name step of ``eco2.tcl`` was run alone on the first round's
database (run 23), followed by ``finish.tcl``:

.. code-block:: text

   eco2: 428 carry registers and 417 nets renamed (carry_key carry_kind carry_lane carry_tag)

The step checks that every new name is a register of the new synthesis with
the same bit count. The logic and wiring are those of run 13, so this
database is not the one that ``make`` would build from the current RTL,
which would run the whole flow on the new synthesis.

9 Sign-off after both rounds
============================

``signoff run signoff/partition.toml --record`` was run on the renamed
database of run 23 (run 24) and on the final database of the second round
(run 27). Both end in SIGNOFF OPEN with 25 checks passing, the RTL register
match among them, and with slack and clocks open on their pending rows:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.017883 ns (at least 0), p0_data[193]$_DFF_P_/QN to g_way[2].u_way.g_bank[1].u_score_sram/u_macro/wd_in[5]; 28 of 11736 endpoints miss, by 0.1536 ns in all
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 68.968 ps (at most 60), p2_word[6]$_DFF_P_/CLK; 2 of 5284 pins over
   PASS  rtl          7 of 7 items passed
   SIGNOFF OPEN partition (not signed off): 25 passed; open: slack, clocks

The figures of the two runs are compared below.

==========================  ================  ================
Figure                      Run 24            Run 27
==========================  ================  ================
Setup WNS at SS             -60.1 ps          -17.9 ps
Failing setup endpoints     144               28
Hold WNS at FF              -5.2 ps           +1.3 ps
Port-register skew at SS    63.8 ps           passes (31.7 ps)
Clock-pin slew at TT        75.7 ps, 8 pins   69.0 ps, 2 pins
Power, workload, TT         74.2 mW           74.2 mW
IR drop, VDD and VSS        0.37%, 0.28%      0.38%, 0.28%
==========================  ================  ================

The worst clock pin of run 27 is ``p2_word[6]``, one of the two port
registers that the round moved one buffer up their gated tree to cut their
skew, so that move traded the skew miss for a slew miss. The flow's hold of
+1.3 ps at FF equals the sign-off figure, with no margin left. The SLVT
share of the routed partition rose from 20.2% to 21.0% with the threshold
swaps (``scripts/slvt_share.py``).

10 Third round, threshold swaps only
====================================

The second round's detailed route rerouted every net and lost 28 ps of
setup. The third round (``flow/partition/eco3.tcl``, ``make partition-eco3``)
therefore changes no footprint and no connection. The flavours of an ASAP7
cell share one outline and pin shapes, so a threshold swap keeps every routed
wire valid and the second round's parasitics still apply. The round first
takes a clock driver one threshold lower where that alone brings its clock
pins under the 60 ps slew limit at TT. It then takes every cell on the paths
within 3 ps of a setup miss one threshold lower, and takes a swap back if a
hold path through the cell falls under 1 ps.

.. code-block:: text

   eco3: eco2 clock-pin slew at TT 69.0 ps, 2 pins over 60 ps, SLVT 21.02% of 48601 cells
   eco3: p2_word[31]$_DFF_P_/CLK 60.0 to 58.5 ps at TT, BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   eco3: pass 1, 28 endpoints under 3.0 ps, 98 swaps, 0 taken back for hold
   eco3: after setup swaps
   worst slack max 4.12
   tns max 0.00
   worst slack min 2.44
   eco3: after setup swaps clock-pin slew at TT 67.5 ps, 1 pins over 60 ps, SLVT 21.08% of 48601 cells

``finish.tcl`` then filled and streamed the round's database, and the views
were written again from it, one corner per session. The sign-off run on it
(run 28) passed setup and hold:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row partition:slack:setup/func/SS: remove the row
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 67.521 ps (at most 60), p2_word[6]$_DFF_P_/CLK; 1 of 5284 pins over
   SIGNOFF FAIL partition (not signed off): 25 passed; failed: slack; open: clocks

The slack check failed only because the setup row in ``signoff/pending`` no
longer matched a miss, and the row was removed. The figures are compared
below.

==========================  ================  ================
Figure                      Run 27            Run 28
==========================  ================  ================
Setup WNS at SS             -17.9 ps          +4.1 ps
Failing setup endpoints     28                0
Hold WNS at FF              +1.3 ps           +2.4 ps
Clock-pin slew at TT        69.0 ps, 2 pins   67.5 ps, 1 pin
Power, workload, TT         74.2 mW           74.1 mW
SLVT share                  21.02%            21.08%
==========================  ================  ================

Both slow clock pins, ``p2_word[6]`` and ``p2_word[31]``, hang on
``clknet_2_0_0_u_words_gate.gated_clk``, a level-two net of the word
registers' gated tree that runs 60 um west from its ``BUFx12f`` driver to
eleven leaf buffers and these two registers, which the second round moved
onto it. The driver's swap to SLVT brought ``p2_word[31]`` under the limit.
``p2_word[6]`` is at the net's far west end, 47 um from the driver, and the
driver is already the largest buffer of its outline, so the remaining fix is
a second driver for the net's west loads, which needs a routed ECO.

11 Fourth round, a second clock driver
======================================

The fourth round (``flow/partition/eco4.tcl``, ``make partition-eco4``) finds
the clock pin with the slowest edge at TT, takes the net that it hangs on,
and moves that net's loads more than 10 um west of the driver to a second
driver of the same cell, placed at their centre and fed from the first
driver's input net. Only the new buffer is legalised, the three nets lose
their wires, and the router runs on the rest as it stands.

.. code-block:: text

   eco4: clknet_2_0_0_u_words_gate.gated_clk driven by clkbuf_2_0_0_u_words_gate.gated_clk (BUFx12f_ASAP7_75t_SL), 67.5 ps at p2_word[6]$_DFF_P_/CLK, 7 loads to the west
   eco4: eco4_clkbuf_2_0_0_u_words_gate.gated_clk_west at 34398 35100
   eco4: after the second driver, extracted
   worst slack max 3.62
   tns max 0.00
   worst slack min 2.27
   eco4: after the second driver, extracted clock-pin slew at TT 48.9 ps, 0 pins over 60 ps

The detailed route again worked over the whole partition, as in the earlier
rounds, and took 1 h 36 min on 4 threads. Its first pass left 176 violations,
and its sixth pass ended with none (run 34).

``finish.tcl`` filled and streamed the round's database, and the full
sign-off run on it (run 35) passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures of the last two rounds' sign-off runs are compared below.

==========================  ================  ================
Figure                      Run 28            Run 35
==========================  ================  ================
Setup WNS at SS             +4.1 ps           +3.6 ps
Hold WNS at FF              +2.4 ps           +2.3 ps
Clock-pin slew at TT        67.5 ps, 1 pin    48.9 ps, none over
Port-register skew at SS    31.6 ps           31.7 ps
Power, workload, TT         74.1 mW           73.9 mW
IR drop                     0.376%            0.375%
==========================  ================  ================

The floorplan check (``scripts/check_floorplan.tcl``) also passed on run 35's
final database. The testbench of run 35 ran on the engine RTL of the same
commit, with the lane pause and the narrow buses.

12 Rebuild from the current RTL
===============================

The partition was built again from a clean checkout of ``680db75`` with
``make THREADS=4 partition-final`` in a build folder of its own (run 40),
so that its database comes from the current RTL and not from renamed
registers. It was stopped in the first ECO round to free memory for the
engine's detailed route, so its figures end at the detailed route.

==========================  ================
Figure                      Run 40
==========================  ================
Synthesised cells           39,250
Setup WNS, placed           +0.01 ps
Setup WNS, global route     -13.3 ps
Hold WNS, global route      -0.97 ps
Overflow                    0
Routing violations          0
Setup WNS, routed           -43.3 ps
Setup TNS, routed           -2.3 ns
Hold WNS, routed            -10.9 ps
Cell and macro area         15,224 um2
==========================  ================

Slack after the detailed route is on parasitics extracted from the routed
database. The detailed route took 2 h 31 min on 4 threads. The ECO rounds,
the final stage and a sign-off run on this database were not run, so the
signed-off partition is still that of run 35. The fourth ECO round now
passes the database through unchanged when no clock pin is over 60 ps at TT
(``e6acce5``), because a clean build need not have the long clock net that
it splits.

13 Views
========

The engine runs 37 to 39, 41 and 42 were built on the views written from
run 35's final database, one corner per session.

14 Rebuild on a new machine
===========================

The machine was replaced between sessions and every build went with it,
run 49's ECO rounds among them. ``make THREADS=8 signoff-partition`` rebuilt
the partition from a clean checkout of ``f4bb6d6`` (run 55), whose partition
RTL and flow equal those of run 49.

==========================  ================  ================
Figure                      Run 55            Run 40
==========================  ================  ================
Synthesised cells           39,250            39,250
Setup WNS, placed           +0.01 ps          +0.01 ps
Hold WNS, placed            -11.6 ps          n/a
Setup WNS, clock tree       -15.0 ps          n/a
Hold WNS, clock tree        -39.0 ps          n/a
Setup WNS, global route     -13.3 ps          -13.3 ps
Hold WNS, global route      -1.0 ps           -0.97 ps
Global-route overflow       0                 0
Routing violations          0                 0
Setup WNS, routed           -43.3 ps          -43.3 ps
Setup TNS, routed           -2.3 ns           -2.3 ns
Hold WNS, routed            -10.9 ps          -10.9 ps
Cell and macro area         15,224 um2        15,224 um2
==========================  ================  ================

The figures repeat run 40's, as a rebuild of the same inputs should. The
detailed route left 20,004 violations after its first pass, 116 after its
sixth and 9 from its seventh, and ended with none after 3 h 11 min on 8
threads (peak 20.7 GB), most of it on the same stubborn tiles as in run 12:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:51:35, elapsed time = 03:10:48, memory = 17597.11 (MB), peak = 20743.59 (MB)
   route: detailed route, extracted
   worst slack max -43.28
   tns max -2344.97
   worst slack min -10.85

The first ECO round added or resized 411 cells and routed 837 nets again.
Its detailed route stopped on a pin without access point after its second
pass (572 violations), as in run 49, and the round's retry cleared the
wires of the nets near that pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_miss_unit/g_filter\[6\].key_q\[66\]$_DFF_P_/SI does not have access point
   eco: 78 nets near u_miss_unit/g_filter\[6\].key_q\[66\]$_DFF_P_/SI lose their wires

The retry was still routing when the session's work was landed, so this
section gives no figure after the detailed route, and the clean rebuild has
no final database or sign-off verdict yet. The views of the
engine's run 57 were written from this run's clock-tree database.

15 Rebuild at the current RTL
=============================

The machine was replaced again between sessions, with every build. The
partition was built from a clean checkout of ``7685b21`` with ``make
THREADS=8 signoff-partition`` (run 58). Its synthesised netlist is no
longer run 55's, because ``acea630`` changed the partition's assertion
start, and the synthesis report gives 38,855 cells.

==========================  ================  ================
Figure                      Run 58            Run 55
==========================  ================  ================
Setup WNS, placed           -0.15 ps          +0.01 ps
Hold WNS, placed            -13.4 ps          -11.6 ps
Setup WNS, clock tree       -2.6 ps           -15.0 ps
Hold WNS, clock tree        -27.0 ps          -39.0 ps
Setup WNS, global route     -0.91 ps          -13.3 ps
Hold WNS, global route      +0.07 ps          -1.0 ps
Global-route overflow       0                 0
Routing violations          0                 0
Setup WNS, routed           -44.4 ps          -43.3 ps
Setup TNS, routed           -3.7 ns           -2.3 ns
Hold WNS, routed            +0.61 ps          -10.9 ps
Detailed route, 8 threads   1 h 38 min        3 h 11 min
==========================  ================  ================

The detailed route went from 18,516 violations after its first pass to 196
after its fourth and 19 after its sixth, and the stubborn-tiles pass cleared
them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:27:00, elapsed time = 01:37:49, memory = 17666.96 (MB), peak = 21047.23 (MB)
   worst slack max -44.37
   tns max -3725.98
   worst slack min 0.61

As in runs 40 and 55, setup is about 43 ps worse on extracted parasitics
than on the global route's estimate. The worst path runs from the P0 data
register through the forwarding buffer's match logic to a score bank's
write data (1,293 ps arrival against 1,249 ps required), and the ECO rounds
that follow are there to repair such paths.

The first ECO round resized or added 311 cells and routed 709 nets again.
Its extracted setup fell to -110.4 ps (TNS -8.1 ns, hold +9.3 ps), because,
as in section 7, a gate that ``repair_timing`` cloned onto a rerouted net
(``clone15285``, 206.6 ps for one stage) was timed without a wire. The
second round (sizing and threshold swaps, 613 cells, 6,268 nets routed
again) brought it to -4.9 ps and hold -4.3 ps, and the third (threshold
swaps only) to +5.4 ps, on the flow's own extraction:

.. code-block:: text

   eco2: after repair, extracted
   worst slack max -4.88
   worst slack min -4.27
   eco3: after setup swaps
   worst slack max 5.37
   tns max 0.00
   worst slack min -4.27

The hold misses (-4.3 ps and -2.8 ps) are at the write data of one score
bank, whose clock leaf hangs from the net with the slowest clock pins
(``clknet_5_15_0_clk_regs``, 75.8 ps at TT against 60 ps). The fourth
round, written for run 34's long net whose far loads lay west of its
driver, stopped with a division by zero on this net, whose loads all lie
east of it:

.. code-block:: text

   eco4: clknet_5_15_0_clk_regs driven by clkbuf_5_15_0_clk_regs (BUFx24_ASAP7_75t_L), 75.8 ps at g_way[3].u_way.bank_select$_DFFE_PP_/CLK, 0 loads to the west
   Error: eco4.tcl, 136 divide by zero

The round now splits the net's loads along the axis on which they spread
most, at the driver or, when all lie on one side of it, at their median,
and gives the half with the slowest pin the second driver. On this net
that moved 5 of its 6 loads.

With the general split the fourth round gave the net a second BUFx24 at
its five eastern loads and routed clean, but its clock edges moved the
score banks' write-data hold to -13.2 ps:

.. code-block:: text

   eco4: clknet_5_15_0_clk_regs driven by clkbuf_5_15_0_clk_regs (BUFx24_ASAP7_75t_L), 75.8 ps at g_way[3].u_way.bank_select$_DFFE_PP_/CLK, 5 of 6 loads to the east
   eco4: after the second driver, extracted
   worst slack max 5.06
   worst slack min -13.21
   eco4: after the second driver, extracted clock-pin slew at TT 67.9 ps, 1 pins over 60 ps

The full ``signoff run`` on the final database (run 60, 13 min on 8
cores) ended in SIGNOFF FAIL with 24 checks passed
(``runs/excerpts/partition_signoff_run60.txt``):

==========================  ================  ================
Figure                      Run 60            Run 35
==========================  ================  ================
Setup WNS at SS             +5.06 ps          +3.6 ps
Hold WNS at FF              -13.2 ps          +2.3 ps
Hold misses                 31 endpoints      0
Clock-pin slew at TT        67.9 ps, 1 pin    48.9 ps
Port-register skew          27.5 ps           31.7 ps
Mutants caught              93.3%, 95%        90%, 95%
Line and branch coverage    98.3%, 96.3%      98.2%, 96.2%
Power, workload at TT       73.7 mW           73.9 mW
Static IR drop              0.26%             0.37%
Wire length                 435,165 um        447,740 um
==========================  ================  ================

Four checks failed. Slack fails on the 31 hold misses, all at the write
data of the score banks of ways 2 and 3, bank 1, whose clock leaves hang
from the split net. Clocks fails on one pin, ``p2_word[8]``, at 67.9 ps at
TT. Gatesim failed all 24 runs at 1 ns on the engine's
``one_event_per_half``, judged as RTL from a start of all ones before the
engine's synchronised reset had fallen; with that assertion started like
the partition's (``c5a434e``) ``signoff run --only gatesim`` on the same
database passes 24 of 24. Record fails because ``runs/signoff.csv`` holds
run 35's wire length. The mutant check caught filter entry 7's enable with
the new counter check, and left the three survivors that formal/README.md
describes.

A fifth round (``flow/partition/eco5.tcl``) puts chains of RVT buffers in
front of each hold endpoint short of 5 ps, macro pins included, where the
endpoint's setup slack covers the chain with 30 ps to spare. A trial on a
copy of the fourth round's database found 31 endpoints, of which 27 take
31 buffers and four keep their misses for want of setup slack (25.8 to
38.9 ps). Its routed result was not ready when this record was written,
and the round is not yet part of ``make``.

The fifth round became part of ``make`` (``d146aa8``). It also splits any
clock net still over 60 ps at TT, which took ``p2_word[8]``'s net (6 of 11
loads to the west) and left the worst clock pin at 50.9 ps. Its delay
chains at the score banks' write-data pins cost more setup than planned,
because those pins also end the long paths from the P0 data registers, and
each RVT buffer took about 45 ps at SS:

.. code-block:: text

   eco5: g_way[2].u_way.g_bank[1].u_score_sram/u_macro/wd_in[41] at -13.2 ps hold slack, 80.1 ps setup slack, 2 buffers
   eco5: g_way[3].u_way.g_bank[1].u_score_sram/u_macro/wd_in[28] at -0.0 ps hold slack has only 25.8 ps setup slack
   eco5: 31 buffers at 27 endpoints
   eco5: after the repairs, extracted
   worst slack max -9.71
   worst slack min -4.21
   eco5: after the repairs, extracted clock-pin slew at TT 50.9 ps, 0 pins over 60 ps

The full ``signoff run`` on the new final database (run 62,
``runs/excerpts/partition_signoff_run62.txt``) passed clocks and all 24
gate-level runs, and failed only because the pending rows for those two no
longer matched a miss. Slack stays open at -9.7 ps of setup (3 endpoints)
and -4.2 ps of hold (7 endpoints), all at the write data of the banks of
ways 2 and 3, bank 1, and record stays open on run 35's figures.

==========================  ================  ================
Figure                      Run 62            Run 60
==========================  ================  ================
Setup WNS at SS             -9.7 ps           +5.06 ps
Hold WNS at FF              -4.2 ps           -13.2 ps
Hold misses                 7 endpoints       31 endpoints
Clock-pin slew at TT        50.9 ps           67.9 ps, 1 pin
Port-register skew          22.8 ps           27.5 ps
Gate-level runs             24 of 24          0 of 24
==========================  ================  ================

A delay must sit on the short branch of each hold path, before it meets
the long paths. ``repair_timing -hold -hold_margin 5 -setup_margin 10`` in
place of the chains, tried on a copy of the fourth round's database after
the same net split, found 68 endpoints within the margin and inserted 214
buffers with setup still at +5.06 ps and hold at +5.06 ps on the round's
parasitics, before routing. Its routed result was not ready when this
record was written.

That trial was routed and extracted on the copy (run 63): 215 new cells,
2,556 nets routed again, and the detailed route converged to no violation.
On the flow's own extraction setup is +3.8 ps and hold +2.9 ps, with the
worst clock pin at 51.7 ps at TT:

.. code-block:: text

   [INFO RSZ-0046] Found 68 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 214 hold buffers.
   eco5: after the repairs, extracted
   worst slack max 3.80
   tns max 0.00
   worst slack min 2.93
   eco5: after the repairs, extracted clock-pin slew at TT 51.7 ps, 0 pins over 60 ps

``flow/partition/eco5.tcl`` now uses that repair in place of the delay
chains. No sign-off run has judged it yet; ``make signoff-partition``
repeats the round and the finish stage from the fourth round's database.

16 Fifth and sixth rounds, sign-off
====================================

``make THREADS=8 signoff-partition`` repeated the fifth round from run 58's
fourth-round database with ``repair_timing -hold`` (run 64). It gave the
same result as the trial of run 63: 214 hold buffers, 2,556 nets routed
again, no violation after 59 minutes of detailed routing, and +3.8 ps of
setup and +2.9 ps of hold on the flow's own extraction. The full
``signoff run`` that followed passed every check but two
(``runs/excerpts/partition_signoff_run64.txt``). Record stayed open on run
35's wire length, and slack failed on one hold path at FF:

.. code-block:: text

   fail hold/func/FF: -9.6e-05 ns (at least 0), scan_in[3] to u_fwd_buffer/g_entry[18].data_q[16]$_DFF_P_/SI; 1 of 11736 endpoints miss, by 9.6e-05 ns in all

The port budgets take their reference register (``at_mean_arrival``) from
the clock arrivals at the moment the SDC is read. Every ECO round read the
SDC before the extracted parasitics, so the flow picked
``u_fwd_buffer/g_entry[11].data_q[10]`` while sign-off, which reads the SDC
after the parasitics and loads one corner at a time, picked
``u_fwd_buffer/g_entry[5].data_q[32]``, whose clock arrives 11 ps earlier
at FF. Input hold paths were therefore 11 ps optimistic in the flow. A
session with the fast corner alone, reading the SPEF ahead of the SDC,
reproduced sign-off's figure exactly:

==========================  ==================  ==================
Order in the session        SDC, then SPEF      SPEF, then SDC
==========================  ==================  ==================
Reference register          g_entry[11]         g_entry[5]
scan_in[3] to SI, hold      +11.07 ps           -0.10 ps
req_data[83] to D, hold     not in the worst    +1.99 ps
Worst hold at FF            +2.93 ps            -0.10 ps
==========================  ==================  ==================

A sixth round (``flow/partition/eco6.tcl``) opens the fifth round's
database in such a session and runs ``repair_timing -hold -hold_margin 2``.
The margin stays below the internal score-bank paths (2.9 ps), whose setup
at SS is the partition's worst, so only the two port paths took a buffer.
The 42 nets around them were routed again, and the detailed route needed
eight passes and 42 minutes to reach no violation:

.. code-block:: text

   eco6: port reference u_fwd_buffer/g_entry[5].data_q[32]$_DFF_P_/CLK
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco6: 42 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco6: after the repair, extracted, FF
   worst slack min 2.75

The earlier rounds keep their order, because changing them would repeat
every round after the detailed route.

Run 65 is ``signoff run --record`` on the final database after the sixth
round (``make THREADS=8 partition-final`` at ``3503789``), with the
pending rows for slack and record removed. It ended in SIGNOFF PASS with
27 checks passed and wrote 17 figures to ``runs/signoff.csv``
(``runs/excerpts/partition_signoff_run65.txt``, 22 minutes on 8 cores
beside the engine's detailed route):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 196 s
   PASS  clocks       10 of 10 items passed, 935 s
   PASS  gatesim      24 of 24 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 1199 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ================  ================  ================
Figure                      Run 65            Run 64            Run 35
==========================  ================  ================  ================
Setup WNS at SS             +3.80 ps          +3.80 ps          +3.62 ps
Hold WNS at FF              +2.76 ps          -0.10 ps          +2.27 ps
Hold misses                 0                 1 endpoint        0
Clock-pin slew at TT        51.7 ps           51.7 ps           48.9 ps
Port-register skew          21.0 ps           not read          31.7 ps
Mutants caught              93.3%, 95%        93.3%, 95%        90%, 95%
Line and branch coverage    98.3%, 96.3%      98.3%, 96.3%      98.2%, 96.2%
Power, workload at TT       73.7 mW           73.7 mW           73.9 mW
Static IR drop              0.26%             not read          0.37%
Wire length                 435,470 um        435,470 um        447,741 um
Synthesised cells           38,843            38,843            39,238
==========================  ================  ================  ================

This final database was built from run 58's clean checkout of ``7685b21``
by ``make`` targets only, but over two sessions while the ECO scripts
changed: rounds 1 to 3 ran at ``7685b21``, the fourth at ``6c4e4e1``, the
fifth at ``4cbb347``, and the sixth and the finish stage at ``3503789``.
No single ``make signoff`` from a clean checkout has built it yet.

17 Clean build by make signoff
==============================

Run 70 is ``make THREADS=8 signoff`` on a clean checkout of ``0c802d6``
in an empty build folder on the replacement machine. It was stopped by the
end of a session at the start of its third ECO round and resumed in the
same folder with the same command after the checkout had moved to
``bd835dc``. Between the two commits only the engine's scripts, flat
timing, formal files and documents changed, so every finished partition
stage kept its content digest and was not run again. Each stage gave run
58's figures, as listed in the run table, and the sign-off run on the final
database passed with run 65's figures.

.. code-block:: text

   eco6: after the repair, extracted, FF
   worst slack min 2.75
   SIGNOFF PASS partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The stage times on 8 threads, with other jobs on the machine for part of
the time, are listed below.

=================================  ============
Stage                              Time
=================================  ============
Synthesis to global route          35 min
Detailed route                     2 h 0 min
ECO rounds 1 and 2                 2 h 43 min
ECO round 3                        2 min
ECO rounds 4 to 6                  3 h 15 min
Finish and sign-off run            21 min
=================================  ============

The partition is therefore signed off from one ``make signoff`` on a clean
checkout. The same run went on to the engine, whose stages had not
finished at this writing.

18 Repaired RTL with the macro check margin
===========================================

Run 76 lays out the partition of ``4c75b25``, in which a miss transfer on
``ins_`` starts at its first beat, AGE ops are bounded behind queued misses
and the assertions are off in scan shift, with the SDCs of ``4617dda``. The
SRAMs' setup and hold checks now carry the 10% margin that their arcs
already had, so the score-bank write-data pins need 5 ps more at SS and at
FF than in run 70. The run began in an empty build folder on a new machine
with ``make THREADS=8 partition-groute`` and went on with ``make
THREADS=10 partition-route``. Synthesis gave 38,848 cells in its report
(run 70: 38,843). The stage figures are listed below beside run 70's.

==============================  ====================  ====================
Figure                          Run 76                Run 70
==============================  ====================  ====================
Placed, setup at SS             +0.12 ps              -0.15 ps
Placed, hold at FF (ideal)      -18.6 ps              -13.4 ps
Clock tree, setup at SS         -0.52 ps              -2.6 ps
Clock tree, hold at FF          -32.6 ps              -27.0 ps
Global route, setup at SS       -2.32 ps, TNS -8.49   -0.91 ps, TNS -1.9
Global route, hold at FF        -3.83 ps              +0.07 ps
Global route overflow           0                     0
Area after global route         15,175 um2            15,168 um2
==============================  ====================  ====================

Setup and hold at the global route are a few picoseconds worse than in run
70, as the larger macro checks lead one to expect, and the route has no
overflow, so the detailed route was started.

The first detailed route (10 threads) came down to one violation by its
16th iteration and kept it through the 52nd. The passes on stubborn tiles
then grew long: the 53rd had run for 45 minutes on its last worker when the
route was stopped, 2 h 57 min after it began, with nothing saved.

.. code-block:: text

   [INFO DRT-0195] Start 14th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0195] Start 16th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.
   ...
   [INFO DRT-0195] Start 53rd stubborn tiles iteration.
       Completing 80% with 1 violations.
       elapsed time = 00:00:40, memory = 20637.93 (MB).
       Completing 90% with 1 violations.
       elapsed time = 00:24:24, memory = 19288.75 (MB).

``flow/partition/droute.tcl`` now stops the router after 20 iterations. The
nets named in the violations left then lose their wires, and the router
runs again, at most twice. The second detailed route was started with
``make THREADS=14 SIGNOFF_ARGS=--record signoff-partition``.

The second detailed route (14 threads) gave the same counts as the first,
pass for pass, and ended its 20 iterations at one violation after 1 h 27
min. Both nets of it lost their wires and were routed again twice, and the
same short came back each time:

.. code-block:: text

   violation type: Short
   	srcs: net:_02594_ net:victim_word\[22\]
   	bbox = (61.9920, 89.1670) - (62.0100, 89.2130) on Layer M3

A short of 18 by 46 nm that returns at the same place after both nets are
routed again points at the pins' access and not at congestion. In the
global-route database the point lies at the west end of a row segment
beside a keep-out, where ``u_miss_unit/_5814_`` (AO21x1, pin A1 on
``victim_word[22]``) abuts the row's edge tap cell at x = 61.992 um, and
``_02594_`` (from ``_10531_`` to ``_10533_``) passes on M3 above it. Moving
that cell off the edge, or padding cells at row ends, was not tried. The
ECO rounds that follow place and route the design again. On the route's own
extraction the stage reports setup -44.0 ps (TNS -3,707 ps) at SS and hold
-3.34 ps at FF, against -44.4 ps, -3,726 ps and +0.61 ps after run 70's
detailed route, which the ECO rounds then closed. The first ECO round had
just started when this record was written.
