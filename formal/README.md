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

A proof on the engine can cut whole modules out (`--cut`). Each instance
of a cut module leaves its outputs as free inputs and its inputs as
outputs, named after the instance (`u_partition0_mnt_ready`). A wire
inside the design can also be cut from its driver and left free
(`--open`), which is sound for any property that holds whatever the wire
carries. A check is seen to fail by running it on a broken copy of the RTL
(`--broken`), a patch in `formal/mutants` that stands in for the original.

Where a mutant lies in a submodule whose inputs obey a property of the
original partition, the submodule alone is checked in a miter with that
property assumed, from a start of zeros and with every output compared in
every cycle (`--reset-cycles 0`). Both copies of the partition then hold the
same state in every cycle, because the submodules agree on every input that
the original partition can give them.

## 2 Engines and verdicts

Proofs use `abc pdr` or, for a strengthened miter, `smtbmc yices` with
induction depth 1 or 2. The buffer room lemmas use `smtbmc yices` with induction
depth 6, and the partition's credit count depth 12, which also carries its
base case past the reset and the first cycles after it. Searches for a
counterexample use `abc bmc3`. A search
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
| `partition_link.svh`  | Credits, exclusive handshake, clear and reset at the partition port, after the interface document, section 3.4, and no normal op in the cycle after a CLEAR write | `rse_engine` with the partitions and the AXI slave cut out (`link_rules.svh`), given the two replies below |
| `ready_reply.svh`     | `mnt_ready` rises only while an op is asked for and falls only after its last beat | `rse_partition`, under the port rules, with `maint_phase.svh` |
| `credit_reply.svh`    | Credits held by the link, arriving, returning and spent on the op at the port never exceed five | `rse_partition` (`credit_count.svh`), under the port rules, given `maint_phase.svh` |
| `request_kind.svh`    | No `req_valid` in the cycle after a reset cycle, and a kind of 3 or above on `req_data` without `req_valid` only in cycle 0 and in the first cycle of a reset | `rse_datapath` (`datapath_kind.svh`), given `beat_reset.svh` |
| `beat_reset.svh`      | No exclusive beat in the cycle after a reset cycle | `rse_insert_engine` |
| `event_grant.svh`     | A link grants the event lane only what a head offers | `rse_partition_link` (`link_grant.svh`) |
| `maint_ready.svh`     | INSERT_A and AGE reach P2 of `rse_maint_ctrl` only in READY | `rse_partition` (`maint_decide.svh`), under the port rules |
| `buffer_upper.svh`    | Forwarding buffer entries 20 to 23 stay empty | `rse_partition` (`buffer_room.svh`), under the port rules, not yet proved |
| `score_pipe.svh`      | Ops enter the score pipe after reset         | Not needed for a counterexample                  |
| `miss_unit.svh`       | No reset after the start sequence            | Not needed for a counterexample                  |
| `insert_engine.svh`   | No reset or scan after the start sequence    | Not needed for a counterexample                  |

`maint_decide.svh`, `maint_phase.svh`, `credit_count.svh`,
`buffer_exclusive.svh` and the second part of `request_kind.svh` hold
properties of the original design that are proved before they are
assumed. `buffer_room.svh` holds the lemmas behind
`buffer_upper.svh`, which are not yet proved.

The engine's proof of the port rules includes `partition_link.svh` once
for each of the four ports, with every rule asserted (`PORT_RULE`), so the
text that the partition assumes is the text that the engine is held to.
The witness for the free input `send` is the grant of that port's link,
taken only outside reset. The partitions' outputs are free there, bounded
by the two reply files, which are assumed (`PORT_REPLY`). Only the engine's
own pins are assumed without proof: `scan_en` low and `rst_n` low for at
least 8 cycles (interface document, section 6.1). The AXI slave is cut out,
so the configuration block takes any request from the clock crossing, and
the insert queue's register files give free read data.

The two proofs lean on each other, which is sound here. A rule in cycle t
reads the partition's outputs only through its own registers (`credit_in`,
`ready_before`, `phase`), so it depends on replies before cycle t alone. A
partition can always meet the replies in a cycle by holding `mnt_ready`
and returning no credit. A first failure of either side in the joined
design would therefore contradict one of the two proofs. Both proofs start
from all zeros, as the partition's own invariants do.

The credit count of the rules is cleared one cycle after a CLEAR write,
which is when the partition obeys it, so that every rule names port
signals only. The partition's own `clear_start` was used before.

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
one run on one lane (`FORMAL_LANES=1`), which took 41 minutes (2,458 s)
while other jobs loaded the machine. After that run, comments were
rearranged, `buffer_room` was given `maint_phase.svh` and `ready_reply.svh`
and run alone, and the mutants' wait for the port rules was limited to one
hour, so that a block that dies leaves them UNDECIDED. The whole script has
not been run again since.

| No. | Mutant (RTL at `7685b21`)                                                                   | Scope                         | Assumptions                      | Result         | Time   |
|-----|---------------------------------------------------------------------------------------------|-------------------------------|----------------------------------|----------------|--------|
| 1   | `rse_fwd_buffer.sv:211`, `u_partition3` `g_entry[22].way_q[1]` inverted                     | Partition                     | Port rules                       | UNDECIDED      | 540 s  |
| 2   | `rse_maint_ctrl.sv:88`, `u_partition3` `state == READY` stuck at 1                          | Sequencer, partition          | Port rules, start of zeros       | PROVED         | 12 s   |
| 3   | `rse_insert_engine.sv:295`, `victim_expected` stuck at 0 in `~victim_expected`              | Insert engine                 | No reset after the start         | COUNTEREXAMPLE | 7 s    |
| 4   | `rse_event_ingress.sv:67`, bit 2 of `window_free[0] + window_returned[0]` stuck at 0        | Event ingress and both heads  | Grant rule, proved on the link   | PROVED         | 218 s  |
| 5   | `rse_age_timer.sv:23`, `age_interval != 0` stuck at 1                                       | Age timer                     | None                             | PROVED         | 5 s    |
| 6   | `rse_score_scale.sv:21`, `g_scale[3]` `sum[31]` inverted                                    | Score pipe                    | Ops after reset                  | COUNTEREXAMPLE | 5 s    |
| 7   | `rse_fwd_buffer.sv:192`, `entry_drained[20]` set value stuck at 0                           | Partition                     | Port rules                       | UNDECIDED      | 540 s  |
| 8   | `rse_miss_unit.sv:89`, `g_filter[7].u_gate.enable` inverted                                 | Miss unit                     | Seven queued misses first        | COUNTEREXAMPLE | 3 s    |
| 9   | `rse_partition.sv:462`, `carry_valid[6]` stuck at 1                                         | Partition                     | Port rules                       | UNDECIDED      | 1534 s |
| -   | Known bad, `rse_age_timer.sv:23` interval one cycle short (`tests/cases/formal_bad_mutant.patch`) | Age timer               | None                             | COUNTEREXAMPLE | 2 s    |

Mutant 2 is now PROVED, since the port rules under which its invariant
holds are proved on the engine. Mutants 1 and 7 stay UNDECIDED on the room
lemmas (section 6). Mutant 9 had a counterexample in the earlier run, in
136 s, but this time its search stopped at the 900 s limit after ten
cycles had been searched, so it is UNDECIDED. Whether the changed port rules
(section 5.5 and section 3) or the load on the machine slowed it has not
been checked.

The port rules and their known-bad checks are listed below. Each check is
run once more on a broken copy of the module that it covers, and must then
fail.

| Check            | Broken copy (`formal/mutants`)                                        | Result         | Time  |
|------------------|-----------------------------------------------------------------------|----------------|-------|
| Port rules       | None                                                                   | PROVED         | 61 s  |
| `link_rules`     | `beats_without_ready.patch`, INSERT_A and AGE sub-beats issued without `mnt_ready` | COUNTEREXAMPLE | 37 s |
| `ready_reply`    | `drain_without_ask.patch`, DRAIN entered while `mnt_valid_q` is low    | COUNTEREXAMPLE | 27 s  |
| `credit_reply`   | `credit_one_extra.patch`, six credits owed after a clear               | COUNTEREXAMPLE | 7 s   |

The broken insert engine sends an exclusive beat to partition 0 in cycle
27, four cycles after raising `mnt_valid`, with `mnt_ready` never high
(`partition_link.svh`, beats only after `mnt_ready`). The broken sequencer
enters DRAIN after its first clear, in cycle 138, with no op asked for
(`maint_phase.svh`). The broken credit control owes six credits from the
end of its reset, in cycle 9 (`credit_count.svh`). The port-level bound of
`credit_reply.svh` would fail only after the partition's 128-cycle clear,
beyond the depth of that check. PDR did not find the engine's trace in six
minutes, so that check is a search of 40 cycles. A link that grants while
`hold` is high was tried first, and PDR found no trace for it in 600 s.

The steps behind each result, with their times, are listed below. PASS and
FAIL are the engine's verdicts, a time-out is a step stopped at its limit,
and a failed induction leaves a trace that need not be reachable.

| Mutant | Step               | Module                | Engine             | Limit  | Outcome  | Time  |
|--------|--------------------|-----------------------|--------------------|--------|----------|-------|
| Rules  | `link_rules`       | `rse_engine`, partitions and AXI slave cut out | `abc pdr` | 900 s | PASS | 45 s |
| Rules  | `ready_reply`      | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 9 s   |
| Rules  | `credit_reply`     | `rse_partition`, room term open | `smtbmc yices`, k 12 | 600 s | PASS | 7 s |
| 1, 7   | `buffer_exclusive` | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 523 s |
| 1, 7   | `buffer_room`      | `rse_partition`       | `smtbmc yices`, k 6 | 900 s | Induction failed | 17 s |
| 1      | `buffer_way_unit`  | `rse_fwd_buffer` miter | `smtbmc yices`, k 1 | 300 s | Not run  | -     |
| 7      | `buffer_drained_unit` | `rse_fwd_buffer` miter | `smtbmc yices`, k 1 | 300 s | Not run | -    |
| 2      | `maint_invariant`  | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 9 s   |
| 2      | `maint_unit`       | `rse_maint_ctrl` miter | `abc pdr`         | 300 s  | PASS     | 3 s   |
| 3      | `victim_unit`      | `rse_insert_engine` miter | `abc bmc3`, 10 | 300 s  | FAIL     | 7 s   |
| 4      | `window_miter`     | `rse_event_window` miter | `abc pdr`       | 1200 s | PASS     | 217 s |
| 4      | `link_grant`       | `rse_partition_link`  | `abc pdr`          | 300 s  | PASS     | 1 s   |
| 5      | `age_interval`     | `rse_age_timer` miter | `abc pdr`          | 300 s  | PASS     | 5 s   |
| 6      | `score_pipe`       | `rse_score_pipe` miter | `abc bmc3`, 20    | 300 s  | FAIL     | 5 s   |
| 8      | `miss_unit`        | `rse_miss_unit` miter | `abc bmc3`, 12     | 300 s  | FAIL     | 3 s   |
| 9      | `remove_valid`     | `rse_partition` miter | `abc bmc3`, 40     | 900 s  | Time-out | 906 s |
| 9      | `stage6_invariant` | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 3 s   |
| 9      | `datapath_kind`    | `rse_datapath`        | `abc pdr`          | 900 s  | PASS     | 18 s  |
| 9      | `beat_reset`       | `rse_insert_engine`   | `abc pdr`          | 600 s  | PASS     | 2 s   |
| 9      | `stage6_miter`     | `rse_partition` miter | `smtbmc yices`, k 2 | 600 s | Time-out | 605 s |
| Bad    | `known_bad`        | `rse_age_timer` miter | `abc pdr`          | 300 s  | FAIL     | 2 s   |
| Bad    | `link_rules_bad`   | `rse_engine`, broken insert engine | `abc bmc3`, 40 | 600 s | FAIL | 36 s |
| Bad    | `ready_reply_bad`  | `rse_partition`, broken sequencer | `abc pdr` | 600 s | FAIL  | 27 s  |
| Bad    | `credit_reply_bad` | `rse_partition`, broken credit control | `smtbmc yices`, k 12 | 600 s | FAIL | 7 s |

`buffer_room` failed its induction on the credit count lemma, because the
count of the rules now clears on the CLEAR write and nothing in the lemmas
tied that to a partition that obeys it. `maint_phase.svh` does, and it has
been given to that step, with `ready_reply.svh`, since the run. In one
separate run of the step with them, the base case passed and the induction
reached its last step, then stopped at the 900 s limit, as before the
change of the rules.
`buffer_exclusive` took 523 s against 30 s in the earlier run.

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

This trace comes from the earlier run, under the former port rules. The
run of section 4 did not reach it in 900 s.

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

### 5.5 Port rule, `mnt_valid` in the first cycle of a reset

The first proof of the port rules on the engine failed on the rule that
`mnt_valid` is low in every reset cycle. In its trace the core reset is
released in cycle 17 and falls again in cycle 30, the cycle in which the
insert engine raises `mnt_valid` for partition 1. `mnt_valid` is a register
with a synchronous reset, so it stays high in the first cycle of any reset
that falls while an exclusive op is open. The partition registers it into
`mnt_valid_q` in that cycle, but uses it only for the change from NORMAL
to DRAIN and for `mnt_valid_before`, and its own reset clears both one
cycle later. The rule now asks for `mnt_valid` low only in the cycle after
a reset cycle, as for `req_valid`, and every partition result of section 4
comes from a run under the new rule.

## 6 Open items

- The port rules rest on two proofs that lean on each other (section 3).
  The engine's side treats the partitions' outputs as free apart from the
  two reply files, and cuts out the AXI slave, so it may be stronger than
  needed but is not weaker. The partition's credit proof leaves the room
  term of its credit control free (`--open`).
- Mutant 2 is proved. The sequencer miter passes with `maint_ready.svh`
  assumed, and that property is the first invariant of `maint_decide.svh`,
  proved on the partition under the port rules, which are proved on the
  engine.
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
  finish in 1,200 s. Depth 6 did not finish in 900 s in the earlier run,
  nor in one separate run of 2,400 s. In the run of section 4 it failed
  its induction on the credit count, and with `maint_phase.svh` and
  `ready_reply.svh` now given it again did not finish in 900 s
  (section 4).
- The unit miters of `rse_fwd_buffer` for mutants 1 and 7, with
  `buffer_upper.svh` assumed, run only once the room lemmas pass. Tried
  separately, neither finished in 600 s with PDR, nor with the
  strengthened miter at induction depth 2. For mutant 7, depth 1 did not
  finish in 300 s, and a three-cycle search from an arbitrary paired state
  did not finish in 250 s. The copies' registers are separate variables
  there, so the solver must show the two buffer cones equal without
  structural sharing.
- Mutant 9's strengthened miter still times out at 600 s (section 5.3),
  and its search timed out in the run of section 4.

## 7 Use

The command below runs every check, two at a time (`FORMAL_LANES` sets
the number), and prints one line per mutant and per known-bad case. The
port rules run first, and the mutants that rest on them wait for their
outcome. The command exits non-zero unless all nine mutants are PROVED and
the four known-bad cases give a COUNTEREXAMPLE, so it fails now.

```
bash formal/run.sh
```

Scratch files and traces go to `build/formal`
(`FORMAL_WORK` overrides it), one folder, log and `.trace` summary per
step, with `steps.txt` listing each step's time and status. The checks
need `yosys` with `read_slang`, `sby`, `yosys-abc` and `yices-smt2`.
