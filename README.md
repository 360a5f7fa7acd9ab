# Muscari-RSE

Muscari-RSE is the source reputation scoring engine of a DDoS scrubbing ASIC,
in ASAP7 at 1.0 GHz. One engine (`rse_engine`) hashes 128-bit source keys from
four descriptor lanes and one event lane, steers them to four copies of one
hardened partition (`rse_partition`), and runs insertion and aging from an
insert queue in three two-port register files. Each partition holds 1,024
sources in a four-way cuckoo table (4 key SRAMs, 8 score banks), decays the
hit entry lazily against the chip's tick count, applies challenge-pass raises
and violation penalties, picks one of eight policer classes and writes back
through a forwarding buffer. The specification is in [doc/](doc/).

![Routed partition](runs/partition_final_run83.png)

The signed-off partition (run 83, 163.08 um square, routing and cell outlines): the
four way groups of SRAMs, one west of the monitor keep-out (the hatched
square) and three east of it, the logic between them and the pin block on
the south edge.

![Routed engine](runs/engine_routed.png)

The routed engine of the clean build (run 70, 364.23 by 363.96 um, M1 to
M7 with the power-only M8 and M9 mesh left out): the four partitions with
their keep-outs, the M7 wires and straps that cross them north to south,
and the channels between them. The route still has 490,882 violations.
`runs/engine_placed.png` shows the placed engine of run 57.

## Status

The partition is **signed off**; the engine, and so the design, is **not**.

The RTL is frozen at `ab484d1` (specification, section 1.3), with two
later changes to assertions for the engine's gate-level runs (`acea630`,
`c5a434e`) and three repairs in `4c75b25`: a miss transfer on `ins_`
starts at its first beat, so an unstarted miss no longer blocks its
partition's victim or survives CLEAR; AGE ops no longer starve queued
misses at short intervals; and no assertion fires in scan shift. Since
`4617dda` the SDCs put the 10% margin on the setup and hold checks of the
SRAMs and register files as well as on their arcs.

Partition: `signoff run --record` on the final database of run 83 gave
**SIGNOFF PASS** (27 checks; runs/excerpts/partition_signoff_run83b.txt),
with setup +6.63 ps at SS, hold +2.38 ps at FF, data-pin slew at most
284 ps, clock-pin slew 53.0 ps at TT, port registers within 41.7 ps of
the mean, static IR drop 0.42% and 73.82 mW at TT. The layout is the
netlist of `4c75b25` placed, routed and repaired by fourteen scripted ECO
rounds on the routed database (runs/partition_route.rst, sections 18 to
22). It was built in one build folder over runs 76 and 81 to 83, while
the checkout moved from `4c75b25` to `bcf845c`; `make` at `bcf845c`
found every finished stage's content digest current and ran only the
thirteenth and fourteenth rounds and the finish stage, so the committed
files describe every stage. The partition of the repaired RTL has not
been rebuilt from a clean checkout. Its stages ran at 8 threads to the
global route, 10 for the detailed route and 14 for the ECO rounds, the
counts at which a rebuild would have to run them to repeat this layout. The project's own checks on
the same database pass: floorplan, scan flush (4 chains, 5,284 flops) and
SLVT share (21.67%). The earlier RTL's partition was signed off from a clean
checkout in run 70 with six ECO rounds, whose scripts are those of
`bd835dc`; the rounds of the same names now hold the scripts of this
layout. In flat timing with run 84's engine, the copies' internal
paths miss hold by up to 16.3 ps at FF and setup by up to 1.9 ps at SS,
so the signed-off partition does not yet close inside the engine.

Engine: run 84 (`make THREADS=14 SIGNOFF_ARGS=--record signoff-engine`
at `9704a4f`) built the engine of the repaired RTL on run 83's final
partition views, from its floorplan to GDS, and `signoff run --record` on
its final database ended in **SIGNOFF OPEN**
(runs/excerpts/engine_signoff_run84.txt). It passed 21 checks, among
them bench, coverage, gate-level runs (24 of 24), mutants, equivalence,
grid, power (367.3 mW at TT) and sdc. Size, routing, ir, drc, lvs, slack,
clocks and electrical fail, each under its row of `signoff/pending`
(runs/engine_route.rst, section 23). The engine is not routable in its
present architecture, because every east-west wire must pass the 12 um
channels on M2, M4 and M6. Its global route overflows by 486,137 gcells,
its detailed route ends with 478,818 violations, setup misses by
975.4 ps and hold by 392.9 ps at SS, and it has 54,409 cells by the
sign-off count against 48,000 allowed. Each figure lies within a few
percent of run 70's on the earlier RTL. The finish stage swaps SLVT cells
with setup slack to spare to LVT (engine SLVT share 13.52%, run 84).

The function checks on the repaired RTL pass: the sign-off command's
bench at both levels (engine 16 of 16 in run 84, partition 15 of 15 in
run 83) and coverage, the
gate-level runs on both of the partition's netlists (24 of 24, run 83),
the mutants (partition 29 of 30 and 20 of 20 in run 83; engine 28 of 30
and 19 of 20 in run 84), the protocol models and `make formal` with its
expected verdicts.

The table gives each target of the specification against the figure measured
so far, with the commit and the run that made it. Runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, partition, routed | 1.0 GHz, WNS >= 0 | +6.63 ps, no failing endpoint (sign-off, SIGNOFF PASS, run 83) | `bcf845c`, run 83 |
| Hold at FF, partition, routed | >= 0 | +2.38 ps (sign-off, run 83); +4.13 ps at SS | `bcf845c`, run 83 |
| Partition clocks | port registers within 50 ps of the mean at SS, clock slew 60 ps at TT | port registers 41.7 ps; clock-pin slew 53.0 ps at worst (sign-off) | `bcf845c`, run 83 |
| Core clock at SS, partition, global route | 1.0 GHz | -2.32 ps, TNS -8.49 ps, hold -3.83 ps, no overflow, with the macros' check margin | `4c75b25`, run 76 |
| Partition from a clean checkout | SIGNOFF PASS | not run on the repaired RTL: run 83's SIGNOFF PASS is on one build folder carried from `4c75b25` to `bcf845c`, whose finished stages' content digests match `bcf845c`; the RTL before `4c75b25` passed from a clean checkout (run 70) | `bcf845c`, run 83; `0c802d6` and `bd835dc`, run 70 |
| Core clock at SS, engine placed | 1.0 GHz, WNS >= -50 ps at placement | -17.2 ps, hold -1.0 ps on run 83's final partition views | `9704a4f`, run 84 |
| Engine clock tree | setup and hold met after the tree | setup -296.8 ps, hold -198.1 ps after repair stopped at its buffer limit; core_clk registers 554.7 to 795.1 ps at SS | `9704a4f`, run 84 |
| Engine global route | no overflow | 486,137 gcell overflow (M2 75.5%, M3 76.1% used), setup -947.5 ps (run 84); 489,363 in run 70; a trial on a placement without its clock nets 395,663, of which the local nets alone 206,908 (run 71) | `9704a4f`, run 84; `bd835dc`, run 70; `0c802d6`, run 71 |
| Engine detailed route | no violation | 478,818 violations after two passes of the router, which cannot clear the overflow, and 98,217 shorts in the sign-off command's routing check (run 84); 490,882 in run 70 | `9704a4f`, run 84; `7b69169`, run 70 |
| Core clock at SS, engine routed | 1.0 GHz, WNS >= 0 | -975.4 ps (3,797 of 33,505 endpoints), hold -392.9 ps at SS and -322.9 ps at FF, 3,374 pins over the slew limit, on the final database of a route with 478,818 violations (sign-off, SIGNOFF OPEN, run 84); -973.3 ps in run 70 | `9704a4f`, run 84; `7b69169`, run 70 |
| Throughput, power virus | >= 3.6 descriptors per cycle | with one tick every 1,000 cycles: 3.673 at the default seed, 3.580 to 3.677 over seeds 1 to 4 (seed 4 below the goal; 3.588 to 3.696 over seeds 0 to 8 at `ab484d1`); with one tick every 16 cycles, the fastest the interface allows: 3.231 to 3.247, a miss listed in `signoff/pending`; the goal holds on seeds 1 to 3 from one tick every 128 cycles (specification, section 8.6) | `4c75b25` with the testbench of `49ed361`, `+test=workload +tick_period=N`; `ab484d1` |
| Throughput, uniform random sources | >= 3.6 | 3.292 at the default seed; 3.265 to 3.364 over seeds 0 to 8 | `ab484d1`, `+test=random` |
| Class latency, one-source flood | <= 16 cycles | 16 cycles worst over four floods with a tick change every 16 cycles | `ab484d1`, `+test=same_source` |
| Decay of a score looked up every tick | 50% after one half-life | 51.0% after 1,024 ticks at half-life 1,024 | `ab484d1`, `+test=decay` |
| Line and branch coverage | 90% each | partition 99.7% lines and 97.9% branches (run 83); engine 99.7% and 99.1% (run 84, `signoff run --only bench,coverage`) | `bcf845c` (partition, run 83), `9704a4f` (engine, run 84) |
| Mutants caught | 85% of 30, 70% of 20 in control | default draw: partition 96.7% (29 of 30) and 100% (20 of 20) with the testbench of `7c3e63d` (sign-off, run 83); engine 93.3% (28 of 30) and 95% (19 of 20) with the testbench of `7c3e63d` (run 84, survivors 24, 25 and control 96, as in run 79); second draw (`--seed 2`, run 75, on the RTL before `4c75b25`): engine 93.3% and 95%, partition 90% (27 of 30) and 95% (19 of 20) with the checks of `941cd27` | `bcf845c`, run 83; `9704a4f`, run 84; `7b69169` and `941cd27`, run 75 |
| Partition size | 22,000 cells planned, 44,000 limit | 38,836 synthesised (sign-off record; 35,548 by the size check's count, buffers and ties aside) | `bcf845c`, run 83 |
| Engine size | 32,000 cells planned, 48,000 at synthesis | 54,409 by the sign-off count, buffers and ties aside (59,555 synthesised, sign-off record) | `9704a4f`, run 84 |
| SRAMs | 51 | 51 (48 in the partitions, 3 in the engine) | `213a615` |
| SLVT share | <= 28% of cells | partition final netlist 21.67% of 48,674 cells (run 83); engine 13.52% of 70,681 cells after the finish stage's swap to LVT (30.33% before it, run 84) | `bcf845c`, run 83; `9704a4f`, run 84; `scripts/slvt_share.py` |
| Partition power, workload | (none) | 73.82 mW at TT (sign-off) | `bcf845c`, run 83 |
| Static IR drop, partition | 1.4% | 0.42% on VDD, 0.26% on VSS, at the workload's power (sign-off) | `bcf845c`, run 83 |
| Static IR drop, whole | 3% (2% at clock cells) at 1.25 times the virus load | engine grid fed at the bumps: 1.218% on VDD and 1.173% on VSS at 367.3 mW (sign-off, against the engine's 1.0% share); both levels summed for every instance 1.630%, and 1.638% at 4 partition clock cells, over the own IR sum's 1.6% (2.4% and 1.6% allowed) | `9704a4f`, runs 83 and 84 |
| Monitor keep-out | no cell, route or strap below M8 | no cell, strap or signal wire in the signed-off partition (run 83); in run 84's final engine 0, 89, 2 and 25 signal wire shapes on M1 to M7 in the four keep-outs | `scripts/check_floorplan.tcl` on the final databases of runs 83 and 84 |
| Channels | at most 12 um | 11.880 to 11.976 um (own floorplan check on the placed engine) | `ad5e159`, run 48 |
| Protocol models | no error | both pass (4.6 M and 3.1 M states), and all eight broken variants fail | `4c75b25`, `make model` |

## Open items

- Repairs of `4c75b25`: the partition is signed off on them (run 83);
  the engine built on them (run 84) is SIGNOFF OPEN with the same
  failures as before. Engine figures of run 70 and earlier in the items
  below are of the RTL and constraints before them.
- An ECO round's incremental detailed route that stops on a pin without
  access point (DRT-1231) and starts again kept the violations that the
  stopped router run had left, through all 30 iterations (runs 78, 80 and
  81). The first and second rounds therefore route the whole partition
  again, at about 1 h each on 14 threads, and a full route after the
  second round's sizing lost its setup gain (+10.0 ps before, -31.3 ps
  after). The rounds from the fourth on restart such a run from the state
  before it (`eco_restart.tcl`, since `7d12e38`); none of the nine later
  routed rounds of runs 82 and 83 hit the stop, so that restart has not
  been exercised.
- The fourteen ECO rounds are what one layout needed and carry copies of
  one another's code (`eco3.tcl` and `eco_swap.tcl`, `eco6.tcl` and
  `eco_hold.tcl`, `eco_slew.tcl`, `eco_hold_corners.tcl` and
  `eco_split.tcl`), since each stage's content digest covers its scripts
  and an edit to an earlier one reruns every later round. A new layout
  would need another sequence. `eco3.tcl` still gives `find_timing_paths`
  its 3 ps margin in seconds, so its passes took only negative slack.
  `eco_slew.tcl`'s `repair_design` timed the nets it made with wire load
  models (EST-0027) and left the far loads of one long net over the slew
  limit, which `eco_split.tcl` then split (runs/partition_route.rst,
  section 22).
- The partition's hold margin at FF is 2.38 ps (run 83), less than the 4
  to 6 ps by which the sign-off command's notes on this kit say hold
  inside a block reads worse in flat timing than alone. Flat timing with
  run 84's engine reads the copies' internal hold at -15.2 to -16.3 ps at
  FF and setup at -0.7 to -1.9 ps at SS (own checks item below), so the
  signed-off partition does not close inside this engine.
- The router's own check (`drt::check_drc_cmd`) finds 557 violations in
  run 76's routed database, which the route stage reported with one; none
  is against the supplies and they were not looked into further
  (runs/partition_route.rst, section 20). The sign-off command's DRC on
  the final GDS is the check that counts.
- The engine's control mutant 96 (`beat == 2'd0` inverted in
  `miss_started` of a partition copy) survives the default draw (run 79).
  It changes the partition only when a miss beat is taken in the cycle
  after a CLEAR write, which the engine never gives, so no testbench run
  at the engine's ports can show it. `make formal` proves it equivalent
  under that port rule, and proves the rule on the engine by induction
  with Yices, since PDR did not converge (`formal/README.md`, mutant 10).
- With `AGE_INTERVAL` below about 72 cycles an AGE op is always running,
  so queued misses are inserted (at most one AGE op between two inserts)
  but STATUS.IDLE does not rise. The longest aging round is measured at
  `AGE_INTERVAL` 16 and 25 only (`+test=age_rounds`, 684 to 744 cycles,
  specification 8.7), at one tick period.
- The site's close of a withdrawn miss adds a path from the partitions'
  `ins_valid` ports to the site's registers in the engine. On run 76's
  engine after clock tree synthesis, with placement parasitics and the
  partition's clock-tree views, the worst such path at SS has +241 ps of
  setup slack (`u_partition3` to `miss_request` of the second site), while
  the engine's worst is -411 ps. It has not been timed on routed
  parasitics or final views.
- Flat timing (`scripts/flat_timing.tcl`) reads only the engine's SDC and
  now puts the partition SDC's delay derates and check margins on the
  partitions' SRAMs itself. It has not yet run with them on final
  netlists, because no final engine netlist of the repaired RTL exists.
- `make formal` on `84c9b6b` (763 s on 2 lanes) gives the verdicts listed
  below and proves the engine's control mutant 96 (its mutant 10). Mutant
  9's search now starts at frame 11, because from frame
  0 it sat in frame 10 for its whole 900 s limit on the new RTL. That
  frame 10 holds no trace is shown only for the RTL before `4c75b25`.
- Engine routing: the global route overflows by 489,363 gcells in the
  clean build (run 70), 488,764 in run 59 and 505,462 in run 51, against
  575,209 before the size set (run 39), and two detailed-routing passes
  left 490,882 violations (run 70; 463,090 in run 59, 611,006 on the
  earlier RTL, runs 41 and 44). Taking
  10,700 cells out removed only 12% of the overflow. Over the partitions only M7 is free, and it runs north-south, so every
  east-west wire (the lanes' 173-bit broadcasts to both pair sites and the
  links' requests) must pass the 12 um channels on M2, M4 and M6. A
  routable engine needs fewer east-west wires, for example lanes hashed and
  windowed at their own site as the floorplan document plans for lanes 2
  and 3 (runs/engine_route.rst, sections 8 to 11). It also needs fewer
  cells in the north and centre channels: in a global-route trial of run
  71's placement (section 19) the local nets alone, with every net that
  spans over 100 um from east to west left out, overflow by 206,908 of
  the 395,663 gcells of the whole, and the long nets alone by 15,025. The
  window halves and reorder buffers hold 46% of the engine's cells
  (section 20). Fencing lanes 2 and 3's hashers in the south channel by
  placement alone, without a register stage of their own, raised the
  overflow to 589,341 (run 73), and the placer's routability mode took
  7% off (run 72). Neither was kept.
- Engine size: 55,112 cells by the sign-off command's count against 48,000
  (`ab484d1`). A set with one issue pool a lane reached 47,723 but placed
  at -472.0 ps, because its bus select waits for the heads' free flags in
  the same cycle (run 46, not committed).
- Engine timing: the placed engine is at -17.7 ps on run 35's views (run
  48) and -193.0 ps on the clock-tree views of run 55 (run 57). After the
  tree setup is -316.2 ps and hold -188.6 ps (run 57; -383.0 ps and
  -203.1 ps in run 50). The lanes' E0
  and E1 clock gates sit near the root, so their enables lose the tree's
  latency, and hold repair stops at its buffer limit (RSZ-0060). The
  core_clk registers spread over 533 to 773 ps at SS.
- Engine sign-off: run 84 on the repaired RTL gives the same failures
  within a few percent (runs/engine_route.rst, section 23.1). On the
  earlier RTL, `signoff run --record` on the clean build's final
  engine (run 70, 44 min on 12 cores) ended in SIGNOFF OPEN with 21 checks
  passed, among them gatesim (24 of 24), grid, power, levels, sdc,
  constrained and exceptions. Size, slack, electrical, clocks, routing,
  lvs, ir and drc fail, each under its row of `signoff/pending`, and every
  figure lies within a few percent of run 66's (runs/engine_route.rst,
  section 22.1). One miss is new: output hold at `scan_out[3]` in
  functional mode (-2.3 ps at SS, -87.1 ps at FF), from an AXI register at
  the end of chain 3. A first sign-off run on that database was stopped,
  because `make engine-routed-image` had rewritten the partition's views
  from its placed database beside it. The views were written again from
  the final database, matched the digests that the engine's finish stage
  had read, and the run was made again. The engine's floorplan and
  placement databases in that build folder are now those of the placed
  views, so a later `make` there builds the engine again.
- Engine grid: with the regfiles' grid halo at 1.0 um, 171 cells in the
  first row above each regfile had no rail (run 53), and at 0.50 um one
  rail below a regfile had no via (run 56). At 0.27 um (`97b88ae`) the
  sign-off grid check passes on the grid-stage database and, once
  `global_connect` has tied the global route's repair buffers, on run 59's
  routed database, through a copy of the configuration. The route stage
  now runs `global_connect` itself.
- Engine gate-level runs: the partition's assertions, judged as RTL in the
  engine's runs, read registers that no reset had set, and stopped all 24
  runs (run 54). With the assertions started after four cycles of their
  reset (`acea630`), 24 of 24 pass on the final netlists of runs 59 and
  66.
- Engine IR drop: until run 66 the sign-off configuration named no power
  sources, so the command fed each rail over its M9 pin shapes, and the
  0.63% of run 61 is not a drop from the bumps. Fed at the bumps' 225 VDD
  and 216 VSS points, the engine grid drops 1.22% on VDD and 1.17% on VSS
  against its 1.0% share (runs 66, 67 and 70). In the command's
  voltage files each partition is one node at its centre carrying its
  whole 73.7 mW, and those nodes give the worst figures. The worst engine
  cell, a `BUFx12f` on a clock net in the south channel's top row below
  `u_partition2`, reads 8.53 mV (1.22%) on VDD, and 55 engine cells are
  over 1.0% on VDD, none on VSS (runs/engine_route.rst, section 18.2). No
  grid change has been tried. The finish stage's own estimate, at the
  flow's default activity, read 8.6% at 207 mW in run 66 and 19.8% at 234
  mW in run 68, whose finish stage also loads the route's SPEF, and 20.0%
  at 231 mW in run 70. None was analysed further. The engine's grid stage writes the bump list, and
  `scripts/check_bumps.py` stops it when the list in `signoff/engine.toml`
  no longer matches.
- Engine clock tree on early views: the partition's views written before
  its clock tree give its clk pin 1,248 fF, and the engine's tree built on
  them was 7.8 ns deep (run 56). The tree stage now stops on such a view;
  `make engine-place` still uses the placed views.
- Own checks (`scripts/signoff_checks.sh`) on the final databases of runs
  83 and 84 and their sign-off runs' reports pass 8 of 11. The partition's
  floorplan, scan flush (4 chains, 5,284 flops) and SLVT share (21.67%)
  pass, and so do the engine's scan flush (20 chains, 36,891 flops), SLVT
  share (whole 19.50%), four-state check and both clock-cell lists. Three
  fail:
  - The engine floorplan check: 0, 89, 2 and 25 signal wire shapes in the
    four keep-outs.
  - The IR sum on VDD: 1.638% at 4 of the partitions' clock cells (1.6%
    allowed), worst `u_partition0/clkbuf_5_26_0_clk_regs`, where the
    partition's own worst drop (0.42%) adds to the engine grid's 1.218%
    at the partition's node; all cells 1.630% (2.4% allowed). On run 70 it
    passed at 1.446%, because that partition's worst point was not a
    clock cell.
  - Flat timing, on each level's `parasitics/SS.spef` and `FF.spef`:
    setup -1,104.1 ps at SS, hold -392.9 ps at SS and -322.9 ps at FF.
    Inside each partition copy, hold is -15.2 to -16.3 ps at FF and -9.0
    to -10.2 ps at SS, and setup -0.7 to -1.9 ps at SS, against +2.38 ps
    and +6.63 ps for the partition alone (runs/engine_route.rst, section
    23.2). The mechanism is the one described for run 70 in the flat
    timing item below: the clock wire from the engine's single feed
    buffer to each copy's two first buffers lies after the last shared
    pin.
- `make handoff` has not yet run on a final engine. `make THREADS=4
  handoff-partition` ran on a copy of run 70's signed-off partition folder
  in 1.5 min: the views were current by their digests, only the two SDC
  sessions ran, and all nine files were collected. The written `func` SDC,
  read alone in sta with the hand-off netlist and SPEF, gives setup
  +3.80 ps at SS and hold +2.75 ps at FF, against sign-off's +3.80 ps and
  +2.76 ps on its own extraction. On run 70's final engine the five
  sessions that `make handoff-engine` runs (`flow/engine/views.tcl` once a
  corner, `flow/common/handoff_sdc.tcl` once a mode) were started by hand
  in a scratch folder, with the same settings on 2 threads each, because
  the build folder's engine digests no longer match (see the engine
  sign-off item). Each took under 2 min and 2.6 GB. The three Liberty
  views have 1,065 pins each and their own corner's delays (the first
  clock-to-output entry of `desc0_ready` is 1,151 ps at SS, 880 ps at TT
  and 728 ps at FF), and the LEF obstructs M1 to M7 with the supply pins
  on M8 and M9. The files were not collected or checksummed by the target.
- The workload run gives 3.580 at seed 4 (3.673 at the default seed)
  with one tick every 1,000 cycles, below the 3.6 goal, and the uniform
  random run 3.265 to 3.364. AGE ops stall most lanes while their
  partition drains, because the window halves fill with ops for the held
  partition.
- `make signoff` from a clean checkout (run 70) took about 9 h on 8
  threads for the partition, from the RTL to the end of its sign-off run
  (1 h 56 min of detailed route beside other runs, six ECO rounds of 2 to
  90 min, and 19 min of sign-off). The engine's stages from the floorplan
  to the global route took 63 min on 8 threads, and its detailed route 2 h 17 min, its
  finish stage 12 min and its sign-off run 44 min on 12 threads. The run
  spanned three sessions and resumed from the content digests of its
  finished stages, with the checkout moved twice between commits whose
  stage inputs are the same (`0c802d6`, `bd835dc`, `7b69169`).
- On run 70 (the RTL before `4c75b25`) the partition's hold margin at FF
  was 2.76 ps. Flat timing on run 70
  (both levels' netlists, and each level's SPEF from its sign-off run at
  SS and FF) reads paths from a copy's own registers to its own ends at
  -16.3 to -17.1 ps of hold at FF, against +2.76 ps for the partition
  alone, and at -3.3 to -4.3 ps of setup at SS, against +3.80 ps. On run
  68's engine, with the partition's run 65 SPEF and the flow's single
  extraction, the same paths read -19.9 to -23.8 ps of hold. The partitions'
  flops are clocked 149.5 ps (FF) to 220.0 ps (SS) later than the
  engine's on average. Run 74 timed such a path on run 70's second-ECO
  partition alone and in a wrapper with a buffered clock
  (runs/engine_route.rst, section 21). With the top's clock net
  annotated, `read_spef -path` joins the partition's half of the net to
  it, and the path reads within 1 ps of the partition alone while the net
  is strong. The partition's clock port net carries 14.1 fF to its two
  first buffers, so a weak engine net to the pin (1,000 ohm and 40 fF)
  costs 7.3 ps of hold inside the copy. On run 70 the engine drives all
  four partitions' clock pins from one `BUFx12f` (`partition_clk_feed`)
  over 103.6 fF of wire. The worst internal hold path of `u_partition0`
  launches through its first buffer `clkbuf_0_clk` (165.2 ps from the
  feed's output, wire included) and captures through its other first
  buffer `delaybuf_12_core_clk` (157.7 ps). Those two arcs lie after the
  last pin that the paths share, the feed's output, so their 5% OCV
  derates (about 15 ps between them) are not removed as reconvergence
  pessimism, where the partition alone splits the two branches at an
  ideal port. A feed buffer next to each partition's clock pin, or one
  first buffer on the partition's clock port, would shorten the part that
  is not shared. Neither has been built.
- The partition's second draw of mutants had never been run until run 75
  (`signoff run signoff/partition.toml --only mutants --seed 2` at
  `7b69169`), and it failed the bar: 22 of 30 caught (73.3%, 85% required)
  and 17 of 20 in control. Five checks were added to the testbench
  (`941cd27`): RATE_SHIFT and AGE_LIMIT back at their reset values after a
  core reset, the last 32nd of the decay factor table, a way-0 fill of
  the forwarding buffer, events that pass P6 while a key waits in the miss
  filter, and a filter emptied by a clear. Each was seen to fail on its
  mutant. The second draw then gives 27 of 30 (90%) and 19 of 20, the
  default draw stays at 28 of 30 and 19 of 20, and both levels' bench
  checks pass. Entry 21's valid flag (mutant 22 of that draw) is now
  caught only by an existing `INSERT_COUNT` check after the state moved,
  which is a fragile catch. Four survive: the clear counter's bit 2
  (equivalent, because every clear still visits all 128 rows), entry 20's
  row in way 2's drain (no bench pattern fills more than 19 of the 24
  entries, so entry 20 is never used), the credit count off by one
  (a cycle of `descN_ready`, which the bench does not model exactly), and
  a score SRAM's enable stuck at 1 (an idle cycle becomes a read, likely
  equivalent). None of the four has a formal proof.
- Two engine mutants survive the default draw (runs 66 and 70), and three of the
  partition's (run 70: bit 5 of s3, entry 20's drained flag and
  `carry_valid[6]`). A second draw of the engine's mutants (`--seed 2`)
  left seven. Four checks in the corners
  run now catch four of them (`signoff run --only mutants --seed 2` at
  `2af07ad`: 28 of 30, 19 of 20) (a bank-address bit of `rse_way_store`, a
  pointer reset in `rse_insert_site`, the partition's `pipeline_empty` and
  the inverted `clearing` in `rse_insert_engine`, each seen to fail its
  mutant's run). `make formal` checks the nine that remain against the
  original RTL in a miter, each at the ports of its own level
  (formal/README.md). It fails, because three of them change behaviour
  there. One run of `formal/run.sh` on three lanes took 559 s, and one on
  `61c45de` beside the engine's detailed route 1,030 s. Both gave the
  verdicts below, and every known-bad copy gave its counterexample.
  The engine's second draw at `7b69169` (run 75, 745 s on 3 cores) left
  the three of them that `make formal` proves equivalent (entry 22's way
  register, the `state == READY` term and `victim_expected`).
  - Proved equivalent: the engine's control mutant 96 of the default draw
    (`miss_started` in a partition copy), under the port rule that no miss
    beat is taken in the cycle after a CLEAR write, which is proved on the
    engine by depth-8 induction with Yices.
  - Proved equivalent: the engine's `age_interval != 0` in `rse_age_timer`,
    a bit of the event window's free count and `victim_expected` stuck at
    0 in `rse_insert_engine`, and the partition's `state == READY` term,
    the way register of forwarding-buffer entry 22 and entry 20's drained
    flag. `victim_expected` changes the insert engine's own outputs when
    `mnt_ready` falls before a victim's beats, but the partition drops
    `mnt_ready` no earlier than three cycles after the victim's third beat,
    a rule proved on the partition under the port rules, so no port of the
    engine shows it. The two buffer mutants rest on the room lemma
    (`f541295`) and pass once the two copies share their registers. The
    lemma's `buffer_exclusive` step ran out its 1200 s limit in two earlier
    runs under load, which left these two UNDECIDED in those runs.
  - Counterexample at the partition's port, proved equivalent inside the
    engine: the partition's `carry_valid[6]` stuck at 1. It clears a filter
    entry when `req_data` carries INSERT_A while `req_valid` is low, which
    the port rules allow and the engine never drives outside the first
    cycle of a reset (proved on `rse_engine`).
  - Behaviour changes: filter entry 7's inverted enable in `rse_miss_unit`
    counts a filtered miss as dropped. The corners run's filter-slot phase
    now compares the `MISS_FILTERED` and `MISS_DROPPED` counters with the
    reference model's filter and fails on that mutant (`BENCH ERROR cycle
    8094: filter slot 7: MISS_DROPPED rose by 1, expected 0`, a Verilator
    build of the corners run with only `u_partition0` mutated). The inverted bit 5 of the
    decayed hit score s3 reaches no port of the engine, because s3 feeds no
    risk, class, response or counter, and a victim's score word only goes
    back into its own partition. It shows only in the victim beats at the
    partition's own port, which the engine-level testbench may not probe
    (the sign-off command's bench rules), so it survives until the
    partition has a testbench of its own.
- The engine's synthesised netlist of run 42 was 32.57% SLVT (28% allowed);
  its final netlist was 24.92%, because the clock tree and hold repair add
  LVT buffers. The size set's synthesised netlists are over the limit:
  engine 39.94% and partition 30.27% (whole 32.95%, `scripts/slvt_share.py`
  on the netlists of runs 57 and 55). Their final netlists are under it
  since the engine's finish stage swaps SLVT cells with setup slack to
  spare to LVT: engine 14.91% and partition 22.25% (whole 20.27%, run 70).
  The swap adds 32 failing setup ends at SS in sign-off (3,709 against
  3,677), where the stage's own timing counts none; the new ends were not
  traced.
- `rse_hash` keeps a two-stage option that no instance uses. Removing it
  changed the synthesised netlist through ABC's choices, so it stays until
  the engine is synthesised again.
- With the link data selected by the pick alone, each link's request
  register loads the picked op's data in cycles without a grant. The
  partition ignores it, because P0 is loaded by `req_valid`, but the
  register toggles.
- Lanes 2 and 3 are not yet hashed in the south channel, as the floorplan
  document plans.
- The engine's assertions use the reset pins; the partition has no reset
  pin of its own beyond the engine's synchronised reset, so its assertions
  count four cycles of that reset before they start.
- The four-state check runs Icarus on the design as elaborated by Yosys,
  because Icarus cannot elaborate several of the RTL's constructs directly.
- The clock-slew script is not part of `make signoff`, because the SDCs
  set no clock-path slew limit.

## Tools

The project needs these installed tools, and copies none of their files.

| Tool | Use |
|---|---|
| `signoff` (the sign-off command) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts with the asap7 platform, OpenROAD, Yosys with slang | synthesis and the back-end stages |
| Verilator 5.046 | testbench |
| Icarus Verilog 13 | four-state check and scan flush |
| KLayout | layout pictures |
| rumur (Debian package) | `make model`, outside CI |
| SBY with ABC, Yices (yices-smt2) and Z3 | `make formal`, outside CI |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the lock, both
levels' testbench and coverage through the sign-off command, the partition flow through
placement with its floorplan check, the early sign-off run at both levels,
the self-test of the project's own checks and the mutant check at both
levels, and ends with a line
`ci: N passed, N failed`.
The flow's steps and the steps on the RTL run side by side, each group with
`THREADS`. On a fresh clone of `316ddcf`, with an empty HOME, an
environment of PATH alone and `THREADS=1`, beside the engine's detailed
route and sign-off run on 14 threads, `.ci/run` ended with `ci: 13
passed, 0 failed` after 54 minutes (41 minutes with `THREADS=2` on
`e83b88c`, 22 minutes with `THREADS=4` on `28a9545`). The
same run on `ab4d1a0` failed five flow steps and the self-test, because
FLOW_HOME was not exported then. The steps in sequence took 55 minutes on `6e81288`. An earlier
attempt on `50614d0` failed `partition_function`, because a stopped
first start had left its tracebacks in that step's output folder.

| Target | Result |
|---|---|
| `make partition-place` | synthesis, floorplan, grid, scan swap, placement and stitching, in `build/partition/` |
| `make partition-views` | the partition's abstract and one timing view a corner (SS, TT, FF) from `PARTITION_VIEW_STAGE` (`placed` by default) |
| `make partition-sdc` | the partition's SDC for `func` and `scan_shift` as the timer resolves it on the views' database, port budgets at SS |
| `make partition-cts`, `partition-groute`, `partition-route`, `partition-eco` to `partition-eco14`, `partition-final` | clock tree, global route with repair, detailed route, the fourteen ECO rounds on the routed database (the first two route the whole partition again, the third, ninth, twelfth and fourteenth swap thresholds only, the others route incrementally), and fill, DEF, GDS, netlist and SPEF |
| `make engine-place` | the engine's synthesis, floorplan, grid, scan swap, placement and stitching, in `build/engine/` |
| `make engine-cts`, `engine-groute`, `engine-route`, `engine-final` | the engine's clock tree, routing and finishing on the partition's views; the tree stage needs views written from the partition's clock tree or later (`PARTITION_VIEW_STAGE=cts`, or `final` for the routed ones) |
| `make engine-views`, `make engine-sdc` | the engine's abstract (M1 to M7 obstructed, VDD and VSS pins on the M8 and M9 straps), one timing view a corner (SS, TT, FF) on the partition's view of that corner, and its resolved SDC for both modes, all from `ENGINE_VIEW_STAGE` (`final` by default) |
| `make handoff` | for each level, from its final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the resolved SDC for `func` and `scan_shift`, copied into `build/handoff/partition/` and `build/handoff/engine/` as `rse_partition.gds`, `rse_partition_ss.lib`, `rse_partition_func.sdc` and so on, with a `SHA256SUMS` file in each; fails and names the file if any view is missing or empty; timing through the SRAMs and register files in these views is an estimate (typical-only macro views); `handoff-partition` and `handoff-engine` do one level (doc/integration.rst, section 2) |
| `make signoff` | both levels to GDS, `signoff run --record` on each (`SIGNOFF_ARGS` sets the options), then `scripts/signoff_checks.sh` (floorplan, scan flush, SLVT share, four-state, IR sum, flat timing) |
| `make flat-timing`, `make coverage` | flat timing over both levels in sta; the sign-off command's coverage check |
| `make partition-early`, `make engine-early` | `signoff run --early` on each level |
| `make model` | both Murphi models and their broken variants |
| `make formal` | equivalence checks of the mutants that the testbench leaves, and a known-bad mutant (formal/README.md); fails while any is not proved |
| `make validate`, `make lock` | the sign-off configurations and the locked limits |

Each stage saves a database and is rebuilt only when the content of its
inputs changes. `build/` may be a link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/mem/` holds the SRAM, clock-gate and synchroniser wrappers |
| `models/` | behavioural models of the three SRAM types |
| `tb/` | self-checking testbench and its reference model |
| `model/` | Murphi models of the insert protocol and the partition pipeline |
| `formal/` | miters, environment assumptions and mutant patches for `make formal` |
| `flow/` | constraints by level and mode, synthesis settings and the back-end stages |
| `designs/`, `signoff/` | sign-off design files, configurations, locked limits and open items |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | inputs written here for the project's own checks |
