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
and only then assumed in the miter. For induction the miter may also assert
that every register of the mutant equals its twin in the original
(`--strengthen`). Registers that may differ while unused are named with the
condition under which they must agree (`--loose`).

## 2 Engines and verdicts

Proofs use `abc pdr` or, for a strengthened miter, `smtbmc yices` with
induction depth 2. Searches for a counterexample use `abc bmc3`. A search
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
| `partition_link.svh`  | Credits, exclusive handshake, clear and reset at the partition port, after the interface document, section 3.4 | Not proved |
| `request_kind.svh`    | No `req_valid` in the cycle after a reset cycle, and a kind of 3 or above on `req_data` without `req_valid` only in cycle 0 and in the first cycle of a reset | `rse_datapath` (`datapath_kind.svh`), given `beat_reset.svh` |
| `beat_reset.svh`      | No exclusive beat in the cycle after a reset cycle | `rse_insert_engine` |
| `event_grant.svh`     | A link grants the event lane only what a head offers | `rse_partition_link` (`link_grant.svh`) |
| `score_pipe.svh`      | Ops enter the score pipe after reset         | Not needed for a counterexample                  |
| `miss_unit.svh`       | No reset after the start sequence            | Not needed for a counterexample                  |

`maint_decide.svh`, `maint_operands.svh`, `buffer_depth.svh` and the
second part of `request_kind.svh` hold the properties proved on the
original design and then assumed in the miter.

## 4 Results

The results of `formal/run.sh` are given below. The times are those of
one run on two threads, which took 29 minutes (1,731 s).

| No. | Mutant (RTL at `7685b21`)                                                                   | Scope                         | Assumptions                      | Result         | Time  |
|-----|---------------------------------------------------------------------------------------------|-------------------------------|----------------------------------|----------------|-------|
| 1   | `rse_fwd_buffer.sv:211`, `u_partition3` `g_entry[22].way_q[1]` inverted                     | Partition                     | Port rules                       | UNDECIDED      | 902 s |
| 2   | `rse_maint_ctrl.sv:88`, `u_partition3` `state == READY` stuck at 1                          | Partition                     | Port rules, start of zeros       | UNDECIDED      | 614 s |
| 3   | `rse_insert_engine.sv:295`, `victim_expected` stuck at 0 in `~victim_expected`              | Insert engine                 | None                             | UNDECIDED      | 301 s |
| 4   | `rse_event_ingress.sv:67`, bit 2 of `window_free[0] + window_returned[0]` stuck at 0        | Event ingress and both heads  | Grant rule, proved on the link   | PROVED         | 208 s |
| 5   | `rse_age_timer.sv:23`, `age_interval != 0` stuck at 1                                       | Age timer                     | None                             | PROVED         | 3 s   |
| 6   | `rse_score_scale.sv:21`, `g_scale[3]` `sum[31]` inverted                                    | Score pipe                    | Ops after reset                  | COUNTEREXAMPLE | 6 s   |
| 7   | `rse_fwd_buffer.sv:192`, `entry_drained[20]` set value stuck at 0                           | Partition                     | Port rules                       | UNDECIDED      | 902 s |
| 8   | `rse_miss_unit.sv:89`, `g_filter[7].u_gate.enable` inverted                                 | Miss unit                     | Seven queued misses first        | COUNTEREXAMPLE | 3 s   |
| 9   | `rse_partition.sv:462`, `carry_valid[6]` stuck at 1                                         | Partition                     | Port rules                       | COUNTEREXAMPLE | 651 s |
| -   | Known bad, `rse_age_timer.sv:23` interval one cycle short (`tests/cases/formal_bad_mutant.patch`) | Age timer               | None                             | COUNTEREXAMPLE | 1 s   |

The steps behind each result, with their times, are listed below. PASS and
FAIL are the engine's verdicts, and a time-out is a step stopped at its
limit.

| Mutant | Step               | Module                | Engine             | Limit  | Outcome  | Time  |
|--------|--------------------|-----------------------|--------------------|--------|----------|-------|
| 1, 7   | `buffer_depth`     | `rse_partition`       | `abc pdr`          | 900 s  | Time-out | 902 s |
| 2      | `maint_invariant`  | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 9 s   |
| 2      | `maint_miter`      | `rse_partition` miter | `smtbmc yices`, k 2 | 600 s | Time-out | 605 s |
| 3      | `victim_unit`      | `rse_insert_engine` miter | `abc bmc3`, 30 | 300 s  | Time-out | 301 s |
| 4      | `window_miter`     | `rse_event_window` miter | `abc pdr`       | 1200 s | PASS     | 207 s |
| 4      | `link_grant`       | `rse_partition_link`  | `abc pdr`          | 300 s  | PASS     | 1 s   |
| 5      | `age_interval`     | `rse_age_timer` miter | `abc pdr`          | 300 s  | PASS     | 3 s   |
| 6      | `score_pipe`       | `rse_score_pipe` miter | `abc bmc3`, 20    | 300 s  | FAIL     | 5 s   |
| 8      | `miss_unit`        | `rse_miss_unit` miter | `abc bmc3`, 12     | 300 s  | FAIL     | 3 s   |
| 9      | `remove_valid`     | `rse_partition` miter | `abc bmc3`, 40     | 900 s  | FAIL     | 23 s  |
| 9      | `stage6_invariant` | `rse_partition`       | `abc pdr`          | 600 s  | PASS     | 3 s   |
| 9      | `datapath_kind`    | `rse_datapath`        | `abc pdr`          | 900 s  | PASS     | 18 s  |
| 9      | `beat_reset`       | `rse_insert_engine`   | `abc pdr`          | 600 s  | PASS     | 2 s   |
| 9      | `stage6_miter`     | `rse_partition` miter | `smtbmc yices`, k 2 | 600 s | Time-out | 605 s |
| Bad    | `known_bad`        | `rse_age_timer` miter | `abc pdr`          | 300 s  | FAIL     | 1 s   |

Mutants 4 and 5 are equivalent. In mutant 5 the count is held at 0 while
the interval is 0 and otherwise stops at `age_interval - 1`, so it never
reaches 0xFFFF. In mutant 4 each half holds one slot, given back once, so
`window_free[0] + window_returned[0]` never exceeds 2. The unit alone is
not enough there, because free `window_released` inputs could return slots
that were never taken.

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

## 6 Open items

- Mutants 1 and 7 need the forwarding buffer to stay below 21 entries.
  Under the port rules, PDR did not decide `!entry_valid[20]` in 900 s
  (nor in one longer run of 2,400 s). No search for a trace that fills
  entry 20 has been run, and the credit guard's bound has not been derived
  by hand.
- Mutant 2 rests on the invariant that INSERT_A and AGE reach P2 only in
  READY, and that a pending or transmitted victim means state VICTIM. Both
  are proved by PDR under the port rules in 9 s, from a start of zeros.
  The strengthened miter, in which the `op_` registers must agree only
  from WRITE to FINISH, timed out at 600 s. The port rules are a model of the engine and are not
  proved on `rse_insert_engine`, `rse_beat_assembly` and
  `rse_partition_link`.
- Mutant 3 depends on the partition keeping `mnt_ready` high until at
  least two cycles after the victim's third beat is taken, against a
  victim path of two registers (site and queue) into `victim_done`. The
  unit search with `mnt_ready` free did not finish in 300 s, and neither
  the partition's timing nor the site and queue are modelled.

## 7 Use

The command below runs every check, two at a time, and prints one line per
mutant and the known-bad case. It exits non-zero unless all nine mutants
are PROVED and the known-bad case gives a COUNTEREXAMPLE, so it fails now.

```
bash formal/run.sh
```

Scratch files and traces go to `build/formal`
(`FORMAL_WORK` overrides it), one folder, log and `.trace` summary per
step, with `steps.txt` listing each step's time and status. The checks
need `yosys` with `read_slang`, `sby`, `yosys-abc` and `yices-smt2`.
