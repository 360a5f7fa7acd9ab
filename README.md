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

![Routed partition](runs/partition_routed.png)

The routed partition (163.08 um square, routing and cell outlines): the
four way groups of SRAMs, one west of the monitor keep-out (the hatched
square) and three east of it, the logic between them and the pin block on
the south edge.

## Status

The design is **not signed off**. Both levels are synthesised at full size
with all 51 SRAMs. The partition is placed, clock-tree built, routed with no
routing violation, filled and streamed to GDS, and after four ECO rounds on
its routed database the sign-off command passes it (run 35): SIGNOFF PASS
for the partition, with setup +3.6 ps at SS, hold +2.3 ps at FF and the
worst clock pin at 48.9 ps at TT. That database comes from an earlier
synthesis with renamed registers and from scripted ECO rounds. A clean
rebuild from the current RTL routes with no violation at -43.3 ps before its
ECO rounds (run 40), which have not been run on it. The engine, at 65,016
cells by the sign-off command's count against 48,000, has been taken through
every stage once, however dirty: its global route overflows by 575,209
gcells (run 39), and two detailed-routing passes left 611,006 violations
(run 41, whose database was then lost). The sign-off command has judged the
engine once, on its globally routed database streamed to GDS (run 42), so
every check that needs wires failed there. The RTL is not frozen, because
the engine must shrink before it can route.

The table gives each target of the specification against the figure measured
so far, with the commit and the run that made it. Runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, partition, routed | 1.0 GHz, WNS >= 0 | +3.6 ps, no failing endpoint (sign-off, SIGNOFF PASS) | `0fea6cb`, runs/runs.rst run 35 |
| Hold at FF, partition, routed | >= 0 | +2.3 ps (sign-off) | `0fea6cb`, run 35 |
| Partition clocks | port registers within 50 ps of the mean at SS, clock slew 60 ps at TT | port registers 31.7 ps; clock-pin slew 48.9 ps at worst (sign-off) | `0fea6cb`, run 35 |
| Core clock at SS, partition, global route | 1.0 GHz | -4.2 ps, hold +9.5 ps | `94c3b9c`, run 11 |
| Core clock at SS, engine placed | 1.0 GHz, WNS >= -50 ps at placement | -337.8 ps, TNS -4.9 ns, hold +0.20 ps on the views of run 35; the worst paths run through the windows' same-cycle room signal (+0.12 ps in run 29, before the narrow buses) | `e6acce5`, run 37 |
| Engine clock tree | setup and hold met after the tree | core_clk registers 592 to 795 ps at SS, partitions within 7.6 ps of their mean; setup -394.0 ps, hold -154.9 ps after repair stopped at its buffer limit | `e6acce5`, run 38 |
| Engine global route | no overflow | 575,209 gcell overflow on M2 to M7 with the clock nets (M2 91%, M3 84% used) | `5b3c135`, run 39 |
| Engine detailed route | no violation | 611,006 violations after two passes of the router, which cannot clear the overflow; run 44 repeated run 41 with the same figures | `145de26`, run 41; `78a1003`, run 44 |
| Throughput, power virus | >= 3.6 descriptors per cycle | 3.651 at the default seed; 3.596 to 3.697 over seeds 0 to 8 | `c063350`, `+test=workload` |
| Throughput, uniform random sources | >= 3.6 | 3.289 at the default seed; 3.276 to 3.359 over seeds | `c063350`, `+test=random` |
| Class latency, one-source flood | <= 16 cycles | 16 cycles worst over four floods with a tick change every 16 cycles | `c063350`, `+test=same_source` |
| Decay of a score looked up every tick | 50% after one half-life | 50.9% after 1,024 ticks at half-life 1,024 | `64ea7c3`, `+test=decay` |
| Line and branch coverage | 90% each | engine bench 99.0% lines, 98.2% branches; partition 98.2% and 96.2% | `c063350` (engine, `signoff run --only coverage`), `0fea6cb` (partition, run 35) |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 90% (27 of 30) and 95% (19 of 20); engine 93.3% (28 of 30) and 95% (19 of 20), its three survivors argued equivalent (two by induction runs that are not in the repository) | `c063350`, `signoff run --only mutants` |
| Partition size | 22,000 cells planned, 44,000 limit | 39,238 synthesised from the current RTL (FB_DEPTH 24); 35,859 in the routed database without buffers and ties | `0fea6cb`, run 35 |
| Engine size | 32,000 cells planned, 48,000 at synthesis | 65,016 by the sign-off count, buffers and ties aside (70,912 in the synthesis report) | `e6acce5`, run 42 |
| SRAMs | 51 | 51 (48 in the partitions, 3 in the engine) | `213a615` |
| SLVT share | <= 28% of cells | final netlists: engine 24.92% of 83,399 cells, partition 21.09%, whole 22.24%; the engine's synthesised netlist is 32.57%, and its clock-tree and hold buffers are LVT | `e6acce5`, runs 35 and 42, `scripts/slvt_share.py` |
| Partition power, workload | (none) | 73.9 mW at TT, 62.8 mW of it in the SRAMs | `0fea6cb`, run 35 |
| Static IR drop, partition | 1.4% | 0.37% on the worse rail at the workload's power (sign-off) | `0fea6cb`, run 35 |
| Static IR drop, whole | 3% (2% at clock cells) at 1.25 times the virus load | early study only: 1.93% engine grid against its 1.0% share | `55d52fd`, runs/early_ir_study.rst |
| Monitor keep-out | no cell, route or strap below M8 | no cell, strap or signal wire in the routed final partition | `0fea6cb`, `scripts/check_floorplan.tcl` on run 35's final database |
| Channels | at most 12 um | east-west channels 11.880 um; the six north-south segments 12.024 um, over the limit by a rounding in the floorplan script (own floorplan check on the placed engine) | `e6acce5`, run 37 |
| Protocol models | no error | both pass (1.4 M and 3.1 M states) | `351ecfa`, `make model` |

## Open items

- Engine routing: the engine cannot route at its present size. Its global
  route overflows by 575,209 gcells with the clock nets (run 39, M2 91% and
  M3 84% used), and two detailed-routing passes left 611,006 violations
  (run 41). The north, centre and south channels are 62% to 73% full of
  cells. Between runs 25 and 30 the overflow fell by about 19,000 gcells for
  every 1,000 cells removed, which points to about 36,000 cells. The windows
  and reorder buffers hold about 31,000 cells, and without them the workload
  run gives 3.093 descriptors per cycle (runs/engine_route.rst, sections 4
  to 8).
- Engine database: run 41's detailed-routed database was lost (its script
  was edited while it ran, the stage failed after saving and make deleted
  the target), so run 42 judged the globally routed database. The detailed
  route was started again on the same inputs. `make signoff` has not been
  run from a clean checkout.
- Own checks on run 42's engine: the scan flush passes through all 20
  chains (38,585 flops), the SLVT share and the four-state check pass, and
  the IR sum and flat timing fail for want of the engine's IR figures and
  SPEF.
- Engine sign-off (run 42, SIGNOFF FAIL on the globally routed database):
  every check that needs extracted wires (parasitics, slack, clocks,
  electrical, sdc, constrained, exceptions, corners, power, ir) could not
  run, and routing and lvs find every net open. Gate-level simulation fails
  from seeds 2 and 3 and from all ones on the partition's
  `normal_outside_exclusive` assertion. The RTL check finds 294 of 17,411
  registers whose next states differ from the RTL. They are fed by the
  configuration counters and the insert queue's beat counters, unpacked
  arrays whose bits synthesis renames, so the check cannot partner them
  (382 RTL registers); those arrays must become packed arrays. The structure and crossing
  checks failed on entries missing from or left over in the configuration,
  and pass with them mended (run 43; runs/engine_route.rst, section 9).
- Engine size: 65,016 cells by the sign-off command's count against 48,000
  (1.5 times the 32,000 planned), run 42.
- Engine timing: after the clock tree, setup is -394.0 ps and hold -154.9
  ps (run 38), and the core_clk registers spread over 592 to 795 ps at SS.
  The windows' room signal runs from the
  arbiters at a pair site to the lane's E0 and E1 enables in one cycle,
  across a partition, and the worst placed paths go through it (-206.6 ps in
  run 31, from the tick-bubble register; -333.2 ps in run 33, after each
  link got its own bubble register, from the insert engine's hold flag).
  A registered room flag with a third pool entry per half (run 36, reverted)
  brought it to -97.8 ps for 6,195 more cells and a workload seed at 3.575;
  its worst path then runs inside a lane, from the held-hash select to the
  tag counter.
- The workload run gives 3.596 at seed 0 (3.651 at the default seed), below
  the 3.6 goal. AGE ops stall most lanes while their partition drains,
  because the window halves fill with ops for the held partition. The
  uniform random run gives 3.276 to 3.359.
- The routed partition was built from the synthesis before the carry
  registers became packed arrays; the second ECO round renames its 428 carry
  registers to the new synthesis names. A rebuild from the current RTL (run
  40) reached the detailed route with no violation at -43.3 ps and was
  stopped before its ECO rounds, so `make` would build a different partition
  from the one signed off here.
- Seven mutants survive: three in the engine, argued equivalent (two by
  `yosys sat -tempinduct` runs that are not part of this repository, one by
  argument and a simulation monitor), and four in the partition.
- The engine's synthesised netlist is 32.57% SLVT (28% allowed); its final
  netlist of run 42 is 24.92%, because the clock tree and hold repair add
  LVT buffers.
- Lanes 2 and 3 are not yet hashed in the south channel, as the floorplan
  document plans.
- The engine's assertions use the reset pins, and the partition's
  assertions fail from an all-ones start in the engine's gate-level runs,
  which judge the partition as RTL.
- The four-state check runs Icarus on the design as elaborated by Yosys,
  because Icarus cannot elaborate several of the RTL's constructs directly.
- The floorplan check holds an engine database to the engine's targets
  (`scripts/check_engine_floorplan.tcl`, chosen by the top's name). On the
  placed and the globally routed engine it fails only on the six north-south
  channel segments, which measure 12.024 um against the specification's
  12 um. `flow/engine/floorplan.tcl` rounds each partition's span up by one
  site more than it needs, because 163.08 / 0.054 evaluates just above 3020,
  and `place_macro` then moves each partition a further 0.018 or 0.036 um
  east.
- The clock-slew script is not part of `make signoff`, because the SDCs
  set no clock-path slew limit.
- The RTL is not frozen.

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

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the lock, both
levels' testbench and coverage through the sign-off command, the partition flow through
placement with its floorplan check, the early sign-off run at both levels,
the self-test of the project's own checks and the mutant check at both
levels, and ends with a line
`ci: N passed, N failed`.

| Target | Result |
|---|---|
| `make partition-place` | synthesis, floorplan, grid, scan swap, placement and stitching, in `build/partition/` |
| `make partition-views` | the partition's abstract and one timing view a corner |
| `make partition-cts`, `partition-groute`, `partition-route`, `partition-eco` to `partition-eco4`, `partition-final` | clock tree, global route with repair, detailed route, the four ECO rounds on the routed database, and fill, DEF, GDS, netlist and SPEF |
| `make engine-place` | the engine's synthesis, floorplan, grid, scan swap, placement and stitching, in `build/engine/` |
| `make engine-cts`, `engine-groute`, `engine-route`, `engine-final` | the engine's clock tree, routing and finishing on the partition's views (`PARTITION_VIEW_STAGE=final` for the routed ones) |
| `make signoff` | both levels to GDS, `signoff run` on each, then `scripts/signoff_checks.sh` (floorplan, scan flush, SLVT share, four-state, IR sum, flat timing) |
| `make flat-timing`, `make coverage` | flat timing over both levels in sta; the sign-off command's coverage check |
| `make partition-early`, `make engine-early` | `signoff run --early` on each level |
| `make model` | both Murphi models and their broken variants |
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
| `flow/` | constraints by level and mode, synthesis settings and the back-end stages |
| `designs/`, `signoff/` | sign-off design files, configurations, locked limits and open items |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | inputs written here for the project's own checks |
