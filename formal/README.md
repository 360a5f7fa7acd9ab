# Formal checks of the surviving mutants

The sign-off command's mutant check left ten mutants that no testbench run
catches: six in the engine's two draws (default seed and `--seed 2`) and
four in the partition's. Each one is checked here against the original RTL
in a miter, from reset, with Yosys (`read_slang`), SBY and ABC. Mutants 1
to 9 are those that the command's own draw picks from the RTL at
`7685b21`. Mutant 10 is the engine's control mutant 96 of the default draw
on the RTL at `4c75b25` (run 79), in `u_partition2`. Each is written as a
patch in `formal/mutants` that changes the same operator bit.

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
- Both copies start from one arbitrary state. The shared-register miters
  and the invariants that they assume start from all zeros instead, as the
  sign-off command's own proofs do, because an arbitrary state can hold a
  stray op in the pipeline before the reset register takes effect.

A check of the partition that needs the engine's behaviour takes it from
the files in `formal/env`, which are included in the miter as assumptions
on its inputs. A property that a proof relies on inside the original
design is proved on the original alone first, with the same assumptions,
and only then assumed in the miter. A proof of the original alone may also
take properties proved in an earlier step as assumptions (`--given`).

Where the mutant should keep every register equal to its twin, the two
copies can share their registers (`--shared`). The mutant then reads the
original's registers in place of its own, and the next value of each of
its registers is asserted equal to the original's in every cycle, beside
the outputs. Both copies start from zeros, so a pass shows, one cycle at a
time, that they hold equal registers and give equal outputs in every
cycle. The claim is that of a depth-1 induction on a miter that asserts
every register equal to its twin. Because the two copies read the same
registers, ABC's structural hashing merges their logic and leaves only the
cone of the mutated line, where two separate copies left the solvers to
show the whole of both cones equal. A failure in a shared-register miter
is the first cycle in which a next value or an output differs, and the
trace summary names the register.

A register that the mutant no longer reads is dropped from its copy by
elaboration (mutant 3 leaves `victim_done` unread). It then stays in the
original alone, which does not change the claim, because the mutant's
state is still the paired registers. Probes (`--probe`) are taken from the
original only, and a register that a probe renames is paired with its
twin under the original name.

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

Proofs use `abc pdr`, shared-register miters included. The buffer room
lemmas and the distinct rows of the buffer are proved by induction of
depth 1 on `smtbmc z3`. Yices did not finish the distinct rows in 600 s,
on the buffer alone or together with the room lemmas on the partition
(section 6). The partition's credit count is proved on `smtbmc yices` with
depth 12, which also carries its base case past the reset and the first
cycles after it. The CLEAR rule of mutant 10 and its lemmas are proved on
the engine by induction of depth 8 on `smtbmc yices` (section 10).
Searches for a counterexample use `abc bmc3`, from frame
0 unless the table names a first frame. A search may start from
the state that a simulated sequence leaves (`--warm`), which skips the
128-cycle table clear after reset. The start sequence is reset for 8
cycles and then idle inputs, or the stimulus named in the table.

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
| `victim_reply.svh`    | A started insert link transfer holds until its third beat, a victim is owed from an answer with status 2 and sent only while owed, and `mnt_ready` falls only once the victim has gone and not in the cycle after its third beat (section 5.4) | `rse_partition`, under the port rules, given `maint_phase.svh` and `ready_reply.svh` |
| `request_kind.svh`    | Core reset low in the first 8 cycles and at least 8 cycles long, no `req_valid` in the cycle after a reset cycle, and a kind of 3 or above on `req_data` without `req_valid` only in cycle 0 and in the first cycle of a reset | `rse_engine` with the partitions and the AXI slave cut out (`engine_kind.svh`) |
| `event_grant.svh`     | A link grants the event lane only what a head offers | `rse_partition_link` (`link_grant.svh`) |
| `maint_ready.svh`     | INSERT_A and AGE reach P2 of `rse_maint_ctrl` only in READY | `rse_partition` (`maint_decide.svh`), under the port rules |
| `buffer_upper.svh`    | Forwarding buffer entries 20 to 23 stay empty | `rse_partition` (`buffer_room.svh`), under the port rules, given `buffer_unique.svh`, `buffer_exclusive.svh`, `credit_count.svh`, `maint_phase.svh` and `ready_reply.svh` |
| `buffer_unique.svh`   | No two held buffer entries share a way and row, and drained entries are held | `rse_fwd_buffer` alone, with `scan_en` low |
| `score_pipe.svh`      | Ops enter the score pipe after reset         | Not needed for a counterexample                  |
| `miss_unit.svh`       | No reset after the start sequence            | Not needed for a counterexample                  |
| `insert_engine.svh`   | No reset or scan after the start sequence    | Not needed for a counterexample                  |
| `clear_miss_beat.svh` | No miss beat is taken at the port in the cycle after a CLEAR write | `rse_engine` with the partitions and the AXI slave cut out (`engine_clear.svh`), given the replies and the victim path lemmas (section 10) |
| `miss_offer.svh`      | A normal op is answered exactly eight cycles after it was at the port, and a miss offer rises only in the cases of section 10 | `rse_partition`, under the port rules, given `maint_phase.svh`, `ready_reply.svh` and `credit_count.svh` |
| `partition_running.svh` | No reset after the start sequence          | Not needed for a counterexample                  |

`maint_decide.svh`, `maint_phase.svh`, `credit_count.svh`,
`buffer_exclusive.svh`, `buffer_unique.svh`, `buffer_room.svh`,
`stage6_kind.svh`, `victim_path.svh` and `clear_path.svh` hold properties
of the original design that are proved before they are assumed.
`buffer_room.svh` holds the lemmas behind `buffer_upper.svh` (section 6).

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

The kind rules of `request_kind.svh` are proved in the same way, by
`engine_kind.svh`, which includes the file once for each port with every
rule asserted (`KIND_RULE`). The partitions' outputs are left free there,
with no reply assumed. This proof replaces an earlier pair, on
`rse_datapath` and on `rse_insert_engine`, between which the beat assembly
of each pair site went unchecked.

The two proofs lean on each other, which is sound here. A rule in cycle t
reads the partition's outputs only through its own registers (`credit_in`,
`ready_before`, `phase`), so it depends on replies before cycle t alone. A
partition can always meet the replies in a cycle by holding `mnt_ready`
and returning no credit. A first failure of either side in the joined
design would therefore contradict one of the two proofs. Both proofs start
from all zeros, as the partition's own invariants do.

The victim replies are proved on the partition under the port rules, and
on the engine `engine_victim.svh` assumes them on each port, together with
the port rules and `ready_reply.svh`. The port rules are proved without the
victim replies, so no new loop is formed. Each victim rule reads the
partition's outputs in cycle t against registers of the rules alone, and a
partition meets them by holding `mnt_ready`, its insert transfer and its
answer.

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
one run on three lanes (`FORMAL_LANES=3`) on the RTL in which a partition
withdraws a miss offer (`4c75b25`). It took 306 s on a machine shared
with other jobs (load average 11 to 13), with one search of mutant 9
beside it, gave every known-bad case a COUNTEREXAMPLE and exited with
status 1, for mutants 6, 8 and 9. An earlier run on four lanes, with
mutant 9's search starting at frame 0 after signal correspondence, gave
the same verdicts except mutant 9, left UNDECIDED when that search ran
out its 900 s in frame 10 (1005 s in all).

Runs of the earlier RTL, on two and three lanes, gave the same verdicts
in 550 s to 892 s. `buffer_exclusive` took from 17 s to 507 s there and
ran out its 1200 s in two runs on a machine loaded by OpenROAD, DRC and
simulation jobs, which left mutants 1 and 7 UNDECIDED. PDR on the broken
miss unit ran out its 600 s once, so that check is a search. The separate
runs of sections 6 to 9 were made around these runs.

Mutant 10 and its two known-bad checks were added later. Their times
below come from one run of the whole script on two lanes on the same RTL,
beside a layout run and other jobs. It took 763 s, gave the same verdicts
for mutants 1 to 9 and every known-bad case, proved mutant 10 and exited
with status 1. The separate runs of section 10 were made before it.

| No. | Mutant (RTL at `7685b21`)                                                                   | Scope                         | Assumptions                      | Result         | Time   |
|-----|---------------------------------------------------------------------------------------------|-------------------------------|----------------------------------|----------------|--------|
| 1   | `rse_fwd_buffer.sv:211`, `u_partition3` `g_entry[22].way_q[1]` inverted                     | Buffer, partition             | Port rules, start of zeros       | PROVED         | 181 s  |
| 2   | `rse_maint_ctrl.sv:88`, `u_partition3` `state == READY` stuck at 1                          | Sequencer, partition          | Port rules, start of zeros       | PROVED         | 10 s   |
| 3   | `rse_insert_engine.sv:295`, `victim_expected` stuck at 0 in `~victim_expected`              | Insert engine                 | No reset after the start         | COUNTEREXAMPLE | 5 s    |
| 3   | The same                                                                                    | Insert engine inside the engine | Victim rules, proved on the partition, and port rules, start of zeros | PROVED | 183 s  |
| 4   | `rse_event_ingress.sv:67`, bit 2 of `window_free[0] + window_returned[0]` stuck at 0        | Event ingress and both heads  | Grant rule, proved on the link   | PROVED         | 184 s  |
| 5   | `rse_age_timer.sv:23`, `age_interval != 0` stuck at 1                                       | Age timer                     | None                             | PROVED         | 2 s    |
| 6   | `rse_score_scale.sv:21`, `g_scale[3]` `sum[31]` inverted                                    | Score pipe                    | Ops after reset                  | COUNTEREXAMPLE | 5 s    |
| 7   | `rse_fwd_buffer.sv:192`, `entry_drained[20]` set value stuck at 0                           | Buffer, partition             | Port rules, start of zeros       | PROVED         | 181 s  |
| 8   | `rse_miss_unit.sv:89`, `g_filter[7].u_gate.enable` inverted                                 | Miss unit                     | Seven queued misses first        | COUNTEREXAMPLE | 4 s    |
| 9   | `rse_partition.sv:462`, `carry_valid[6]` stuck at 1                                         | Partition port                | Port rules                       | COUNTEREXAMPLE | 106 s  |
| 9   | The same                                                                                    | Partition inside the engine   | Kind rules, proved on the engine, start of zeros | PROVED | 106 s  |
| 10  | `rse_miss_unit.sv:123` (RTL at `4c75b25`), `u_partition2` `beat == 2'd0` inverted in `miss_started` | Miss unit, partition | CLEAR rule, proved on the engine, and port rules, start of zeros | PROVED | 144 s |
| -   | Known bad, `rse_age_timer.sv:23` interval one cycle short (`tests/cases/formal_bad_mutant.patch`) | Age timer               | None                             | COUNTEREXAMPLE | 2 s    |

Mutants 1 and 7 are PROVED. The room lemmas show that entries 20 to 23 of
the buffer stay empty in the partition under the port rules (section 6),
and with that assumed, the buffer's shared-register miters pass in 10 s
and 4 s (section 7).

Mutant 3 is PROVED. It changes the insert engine alone when `mnt_ready`
falls before the victim has passed, which the partition never does, and
inside the engine the chain end of both copies agrees (section 5.4). The
script gives the result of the insert engine alone in the reason of the
mutant's line.

Mutant 9 changes the partition's port behaviour under the port rules
(section 5.3), so at the partition's scope it stays a COUNTEREXAMPLE.
Inside the engine it is equivalent: the kind rules are proved on
`rse_engine`, the stage-6 invariant on the partition under them, and the
partition's shared-register miter passes under that invariant. The script
reports both results on the mutant's line and counts the mutant as not
proved.

The search for mutant 9's trace starts at frame 11 and finds it there. On
the RTL before `4c75b25` frame 10 holds no trace. Plain bmc3 did not
finish proving that in an hour under the current port rules, nor, in one
earlier run, under the rules as they were before the CLEAR rule changed
(`partition_link.svh` at the parent of `9c973bf`), and signal
correspondence cut it to 0.14 s (section 8). On the current RTL the search
with `scorr` first spent 826 s of its 900 s in `run.sh` on frame 10
without settling it, and 617 s in a run alone before it was stopped.
Frames 0 to 10 are therefore left unsearched, which a counterexample does
not need. The searches are listed below. The first two ran side by side.

| RTL               | Port rules              | First frame | Limit  | Outcome                     | Time   |
|-------------------|-------------------------|-------------|--------|-----------------------------|--------|
| Before `4c75b25`  | Current                 | 0           | 3600 s | Time-out in frame 10        | 3607 s |
| Before `4c75b25`  | Before the CLEAR change | 0           | 3600 s | Stopped by hand in frame 10 | 1503 s |
| Before `4c75b25`  | Current                 | 11          | 3000 s | Trace in frame 11           | 23 s   |
| Before `4c75b25`  | Before the CLEAR change | 11          | 900 s  | Trace in frame 11           | 21 s   |
| Before `4c75b25`  | Current, in `run.sh`    | 11          | 900 s  | Trace in frame 11           | 29 s   |
| Before `4c75b25`  | Current, `scorr` first  | 0           | 1500 s | Trace in frame 11           | 129 s  |
| Before `4c75b25`  | Current, `scorr` first, in `run.sh` | 0 | 900 s | Trace in frame 11           | 156 s  |
| `4c75b25`         | Current, `scorr` first, in `run.sh` | 0 | 900 s | Time-out in frame 10        | 905 s  |
| `4c75b25`         | Current, `scorr` first  | 0           | 1800 s | Stopped in frame 10         | 691 s  |
| `4c75b25`         | Current, `scorr` first  | 11          | 900 s  | Trace in frame 11           | 72 s   |
| `4c75b25`         | Current                 | 11          | 900 s  | Trace in frame 11           | 19 s   |
| `4c75b25`         | Current, in `run.sh`    | 11          | 900 s  | Trace in frame 11           | 19 s   |

The port rules and the known-bad checks of the proofs are listed below.
Each check is run once more on a broken copy of the module that it
covers, which stands in for the original, and must then fail.

| Check                 | Broken copy (`formal/mutants`)                                        | Result         | Time  |
|-----------------------|-----------------------------------------------------------------------|----------------|-------|
| Port rules            | None                                                                   | PROVED         | 67 s  |
| `link_rules`          | `beats_without_ready.patch`, INSERT_A and AGE sub-beats issued without `mnt_ready` | COUNTEREXAMPLE | 29 s |
| `ready_reply`         | `drain_without_ask.patch`, DRAIN entered while `mnt_valid_q` is low    | COUNTEREXAMPLE | 21 s  |
| `credit_reply`        | `credit_one_extra.patch`, six credits owed after a clear               | COUNTEREXAMPLE | 5 s   |
| `buffer_way_unit`     | `fwd_entry19_way.patch`, way of entry 19 read with bit 1 inverted      | COUNTEREXAMPLE | 34 s  |
| `buffer_drained_unit` | `entry19_drained.patch`, drained flag of entry 19 never set            | COUNTEREXAMPLE | 6 s   |
| `engine_kind`         | `beat_without_valid.patch`, link loads an exclusive beat without raising `req_valid` | COUNTEREXAMPLE | 43 s |
| `stage6_miter`        | `remove_insert_b.patch`, filter entry removed by INSERT_B, not INSERT_A | COUNTEREXAMPLE | 14 s |
| `victim_reply`        | `victim_first_beat.patch`, `victim_done` raised on the first victim beat | COUNTEREXAMPLE | 12 s  |
| `victim_path`         | `victim_done_late.patch`, `victim_done` set one cycle later than in the original | COUNTEREXAMPLE | 44 s  |
| `victim_miter`        | `chain_end_early.patch`, chain ended without waiting for `mnt_ready` to fall | COUNTEREXAMPLE | 60 s  |
| `clear_miter`         | None, the miter run without `clear_miss_beat.svh` from a simulated CLEAR write that meets a miss offer | COUNTEREXAMPLE | 40 s |
| `engine_clear`        | `clear_without_insert_idle.patch`, CLEAR written without waiting for the insert engine | COUNTEREXAMPLE | 47 s |

The broken insert engine sends an exclusive beat to partition 0 in cycle
27, four cycles after raising `mnt_valid`, with `mnt_ready` never high
(`partition_link.svh`, beats only after `mnt_ready`). The broken sequencer
enters DRAIN after its first clear, in cycle 138, with no op asked for
(`maint_phase.svh`). The broken credit control owes six credits from the
end of its reset (`credit_count.svh`). The port-level bound of
`credit_reply.svh` would fail only after the partition's 128-cycle clear,
beyond the depth of that check. PDR did not find the engine's trace in six
minutes in an earlier run, so that check is a search of 40 cycles.

The three broken copies behind mutant 3's checks are described in
section 9, and the two checks behind mutant 10 in sections 5.6 and 10.

The broken buffers differ from mutants 1 and 7 in cycle 20, once 20
entries are held and entry 19 is drained or looked up. The broken link
puts kind 3 on `req_data` with `req_valid` low outside reset, which breaks
the kind rule in cycle 29. The broken partition and mutant 9 disagree on
the filter in cycle 17, when a valid INSERT_A reaches stage 6 in the
cycle after a LOOKUP of the same key missed and queued it.

The steps behind each result, with their times, are listed below. PASS and
FAIL are the engine's verdicts, and a time-out is a step stopped at its
limit.

| Mutant | Step               | Module                | Engine             | Limit  | Outcome  | Time  |
|--------|--------------------|-----------------------|--------------------|--------|----------|-------|
| Rules  | `link_rules`       | `rse_engine`, partitions and AXI slave cut out | `abc pdr` | 900 s | PASS | 54 s  |
| Rules  | `ready_reply`      | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 8 s   |
| Rules  | `credit_reply`     | `rse_partition`, room term open | `smtbmc yices`, k 12 | 600 s | PASS | 5 s |
| 1, 7   | `buffer_exclusive` | `rse_partition`       | `abc pdr`          | 1200 s | PASS     | 20 s  |
| 1, 7   | `buffer_unique`    | `rse_fwd_buffer`      | `smtbmc z3`, k 1   | 300 s  | PASS     | 6 s   |
| 1, 7   | `buffer_room`      | `rse_partition`       | `smtbmc z3`, k 1   | 900 s  | PASS     | 101 s |
| 1      | `buffer_way_unit`  | `rse_fwd_buffer` miter, shared registers | `abc pdr` | 600 s | PASS | 10 s |
| 7      | `buffer_drained_unit` | `rse_fwd_buffer` miter, shared registers | `abc pdr` | 600 s | PASS | 4 s |
| 2      | `maint_invariant`  | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 8 s   |
| 2      | `maint_unit`       | `rse_maint_ctrl` miter | `abc pdr`         | 300 s  | PASS     | 2 s   |
| 3      | `victim_unit`      | `rse_insert_engine` miter | `abc bmc3`, 10 | 300 s  | FAIL     | 5 s   |
| 3      | `victim_reply`     | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 9 s   |
| 3      | `victim_path`      | `rse_engine`, partitions and AXI slave cut out | `abc pdr` | 900 s | PASS | 19 s |
| 3      | `victim_miter`     | `rse_engine` miter, shared registers, partitions and AXI slave cut out | `abc pdr` | 900 s | PASS | 33 s |
| 4      | `window_miter`     | `rse_event_window` miter | `abc pdr`       | 1200 s | PASS     | 183 s |
| 4      | `link_grant`       | `rse_partition_link`  | `abc pdr`          | 300 s  | PASS     | 1 s   |
| 5      | `age_interval`     | `rse_age_timer` miter | `abc pdr`          | 300 s  | PASS     | 2 s   |
| 6      | `score_pipe`       | `rse_score_pipe` miter | `abc bmc3`, 20    | 300 s  | FAIL     | 5 s   |
| 8      | `miss_unit`        | `rse_miss_unit` miter | `abc bmc3`, 12     | 300 s  | FAIL     | 3 s   |
| 9      | `remove_valid`     | `rse_partition` miter | `abc bmc3`, 11 to 40 | 900 s | FAIL | 19 s |
| 9      | `engine_kind`      | `rse_engine`, partitions and AXI slave cut out | `abc pdr` | 900 s | PASS | 17 s |
| 9      | `stage6_invariant` | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 2 s   |
| 9      | `stage6_miter`     | `rse_partition` miter, shared registers | `abc pdr` | 600 s | PASS | 11 s |
| 10     | `clear_miter`      | `rse_partition` miter, shared registers | `abc pdr` | 600 s | PASS | 14 s |
| 10     | `miss_offer`       | `rse_partition`, room term open | `abc pdr`     | 600 s  | PASS     | 11 s  |
| 10     | `engine_clear`     | `rse_engine`, partitions and AXI slave cut out | `smtbmc yices`, k 8 | 900 s | PASS | 32 s |
| Bad    | `known_bad`        | `rse_age_timer` miter | `abc pdr`          | 300 s  | FAIL     | 1 s   |
| Bad    | `link_rules_bad`   | `rse_engine`, broken insert engine | `abc bmc3`, 40 | 600 s | FAIL | 29 s |
| Bad    | `ready_reply_bad`  | `rse_partition`, broken sequencer | `abc pdr` | 600 s | FAIL  | 21 s  |
| Bad    | `credit_reply_bad` | `rse_partition`, broken credit control | `smtbmc yices`, k 12 | 600 s | FAIL | 5 s |
| Bad    | `buffer_way_bad`   | `rse_fwd_buffer` miter, broken entry 19 | `abc bmc3`, 30 | 600 s | FAIL | 34 s |
| Bad    | `buffer_drained_bad` | `rse_fwd_buffer` miter, broken entry 19 | `abc bmc3`, 30 | 600 s | FAIL | 6 s |
| Bad    | `engine_kind_bad`  | `rse_engine`, broken link | `abc pdr`        | 900 s  | FAIL     | 43 s  |
| Bad    | `stage6_miter_bad` | `rse_partition` miter, broken remove request | `abc bmc3`, 30 | 600 s | FAIL | 14 s |
| Bad    | `victim_reply_bad` | `rse_partition`, broken miss unit, from the state after the clear | `abc bmc3`, 40 | 600 s | FAIL | 12 s |
| Bad    | `victim_path_bad`  | `rse_engine`, broken insert engine | `abc bmc3`, 50 | 900 s | FAIL | 44 s |
| Bad    | `victim_miter_bad` | `rse_engine` miter, broken chain end | `abc bmc3`, 50 | 900 s | FAIL | 60 s |
| Bad    | `clear_miter_bad`  | `rse_partition` miter, from the simulated CLEAR write | `abc bmc3`, 10 | 300 s | FAIL | 39 s |
| Bad    | `engine_clear_bad` | `rse_engine`, broken configuration unit | `abc bmc3`, 50 | 900 s | FAIL | 46 s |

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

The trace described here comes from the run of section 4, under the
current port rules. The port rules as they were before the CLEAR rules
changed give a trace in the same frame (section 4).

From the state after the clear, a LOOKUP that misses is sent in cycle 1,
and `ins_ready` stays low. In cycle 2 `req_valid` is low while `req_data`
carries kind 3 (INSERT_A). A LOOKUP follows in cycle 3 and PASS ops in
cycles 4 and 5. The
interface document leaves `req_data` free while
`req_valid` is low, but the mutant takes the stray kind in stage 6, in
cycle 9, as a remove request and clears the filter entry of the missed
key. The op sent in cycle 3 is answered in cycle 11 with miss status 2
(filtered) in the original and 3 (dropped) in the mutant.

The engine never drives that pattern. `engine_kind.svh` proves on
`rse_engine`, with the partitions and the AXI slave cut out, that a stray
exclusive kind appears at a partition port only in cycle 0 or in the
first cycle of a reset (`request_kind.svh`). Under that rule the
partition never holds a stray INSERT_A in stage 6 outside reset
(`stage6_kind.svh`, proved on the original from a start of zeros). With
that invariant assumed, the shared-register miter of the partition passes:
the mutant's remove request differs from the original's only when
`carry_valid[6]` is low, which with INSERT_A in stage 6 happens only while
the partition's reset is asserted, and the reset then clears the filter in
both copies.

Mutant 9 is therefore equivalent inside the engine, and every assumption
of that result is proved on the engine or the partition. It stays a
COUNTEREXAMPLE at the partition's own port, where the interface document
leaves `req_data` free while `req_valid` is low. No testbench of the
engine can reach the difference. A partition-level testbench reaches it
by driving kind 3 on `req_data` with `req_valid` low.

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

The engine never drives that trace, and the mutant is equivalent inside
it. After an insert with a victim, the partition answers with status 2 in
the cycle after its table write, sends the victim's three beats on `ins_`,
and drops `mnt_ready` only on leaving FINISH, which follows KEY, which
follows the third beat (interface document, section 3.4, steps 4 and 5).
If that beat is taken in cycle T, `mnt_ready` is low from cycle T+3 at the
earliest. In the engine the pair site registers the beat in cycle T+1, the
insert queue's beat register holds it in cycle T+2, and `victim_done` is
set from cycle T+3. `mnt_ready_q` follows `mnt_ready` one cycle later, so
the original's `victim_done` is set whenever the chain end sees
`mnt_ready_q` low, and the mutated term never changes `chain_end`.

The partition's side is the rule set of `victim_reply.svh`, listed below.
A victim is owed from an answer of kind 3 to 5 with status 2 until the
third beat of a victim transfer is taken, the beats being counted in
threes from reset as the pair site counts them. A miss transfer starts
when its first beat is taken, and a victim transfer when it is offered.
Until then the partition may withdraw a miss offer (`ins_valid` falls
without a beat taken), which it does while its sequencer is out of NORMAL
or on a clear.

| Rule | Partition port                                                                                   |
|------|--------------------------------------------------------------------------------------------------|
| 1    | A started transfer holds `ins_valid` until its third beat is taken, and `ins_victim` holds while `ins_valid` stays high |
| 2    | An answer with status 2 comes only in phase CLOSING of the port rules, with `mnt_ready` high     |
| 3    | A victim transfer is offered only while a victim is owed                                         |
| 4    | `mnt_ready` falls only while no victim is owed, and not in the cycle after a victim's third beat |

Rule 4 asks for the fall no earlier than cycle T+2, one cycle less than
the partition gives, and that is what the engine needs. Rules 2 and 3 keep
victims to the partition under the op. Without them a partition that no
op had asked could send a victim on the other site in the same cycle, and
the queue, which ORs the beat index of both sites, would lose the third
beat. The searches that led to rules 2 and 3 are described in section 9.

The engine's side is `victim_path.svh`, proved on `rse_engine` with the
partitions and the AXI slave cut out, the port rules given and both
replies assumed (`engine_victim.svh`). Its lemmas tie each port's beat
count to its site's open transfer, and its started transfer and victim
flag to the site's once a beat is taken or a victim is open. A site that
opens a miss which the partition has withdrawn closes it with no beat
taken and keeps the queue's grant. Further lemmas tie the queue's beat
count to the site's, the owed victim to phase CLOSING with `mnt_ready`
high, and any port out of phase OPEN to the partition under the op. The
last lemma
states that in END with a victim expected and not yet counted,
`mnt_ready_q` of that partition is high. With the lemmas assumed, the
shared-register miter of the engine passes. Every step and every broken
copy is listed in section 9.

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

### 5.6 Mutant 10, miss register on a CLEAR

On a clear the miss unit keeps its miss register full while `miss_started`
is high, so that a started transfer completes with its own key and word.
The original raises `miss_started` at beat 1, and at beat 0 in the cycle
that beat is taken. The mutant raises it at beat 1, and at beat 2 in the
cycle that beat is taken. The two differ only when a miss beat 0 or beat 2
is taken in the cycle in which the partition obeys a CLEAR, which is the
cycle after the CLEAR write on `cfg_`. At beat 1 both keep the register,
so a CLEAR that meets a transfer waiting at beat 1 changes nothing.

- With beat 0 taken, the mutant empties the register of a transfer that
  has just started. Until beat 1 is taken, a miss of an op still in the
  pipeline is then queued (mstat 1) where the original drops it (mstat 3),
  and its word replaces the one that beat 2 of the transfer would carry.
- With beat 2 taken, the mutant keeps a miss that was queued after beat 1,
  which the original drops, and offers it once the clear has ended.

The trace starts from a simulated sequence
(`formal/stimulus/clear_started_miss.json`). After the table clear,
LOOKUPs that miss are at the port in cycles 151 and 154, and a CLEAR is
written in cycle 159, when the link holds all five credits. The first miss
is offered in cycle 160, which is cycle 0 of the search. The partition
obeys the CLEAR in that cycle, and beat 0 of the miss is taken. `ins_ready`
is then low. In cycle 1 the second LOOKUP misses in stage 6, and in cycle
2 it is answered with mstat 3 in the original and 1 in the mutant. The
stimulus keeps every port rule, which was checked by simulating it with
the rules asserted. Without `partition_running.svh` the search finds a
trace in which `rst_n` falls in cycle 0, so that the answers differ only
in `rsp_data` with `rsp_valid` low.

The engine never drives that sequence, and the mutant is equivalent
inside it (section 10).

## 6 Forwarding buffer room

Mutants 1 and 7 change entries 22 and 20 of the 24-entry forwarding
buffer. A write that matches no held entry takes the first free one, so
entry 20 is written only while entries 0 to 19 are all held. The room
lemmas of `buffer_room.svh` show that no more than 19 entries are ever
held, and each of them is proved by induction of depth 1 from a start of
zeros.

The credit guard keeps `free_count` at least the normal ops in P1 to P6
plus the credits outstanding. That alone allows a full buffer, since any
free count meets it once no op is in flight and every credit is owed. The
bound comes from the drains. Every cycle in which P0 holds no normal op
starts the drain of a held entry, while any is left undrained, and a
drained entry leaves at the next edge. A normal op in stage k can add one
entry at the end of cycle 6 - k. P0 can hold a normal op in the next cycle
only if one is at the port, two cycles ahead only if the link holds a
credit now, and three cycles ahead only if it holds two credits by then.
The lemmas therefore bound the entries held up to five cycles ahead, one
horizon at a time, as listed below.

| Horizon | Lemma (`entries_held` plus new entries due, at most 19 plus entries leaving) |
|---------|-------------------------------------------------------------------------------|
| 1       | Stage 6 against the drained entries                                           |
| 2       | Stages 5 and 6 against the drained entries and an idle P0                     |
| 3       | Stages 4 to 6, adding an idle port (`send_q` low)                             |
| 4       | Stages 3 to 6, adding a link without credits now                              |
| 5       | Stages 2 to 6, adding a link short of a second credit                         |

The other lemmas tie `p2_normal` and the hit flags of P3 to L to the
normal ops in their stages, keep the credit guard, and state the result
(`entries_held` at most 19 and entries 20 to 23 empty). They rely on
`buffer_unique.svh`, proved on the buffer alone, because a write that
matched two held entries would reload both and cancel two drains. The
credit count of `credit_count.svh` is given, as proved in `credit_reply`.

Before this form, the depth-1 induction of the former lemmas failed three
times, each in 9 s. Its first trace starts in the cycle after a CLEAR
write (`clear_write_before` high), with one credit at the link, and breaks
the lemmas' own credit sum in the next cycle. The credit count is now
taken from `credit_count.svh`, which `credit_reply` proves at depth 12. In
the second trace P2 held a LOOKUP with `p2_valid` high and `p2_normal`
low, which the equality of the two now excludes. The third held 19
entries, five free, four normal ops in flight and a write due from stage 6
with no entry drained, and it reached 20 entries in the next cycle. The
horizon lemmas exclude that state. Without `buffer_unique.svh` the
induction fails at horizon 4. On a copy of the buffer that starts no drain
while P0 is idle, the `buffer_room` step fails its induction at horizon 5
in 10 s, so the lemmas are not met vacuously. That copy is not kept in
`formal/mutants`.

The separate runs made while the lemmas were found, and those of the
unit miters, are listed below. A time-out there decides nothing, and the
verdicts rest on the steps of section 4 alone.

| Check                                | Scope                                 | Engine               | Limit  | Outcome  | Time   |
|--------------------------------------|---------------------------------------|----------------------|--------|----------|--------|
| Former lemmas, depth 1               | `rse_partition`                       | `smtbmc yices`, k 1  | 600 s  | Induction failed | 9 s |
| Horizon lemmas and distinct rows in one file | `rse_partition`               | `smtbmc yices`, k 1  | 600 s  | Time-out | 604 s  |
| Horizon lemmas and distinct rows as one property | `rse_partition`           | `abc pdr`            | 900 s  | Time-out | 903 s  |
| Distinct rows                        | `rse_partition`                       | `abc pdr`            | 600 s  | Time-out | 603 s  |
| Distinct rows                        | `rse_fwd_buffer`                      | `smtbmc yices`, k 1  | 600 s  | Time-out | 602 s  |
| Distinct rows as one property        | `rse_fwd_buffer`                      | `abc pdr`            | 900 s  | Stopped  | 782 s  |
| Distinct rows                        | `rse_fwd_buffer`                      | `smtbmc z3`, k 1     | 900 s  | PASS     | 8 s    |
| Horizon lemmas, datapath left free   | `rse_partition`                       | `smtbmc yices`, k 1  | 900 s  | PASS     | 16 s   |
| Horizon lemmas                       | `rse_partition`                       | `smtbmc z3`, k 1     | 900 s  | PASS     | 196 s  |
| Horizon lemmas without distinct rows | `rse_partition`, datapath left free   | `smtbmc yices`, k 1  | 300 s  | Induction failed | 3 s |
| Mutant 7 unit miter                  | `rse_fwd_buffer` miter, strengthened  | `smtbmc yices`, k 1  | 900 s  | Time-out | 904 s  |
| Mutant 7 unit miter                  | `rse_fwd_buffer` miter, strengthened  | `smtbmc z3`, k 1     | 900 s  | Time-out | 900 s  |
| Mutant 1 unit miter                  | `rse_fwd_buffer` miter, strengthened  | `smtbmc z3`, k 1     | 900 s  | Time-out | 901 s  |

The datapath left free is the score word `l_word`, the P2 words, the key
compare and the miss unit's `victim_done` (`--open`). That run is sound
but is not the step of `run.sh`, which proves the lemmas on the whole
partition on Z3.

## 7 Shared-register miters

The unit miters of mutants 1 and 7 and the stage-6 miter of mutant 9 were
first built with separate registers in the two copies and every register
asserted equal to its twin. None finished: Yices and Z3 stopped at 900 s
on the buffer (section 6), Yices at 600 s on the partition at depth 2, and
PDR at 1200 s on the buffer in the runs below. There PDR timed out on
single outputs again and again and retried them in later passes, without
converging. The solvers had to show two separate copies of the
same logic equal, bit by bit, although the mutated line changes only one
term in each case. With shared registers (section 1), the same claims
pass on Yices, and on PDR in 3 s to 13 s, because only the cone of the
mutated line is left.

The miters pass for the following reasons.

- Mutant 1 reads `way_q` of entry 22 inverted. The way of an entry is
  used only by the write match, the P1 lookup and the drain pick, and
  each of them also requires `entry_valid[22]`, which stays low.
- Mutant 7 never sets `entry_drained[20]`. The flag is set only when the
  drain picks entry 20, which needs `entry_valid[20]`, which stays low.
- Mutant 9 removes a filter entry for INSERT_A in stage 6 whether or not
  `carry_valid[6]` is set. Outside reset the kind and the valid agree
  (`stage6_kind.svh`), and in reset the filter is cleared in both copies.

Without `buffer_upper.svh`, mutant 1's miter fails its induction on Yices,
as it must. On the broken copies the depth-1 inductions fail without a
trace from reset, so the known-bad checks are searches, which find the
traces of section 4.

The runs of this section are listed below. Each was limited to the time
shown, and "At once" counts the solver runs of this work that ran at the
same time, including itself. An OpenROAD run of the partition (eight
threads, 22 GB) ran on the machine throughout.

| Check                                      | Scope                                  | Engine              | Limit  | Outcome                  | Time   | At once |
|--------------------------------------------|----------------------------------------|---------------------|--------|--------------------------|--------|---------|
| Mutant 1 unit miter, registers asserted equal | `rse_fwd_buffer` miter              | `abc pdr`           | 1200 s | Time-out                 | 1200 s | 2 to 5  |
| Mutant 7 unit miter, registers asserted equal | `rse_fwd_buffer` miter              | `abc pdr`           | 1200 s | Time-out                 | 1200 s | 2 to 5  |
| Mutant 1 unit miter                        | `rse_fwd_buffer` miter, shared         | `smtbmc yices`, k 1 | 600 s  | PASS                     | 6 s    | 4       |
| Mutant 7 unit miter                        | `rse_fwd_buffer` miter, shared         | `smtbmc yices`, k 1 | 600 s  | PASS                     | 3 s    | 4       |
| Mutant 1 unit miter, broken entry 19       | `rse_fwd_buffer` miter, shared         | `smtbmc yices`, k 1 | 600 s  | Induction failed         | 8 s    | 5       |
| Mutant 7 unit miter, broken entry 19       | `rse_fwd_buffer` miter, shared         | `smtbmc yices`, k 1 | 600 s  | Induction failed         | 3 s    | 5       |
| Mutant 1 unit miter, no `buffer_upper.svh` | `rse_fwd_buffer` miter, shared         | `smtbmc yices`, k 1 | 600 s  | Induction failed         | 7 s    | 5       |
| Mutant 1 unit miter, broken entry 19       | `rse_fwd_buffer` miter, shared         | `abc bmc3`, 30      | 600 s  | FAIL, cycle 20           | 67 s   | 5       |
| Mutant 7 unit miter, broken entry 19       | `rse_fwd_buffer` miter, shared         | `abc bmc3`, 30      | 600 s  | FAIL, cycle 20           | 4 s    | 5       |
| Mutant 1 unit miter, broken entry 19       | `rse_fwd_buffer` miter, shared         | `abc pdr`           | 600 s  | FAIL, cycle 20           | 79 s   | 5       |
| Mutant 9 stage-6 miter                     | `rse_partition` miter, shared          | `smtbmc yices`, k 1 | 900 s  | Error, unreadable miter  | 0 s    | 4       |
| Mutant 9 stage-6 miter                     | `rse_partition` miter, shared          | `abc pdr`           | 900 s  | Error, unreadable miter  | 0 s    | 4       |
| Mutant 9 stage-6 miter                     | `rse_partition` miter, shared          | `smtbmc yices`, k 1 | 900 s  | PASS                     | 6 s    | 4       |
| Mutant 9 stage-6 miter                     | `rse_partition` miter, shared          | `abc pdr`           | 900 s  | PASS                     | 11 s   | 4       |
| Mutant 7 unit miter                        | `rse_fwd_buffer` miter, shared         | `abc pdr`           | 600 s  | PASS                     | 3 s    | 4       |
| Mutant 1 unit miter                        | `rse_fwd_buffer` miter, shared         | `abc pdr`           | 600 s  | PASS                     | 13 s   | 4       |
| Mutant 9 stage-6 miter, broken remove      | `rse_partition` miter, shared          | `abc bmc3`, 30      | 900 s  | FAIL, cycle 17           | 17 s   | 4       |
| Mutant 9 stage-6 miter, broken remove      | `rse_partition` miter, shared          | `abc pdr`           | 900 s  | FAIL, cycle 18           | 19 s   | 4       |
| Mutant 9 stage-6 miter, broken remove, twice for the summary | `rse_partition` miter, shared | `abc bmc3`, 30 | 900 s | FAIL, cycle 17       | 17 s   | 3       |
| Kind rules, first form                     | `rse_engine`, partitions and AXI slave cut out | `abc pdr`   | 900 s  | PASS                     | 16 s   | 3       |
| Kind rules, first form, broken link        | `rse_engine`, partitions and AXI slave cut out | `abc pdr`   | 900 s  | FAIL                     | 47 s   | 3       |
| Kind rules (`engine_kind.svh`)             | `rse_engine`, partitions and AXI slave cut out | `abc pdr`   | 900 s  | PASS                     | 17 s   | 3       |
| Kind rules (`engine_kind.svh`), broken link | `rse_engine`, partitions and AXI slave cut out | `abc pdr`  | 900 s  | FAIL, cycle 30           | 71 s   | 3       |
| Stage-6 invariant (`stage6_kind.svh`)      | `rse_partition`                        | `abc pdr`           | 600 s  | PASS                     | 1 s    | 5       |
| Mutant 9 stage-6 miter                     | `rse_partition` miter, shared          | `abc pdr`           | 600 s  | PASS                     | 12 s   | 5       |
| Mutant 9 stage-6 miter, broken remove      | `rse_partition` miter, shared          | `abc bmc3`, 30      | 600 s  | FAIL, cycle 17           | 17 s   | 5       |
| Mutant 6                                   | `rse_score_pipe` miter, shared         | `abc bmc3`, 20      | 600 s  | FAIL, cycle 0            | 3 s    | 1       |

The two runs that ended in an error read a miter in which `miter.py` had
left the attributes of a removed register behind, which the RTLIL reader
refuses. The script now drops them. The first form of the kind rules
lacked the rule on the first eight reset cycles, which `request_kind.svh`
now holds. Mutant 6 was run as a cross-check on a mutant with a known
counterexample. Its shared miter fails in cycle 0, because the mutated
score register of P5 differs as soon as any word passes, valid or not, so
a shared-register miter suits only a mutant whose registers must all
stay equal.

## 8 Frame 10 of mutant 9's search

On the RTL before `4c75b25` frame 10 holds no trace. In the start state
`send_q` is low, so the first normal op can reach the port in cycle 1. It
reaches stage 6 in cycle 8 and queues its key in the filter. A stray kind
sent in cycle 2 reaches stage 6 in cycle 9 and removes that entry in the
mutant only. The op sent in cycle 3 is the first to read the changed
filter, in cycle 10, and its miss status leaves on `rsp_data` in cycle 11.
Every search below that finished found its trace in frame 11, after
proving frame 10 free of one.

The time goes into that proof. bmc3 settles frames 0 to 9 in under a
second, and a trace in frame 11 is found in under half a second. Frame 10
is the last frame without a trace, and under the rules of `83d03f1` it
took one SAT call of 189 s and 1.3 million conflicts, 99.8% of the run.
The two copies' filters are separate logic in the unrolled miter, so the
solver has to show by search that they agree wherever the port could see
them, and in frame 10 a difference misses the port by one cycle. The
search from frame 11 checks no frame without a trace, so it took 28 s,
most of it spent building and loading the miter.

How long frame 10 takes depends on small changes in the port rules, and
not in a way that follows from what they allow. With the same RTL and
scripts it took 0.04 s with `clear_start` left free, 174 s with the rules
of `83d03f1`, and more than 20 minutes with the current rules, with the
current rules and the stricter `mnt_valid` rule of `83d03f1`, or with the
rules of `83d03f1` and the current `mnt_valid` rule. The earlier frame-0
search of 136 s ran on the rules of `83d03f1`. The run of section 4 that
was stopped in frame 10 after 1503 s, also on those rules, does not agree
with the 174 s here, and how it was set up is not recorded.

ABC's signal correspondence (`scorr`) removes that dependence. It proves
by induction, once, which registers and nodes of the two copies agree in
every reachable state and merges them, so that only the cone of the
mutated line stays doubled. After it, bmc3 proved frames 0 to 10 free of
a trace in 0.14 s and found the trace in frame 11, 129 s in all, most of
it spent in `scorr`. SBY replays the trace on the original miter before it
reports a failure, so the merge cannot make up a difference. On the RTL
of `4c75b25`, in which a partition withdraws a miss offer, the merge no
longer settles frame 10 (section 4), and `run.sh` searches from frame 11.

The runs are listed below. Each searched 40 frames of the same miter from
the same start state, on the RTL before `4c75b25` and with the port rules
named, and an OpenROAD run of the partition (eight threads) ran on the
machine throughout.

| Scripts and RTL | Port rules                                  | Engine            | Limit  | Outcome              | Frame 10 | Time   | At once |
|-----------------|---------------------------------------------|-------------------|--------|----------------------|----------|--------|---------|
| `83d03f1`       | `83d03f1`                                   | `abc bmc3`        | 1500 s | Trace in frame 11    | 189 s    | 212 s  | 4       |
| Current         | `83d03f1`                                   | `abc bmc3`        | 1500 s | Trace in frame 11    | 174 s    | 196 s  | 2 to 3  |
| `83d03f1`       | Current                                     | `abc bmc3`        | 1500 s | Time-out in frame 10 | -        | 1500 s | 2 to 3  |
| Current         | Current                                     | `abc scorr; bmc3` | 1500 s | Trace in frame 11    | 0.04 s   | 129 s  | 3       |
| Current         | `83d03f1`, `clear_start` left free          | `abc bmc3`        | 1500 s | Trace in frame 11    | 0.04 s   | 23 s   | 3       |
| Current         | Current, with the `mnt_valid` rule of `83d03f1` | `abc bmc3`    | 1500 s | Time-out in frame 10 | -        | 1500 s | 2 to 4  |
| Current         | `83d03f1`, with the current `mnt_valid` rule | `abc bmc3`       | 1200 s | Time-out in frame 10 | -        | 1200 s | 3 to 4  |

## 9 Mutant 3 inside the engine

The victim rules took three forms. The first held rules 1 and 4 of
section 5.4, and rule 2 asked only for `mnt_ready` high. Its rules were
left out in the first cycle of a reset and the one after it, as in
`ready_reply.svh`, and the engine's proof assumed them alone, without the
port rules. Both engine proofs were stopped without converging, and a
search for the chain-end property alone found a trace that ends in the
first cycle of a core reset. In it partition 0 raised `mnt_ready` with no
op asked and sent victims that no answer had announced.

The second form added rule 3 and holds whenever the core reset is high,
and the engine's proof took the port rules and `ready_reply.svh` as well.
Its search found a trace in which three partitions raised `mnt_ready` and
answered in the first cycle after the core reset, which `ready_reply.svh`
leaves out. Rule 2 therefore asks for phase CLOSING too, which the port
rules reset. On the partition rule 3 needs `maint_phase.svh` and
`ready_reply.svh` as given properties. Without them PDR ran out its 900 s,
and with them it passed in 15 s.

With the final rules neither a search of 46 frames nor PDR on the chain-end
property alone finished, and the lemmas of `victim_path.svh` were written
from the argument of section 5.4. PDR proves all of them in 25 s, while a
Yices induction of depth 2 fails on them. The shared-register miter of the
engine passes in 48 s with the lemmas assumed.

The runs are listed below. "At once" counts the solver runs of this work
that ran at the same time, including itself. An OpenROAD run (six to
seven threads, 21 to 23 GB) ran on the machine throughout, and three ABC
processes of another job ran beside the first runs.

| Check                                        | Scope                                        | Engine              | Limit  | Outcome                      | Time   | At once |
|----------------------------------------------|----------------------------------------------|---------------------|--------|------------------------------|--------|---------|
| Victim rules, first form                     | `rse_partition`                              | `abc pdr`           | 900 s  | PASS                         | 35 s   | 1       |
| Victim rules, first form, victim done on the first beat | `rse_partition`                   | `abc pdr`           | 600 s  | FAIL, cycle 152              | 125 s  | 2       |
| Mutant 3 miter, first form                   | `rse_engine` miter, shared, partitions cut out | `abc pdr`         | 1500 s | Stopped                      | 547 s  | 2       |
| Chain end, first form                        | `rse_engine`, partitions cut out             | `abc pdr`           | 1500 s | Stopped                      | 424 s  | 2       |
| Chain end, first form                        | `rse_engine`, partitions cut out             | `abc bmc3`, 60      | 900 s  | FAIL, cycle 30               | 29 s   | 2       |
| Victim rules, second form                    | `rse_partition`                              | `abc pdr`           | 900 s  | Time-out                     | 903 s  | 1 to 2  |
| Victim rules, second form without rule 3     | `rse_partition`                              | `abc pdr`           | 600 s  | PASS                         | 21 s   | 3       |
| Victim rules, second form, guarded as `ready_reply.svh` | `rse_partition`                   | `abc pdr`           | 600 s  | Stopped                      | 115 s  | 3       |
| Victim rules, second form, given `maint_phase.svh` and `ready_reply.svh` | `rse_partition`  | `abc pdr`           | 600 s  | PASS                         | 15 s   | 3       |
| Mutant 3 miter, second form                  | `rse_engine` miter, shared, partitions cut out | `abc pdr`         | 1500 s | Stopped                      | 151 s  | 3       |
| Chain end, second form                       | `rse_engine`, partitions cut out             | `abc pdr`           | 1500 s | Stopped                      | 145 s  | 3       |
| Chain end, second form                       | `rse_engine`, partitions cut out             | `abc bmc3`, 60      | 900 s  | FAIL, cycle 30               | 42 s   | 3       |
| Victim rules (`victim_reply.svh`)            | `rse_partition`                              | `abc pdr`           | 600 s  | PASS                         | 16 s   | 2       |
| Chain end                                    | `rse_engine`, partitions cut out             | `abc bmc3`, 60      | 900 s  | Stopped in frame 46          | 382 s  | 2 to 3  |
| Chain end                                    | `rse_engine`, partitions cut out             | `abc pdr`           | 1500 s | Stopped                      | 486 s  | 2 to 3  |
| Victim path lemmas (`victim_path.svh`)       | `rse_engine`, partitions cut out             | `abc bmc3`, 12      | 120 s  | PASS                         | 23 s   | 3       |
| Victim path lemmas                           | `rse_engine`, partitions cut out             | `smtbmc yices`, k 2 | 900 s  | Induction failed             | 20 s   | 3       |
| Victim path lemmas                           | `rse_engine`, partitions cut out             | `abc pdr`           | 1200 s | PASS                         | 25 s   | 3       |
| Mutant 3 miter                               | `rse_engine` miter, shared, partitions cut out | `abc pdr`         | 900 s  | PASS                         | 48 s   | 1       |
| Victim rules, victim done on the first beat  | `rse_partition`                              | `abc pdr`           | 600 s  | FAIL, cycle 160              | 235 s  | 3       |
| Victim rules, victim done on the first beat, in a run of `run.sh` | `rse_partition`         | `abc pdr`           | 600 s  | Time-out                     | 603 s  | 1 to 3  |
| Victim rules, victim done on the first beat, from the state after the clear | `rse_partition` | `abc bmc3`, 40  | 600 s  | FAIL, cycle 14               | 16 s   | 2       |
| Victim path lemmas, victim done a cycle late | `rse_engine`, partitions cut out             | `abc pdr`           | 900 s  | Stopped                      | 192 s  | 3       |
| Mutant 3 miter, chain end with `mnt_ready` high | `rse_engine` miter, shared, partitions cut out | `abc pdr`      | 900 s  | Stopped                      | 158 s  | 3       |
| Victim path lemmas, victim done a cycle late | `rse_engine`, partitions cut out             | `abc bmc3`, 50      | 900 s  | FAIL, cycle 36               | 56 s   | 3       |
| Mutant 3 miter, chain end with `mnt_ready` high | `rse_engine` miter, shared, partitions cut out | `abc bmc3`, 50 | 900 s  | FAIL, cycle 29               | 64 s   | 3       |
| Victim rules, rule 1 on every offer          | `rse_partition`, misses withdrawn            | `abc pdr`           | 600 s  | FAIL, cycle 150              | 56 s   | 2       |
| Victim path lemmas, every open transfer held at the port | `rse_engine`, partitions cut out, misses withdrawn | `abc pdr` | 900 s | FAIL, cycle 23          | 41 s   | 2       |

The stopped runs were ended by hand, either because the clause counts kept
growing or because a search had shown the rules to be too weak.

The broken miss unit raises `victim_done` on the first victim beat, so its
sequencer leaves VICTIM early. In the PDR trace the first beat is taken in
cycle 156 and `mnt_ready` falls in cycle 160 with two beats still owed.
PDR took 235 s and 210 s on it in two runs and ran out its 600 s in a
third, so `run.sh` searches from the state after the table clear instead.
There the three beats are taken in cycles 11 to 13 and `mnt_ready` falls
in cycle 14. With the victim path one cycle longer, partition 3 drops
`mnt_ready` in cycle 35, two cycles after its third victim beat, and the
chain-end lemma fails in cycle 36, so the margin of rule 4 is exactly the
one that the engine needs.

The last two rows ran on the RTL in which a partition withdraws a miss
offer, with rule 1 and the port lemma as they stood before that change,
asked of every opened transfer. The partition offers a miss in the cycle
after a CLEAR write and withdraws it in cycle 150 on the clear. On the
engine, partition 0 withdraws its miss in cycle 23, the cycle in which its
site opens it, so both rules are limited to started transfers.

## 10 Mutant 10 inside the engine

The configuration unit writes CLEAR in the cycle after `clear_send`, which
needs the datapath and the insert engine idle in that cycle and the three
before it (specification, section 7.9). A partition takes a miss beat only
while its pair site holds `ins_ready`, a register that is high only while
the site has a transfer of that partition open (interface document,
section 3.5). A site opens a miss only with a grant from the queue, and
`miss_busy` is high from the grant until the third beat reaches the site
bus, so an idle queue has no grant and no open miss. The one gap is a miss
that a partition first offers in the cycle before `clear_send`. Its site
registers the request after the idle test has passed and can open the miss
in the cycle in which the partition obeys the CLEAR. The partition never
offers a miss in that cycle, as the rules below show.

The partition's side is `miss_offer.svh`, proved on the partition under
the port rules with the room term of its credit control open. Its rules
are listed below. The credits held by the link are those counted by the
port rules.

| Rule | Partition port                                                                                   |
|------|--------------------------------------------------------------------------------------------------|
| 1    | A response of kind LOOKUP, PASS or VIOL leaves exactly eight cycles after a normal op was at the port |
| 2    | A miss offer rises only in the cycle after such a response, when `ins_valid` was high two cycles before, in the cycle after `mnt_ready` falls, or while the link holds fewer than five credits |

The four cases of rule 2 are a miss queued in stage 6, a miss held while
the insert link carried another transfer, a miss held through an exclusive
op, and a miss queued by an op that was in the pipeline at a CLEAR, which
is offered when the clear ends. On the engine each case falls inside the
idle window. An op answered in cycle t is outstanding on its link from
cycle t-7 to t+1, so the datapath is not idle then. An offer two cycles
earlier has reached the site's request register or holds `miss_busy`, and
a victim transfer holds the insert engine. `mnt_ready` is high only while
an op of the insert engine is open, and a link is idle only with all five
credits.

The engine's side is `engine_clear.svh`, which asserts
`clear_miss_beat.svh` on each port. The port rules, `ready_reply.svh`,
`credit_reply.svh`, `victim_reply.svh` and `miss_offer.svh` are assumed
there, and the victim path lemmas of section 9 are given. The lemmas of
`clear_path.svh` are proved with the rule, and are listed below.

- Each link's `outstanding` equals the normal ops at its port in the last
  nine cycles.
- Each link's credits and `credit_in` equal those of the port rules, except
  in the cycle after a CLEAR write, when the link's credits are already 0.
- One site at a time owns the miss transfer, from its grant until its
  third beat reaches the site bus, and `miss_busy` is high for exactly that
  time.

With these lemmas the rule is 8-inductive on `smtbmc yices`. The proof
covers no 64-bit sum. A broken configuration unit that writes CLEAR
without waiting for the insert engine (`clear_without_insert_idle.patch`)
fails the rule in cycle 33, where partition 0 takes beat 2 of a miss in
the cycle in which it obeys the CLEAR.

No new loop is formed. The CLEAR rule is proved given the replies, and no
reply or port rule is proved with the CLEAR rule. Inside the engine the
mutant partition gives the replies as long as its outputs equal the
original's, which the shared-register miter shows for as long as the CLEAR
rule holds, so a first failure of either would contradict one of the
proofs, as in section 3.

The runs made while the replies and lemmas were found are listed below.
A time-out or a stopped run there decides nothing, and the verdict rests
on the steps of section 4. Two solver runs of this work ran at a time,
beside a layout run and other jobs.

| Check                                                   | Scope                                  | Engine              | Limit  | Outcome                     | Time   |
|---------------------------------------------------------|----------------------------------------|---------------------|--------|-----------------------------|--------|
| Mutant 10 without the CLEAR rule, from the state after the table clear | `rse_partition` miter   | `abc bmc3`, 40      | 600 s  | Stopped in frame 9          | 370 s  |
| The same, frames 12 to 40                               | `rse_partition` miter                  | `abc bmc3`, 12 to 40 | 600 s | Time-out                    | 607 s  |
| The same, from zeros                                    | `rse_partition` miter, shared          | `abc pdr`           | 900 s  | Stopped                     | 170 s  |
| The same, from the simulated CLEAR write, reset allowed | `rse_partition` miter                  | `abc bmc3`, 10      | 300 s  | FAIL, cycle 2, `rsp_valid` low | 42 s |
| The same, no reset (`partition_running.svh`)            | `rse_partition` miter                  | `abc bmc3`, 10      | 300 s  | FAIL, cycle 2               | 44 s   |
| Miss offers after any response or with a credit returned | `rse_partition`                       | `abc pdr`           | 900 s  | Stopped                     | 870 s  |
| Miss offers while the link holds fewer than five credits, given files | `rse_partition`, room term open | `abc pdr`     | 900 s  | PASS                        | 8 s    |
| CLEAR rule, offers after any response                   | `rse_engine`, partitions cut out       | `abc bmc3`, 60      | 900 s  | FAIL, cycle 33              | 39 s   |
| CLEAR rule, offers after any response                   | `rse_engine`, partitions cut out       | `abc pdr`           | 900 s  | Stopped                     | 575 s  |
| CLEAR rule, normal responses eight cycles after an op   | `rse_engine`, partitions cut out       | `abc bmc3`, 60      | 900 s  | FAIL, cycle 33              | 42 s   |
| CLEAR rule, offers after a normal response              | `rse_engine`, partitions cut out       | `abc bmc3`, 60      | 900 s  | Stopped in frame 51         | 450 s  |
| CLEAR rule, offers after a normal response              | `rse_engine`, partitions cut out       | `abc pdr`           | 1200 s | Stopped                     | 520 s  |
| CLEAR rule and first lemmas                             | `rse_engine`, partitions cut out       | `abc bmc3`, 45      | 600 s  | PASS                        | 106 s  |
| CLEAR rule and first lemmas                             | `rse_engine`, partitions cut out       | `abc pdr`           | 1200 s | Stopped                     | 460 s  |
| CLEAR rule and first lemmas                             | `rse_engine`, partitions cut out       | `smtbmc yices`, k 8 | 900 s  | Induction failed            | 45 s   |
| CLEAR rule, outstanding at least the ops in flight      | `rse_engine`, partitions cut out       | `smtbmc yices`, k 8 | 900 s  | Induction failed            | 69 s   |
| CLEAR rule, outstanding equal to the ops in flight      | `rse_engine`, partitions cut out       | `smtbmc yices`, k 8 | 900 s  | Induction failed            | 52 s   |
| CLEAR rule and the lemmas of `clear_path.svh`           | `rse_engine`, partitions cut out       | `smtbmc yices`, k 8 | 900 s  | PASS                        | 37 s   |
| CLEAR rule and the lemmas of `clear_path.svh`           | `rse_engine`, partitions cut out       | `smtbmc z3`, k 8    | 1200 s | Stopped in the base case, step 2 | 150 s |
| CLEAR rule, broken configuration unit                   | `rse_engine`, partitions cut out       | `abc bmc3`, 50      | 900 s  | FAIL, cycle 33              | 46 s   |

In the first engine trace a partition answers with no op outstanding and
offers a miss in the next cycle, which its site opens as the CLEAR is
obeyed. In the second the answer that comes before the offer is of an
exclusive kind, which the link does not count. Rule 1 and the normal kind
in rule 2 come from these traces. The first lemmas held the outstanding
count and the miss grants without the link credits. Their induction
failed on a history register of the lemmas that was not tied to the
rules' own, then on an `outstanding` count that wrapped in a state in
which a partition had dropped answers, which made rule 1 exact, and last
on a grant kept by one site while the other site completed a miss, which
the ownership lemma excludes.

## 11 Open items

- The port rules rest on two proofs that lean on each other (section 3).
  The engine's side treats the partitions' outputs as free apart from the
  two reply files, and cuts out the AXI slave, so it may be stronger than
  needed but is not weaker. The partition's credit proof leaves the room
  term of its credit control free (`--open`).
- Mutant 2 is proved. The sequencer miter passes with `maint_ready.svh`
  assumed, and that property is the first invariant of `maint_decide.svh`,
  proved on the partition under the port rules, which are proved on the
  engine.
- Mutants 1 and 7 are proved. They rest on the room lemmas, proved on the
  partition by Z3 induction, and on `buffer_unique.svh`, proved on the
  buffer alone with `scan_en` held low, which the port rules give in the
  partition.
- Mutant 9 stays a COUNTEREXAMPLE at the partition port and is proved
  equivalent inside the engine (section 5.3). Its search covers frames 11
  to 40. Frames 0 to 10 are left unsearched, because bmc3 did not settle
  frame 10 on the current RTL even after signal correspondence (section 8).
- Mutant 3 is proved. It changes the insert engine alone when `mnt_ready`
  falls before the victim's beats have passed, which the partition never
  does (`victim_reply.svh`, proved on the partition under the port rules).
  Inside the engine the victim path lemmas and the shared-register miter
  pass under that rule (section 5.4). No port of the engine or of a
  partition can show the mutant, so no testbench stimulus is given for it.
  The engine needs rule 4 with no cycle to spare, and the partition keeps
  it with one cycle to spare.
- PDR's time on `buffer_exclusive` varied from 17 s to more than 1200 s
  between two runs of the same miter on a loaded machine (section 4), so a
  run of `run.sh` can leave mutants 1 and 7 UNDECIDED by a time-out.
- `ready_reply.svh` leaves out the first cycle after a core reset, so the
  engine's proofs let a partition raise `mnt_ready` there unasked. The
  victim rules hold in that cycle too, so it cannot answer or send a
  victim there.
- Mutant 10 is proved. It changes the miss register only when a miss beat
  0 or 2 is taken in the cycle in which a partition obeys a CLEAR, which
  the engine never gives (`clear_miss_beat.svh`, proved on the engine
  given the partition's replies of `miss_offer.svh`, section 10). The
  engine's proof is an induction of depth 8 on Yices with the lemmas of
  `clear_path.svh`. PDR did not converge on it, and Z3 had not finished
  its base case when it was stopped. No port of the engine can show the
  mutant. A testbench of the partition alone shows it with a CLEAR write
  in the cycle before a miss offer's beat 0 is taken, and a LOOKUP that
  misses in stage 6 before beat 1 is taken (section 5.6).

## 12 Use

The command below runs every check, two at a time (`FORMAL_LANES` sets
the number), and prints one line per mutant and per known-bad case. The
port rules run first, and the mutants that rest on them wait for their
outcome. The command exits non-zero unless all ten mutants are PROVED and
the thirteen known-bad cases give a COUNTEREXAMPLE, so it fails now. Mutant
9's line gives its result inside the engine in its reason, but the
mutant counts as not proved. Mutant 3's line gives the result of the
insert engine alone in its reason.

```
bash formal/run.sh
```

Scratch files and traces go to `build/formal`
(`FORMAL_WORK` overrides it), one folder, log and `.trace` summary per
step, with `steps.txt` listing each step's time and status. The checks
need `yosys` with `read_slang`, `sby`, `yosys-abc`, `yices-smt2` and `z3`.
