===========================
Muscari-RSE Integration
===========================

1 Block
=======

One engine (``rse_engine``) is delivered as a hard block for ASAP7, routed on
M1 to M7 with M8 and M9 carrying power only. It contains four placements of
the hardened partition (``rse_partition``). The chip carries two engines.
Ports, registers and reset behaviour are specified in the interface document.

The outline follows from the partition's synthesised size, and the
floorplan document gives the derivation. The current partition is 163.08 um
square (a core of 160.92 um and a 1.08 um margin on each side), and the
block is 364.23 x 363.96 um. These are the die areas that the floorplan
stages report for the current netlists, and the block's figure is also the
die area of its placed database on run 70's partition views. The block is
about twice the cell count of its estimate (specification, section 1.1), so
its area is an open item.

2 Views
=======

``make handoff`` collects the views of both levels for chip integration.
Each level's views come from its final database and are copied into a
folder of their own, ``build/handoff/partition/`` and
``build/handoff/engine/``, with a ``SHA256SUMS`` file over them. Every view
of a level is checked before any is copied. A missing or empty one stops
the target with the file's name and leaves that level's previous folder as
it was. As for
any other target, stages whose inputs have changed are rebuilt first, so on
a clean checkout the target runs the whole flow. ``make handoff-partition``
and ``make handoff-engine`` collect one level.

The engine's folder contains the files below. The partition's files carry
the same names with ``rse_partition`` in place of ``rse_engine``.

============================== ==================================================================
File                           Content
============================== ==================================================================
``rse_engine.gds``             layout, with the partition's layout merged into its four placements
``rse_engine.lef``             abstract with signal pins, obstructions and the VDD and VSS pins
``rse_engine_ss.lib``          timing model at SS, 0.63 V, 100 C
``rse_engine_tt.lib``          timing model at TT, 0.70 V, 25 C
``rse_engine_ff.lib``          timing model at FF, 0.77 V, 0 C
``rse_engine.v``               Verilog netlist of the routed design, with scan chains stitched
``rse_engine.spef``            parasitics extracted from the routed design
``rse_engine_func.sdc``        resolved constraints for ``func``
``rse_engine_scan_shift.sdc``  resolved constraints for ``scan_shift``
``SHA256SUMS``                 SHA-256 digest of each file above
============================== ==================================================================

The abstracts of the two levels differ as the table below shows.

========= ============================================================ ================
Level     Obstructions                                                 VDD and VSS pins
========= ============================================================ ================
partition M1 to M6 over the whole block, M7 over the monitor keep-out  M6 straps
engine    M1 to M7 over the whole block                                M8 and M9 straps
========= ============================================================ ================

Each timing model is written in a session of its own, because with several
corners loaded every model would take the slow corner's clock-to-output.
The models are written without port drivers, so that no driving cell is
counted into their arcs, and the engine's models are written with the
partition's model of the same corner. The SPEF is the flow's extraction
with the kit's one set of rules and the platform's via resistances (17.2
ohm a cut on V1 to V3), and it serves every corner. The sign-off command
extracts the same database again with via resistances of its own, and the
two extractions have not been compared.

The SDC files are written by the timer after it has read the parasitics
and then the block's own constraints, so they need none of the block's Tcl.
Their port budgets were resolved at SS on the extracted parasitics. Each
port delay counts from the clock pin of the register whose clock arrival
was nearest the mean at SS (``-reference_pin``), and that register stays
the reference at the other corners. The files keep the block's port driver
(``BUFx4_ASAP7_75t_R``) and output load (4 fF).

The kit gives the SRAMs and register files typical views only, so every
timing figure in these views that passes through one of them is an
estimate, in the SS and FF models too. Their cells are empty in the GDS,
because the kit has no layout for them.

3 Clocks
========

``clk`` is the core clock at 1.0 GHz. ``axi_clk`` must be ``clk`` divided by
two in the chip's clock controller, with its rising edges on every other
rising edge of ``clk``, because the crossings between them are timed as
synchronous and have no synchroniser. In ``scan_shift`` the tester drives
both at 100 MHz. The clock uncertainty budgeted inside the block is 30 ps for
setup and 8 ps for hold.

4 Resets
========

``rst_n`` and ``axi_rst_n`` are active low and may be asserted and released
asynchronously. Each is synchronised inside the block. The clocks must run
during reset. ``rst_n`` must stay low for at least 8 ``clk`` cycles and
``axi_rst_n`` for at least 4 ``axi_clk`` cycles. After ``rst_n`` rises the
engine clears its table, and STATUS.CLEARING is high until the clear ends.
Software must then write CTRL.ENABLE before any descriptor is accepted. AXI
transfers wait while the clear runs.

5 Tick
======

``tick_count`` is the chip's 16-bit tick, sampled on ``clk`` with 500 ps of
input delay. It must increment by one at most once every 16 ``clk`` cycles.
Faster ticks break the aging sweep's guarantee against the tick wrap. Each
tick change costs every partition two slots, so the workload reaches 3.6
descriptors per cycle, on three of four seeds, only with a tick every 128
cycles or slower, and gives 3.23 to 3.25 with a tick every 16 cycles
(specification, section 8.6).

6 Power and bumps
=================

The block expects package bumps at 50 um pitch over its whole area,
alternating VDD and VSS, landing on its M9 power straps. The IR-drop budget
inside the block is 2.4% per rail and 1.6% at clock cells at the power-virus
load (3% and 2% at 1.25 times that load). The drop is taken from the bumps, so
the package's own drop lies outside this budget.

7 Monitor keep-outs
===================

Each partition reserves a 15 x 15 um box for the chip's droop and process
monitor, one third of the partition's width in from its west edge and at half
its height. In the current floorplan the four boxes are centred at
(67.4, 269.5), (242.5, 269.5), (67.4, 94.5) and (242.5, 94.5) um in the
engine's coordinates, where its placed database holds their M7
obstructions. No cell, routing or strap of the block enters them
below M8, because the partition obstructs M1 to M6 and the engine M7 over
each box. The monitor's own wiring must reach them from M8 or above.

8 Scan
======

``scan_en`` high selects shift in every register. Twenty chains are provided.

=================== ========================== ==========================
Chains              Ports                      Contents
=================== ========================== ==========================
0 to 3              ``scan_in[3:0]``           engine's own flops
4p+4 to 4p+7        ``scan_in[4p+7:4p+4]``     ``u_partition<p>``
=================== ========================== ==========================

``scan_out`` follows the same assignment. Each partition's chains can be
shifted alone. Scan ports have 3.0 ns in and out at 100 MHz.

9 Status
========

Sign-off status is kept in the table of targets against measured results in
the repository's README, with misses that are still open listed under
``signoff/pending``. Until that table shows every target met, the block is not
signed off.
