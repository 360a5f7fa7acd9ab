# Formal checks of the surviving mutants

The sign-off command's mutant check left nine mutants that no testbench run
catches: five in the engine's two draws (default seed and `--seed 2`) and
four in the partition's. Each one is checked here against the original RTL
in a miter, from reset, with Yosys (`read_slang`), SBY and ABC. The mutants
are those that the command's own draw picks from the RTL at `7685b21`, and
each is written as a patch in `formal/mutants` that changes the same
operator bit.

## 1 Miter

The original and the mutated copy of the RTL are elaborated separately by
`read_slang`, flattened and joined in one module whose inputs feed both
copies. `formal/miter.py` builds it, in a scratch folder outside the
repository. The miter is built as follows.

- Each clock gate (`ICGx1_ASAP7_75t_R`) is removed and the registers behind
  it load when `enable | scan_en` is high, which is what the latch of the
  cell gives at the rising edge.
- Each SRAM macro is cut out. Its read data is a free input shared by both
  copies, so the check holds for any memory contents. Its pins are compared
  as outputs: enable and clock always, address and write enable while the
  macro is enabled, and write data while it writes. Equal accesses give
  equal contents, so a mutant that only changes write data shows here.
- The reset is held low for the first 8 cycles, the minimum length of
  `rst_n` in the interface document, section 6.1, and may fall again later.
  Every output is compared in every cycle from cycle 8 on, valid or not.
- Both copies start from one arbitrary state. The strengthened miters and
  the invariants that they assume start from all zeros instead, as the
  sign-off command's own proofs do, because an arbitrary state can hold a
  stray op in the pipeline before the reset register takes effect.

A check of the partition that needs the engine's behaviour takes it from
the files in `formal/env`, which are included in the miter as assumptions
on its inputs. A property that a proof relies on inside the original
design is proved on the original alone first, with the same assumptions,
and only then assumed in the miter. A proof of the original alone may also
take properties proved in an earlier step as assumptions (`--given`). For
induction the miter may also assert that every register of the mutant
equals its twin in the original (`--strengthen`). Registers that may differ
while unused are named with the condition under which they must agree
(`--loose`).

Where a mutant lies in a submodule whose inputs obey a property of the
original partition, the submodule alone is checked in a miter with that
property assumed, from a start of zeros and with every output compared in
every cycle (`--reset-cycles 0`). Both copies of the partition then hold the
same state in every cycle, because the submodules agree on every input that
the original partition can give them.

## 2 Engines and verdicts

Proofs use `abc pdr` or, for a strengthened miter, `smtbmc yices` with
induction depth 1 or 2. The buffer room lemmas use `smtbmc yices` with induction
depth 6. Searches for a counterexample use `abc bmc3`. A search
may start from the state that a simulated sequence leaves (`--warm`), which
skips the 128-cycle table clear after reset. The start sequence is reset for
8 cycles and then idle inputs, or the stimulus named in the table.

The verdicts are defined as follows.

| Verdict        | Meaning                                                                      |
|----------------|------------------------------------------------------------------------------|
| PROVED         | Every proof step passed, and every assumption on the scope's inputs is proved on the module that drives it |
| COUNTEREXAMPLE | A trace in which an output of the scope differs, kept as a summary            |
| UNDECIDED      | Anything else: a time-out, a failed induction, a bounded search without a trace, or an assumption not yet proved |

## 3 Assumptions

The environment files and the module that each one describes are listed
below.

| File                  | Describes                                   | Proved on                                        |
|-----------------------|---------------------------------------------|--------------------------------------------------|
| `partition_link.svh`  | Credits, exclusive handshake, clear and reset at the partition port, after the interface document, section 3.4, and no normal op in the cycle after a CLEAR write | Not proved |
| `request_kind.svh`    | No `req_valid` in the cycle after a reset cycle, and a kind of 3 or above on `req_data` without `req_valid` only in cycle 0 and in the first cycle of a reset | `rse_datapath` (`datapath_kind.svh`), given `beat_reset.svh` |
| `beat_reset.svh`      | No exclusive beat in the cycle after a reset cycle | `rse_insert_engine` |
| `event_grant.svh`     | A link grants the event lane only what a head offers | `rse_partition_link` (`link_grant.svh`) |
| `maint_ready.svh`     | INSERT_A and AGE reach P2 of `rse_maint_ctrl` only in READY | `rse_partition` (`maint_decide.svh`), under the port rules |
| `buffer_upper.svh`    | Forwarding buffer entries 20 to 23 stay empty | `rse_partition` (`buffer_room.svh`), under the port rules, not yet proved |
| `score_pipe.svh`      | Ops enter the score pipe after reset         | Not needed for a counterexample                  |
| `miss_unit.svh`       | No reset after the start sequence            | Not needed for a counterexample                  |
| `insert_engine.svh`   | No reset or scan after the start sequence    | Not needed for a counterexample                  |

`maint_decide.svh`, `buffer_exclusive.svh` and the second part of
`request_kind.svh` hold properties of the original design that are proved
before they are assumed. `buffer_room.svh` holds the lemmas behind
`buffer_upper.svh`, which are not yet proved.

The last rule of `partition_link.svh` was added with the buffer room
lemmas. Without it the rules let the engine send a normal op in the cycle
between the CLEAR write and the partition's `clear_start`. The clear resets
the count on both sides after that op has spent its credit, so the
partition returns six credits after the clear, and its own `credit_held`
assertion fails when the op arrives. The engine's link clears its credits
in the cycle of the write and is idle then, since the configuration block
sends CLEAR only after four idle cycles.

## 4 Results

The results of `formal/run.sh` are given below. The times are those of
one run on two lanes, which took 16 minutes (972 s) while other jobs
loaded the machine.

| No. | Mutant (RTL at `7685b21`)                                                                   | Scope                         | Assumptions                      | Result         | Time  |
|-----|---------------------------------------------------------------------------------------------|-------------------------------|----------------------------------|----------------|-------|
| 1   | `rse_fwd_buffer.sv:211`, `u_partition3` `g_entry[22].way_q[1]` inverted                     | Partition                     | Port rules                       | UNDECIDED      | 933 s |
| 2   | `rse_maint_ctrl.sv:88`, `u_partition3` `state == READY` stuck at 1                          | Sequencer, partition          | Port rules, start of zeros       | UNDECIDED      | 13 s  |
| 3   | `rse_insert_engine.sv:295`, `victim_expected` stuck at 0 in `~victim_expected`              | Insert engine                 | No reset after the start         | COUNTEREXAMPLE | 7 s   |
| 4   | `rse_event_ingress.sv:67`, bit 2 of `window_free[0] + window_returned[0]` stuck at 0        | Event ingress and both heads  | Grant rule, proved on the link   | PROVED         | 207 s |
| 5   | `rse_age_timer.sv:23`, `age_interval != 0` stuck at 1                                       | Age timer                     | None                             | PROVED         | 4 s   |
| 6   | `rse_score_scale.sv:21`, `g_scale[3]` `sum[31]` inverted                                    | Score pipe                    | Ops after reset                  | COUNTEREXAMPLE | 6 s   |
| 7   | `rse_fwd_buffer.sv:192`, `entry_drained[20]` set value stuck at 0                           | Partition                     | Port rules                       | UNDECIDED      | 933 s |
| 8   | `rse_miss_unit.sv:89`, `g_filter[7].u_gate.enable` inverted                                 | Miss unit                     | Seven queued misses first        | COUNTEREXAMPLE | 4 s   |
| 9   | `rse_partition.sv:462`, `carry_valid[6]` stuck at 1                                         | Partition                     | Port rules                       | COUNTEREXAMPLE | 765 s |
| -   | Known bad, `rse_age_timer.sv:23` interval one cycle short (`tests/cases/formal_bad_mutant.patch`) | Age timer               | None                             | COUNTEREXAMPLE | 1 s   |

Mutant 2 is proved equivalent under the port rules, and mutants 1 and 7
are not decided even under them. All three stay UNDECIDED while the port
rules are not proved on the engine.

The steps behind each result, with their times, are listed below. PASS and
FAIL are the engine's verdicts, and a time-out is a step stopped at its
limit.

| Mutant | Step               | Module                | Engine             | Limit  | Outcome  | Time  |
|--------|--------------------|-----------------------|--------------------|--------|----------|-------|
| 1, 7   | `buffer_exclusive` | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 30 s  |
| 1, 7   | `buffer_room`      | `rse_partition`       | `smtbmc yices`, k 6 | 900 s | Time-out | 903 s |
| 1      | `buffer_way_unit`  | `rse_fwd_buffer` miter | `smtbmc yices`, k 1 | 300 s | Not run  | -     |
| 7      | `buffer_drained_unit` | `rse_fwd_buffer` miter | `smtbmc yices`, k 1 | 300 s | Not run | -    |
| 2      | `maint_invariant`  | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 10 s  |
| 2      | `maint_unit`       | `rse_maint_ctrl` miter | `abc pdr`         | 300 s  | PASS     | 3 s   |
| 3      | `victim_unit`      | `rse_insert_engine` miter | `abc bmc3`, 10 | 300 s  | FAIL     | 7 s   |
| 4      | `window_miter`     | `rse_event_window` miter | `abc pdr`       | 1200 s | PASS     | 206 s |
| 4      | `link_grant`       | `rse_partition_link`  | `abc pdr`          | 300 s  | PASS     | 1 s   |
| 5      | `age_interval`     | `rse_age_timer` miter | `abc pdr`          | 300 s  | PASS     | 4 s   |
| 6      | `score_pipe`       | `rse_score_pipe` miter | `abc bmc3`, 20    | 300 s  | FAIL     | 6 s   |
| 8      | `miss_unit`        | `rse_miss_unit` miter | `abc bmc3`, 12     | 300 s  | FAIL     | 4 s   |
| 9      | `remove_valid`     | `rse_partition` miter | `abc bmc3`, 40     | 900 s  | FAIL     | 136 s |
| 9      | `stage6_invariant` | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 3 s   |
| 9      | `datapath_kind`    | `rse_datapath`        | `abc pdr`          | 900 s  | PASS     | 20 s  |
| 9      | `beat_reset`       | `rse_insert_engine`   | `abc pdr`          | 600 s  | PASS     | 2 s   |
| 9      | `stage6_miter`     | `rse_partition` miter | `smtbmc yices`, k 2 | 600 s | Time-out | 604 s |
| Bad    | `known_bad`        | `rse_age_timer` miter | `abc pdr`          | 300 s  | FAIL     | 1 s   |

Mutants 4 and 5 are equivalent. In mutant 5 the count is held at 0 while
the interval is 0 and otherwise stops at `age_interval - 1`, so it never
reaches 0xFFFF. In mutant 4 each half holds one slot, given back once, so
`window_free[0] + window_returned[0]` never exceeds 2. The unit alone is
not enough there, because free `window_released` inputs could return slots
that were never taken.

In mutant 2 the sequencer alone agrees with the original in every cycle
once INSERT_A and AGE reach P2 only in READY, since `decide` is then the
same term. The partition keeps to that rule under the port rules, which
`maint_invariant` proves from a start of zeros.

## 5 Counterexamples

### 5.1 Mutant 6, score 3 of an updated word

A LOOKUP that hits enters P2 in cycle 8, the first cycle after reset. In
cycle 12 the loop register `l_word` differs in bit 38, which is bit 5 of
score 3: the original holds 1 and the mutant 33. Every normal op that hits
and does not decay to zero changes score 3 this way. Score 3 feeds no risk,
class or response field, so the word reaches a port only through the
forwarding buffer, the score SRAM and, when an insert evicts that entry,
the third beat of the victim on `ins_data`. No port of the engine shows it,
because the victim's word goes back into its own partition and s3 feeds
no risk, class, response or counter. Only a testbench of the partition
alone, checking the victim word of an insert that evicts an entry that a
LOOKUP has updated, could catch it.

### 5.2 Mutant 8, filter entry 7

The miss unit first queues seven misses (keys 0x1000 to 0x1006, one every
four cycles, with `ins_ready` high), so the filter pointer stands at 7. A
miss for key 1 is then queued into entry 7, and the same key misses again
in the next cycle while the miss register is still full. The original
reports `miss_status` 2 (filtered) and the mutant 3 (dropped), because the
mutant loads entry 7 in every cycle but that one. In the partition this is
a flood of one new source after seven queued misses since the last clear
or insert. The engine's ports show the difference only in the `MISS_FILTERED` and
`MISS_DROPPED` counters, since a result's status bit is 0 for both. The
corners run's filter-slot phase compares those counters with a model of
the filter, and fails on this mutant.

### 5.3 Mutant 9, stray INSERT_A kind

From the state after the clear, a LOOKUP that misses is sent in cycle 1.
In cycles 2 and 5 `req_valid` is low while `req_data` carries kind 3
(INSERT_A). The interface document leaves `req_data` free while
`req_valid` is low, but the mutant then takes the stage-6 kind as a remove
request and clears the filter entry of the missed key. A PASS and a LOOKUP
of the same key follow in cycles 3 and 4, and in cycle 11 the miss status
of a response is 2 (filtered) in the original and 3 (dropped) in the
mutant.

The engine's links never drive that pattern. `datapath_kind.svh` proves on
`rse_datapath` that a stray exclusive kind appears only in cycle 0 or in
the first cycle of a reset, given `beat_reset.svh`, which is proved on
`rse_insert_engine`. With that rule the partition never holds a stray
INSERT_A in stage 6 outside reset (proved by PDR in 3 s, from a start of
zeros). The strengthened miter under that property did not finish its
induction in 600 s, so the mutant is not proved equivalent inside the
engine. No testbench of the
engine can reach the difference. A partition-level testbench reaches it by
driving kind 3 on `req_data` with `req_valid` low.

### 5.4 Mutant 3, chain end before the victim

The start state comes from a simulated sequence
(`formal/stimulus/victim_response.json`). One miss is queued in cycles 9
to 11, `mnt_ready` and a response of kind INSERT_A with status 2 (victim)
are held from cycle 9, and in cycle 24 the sequencer waits in END with
`victim_expected` set and no victim beat taken. In cycle 0 of the search
`mnt_ready` falls with no victim beat on `site_valid`. The original keeps
waiting in END for the third victim beat. The mutant ends the chain in
cycle 1, hashes the old entry again and raises `mnt_valid` for partition 0
in cycle 3.

After an insert with a victim, the partition drops `mnt_ready` only on
leaving FINISH, which follows KEY, which follows the victim's third beat
taken on `ins_` (interface document, section 3.4, steps 4 and 5). Whether that leaves enough cycles for the
beat to pass the site and queue registers into `victim_done` before
`mnt_ready_q` falls has not been checked, so it is not known whether any
port of the engine can show this difference.

## 6 Open items

- The port rules (`partition_link.svh`) are not proved on the engine. They
  refer to `mnt_ready` and `req_credit`, so a proof needs the partition
  link, the insert engine, the beat assembly and the configuration block
  in one model, with the partition's own outputs bounded by properties
  proved on `rse_partition`. Mutants 1, 2 and 7 stay UNDECIDED on this
  item alone if their other steps pass.
- Mutant 2 is proved under the port rules. The sequencer miter passes with
  `maint_ready.svh` assumed, and that property is the first invariant of
  `maint_decide.svh`, proved on the partition. The strengthened partition
  miter that it replaces had timed out at 600 s.
- Mutants 1 and 7 need entries 20 to 23 of the forwarding buffer to stay
  empty. The credit guard keeps `free_count` at least `in_flight` plus the
  credits outstanding, and the partition returns a credit in every cycle
  in which it has room. Counted cycle by cycle over the credit loop, the
  pipeline and one drain per idle P0 cycle, this allows at most 19 valid
  entries, so entry 20 is never the first free one. That count is not a
  proof of the RTL. It needs a window of several cycles, because the
  drains depend on how long P0 stays idle, so `buffer_room.svh` is proved
  by induction. A P6 rewrite of the entry that is being drained cancels
  that drain, and the lemmas allow for it. Induction at depth 8 failed on
  CTIs until the hit pipeline, the uniqueness of (way, row) and the
  exclusive-op rule (`buffer_exclusive.svh`) were added, and then did not
  finish in 1,200 s. Depth 6 did not finish in the run of section 4, nor in
  one separate run of 2,400 s.
- The unit miters of `rse_fwd_buffer` for mutants 1 and 7, with
  `buffer_upper.svh` assumed, run only once the room lemmas pass. Tried
  separately, neither finished in 600 s with PDR, nor with the
  strengthened miter at induction depth 2. For mutant 7, depth 1 did not
  finish in 300 s, and a three-cycle search from an arbitrary paired state
  did not finish in 250 s. The copies' registers are separate variables
  there, so the solver must show the two buffer cones equal without
  structural sharing.
- Mutant 9's strengthened miter still times out at 600 s (section 5.3).

## 7 Use

The command below runs every check, two at a time (`FORMAL_LANES` sets
the number), and prints one line per
mutant and the known-bad case. It exits non-zero unless all nine mutants
are PROVED and the known-bad case gives a COUNTEREXAMPLE, so it fails now.

```
bash formal/run.sh
```

Scratch files and traces go to `build/formal`
(`FORMAL_WORK` overrides it), one folder, log and `.trace` summary per
step, with `steps.txt` listing each step's time and status. The checks
need `yosys` with `read_slang`, `sby`, `yosys-abc` and `yices-smt2`.
