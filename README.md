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
judged it in full (run 14): SIGNOFF FAIL on setup (-60.1 ps at SS), hold
(-5.2 ps at FF on one scan path), two late port registers and eight clock
pins' slew, and the RTL register match, with 23 checks passing, among them
routing, LVS, DRC, the gate-level runs, power and IR drop. Each of these
misses is now a row of signoff/pending. The engine is placed with the partition's abstract at WNS -4.65 ps
(SS); its scan, clock-tree, routing and finishing stages are written but its
global route has not converged, so it has no routed database, GDS or full
sign-off run. Every open item stands in [signoff/pending](signoff/pending)
with its figure. The RTL is not frozen.

The table gives each target of the specification against the figure measured
so far, with the commit and the run that made it. Runs are listed in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock at SS, partition, routed | 1.0 GHz, WNS >= 0 | -60.1 ps, 144 of 11,736 endpoints, TNS -1.47 ns (sign-off) | `90aa57b`, runs/runs.rst run 14 |
| Hold at FF, partition, routed | >= 0 | -5.2 ps on one scan path (sign-off) | `90aa57b`, run 14 |
| Core clock at SS, partition, global route | 1.0 GHz | -4.2 ps, hold +9.5 ps | `94c3b9c`, run 11 |
| Core clock at SS, engine placed | 1.0 GHz, WNS >= -50 ps at placement | -4.65 ps, TNS -27 ps over 12 endpoints | `c300e9a`, runs/engine_placement.rst section 6 |
| Throughput, power virus | >= 3.6 descriptors per cycle | 3.641 to 3.724 over seeds 0 to 8 | `c300e9a`, `+test=workload` |
| Throughput, uniform random sources | >= 3.6 | 3.311 at the default seed (3.31 to 3.42 over seeds) | `c300e9a`, `+test=random` |
| Decay of a score looked up every tick | 50% after one half-life | 50.9% after 1,024 ticks at half-life 1,024 | `64ea7c3`, `+test=decay` |
| Line and branch coverage | 90% each | engine bench 99.1% lines, 98.1% branches | `c300e9a`, `signoff run --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 87% (26 of 30) and 95% (19 of 20); engine 70% (21 of 30) and 80% (16 of 20) | `ef0b3b5`, `signoff run --only mutants` |
| Partition size | 22,000 cells planned, 44,000 limit | 38,587 synthesised (FB_DEPTH 24), 48,600 routed | `213a615`, run 14 |
| Engine size | 32,000 cells planned, 48,000 at synthesis | 78,367 synthesised | `c300e9a`, runs/engine_placement.rst |
| SRAMs | 51 | 51 (48 in the partitions, 3 in the engine) | `213a615` |
| SLVT share | <= 28% of cells | partition 20.2% routed; engine's own cells 38.7% synthesised | `90aa57b`, `scripts/slvt_share.py` |
| Partition power, workload | (none) | 74.2 mW at TT, 62.8 mW of it in the SRAMs | `90aa57b`, run 14 |
| Static IR drop, partition | 1.4% | 0.35% VDD, 0.28% VSS at the workload's power (sign-off) | `90aa57b`, run 14 |
| Static IR drop, whole | 3% (2% at clock cells) at 1.25 times the virus load | early study only: 1.93% engine grid against its 1.0% share | `55d52fd`, runs/early_ir_study.rst |
| Monitor keep-out | no cell, route or strap below M8 | empty in the placed partition | `94c3b9c`, `make partition-check` |
| Channels | at most 12 um | 11.9 to 12.0 um, six channels | `f49f8d3`, runs/engine_placement.rst |
| Protocol models | no error | both pass (1.4 M and 3.1 M states) | `351ecfa`, `make model` |

## Open items

- Partition timing after routing: setup -60.1 ps and one hold miss of
  -5.2 ps. One ECO round on the routed database fixed the slew misses but
  moved setup from -52.0 to -60.1 ps, because its repair saw the rerouted
  nets only through estimates. A second round on its own extracted
  parasitics has not been run.
- Partition clock tree: at SS two port registers arrive 64 ps from the mean
  (50 ps allowed), and eight clock pins see 75.5 ps of slew at TT (60 ps
  allowed).
- The engine's global route did not converge on the previous RTL, and no
  clock tree, route, GDS or sign-off exists for the engine with the current
  RTL. Make signoff therefore fails at the engine.
- The uniform random run gives 3.31 to 3.42 descriptors per cycle against
  3.6, and the engine is at 78,367 cells against 48,000.
- The engine's mutant draw catches 21 of 30 (26 needed). Of the
  partition's four survivors, one (bit 5 of the fourth score's scaling)
  cannot be seen at the engine's ports, and one needs 21 forwarding-buffer
  entries at once, which the credit guard is thought to prevent but has not
  been proved to.
- The engine's own cells are 38.7% SLVT at synthesis.
- The synthesised partition names the four used entries of the
  ``carry_kind`` and ``carry_lane`` arrays as entry 0, so the sign-off
  command's RTL match pairs them with unused entries (rtl registers, 11 of
  5,314). Declaring the arrays over the used indices needs a new partition
  synthesis.
- Lanes 2 and 3 hashed in the south channel and the narrow maintenance,
  insert and seed buses of the floorplan document are not in the RTL.
- The engine's assertions use the reset pins, and the partition's
  assertions fail from an all-ones start in the engine's gate-level runs,
  which judge the partition as RTL.
- The four-state check runs Icarus on the design as elaborated by Yosys,
  because Icarus cannot elaborate several of the RTL's constructs directly.
- The clock-slew script is not part of ``make signoff``, because the SDCs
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
| `make partition-cts`, `partition-groute`, `partition-route`, `partition-eco`, `partition-final` | clock tree, global route with repair, detailed route, the routed ECO round, and fill, DEF, GDS, netlist and SPEF |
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
