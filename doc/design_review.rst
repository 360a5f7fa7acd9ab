==========================
Muscari-RSE Design Review
==========================

1 Findings
==========

These rows came from working concrete cases through the architecture against
the requirements, and each names the testbench run, model or flow check that
covers its fix. Testbench runs are named by their ``+test=`` argument. The
models are ``model/rse_messages.m`` and ``model/rse_pipeline.m``, and a
variant named with a model is one of its broken variants, which must fail.
Rows W1 and W2 came from the same kind of review of the issue windows that
signal room in the same cycle (specification, section 8.4). Rows L1 to L3
came from directed runs on the frozen RTL that failed (specification,
section 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two ops on one source in consecutive cycles applied the second op's
       decay, built from the stored word, to the first op's result, so a
       back-to-back flood decayed at twice the set rate (1024 fell to 4
       instead of 64 over 64 ticks at a 16-tick half-life).
     - serious
     - Ops carry the tick stamped as they enter the request register, and two
       idle cycles follow each tick change, so ops one and two apart share a
       tick and forward without decay. Older forwarded words decay by the
       tick difference.
     - ``same_source`` (one source on one lane every cycle with a tick change
       every 23 cycles, then gaps of 1, 2 and 3), ``rse_pipeline.m`` and its
       variant ``one_idle_cycle``
   * - R2
     - The update loop with the decay multiply inside it needed about
       1,050 ps at SS against 970 ps.
     - serious
     - The multiply moves to its own stage ahead of the loop, which keeps only
       the bypass multiplexer, the add and the saturation.
     - placed partition timing at SS, in the run record of the first
       partition placement, where the loop is not among the failing paths
   * - R3
     - A buffer drain chosen against the bank read in P1 collided with the
       address the SRAM samples in P0, and an entry drained between an op's
       read and its buffer search was seen by neither, losing an update.
     - serious
     - Drain into the bank that the op in P0 is not addressing, and remove an
       entry only after every op that read its address before the drain has
       passed its buffer search, which is exactly one cycle after the drain.
     - ``rse_pipeline.m`` and its variants ``drain_any_bank`` and
       ``remove_at_drain``, ``same_source`` (gaps of 3 and 4 while three
       other lanes keep the same partition's buffer draining)
   * - R4
     - An insert that started while the buffer still held a source's newest
       word judged the source aged from the stale SRAM copy and replaced it,
       and the buffered word then drained over the new entry.
     - serious
     - Exclusive ops start with the pipeline and the buffer empty and test
       ways on that settled state.
     - ``maintenance`` (insert into a row whose newest word is still
       buffered), ``rse_pipeline.m``
   * - R5
     - A registered ready cannot depend on the kind of an op not yet arrived,
       so an insert or aging op was accepted behind lookups still in flight.
     - serious
     - Exclusive ops are announced on the ``mnt_`` handshake and follow only
       after the partition has emptied.
     - ``maintenance`` (inserts and aging under full traffic),
       ``rse_messages.m`` and its variant ``no_mnt_hold``
   * - R6
     - A flood of new sources filled the insert queue, which the
       non-stalling pipelines could not throttle, so learning stopped until
       reset and a victim could meet a full queue and hang its partition. One
       new source flooding alone queued itself 10 to 39 times.
     - serious
     - Misses are lossy and counted behind a one-entry miss register, victims
       have a path of their own, and each partition filters misses that match
       its last eight queued keys.
     - ``miss_flood`` (a full-rate flood of new sources for 3,000 cycles,
       with results and inserts checked in every 500 cycles and MISS_DROPPED
       checked, then one new source flooding alone, queued once),
       ``rse_messages.m``
   * - R7
     - A core reset alone during two configuration writes lost or invented a
       write across a toggle crossing, an AXI reset alone reset the seed under
       live lookups, and a seed written as four words re-hashed the table
       three times.
     - serious
     - Configuration, seed and counters belong to the core domain, the AXI
       reset clears only the slave, the slave holds its ready outputs low
       while the core is busy, a write crosses as a request with an
       acknowledge, and the seed is committed from a shadow only while
       disabled, with a table clear.
     - ``reset_core``, ``reset_axi`` (each reset alone at its minimum length
       in mid-traffic, one and two writes during a core reset, and a reset in
       each cycle of a write), ``reset_both`` (both resets from three random
       traffic states, and in each cycle of a write), ``registers`` (seed
       commit and its clear)
   * - R8
     - With ``res0_ready`` low for 200 cycles and descriptors still offered,
       nothing stopped lane 0 and its result store overflowed.
     - serious
     - A lane stops accepting when its reorder buffer has no free tag.
     - ``backpressure`` (each ``resN_ready`` low for 1,000 cycles under
       full traffic, then random ready patterns)
   * - R9
     - Two requests launched on a stale registered ready needed buffer
       entries that did not exist, or were refused while the engine counted
       them as sent, shifting a lane's results by one.
     - serious
     - The request link is flow-controlled by credits held in the engine and
       returned under the buffer guard.
     - the partition's assertions ``credit_held`` and ``buffer_room`` in every
       run, with ``workload``, ``random`` and ``same_source`` keeping buffers
       at their admission threshold. Only ``FB_DEPTH`` 16 is simulated,
       because the testbench sets no parameter.
   * - R10
     - With pin blocks mid-edge and one crossbar at the centre, the west half
       of the horizontal channel carried about 838 wires against 770 tracks.
     - serious
     - Two pair sites between facing pin blocks, lanes carried over the
       partitions on M7, a 64-bit ``ins_`` port, and a cut table held below
       60%.
     - engine global route with no overflow, cut table of the floorplan
       document
   * - R11
     - The north arm of the vertical channel could not take the 616
       descriptor pins, nor about 1,050 wires at its foot against 770 tracks,
       nor the ingress flops and hashers at a workable density.
     - serious
     - A 12 um channel along the north edge holds ingress, each lane under its
       own pins.
     - engine placement density map and pin report
   * - R12
     - The engine grid's share looked short of what one bump per 5,000 um2
       per rail can deliver.
     - serious
     - Wide M8 and M9 straps, each bump fed at every strap point under its
       pad, and an early grid study before routing.
     - the early IR-drop study in the run records
   * - R13
     - With 1.4% for the engine and 1.0% for the partition, a partition clock
       buffer could see 2.4% against its 1.6%.
     - serious
     - The split is 1.0% for the engine grid, 1.4% for partition cells and
       0.6% for partition clock cells at the measured virus load.
     - the project's IR sum script, which adds both levels for every instance
       and checks every clock cell
   * - R14
     - Partition budgets of half a cycle on each side left about 30 ps for the
       clock offset between levels, less than the abstract's latency error.
     - minor
     - 400 ps outside on each side of every partition port.
     - flat timing across the hierarchy
   * - R15
     - With a synchronous reset a source saw ready high between ``rst_n``
       falling and the synchronised reset, and its transfer was then dropped.
     - minor
     - Both reset edges take effect two cycles after the pin, the clocks run
       during reset, and transfers accepted in those cycles are discarded as
       the interface document states.
     - ``reset_core`` (descriptors offered throughout a core reset, each
       taken only when its ready rises), ``reset_both``
   * - R16
     - An asynchronously asserted synchroniser needs ``DFFASRHQNx1``, which
       is not a scan flop.
     - minor
     - Synchronisers sample the reset with ordinary scan flops.
     - scan shift simulation
   * - R17
     - An 84 um key SRAM cannot clear the keep-out band vertically, so
       symmetric way groups do not fit around it.
     - minor
     - One way group west of the keep-out and three east.
     - partition floorplan check in CI
   * - S1
     - Victims sharing the miss queue met a queue full of misses, so an
       exclusive op could not finish and the evicted source, already known,
       was lost.
     - serious
     - Victims go to a victim register in the insert engine and are
       reinserted at once with the partition held through the chain. A victim
       beyond the kick limit is dropped and counted, and misses are lost only
       at the partition's miss register.
     - ``maintenance`` (a queue full of spoofed misses and a kick chain
       through seven colliding sources, with KICK_DROPS checked),
       ``miss_flood``, ``rse_messages.m`` and its variant ``kick_limit_7``
   * - S2
     - A partition that had emptied and raised ``mnt_ready`` still received
       lookups on credits the engine had not spent, so a lookup ran against
       the rows of an insert or aging op.
     - serious
     - The engine sends no normal op to a partition from the cycle it raises
       ``mnt_valid`` until it sees ``mnt_ready`` low, whatever credits it
       holds.
     - ``maintenance`` (an insert into each partition in turn while the
       others take full traffic), the partition's assertion
       ``normal_outside_exclusive`` in every run, ``rse_messages.m`` and its
       variant ``no_mnt_hold``
   * - S3
     - With plain head-of-line order each lane stalls whenever its oldest op
       waits for a busy partition, which limits the engine to about 2.6
       descriptors per cycle on random traffic, while the workload's
       conflict-free draw hides the loss.
     - serious
     - Each lane has an issue window half at each pair site, with a head
       register for each of its two partitions and a pool of two ops, and a
       24-entry reorder buffer per lane restores result order. A half tells
       its lane in the same cycle whether it has room, so it holds only ops
       that wait (specification, section 8.4). The windows and reorder buffers
       bring the engine to nearly four times its cell estimate (about 60,000
       cells against 16,000), and the engine's size and the random-traffic
       figure are open items.
     - ``random`` (FIGURE ``descriptors_per_cycle_random``), ``workload``
       (FIGURE ``descriptors_per_cycle``, at least 3.6)
   * - S4
     - Rounding each decayed score to an integer leaves a score decayed by a
       small step every tick either never decayed or losing one count
       per step, many times too fast.
     - serious
     - A 16-bit factor interpolated from a 33-entry table, and rounding up
       with the probability of the discarded fraction from a xorshift value of
       tick, way and row.
     - ``decay`` (one lookup of cost 0 per tick for 1,024 ticks at a
       half-life of 1,024 ticks, mean s0 kept between 47% and 55%)
   * - S5
     - A source that aged out while its key was still among the last eight
       queued misses was filtered on every return, so it stayed out of the
       table.
     - serious
     - A key leaves the filter when its INSERT_A executes, and the filter
       empties on reset and on clear.
     - ``maintenance`` (a source aged out and returning is queued on its
       first miss), ``rse_messages.m`` and its variant
       ``no_filter_removal``
   * - S6
     - Four hashed lanes of 186 bits each ran along the 12 um north channel to
       both pair sites, putting 744 wires across its centre against 770
       tracks.
     - serious
     - Lanes 0 and 1 are hashed in the north channel and lanes 2 and 3 in an
       added 12 um channel along the south edge, their descriptors registered
       under the north pins and carried to it on M7 over the partitions.
       Every cut is recomputed in the floorplan document.
     - engine global route with no overflow, cut table of the floorplan
       document, placement density map
   * - W1
     - With issue windows that signal room in the same cycle, a lane flooded
       from one source kept one op of backlog after each tick bubble, so the
       next tick change put its ops at 17 cycles to their class.
     - moderate
     - The descriptor lanes accept nothing in the two bubble cycles
       (specification, section 7.4).
     - ``same_source`` (its opening phase floods one partition from one lane,
       alone and beside a second lane, with a tick change every 16 cycles and
       aging off, and fails on any result over 16 cycles)
   * - W2
     - The reorder-buffer size counted only ops in the lane and the pipes,
       but a finished result waits behind an older op of another partition,
       so a long hold at one partition puts every tag in use.
     - minor
     - The size is derived from the tag lifetime, and 24 tags cover a wait of
       8 cycles (specification, section 8.5). A longer hold stops the lane on
       tags, which is safe.
     - ``workload`` with 16, 20, 24 and 32 tags (3.470 to 3.727)
   * - L1
     - A miss offered on ``ins_`` was never withdrawn, and the victim was
       offered only with ``ins_valid`` low. A partition whose miss waited for
       a queue entry that only the end of its own insert could free never
       sent its victim, and the engine hung. Beat 0 of a miss could be taken
       as ``mnt_ready`` rose, and CLEAR kept an offered miss.
     - serious
     - A miss starts when beat 0 is taken. The partition withdraws an
       unstarted miss from the cycle after ``mnt_valid`` and drops it on
       CLEAR, and the site closes a transfer opened for a withdrawn miss
       and keeps its grant.
     - ``insert_link`` and ``partition_link`` (in ``miss_flood``),
       ``rse_messages.m`` and its variants ``offer_kept`` and
       ``offer_kept_site_waits``
   * - L2
     - AGE ops went ahead of every queued miss, so with ``AGE_INTERVAL``
       below about 75 an AGE op was always due and no miss was inserted.
     - serious
     - An AGE op does not follow another while the queue holds a miss.
     - ``age_starvation`` (in ``maintenance``), assertion ``miss_after_age``
   * - L3
     - ``scan_en`` opens every clock gate, so gated banks load arbitrary
       data in a shift and the buffer's assertions fired.
     - minor
     - Every assertion is off while ``scan_en`` is high and until its reset
       has been low for four cycles after a shift.
     - ``scan_shift`` (in ``reset_both``)
