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
routing violation, filled and streamed to GDS, and the sign-off command has
judged it in full after a second routed ECO round (run 27): SIGNOFF OPEN,
with 25 checks passing (among them routing, LVS, DRC, the RTL match, hold,
the gate-level runs, power, IR drop and mutants) and two open, setup
(-17.9 ps at SS) and clock-pin slew (69.0 ps at two pins at TT), which stand
in [signoff/pending](signoff/pending) with their figures. The engine is placed
and its clock tree is built, but its global route overflows, because its
east-west wiring does not fit the three 12 um horizontal channels at its
present size. It has no routed database, GDS or sign-off run, so `make
signoff` fails at the engine. The RTL is not frozen, because the engine must
shrink before it can route.

The table gives each target of the specification against the figure measured
so far, with the commit and the run that made it. Runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, partition, routed | 1.0 GHz, WNS >= 0 | -17.9 ps, 28 of 11,736 endpoints, TNS -0.15 ns (sign-off) | `9b33312`, runs/runs.rst run 27 |
| Hold at FF, partition, routed | >= 0 | +1.3 ps (sign-off) | `9b33312`, run 27 |
| Partition clocks | port registers within 50 ps of the mean at SS, clock slew 60 ps at TT | port registers pass (31.7 ps); 69.0 ps of slew at two clock pins (sign-off) | `9b33312`, run 27 |
| Core clock at SS, partition, global route | 1.0 GHz | -4.2 ps, hold +9.5 ps | `94c3b9c`, run 11 |
| Core clock at SS, engine placed | 1.0 GHz, WNS >= -50 ps at placement | -18.5 ps, TNS -94.9 ps, on the partition's final views | `e31ad86`, run 17 |
| Engine clock tree | setup and hold met after the tree | core_clk registers 607 to 886 ps at SS, partitions 5 to 6 ps from their mean; setup -340.2 ps and hold -183.7 ps after limited repair | `9b33312`, run 21 |
| Engine global route | no overflow | 809,930 gcell overflow on M2 to M7 (M2 111%, M3 102% used), WNS -790 ps | `9b33312`, run 25 |
| Throughput, power virus | >= 3.6 descriptors per cycle | 3.641 to 3.724 over seeds 0 to 8 | `c300e9a`, `+test=workload` |
| Throughput, uniform random sources | >= 3.6 | 3.311 at the default seed (3.31 to 3.42 over seeds) | `c300e9a`, `+test=random` |
| Decay of a score looked up every tick | 50% after one half-life | 50.9% after 1,024 ticks at half-life 1,024 | `64ea7c3`, `+test=decay` |
| Line and branch coverage | 90% each | engine bench 99.1% lines, 98.2% branches; partition 98.2% and 96.2% | `bde6329`, `signoff run --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 90% (27 of 30) and 95% (19 of 20); engine 86.7% (26 of 30) and 100% (20 of 20) | `bde6329`, `signoff run --only mutants` |
| Partition size | 22,000 cells planned, 44,000 limit | 39,238 synthesised from the current RTL (FB_DEPTH 24); 35,859 in the routed database without buffers and ties | `e31ad86`, run 27 |
| Engine size | 32,000 cells planned, 48,000 at synthesis | 78,367 synthesised | `c300e9a`, runs/engine_placement.rst |
| SRAMs | 51 | 51 (48 in the partitions, 3 in the engine) | `213a615` |
| SLVT share | <= 28% of cells | partition 21.0% routed; engine's own cells 38.7% synthesised | `9b33312`, run 26, `scripts/slvt_share.py` |
| Partition power, workload | (none) | 74.2 mW at TT, 62.8 mW of it in the SRAMs | `9b33312`, run 27 |
| Static IR drop, partition | 1.4% | 0.38% VDD, 0.28% VSS at the workload's power (sign-off) | `9b33312`, run 27 |
| Static IR drop, whole | 3% (2% at clock cells) at 1.25 times the virus load | early study only: 1.93% engine grid against its 1.0% share | `55d52fd`, runs/early_ir_study.rst |
| Monitor keep-out | no cell, route or strap below M8 | no cell, strap or signal wire in the routed final partition | `fdb6c53`, `scripts/check_floorplan.tcl` on run 26's final database |
| Channels | at most 12 um | 11.9 to 12.0 um, six channels | `f49f8d3`, runs/engine_placement.rst |
| Protocol models | no error | both pass (1.4 M and 3.1 M states) | `351ecfa`, `make model` |

## Open items

- Engine routing: the global route overflows by 809,930 gcells (run 25).
  Nearly all of it is east-west demand over the partitions, where M2, M4 and
  M6 are blocked and M7 runs north-south, so every east-west wire must use
  the three 12 um horizontal channels, which are 65% to 74% full of cells.
  The engine (78,367 synthesised cells against 48,000) must lose cells and
  east-west bus width across the centre channel before it can route. It has
  no detailed route, GDS or sign-off run, and `make signoff` fails there.
- Engine clock tree: after each clock gate was copied by location, the
  core_clk registers still arrive between 607 and 886 ps at SS, because the
  branches that cross a partition can only place buffers in the channels.
  Setup is -340.2 ps and hold -183.7 ps after a repair that was limited in
  effort and buffers (run 21).
- Partition setup after the second routed ECO round: -17.9 ps at 28
  endpoints (run 27). The round sized and swapped threshold voltage only
  and reached +10.1 ps on the first round's parasitics, but its detailed
  route reroutes every net, as the first round's did, and setup lost 28 ps
  there. Hold passes with 1.3 ps to spare.
- Partition clock slew: two clock pins see 69.0 ps at TT (60 ps allowed).
  The worst is a port register that the round moved one buffer up its gated
  tree to cut its skew, so the skew miss became a slew miss.
- The routed partition was built from the synthesis before the carry
  registers became packed arrays; both ECO rounds rename its 428 carry
  registers to the new synthesis names. A rebuild from the current RTL has
  not been run. The views from this final database give a clock insertion
  15 ps shorter at SS than the views that the engine was built on.
- The uniform random run gives 3.31 to 3.42 descriptors per cycle against
  3.6.
- Four of the engine's 30 drawn mutants survive, each with no effect at the
  engine's ports as far as was found: a count bit that never sets, the age
  timer's zero interval (a k-induction run with sby found the counter never
  reaches the case that differs; that proof is not part of this
  repository), a regfile write clock inverted on registered inputs, and a
  partition hit bit that the engine does not read.
- The engine's own cells are 38.7% SLVT at synthesis.
- Lanes 2 and 3 hashed in the south channel and the narrow maintenance,
  insert and seed buses of the floorplan document are not in the RTL.
- The engine's assertions use the reset pins, and the partition's
  assertions fail from an all-ones start in the engine's gate-level runs,
  which judge the partition as RTL.
- The four-state check runs Icarus on the design as elaborated by Yosys,
  because Icarus cannot elaborate several of the RTL's constructs directly.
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
| `make partition-cts`, `partition-groute`, `partition-route`, `partition-eco`, `partition-eco2`, `partition-final` | clock tree, global route with repair, detailed route, the two routed ECO rounds, and fill, DEF, GDS, netlist and SPEF |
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
