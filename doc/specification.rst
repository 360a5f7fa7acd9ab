=========================
Muscari-RSE Specification
=========================

1 Design
========

Muscari-RSE keeps a reputation score for every traffic source seen by one
engine of the DDoS scrubbing chip. An engine serves four 400G ingress
pipelines. It takes 152-bit descriptors on four lanes and 136-bit events on a
fifth, looks each source up in a four-way cuckoo table, decays and updates the
source's scores, and returns a policer class on the descriptor's own lane. New
sources are learned through an insert queue, and stale ones are removed by a
periodic aging sweep.

The design is built for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Signal ports,
registers and reset behaviour are given in the interface document. The
physical arrangement is given in the floorplan document.

1.1 Levels and instances
------------------------

The engine is signed off as two levels. The partition is hardened once and
placed four times as a macro. The partition index is also the shard index, so
a source whose hash gives ``p`` lives in ``u_partition<p>``.

The two levels are listed below with their cell estimates and their
synthesised counts. The partition's count is from its first ORFS synthesis and
the engine's from its synthesis with windows of four ops a half and 24 reorder
tags (sections 8.4 and 8.5).

========= ================= ==================================== =========== ============ ============================================
Level     Module            Instances                            Estimate    Synthesised  SRAMs
========= ================= ==================================== =========== ============ ============================================
engine    ``rse_engine``    top                                  16,000      about 60,000 3 ``fakeregfile_128x64``
partition ``rse_partition`` ``u_partition0`` .. ``u_partition3`` 22,000 each about 39,000  4 ``fakeram_256x128``, 8 ``fakeram7_128x64``
========= ================= ==================================== =========== ============ ============================================

The whole engine is budgeted at about 104,000 cells and 51 SRAMs. As
synthesised it holds about 216,000 cells. The partition is above its estimate
because ``FB_DEPTH`` (section 8.3) is 24, the depth at which the workload
reaches 3.6 descriptors per cycle. The engine's own logic is nearly four times
its estimate. Its largest parts are the issue windows, which store about 5,900
bits of waiting ops, and the reorder buffers, which store 3,072 bits of results
and contexts. The engine's size is an open item.

1.2 Main sizes
--------------

The main sizes are listed below. Each is derived in section 8 where it is a
design choice.

============================== ========================================
Item                           Size
============================== ========================================
Sources per partition          1,024 (4 ways x 256 rows)
Sources per engine             4,096
Score word                     64 bits
Insert queue                   128 entries of 192 bits
Forwarding buffer              ``FB_DEPTH`` entries, 24 (8 to 24 allowed)
Request credits per partition  C0 = 5, never more than ``FB_DEPTH``
Issue window                   4 ops per window half, 1 for events
Reorder buffer                 24 entries per descriptor lane
Miss filter                    last 8 queued keys per partition
============================== ========================================

1.3 RTL freeze
--------------

The RTL is frozen at commit ``ab484d1``, which holds the engine's size set
and the partition as it has stood since ``0fea6cb``. A later change to
``rtl/`` must name its reason in its commit message: a sign-off report, a
review finding or a failing test.

Changes after the freeze:

=========  ==============================================================
Change     Reason
=========  ==============================================================
gatesim    The partition's assertions start once their reset has been low
           for four cycles. In the engine's gate-level runs, which start
           every register at random and judge the partition as RTL, the
           first three cycles of the partition's registered reset are
           left over from before any reset, and ``normal_outside_exclusive``
           stopped every run at 2 ns (sign-off gatesim, 0 of 24 runs). The
           counters feed only the assertions and synthesis removes them,
           but the partition's synthesised netlist still changed through
           the synthesis's own choices (38,855 cells against 39,250).
gatesim    ``one_event_per_half`` in ``rse_event_head`` starts the same
           way. In the partition's gate-level runs, which judge the engine
           as RTL, its synchronised reset is still high at the first edge
           of a run that starts every register at one, and the assertion
           stopped every run at 1 ns (sign-off gatesim, 0 of 24 runs).
link       A miss offered on ``ins_`` was never withdrawn, so a partition
           whose queue entry was not granted never offered its victim, the
           insert engine waited for it and every lane with an op for that
           partition stopped. The same rule let beat 0 of a miss be taken
           while ``mnt_ready`` was high and let a miss survive CLEAR
           (testbench ``insert_link`` and ``partition_link``). A miss now
           starts when beat 0 is taken, the partition withdraws an unstarted
           miss from the cycle after ``mnt_valid``, and the site closes a
           withdrawn transfer and keeps its grant (``rse_miss_unit``,
           ``rse_maint_ctrl``, ``rse_insert_site``).
aging      AGE ops had strict precedence over queued misses, so at
           ``AGE_INTERVAL`` 16 to about 75 an AGE op was always due and no
           queued miss was inserted (testbench ``age_starvation``, 0 of 12
           at 16, 25, 40 and 64). An AGE op no longer follows another while
           the queue holds a miss (``rse_insert_engine``).
scan       In the RTL ``scan_en`` opens every clock gate, and
           ``buffer_unique`` failed during a shift (testbench
           ``scan_shift``). Every assertion of both levels is now off while
           ``scan_en`` is high and until its reset has been low for four
           cycles after the shift.
=========  ==============================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are listed below. ``axi_clk`` is ``clk`` divided by two in the
chip's clock controller, and its rising edges coincide with every other rising
edge of ``clk``. The two are timed together as synchronous clocks. Every
crossing between them starts and ends at a register and has no synchroniser.

=========== ============= ======== =========== ==========================================
Clock       Port          func     scan_shift  Loads
=========== ============= ======== =========== ==========================================
core_clk    ``clk``       1.0 ns   10.0 ns     partitions, engine datapath, configuration
axi_clk     ``axi_clk``   2.0 ns   10.0 ns     AXI4-Lite slave only
=========== ============= ======== =========== ==========================================

2.2 Resets
----------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and may change at any
time. Each is sampled by a two-stage synchroniser of ordinary scan flops
(``rse_sync_reset``) in its own clock domain, because ASAP7 scan flops have no
asynchronous reset. Every reset in the design is synchronous. The clocks run
during reset. The partition receives the engine's synchronised core reset on
its ``rst_n`` port and registers it once more.

The configuration registers, their partition copies and the counters belong to
the core domain. The AXI reset clears only the AXI4-Lite slave. A register
write crosses into the core domain as a four-phase request and acknowledge, so
that a core reset never loses an unanswered write and neither reset invents
one. A core reset that falls between the core's acknowledge and the slave's
response makes the core apply the write once more after the reset. The
minimum reset lengths and the effect of each reset, alone and together, are
specified in the interface document, sections 6 and 9.

After the core reset each partition clears its table (section 6.7) before it
returns its credits, so no lane accepts a descriptor until the clear has ended.

2.3 Modes and scan
------------------

The design has two modes, ``func`` and ``scan_shift``. In ``scan_shift`` the
tester drives ``clk`` and ``axi_clk`` at 100 MHz with ``scan_en`` high, and
every register shifts. Every register is a scan flop. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind ``rse_clock_gate``, with ``SE`` driven by
``scan_en``, and they gate the wide enable-loaded banks (issue windows,
reorder buffers, forwarding-buffer entries, miss and victim registers).

The scan chains are assigned as follows. Flops are stitched by location after
placement, so the chains have no RTL order.

==================== ========================= ===========================
Chains               Engine scan bits          Notes
==================== ========================= ===========================
engine top, 4        ``scan_in[3:0]``          engine's own flops
``u_partition<p>``   ``scan_in[4p+7:4p+4]``    partition's ``scan_in[3:0]``
==================== ========================= ===========================

``scan_out`` uses the same bit assignment. Each partition can be tested alone.

3 Data formats
==============

Bit 0 is the least significant bit in every format.

3.1 Descriptor, event and result
--------------------------------

The descriptor (152 bits) is laid out as follows.

========== ======== ==========================================
Bits       Field    Meaning
========== ======== ==========================================
[127:0]    key      source key
[143:128]  context  returned unchanged in the result
[151:144]  cost     added to the rate score s0
========== ======== ==========================================

The event (136 bits) is laid out as follows.

========== ======== ==========================================
Bits       Field    Meaning
========== ======== ==========================================
[127:0]    key      source key
[129:128]  kind     0 challenge pass (PASS), 1 violation (VIOL), 2 and 3 reserved
[135:130]  amount   added to the raise or penalty
========== ======== ==========================================

The result (32 bits) is laid out as follows.

========== ======== ==========================================
Bits       Field    Meaning
========== ======== ==========================================
[15:0]     context  the descriptor's context
[18:16]    class    policer class 0..7
[19]       hit      the source was in the table
[30:20]    score    risk of a hit, 0 on a miss
[31]       status   1 when the miss was queued for insertion
========== ======== ==========================================

3.2 Score word
--------------

A score word (64 bits) holds four 11-bit scores, the tick of the last update,
a valid bit and a kick count.

========== ======== ==========================================
Bits       Field    Meaning
========== ======== ==========================================
[10:0]     s0       rate
[21:11]    s1       trust
[32:22]    s2       penalty
[43:33]    s3       hits
[59:44]    utime    tick of the last update
[60]       valid    entry holds a source
[63:61]    kick     kick count of a victim in transit, 0 in the table
========== ======== ==========================================

3.3 Table organisation
----------------------

Each partition holds four ways of 256 rows. Way ``w`` keeps its keys in one
``fakeram_256x128`` (row ``r`` at address ``r``) and its score words in two
``fakeram7_128x64`` banks split by row parity (row ``r`` in bank ``r[0]`` at
address ``r[7:1]``). A row can therefore be read in one bank of a way while the
other bank is written.

4 Hash
======

The hash is keyed with the committed 128-bit seed (reset value 0). The four
descriptor lanes, the event lane and the insert engine use the same function.
Every hasher computes it in one stage and has its own registered copy of the
seed. A lane's hasher runs from its E0 key register to its E1 hash register,
and the insert engine's from the key of its entry register (a queue entry or
a victim) to its own hash register.

::

    x    = key ^ seed                                          128 bits
    y[i] = x[i] ^ (~x[(i+1) mod 128] & x[(i+2) mod 128])       i = 0..127
    h[j] = XOR over i of (y[i] & M[j][i])                      j = 0..33, registered
    M[j][i] = bit 12 of ((i + 1) * (2j + 1) * 40503), 32-bit unsigned product
    p      = h[1:0]
    idx[w] = h[8w+9 : 8w+2]                                    w = 0..3

The 34 masks have rank 34 over GF(2) and each holds 61 to 68 ones.

5 Score arithmetic
==================

The arithmetic in this section is normative and bit exact. The RTL and the
testbench's reference model both implement it as written.

5.1 Parameters
--------------

The partition keeps its own copy of the following parameters, written on the
``cfg_`` bus. Their registers and reset values are in the interface document,
section 7.

=============== ======= =========================================
Parameter       Bits    Meaning
=============== ======= =========================================
hl              4       half-life exponent, half-life is 2^hl ticks
raise           11      added to s1 by PASS
penalty         11      added to s2 by VIOL
rate_shift      3       right shift of s0 in the risk
new_class       3       class returned for a miss
age_limit       15      age in ticks at which an entry is aged
thr[0..6]       11 each class thresholds
=============== ======= =========================================

5.2 Decay
---------

A valid word ``W`` read by an op stamped with tick ``T`` is decayed before its
update. All tick arithmetic is modulo 2^16.

::

    e   = (T - W.utime) mod 2^16
    n   = e >> hl
    f16 = ((e & (2^hl - 1)) << (16 - hl)) & 0xFFFF          f16 = 0 when hl = 0
    i   = f16 >> 11
    r   = f16 & 0x7FF
    g   = TAB[i] - (((TAB[i] - TAB[i+1]) * r) >> 11)       17 bits, 32768 < g <= 65536

    x0  = T ^ {row[7:0], way[1:0], 6'b100101}
    x1  = (x0 ^ (x0 << 7)) & 0xFFFF
    x2  = x1 ^ (x1 >> 9)
    rnd = (x2 ^ (x2 << 8)) & 0xFFFF

    for each score s of s0..s3:
        if n >= 11:  s' = 0
        else:        q  = (s * g) >> n
                     s' = (q >> 16) + ((q & 0xFFFF) > rnd ? 1 : 0)
    utime' = T

When ``e`` is 0 the word is left unchanged. ``way`` and ``row`` are those of
the entry. The factor table ``TAB[k] = round(65536 * 2^(-k/32))`` has 33
entries.

======== ====== ====== ====== ====== ====== ====== ====== ======
k        +0     +1     +2     +3     +4     +5     +6     +7
======== ====== ====== ====== ====== ====== ====== ====== ======
0..7     65536  64132  62757  61413  60097  58809  57549  56316
8..15    55109  53928  52773  51642  50535  49452  48393  47356
16..23   46341  45348  44376  43425  42495  41584  40693  39821
24..31   38968  38133  37316  36516  35734  34968  34219  33486
32       32768
======== ====== ====== ====== ====== ====== ====== ====== ======

The last step rounds up with a probability equal to the discarded fraction,
so the mean decay of a score follows the half-life even when the score is
decayed by a small step on every tick. A decayed score never exceeds the
score it came from.

The worked values below are computed from these formulas and may be used to
check a model.

====== ====== ====== ==== ===== ===== ====== === ====== ======= ====== ====
s      T      utime  hl   way   row   e      n   f16    g       rnd    s'
====== ====== ====== ==== ===== ===== ====== === ====== ======= ====== ====
1000   1536   0      10   0     0     1536   1   32768  46341   48047  353
1000   100    65500  10   2     37    136    0   8704   59775   58915  912
2047   5      4      10   3     255   1      0   64     65493   59623  2045
1024   64     0      4    1     200   64     4   0      65536   4808   64
====== ====== ====== ==== ===== ===== ====== === ====== ======= ====== ====

5.3 Update
----------

The decayed word is updated by the op. Every add is unsigned and saturates at
2047. The increment is formed before the update loop, so the loop adds one
constant per score.

======== ========================== ===========================
Op       Source                     Update
======== ========================== ===========================
LOOKUP   descriptor, cost ``c``     s0 += c, s3 += 1
PASS     event kind 0, amount ``a`` s1 += raise + a
VIOL     event kind 1, amount ``a`` s2 += penalty + a
======== ========================== ===========================

5.4 Risk and class
------------------

Risk and class are taken from the updated word.

::

    t     = (s0 >> rate_shift) + s2                  12 bits
    risk  = t > s1 ? min(t - s1, 2047) : 0
    class = number of k in 0..6 with risk >= thr[k]

The thresholds need not be ordered.

5.5 Results and new words
-------------------------

A hit lookup returns hit 1, score ``risk``, its class and status 0. A missed
lookup returns hit 0, score 0, class ``new_class`` and status 1 only when its
miss was queued (section 6.6). A miss of a LOOKUP, PASS or VIOL builds the new
source's initial word: the op's update applied to an all-zero word, with
utime ``T``, valid 1 and kick 0. Events return no result.

6 Partition
===========

6.1 Pipeline
------------

The partition accepts one op per cycle, has a fixed latency of 8 cycles from
``req_valid`` at its port to ``rsp_valid`` at its port, and never stalls an op
once accepted. Its stages are listed below.

====== ===========================================================================
Stage  Work
====== ===========================================================================
P0     input register, driving the four key SRAM addresses ``idx[w]`` and, in each way, bank ``idx[w][0]`` at ``idx[w][7:1]``
P1     SRAM read cycle, four 128-bit key compares beside the key SRAMs, ``hit[w]`` = key equal and word valid, forwarding-buffer search at the op's row in every way
P2     hit-way select, newest of L, buffer and SRAM, elapsed time ``e``, ``n``, the test ``n >= 11``, ``f16`` and the two factor table entries
P3     interpolated factor ``g``, ``rnd``, word replaced by L when L holds the same (way, row)
P4     four products ``(s * g) >> n`` with stochastic rounding, increments, word replaced by L on a match
P5     update loop: bypass from L on a match with the op one ahead, add, saturate, into L
P6     risk and class from L, forwarding-buffer write, miss handling, response register
====== ===========================================================================

P5 holds only the bypass multiplexer, the add and the saturation, because it
is the one loop that cannot be pipelined. The buffer search starts in P1 so
that the update time of a buffered word replaces the SRAM one in the P2
register, which keeps the buffer out of the elapsed-time path.

6.2 Forwarding
--------------

The loop register L holds the result of the op in P6. An op therefore meets
the newer results of the same (way, row) as listed below, and takes the newest
of them.

=============== =========== =====================================
Op ahead by     Seen at     Decay of the forwarded word
=============== =========== =====================================
1               P5 (bypass) none, same tick
2               P4          none, same tick
3               P3          by the tick difference
4               P2, from L  by the tick difference
5 or more       P2, buffer  by the tick difference
=============== =========== =====================================

At P2 the newest word is taken from L first, then from the buffer, then from
the bank. The elapsed time formed at P2 starts from the update time of the
word that will be used, which for an op three or four ahead is that op's own
tick. A word taken at P2 or P3 is therefore decayed by the tick difference.

6.3 Same-tick rule
------------------

The engine leaves two idle cycles on every partition link after its registered
tick changes (section 7.4). Ops one and two cycles apart in a partition
therefore carry the same tick, and the replacements at P4 and P5 need no
decay. One idle cycle is not enough, because an op two behind another could
then cross a tick change and be replaced at P4 without its decay.

6.4 Forwarding buffer
---------------------

The buffer holds ``FB_DEPTH`` entries with at most one entry per (way, row). A
write to a held (way, row) overwrites it. Each LOOKUP, PASS or VIOL that hits
writes its updated word at P6. Misses write nothing into the table.

The buffer drains up to one entry per way per cycle. An entry drains into the
bank of its way that the op in P0 is not addressing, because the SRAM samples
its address at the end of P0. When P0 holds no op, any entry of the way may
drain. The drained word is written with valid 1 and kick 0. The drain is the
only score write in normal operation.

An entry is removed only after every op that read its address before the
drain has passed its buffer search. A drained entry therefore stays
searchable, and counts as occupied, for exactly the cycle after the drain, and
is removed at the end of that cycle. The op that was in P1 during the drain
read the old bank word and still finds the entry. When P6 writes an entry in
the cycle it drains, the drain writes the old word and the entry stays with
the new word, waiting to drain again.

6.5 Credit guard
----------------

The partition returns ``C0 = 5`` credits after every clear, one per cycle. It
then owes one credit for each normal op as the op arrives at P0, and returns
one owed credit a cycle while the buffer can absorb every write still
possible:

::

    free entries >= ops in P1..P6 + credits outstanding + 1

Credits outstanding are those that the engine holds, counting the one spent on
the op now in P0. Each of them and each op in flight may still write one new
entry, so the buffer cannot overflow whatever the row pattern. Exclusive beats
spend no credit and return none.

The engine waits for all C0 credits at the end of every clear (section 7.9),
and an empty partition can return at most ``FB_DEPTH`` of them under the
guard. C0 must therefore not exceed ``FB_DEPTH``, or the clear never ends.

6.6 Miss register and filter
----------------------------

A miss at P6 (LOOKUP, PASS or VIOL) is first compared with the last eight keys
this partition queued. A match is filtered (mstat 2), also while the miss
register is busy. Otherwise the miss is queued (mstat 1) when the one-entry
miss register is free, or dropped (mstat 3) when it is busy. A queued key
replaces the oldest key of the filter. The miss register sends the key and
initial word on ``ins_`` in three beats, and it is free again once beat 1 has
been taken.

A key is removed from the filter when an INSERT_A for it passes P6 in the
partition, so a source that returns after its entry aged out is queued on its
first miss. The filter empties on reset and on CLEAR. A miss transfer starts
when its beat 0 is taken. From the cycle after the maintenance controller
leaves its normal state (``mnt_valid`` seen, or a clear), the miss register
offers no miss and withdraws an offer whose beat 0 has not been taken.
``mnt_ready`` rises at least one cycle later, so no miss transfer starts on
``ins_`` while ``mnt_ready`` is high, and a transfer already started
completes. A withdrawn miss stays in the register and is offered again when
the op has ended. CLEAR drops a miss whose transfer has not started.

6.7 Exclusive ops
-----------------

INSERT and AGE run with the pipeline and the forwarding buffer empty, under the
``mnt_`` handshake of the interface document, section 3.4. They read and write
the key and score SRAMs directly and test free and aged ways on settled state.
An entry is aged when it is valid and ``(T - utime) mod 2^16 >= age_limit``,
where ``T`` is the tick carried by the op.

An exclusive op runs in the partition as follows.

1. After ``mnt_valid`` is seen, ``mnt_ready`` rises once P0 to P6 and the
   buffer are empty. ``mnt_valid`` and ``req_`` pass the same number of
   registers, so a normal op sent before ``mnt_valid`` rose reaches P0 no
   later than it. Such an op is work in flight and is answered as usual.
2. INSERT_A or AGE is decided at P2 from the four ways read at P1. INSERT_B,
   which carries ``W``, may follow in the next or a later cycle, and the
   write waits for it.
3. The table is written, and the response is sent in the same cycle.
4. When the insert evicts a victim, its key is taken from the key SRAM output
   and its word from the P2 register, and the victim is sent on ``ins_``.
   ``K`` is written into the victim's key SRAM only after the third victim
   beat has been taken.
5. ``mnt_ready`` falls once the pipeline is empty again.

INSERT carries key ``K``, its indices, word ``W``, kick count ``k`` and an
optional exclude way ``x``. It executes as follows.

1. When ``K`` is held by a valid way at its row, nothing is written (mstat 1).
2. Otherwise the first way in order 0..3, skipping ``x``, whose word is invalid
   or aged receives ``K`` and ``W`` with kick 0 (mstat 0). An aged entry
   overwritten this way counts as a plain insert.
3. Otherwise way ``v`` is evicted, where ``v = (x + 1) mod 4`` when ``x`` is
   given and ``v = idx[0][1:0]`` when not. Its key and current word (not
   decayed) are read, ``K`` and ``W`` are written, and the victim is sent on
   ``ins_`` with kick ``min(k + 1, 7)`` (mstat 2, response class[1:0] = v).

A key already present counts as present even when its entry is aged. ``K``
leaves the filter when INSERT_A passes P6. AGE of row ``r`` at tick ``T``
rewrites every aged word at row ``r`` in the four ways with only its valid
bit cleared, and returns the count in score[2:0].

CLEAR (``cfg_addr`` 15) writes an all-zero word to every score word of the
eight banks in 128 cycles, all banks in parallel, and empties the buffer, the
filter and the miss register. The partition then returns its C0 credits. It
accepts CLEAR while idle, while it waits to raise ``mnt_ready``, and during a
clear, which then starts again. CLEAR is ignored during an exclusive op. After
reset the partition runs the same clear without a CLEAR on ``cfg_``. The
engine sends CLEAR only to idle partitions and sets its own credit counts to
0 in the same cycle.

7 Engine
========

7.1 Descriptor path
-------------------

A descriptor passes the stages below. The event lane is the same without a
reorder buffer. Stage numbers count clock edges from acceptance, for an op
that is granted as soon as it reaches its head register.

======= ==========================================================================
Stage   Work
======= ==========================================================================
E0      input register, loaded from the port or the skid register, reorder tag taken from the lane's counter
E1      hash register, giving ``p`` and ``idx``, context written to the lane's reorder buffer at the tag
E2      head register of the op's partition in the window half at its pair site, or a pool entry when that head is taken
E3      request register at the pair site, tick stamped
P0..P6  partition, 8 cycles port to port
E12     response register
E13     reorder buffer write at (lane, tag)
E14     in-order release, output register driving ``resN_valid`` and ``resN_data``
======= ==========================================================================

Each cycle that an op waits in E1, at its head register or in the pool adds
one to the stages after E1.

The op in E1 moves to its window half in the cycle in which the half has room
for it (section 7.2). Until then E1 and E0 hold, and a descriptor accepted in
the meantime is kept in the lane's skid register. E0 is loaded only while E1
takes its op, from the skid register when that holds a descriptor and else
from the port. The hasher's output register is E1's hash register. It is
loaded on E1's gated clock together with the key, cost and tag, so it holds
the hash while the op waits.

``descN_ready`` is a register. It is high when the skid register will be empty
at the next edge and a reorder tag is free, counting the op accepted in the
same cycle, while the engine is enabled and not clearing, and outside the two
cycles of a tick bubble (section 7.4). A tag is taken
as a descriptor is accepted and comes back two cycles after its result leaves,
through a register in the reorder buffer and one in the lane. ``descN_ready``
follows ENABLE and clearing one cycle late. The floorplan
hashes lanes 0 and 1 in the north channel and lanes 2 and 3 in the south
channel (floorplan document, section 2.2). The RTL does not provide for the
south-channel hashing yet and treats all four lanes alike.

7.2 Issue windows
-----------------

Each lane has two window halves, one at each pair site. Site W serves
partitions 0 and 2, and site E serves partitions 1 and 3. A descriptor lane's
half holds a head register for each of its two partitions and a pool of two
entries shared by both, so it takes up to four ops. The event lane's half is
one register with a partition bit and takes one op. The registers of one half
are listed below.

=============== =================== ===============================================================================================
Half            Module              Registers
=============== =================== ===============================================================================================
descriptor lane ``rse_lane_window`` 2 heads and 2 pool entries of 173 bits (tag, cost, ``idx``, key), valid, partition and age bits
event lane      ``rse_event_head``  1 register of 167 bits (violation, amount, ``idx``, key), valid and partition bits
=============== =================== ===============================================================================================

A head register drives its partition's arbiter directly, so grant, request
multiplexer and dequeue stay local to the pair site. A head that is empty or
granted in the current cycle is loaded from the oldest pool op of its
partition, or else from the op arriving from E1. An arriving op that finds no
free head, or an older op of its partition in the pool, waits in the pool,
which keeps its entries in age order. A lane whose ops wait for a busy
partition therefore still issues to the others, and grants at different
partitions can take several ops of one lane in one cycle. Ops of one lane to
one partition, and so every op of one source on one lane, keep their order.

A half has room for an op of partition ``q`` when that partition's head is
empty or granted in the current cycle and no op of ``q`` waits in the pool, or
when the pool has a free entry. The room signal is formed at the pair site
from the grants of the current cycle and reaches the lane in the same cycle,
so an op never waits for a slot to be counted back. The event lane keeps slot
counts instead, one slot in each half. An accepted event needs a free slot in
both halves, so one event waits at a time and one register serves both
partitions of a half.

7.3 Arbitration
---------------

Each partition has its own arbiter with five requesters. Descriptor lanes are
served round robin from the lane after the last one granted. The event lane
goes first when no descriptor lane offers, and once it has offered to the
partition for 15 cycles without a grant. A grant needs a credit for that
partition, no exclusive op pending or active there, and no tick bubble.

7.4 Tick and bubbles
--------------------

``tick_count`` passes two registers at the input, and the second one is the
registered tick (TICK). In the cycle the registered tick changes and in the
next, no normal op is granted to any partition. Every op is stamped with the
registered tick as it is loaded into the request register, and an exclusive
op carries the registered tick of the cycle in which the insert engine sees
``mnt_ready`` (section 7.8). Each partition link keeps its own copy of the
registered tick and of the bubble beside its arbiter. The descriptor lanes
accept nothing in the two
bubble cycles. Ops accepted then would wait behind the bubble, and a lane
flooded from one source would keep that backlog until the next tick change,
where its ops would take 17 cycles to their class.

7.5 Request registers and credits
---------------------------------

The request register of each partition stands at its pair site and is the
engine side of the partition port. The engine keeps a credit count for each
partition, set to 0 at reset and when CLEAR is sent, raised by each returned
credit and lowered by each normal op sent.

7.6 Responses and reorder buffers
---------------------------------

Responses are registered once in the engine (E12). A LOOKUP response from a
descriptor lane is written into that lane's reorder buffer at its tag, with
status 1 exactly when mstat is 1. Each lane moves its oldest finished result,
in tag order, into its output register when that register is empty or being
read, and its tag is freed then. The buffer reports each release to the
lane's tag count through a register. A lane with no free tag stops accepting,
so no result is lost while ``resN_ready`` is low. Responses to events, inserts and aging update the
counters and the insert engine only.

7.7 Insert queue
----------------

The queue holds 128 entries of 192 bits in the three ``fakeregfile_128x64``,
one per beat (key low, key high, word). It is read whole at its head. The
``ins_`` ports of the two partitions at a pair site share one 64-bit insert
bus to the queue, so each site carries one transfer, miss or victim, at a
time. The site keeps the ``ins_ready`` registers of its two partitions and
sends every beat it takes on the insert bus one cycle later. The queue counts
each site's beats, registers them once more and writes the regfiles or the
victim register from that register. The insert bus of one site carries the
signals below.

================ ====== =========== ==============================================
Signal           Bits   To          Meaning
================ ====== =========== ==============================================
``site_valid``   1      queue       one beat, in transfer order
``site_victim``  1      queue       the beat belongs to a victim
``site_part``    1      queue       partition at the site, 0 for the lower index
``site_data``    64     queue       beat data, as on ``ins_data``
``miss_request`` 1      queue       a miss waits at the site
``miss_grant``   1      site        one miss transfer may open
================ ====== =========== ==============================================

One miss transfer is open at a time over both sites. A site with a miss
waiting raises its request, and the queue grants the sites round robin, only
when it can reserve a queue entry. The transfer counts as open from the grant
until its third beat arrives at the queue, and its three beats are always
accepted. When both partitions of a site have a miss waiting, the site opens
them round robin. The engine drops nothing from the queue, and a miss is lost
only at the partition when its miss register is busy. A seed commit waits
until the queue is empty (section 7.9), so only a core reset discards queued
entries.

A victim and a miss at one site are ordered as follows. A victim is opened
before any miss of the site, also before a miss that the queue has already
granted. That grant is kept, and its miss opens once the victim's third beat
has been taken. A started transfer is never interrupted, so a victim waits at
most for the remaining beats of one miss transfer of the other partition. A
partition's own miss and victim never meet at the site, because the partition
withdraws its unstarted miss when the exclusive op begins and offers its
victim only after its own started transfer has ended. Since ``ins_ready`` is a
register, the site can open a miss whose offer is withdrawn in the next cycle.
It then closes that transfer without a beat and keeps the grant, and the
queue's reservation stays with the site until the miss is offered again.

7.8 Insert and aging engine
---------------------------

The insert engine runs one exclusive op at a time for all partitions, with its
own one-stage hasher, and it takes the hash two cycles after its entry
register is loaded. It raises ``mnt_valid`` for the op's partition and holds
every normal op to that partition from the same cycle. It sends the
op's request beats to the partition's pair site as 64-bit sub-beats, one per
cycle, on the site's maintenance beat bus. The site keeps the key and the
fields in its assembly register. A sub-beat that completes a request beat is
loaded, together with the assembly register, into the partition's request
register in the next cycle, in the same way as a normal op is loaded from a
window. The beat bus of one site carries the signals below.

===================== ====== ==================================================
Signal                Bits   Meaning
===================== ====== ==================================================
``mnt_beat_valid``    1      strobe, one sub-beat
``mnt_beat_code``     3      beat code, below
``mnt_beat_part``     1      partition at the site, 0 for the lower index
``mnt_beat_data``     64     sub-beat data
===================== ====== ==================================================

The beat codes are listed below. The fields are request bits [191:128] (idx,
tick, amount, tag and lane) of the interface document, section 3.2. The code
of a sub-beat that completes a request beat is that beat's kind.

====== ============ ===================== ================================================================
Code   Sub-beat     Data                  Request beat sent
====== ============ ===================== ================================================================
1      KEY_LOW      key[63:0], 0 for AGE  none, kept in the assembly register
2      KEY_HIGH     key[127:64]           none, kept in the assembly register
3      INSERT_A     fields                INSERT_A with the kept key, fields kept for INSERT_B
4      INSERT_B     word                  INSERT_B with the word in key[63:0], key[127:64] 0, kept fields
5      AGE          fields                AGE with the kept key low (0) and key[127:64] 0
====== ============ ===================== ================================================================

An INSERT is sent as KEY_LOW, KEY_HIGH, INSERT_A and INSERT_B, and an AGE as
KEY_LOW and AGE. The key sub-beats go out while the partition drains, in the
first cycles after ``mnt_valid`` rises, and the partition needs at least
three cycles to raise ``mnt_ready``, so they always arrive first. INSERT_A
or AGE is built in the cycle the engine sees ``mnt_ready``, with the
registered tick of that cycle, and INSERT_B follows in the next cycle.
INSERT_A and INSERT_B therefore reach the partition in consecutive cycles,
and INSERT_B repeats the idx, tick, tag and lane of INSERT_A. The AGE beat
carries its row in all four idx bytes. From ``mnt_ready`` at the port,
INSERT_A or AGE reaches the partition's request register in three cycles,
and ``mnt_valid`` falls as the last request beat reaches it.

An op ends only when the engine has seen its response, the three victim beats
when the response reports a victim, and ``mnt_ready`` low. Only then does the
engine start the next op, reinsert a victim or release the partition.

A victim arriving on ``ins_`` goes into the victim register, never into the
queue, and its beats are always accepted. A victim whose kick count exceeds
``MAX_KICKS``, or equals 7, is dropped and counted in KICK_DROPS. Otherwise
it is reinserted at once, ahead of every queued miss and aging op, with the
way it came from as the exclude way. The ``mnt_`` handshake is run again for
each kick, but the partition's normal ops stay held until the chain ends, so
no normal op reaches that partition between the kicks of one chain.

The count of 7 is a limit of its own because the kick field saturates there.
With ``MAX_KICKS`` at 7 a chain through full ways would otherwise never be
dropped, and it would hold its partition until an entry in its path aged.

When there is no victim and no AGE op may start, the head of the queue is
popped, hashed again and inserted with kick 0 and no exclude way.

The aging timer counts ``AGE_INTERVAL`` cycles (0 turns aging off). At the end
of each interval an AGE op falls due in every partition. They are served in
rotation, starting after the partition aged last, each on the partition's next
row of 0 to 255, starting at row 0 after reset and after each table clear. A fixed lowest-index-first order would starve the higher
partitions whenever four AGE ops take longer than one interval. An
AGE op waits behind the op or kick chain in progress and goes ahead of the
next queued miss, unless the op before it was also an AGE op. While misses
are queued, AGE ops and inserts therefore alternate, and at most one AGE op
runs between two inserts, so queued misses are inserted at every
``AGE_INTERVAL``. An AGE op still pending when the next interval ends is not
doubled. No AGE op starts while the table is cleared, and the timer starts
again when the clear is sent. The insert engine keeps its own copies of
``AGE_INTERVAL`` and ``MAX_KICKS``, loaded from the engine word bus (section
7.9).

7.9 Configuration broadcast and clear
-------------------------------------

A register write is applied in the core domain, and one cycle later a write to
a register with a partition copy (0x020 to 0x030, 0x038 and 0x040 to 0x058)
is sent to all four partitions on the ``cfg_`` bus, zero-extended. Writes go
out one per cycle in the order written. ENABLE goes to the lanes directly.

The committed seed, ``AGE_INTERVAL`` and ``MAX_KICKS`` reach the units that
use them on the engine word bus, a registered bus of the same form as
``cfg_`` (valid, address 4 bits, data 16 bits). Each of the six hashers (four
descriptor lanes, the event lane and the insert engine) keeps its own copy of
the seed, and the insert engine keeps its own ``AGE_INTERVAL`` and
``MAX_KICKS``. Every copy resets to its register's reset value. A write of
``AGE_INTERVAL`` or ``MAX_KICKS`` is sent one cycle after the core applies
it and is used from the cycle after that. The word bus addresses are listed
below.

========= ============================================
Address   Content
========= ============================================
0..7      seed word k, seed[16k+15:16k]
8         ``AGE_INTERVAL``
9         ``MAX_KICKS``, zero-extended
========= ============================================

A table clear follows reset and each seed commit, and STATUS.CLEARING is high
throughout. A commit raises it at once. The configuration unit then waits
until the datapath and the insert engine have been idle for four cycles in a
row, which lets the insert queue empty first. The datapath is idle when every
lane's E0 and E1 stages, every window half and every partition link hold
nothing. The halves' empty flags are registered and count the op arriving
from E1, so an op passing from a lane to its window leaves no gap in the test.
A lane's skid register counts as part of its E0 stage here.
The configuration unit then sends CLEAR on ``cfg_``, pulses ``clear_start``
and sends seed word 0 on the word bus, all in one cycle, and seed words 1 to
7 in the next seven cycles. The words are taken from the seed shadow, which
no write can change while clearing. The pulse zeroes the credit counts,
empties the insert queue and restarts the aging timer. After a 16-cycle
guard, clearing ends when the datapath and the insert engine are idle again,
which requires every partition to have returned its C0 credits.

Every seed copy is complete before it can be used. Counting the edge that
puts CLEAR and seed word 0 on their buses as edge 0, word k is on the word
bus from edge k and in every copy from edge k + 1, so the copies hold the new
seed from edge 8. The guard keeps clearing high until edge 17 at least, and
``descN_ready`` and ``evt_ready`` follow it one cycle late, so the first op
is accepted at edge 19 and hashed at edge 20 at the earliest. The partitions
return their credits about 134 cycles after CLEAR, which puts the true
margin far higher. The insert engine is idle from before CLEAR and starts no
op until clearing ends, because the queue is empty, no AGE op starts and no
partition can offer a miss before a lookup reaches it. Each copy asserts that
no op is hashed while a seed word is on the word bus (an op in E0 for a
lane, any op in progress for the insert engine), and the configuration unit
asserts that the last seed word leaves with more than eight cycles of the
guard left.

After a core reset, clearing starts high, and no CLEAR is sent because every
partition clears itself. The seed copies reset to 0 with the shadow, so no
seed word is sent either. Clearing ends after the same guard and idle test.
While clearing, no AXI request is taken, no lane accepts, queued inserts keep
running and no AGE op starts.

8 Derivation of sizes and margins
=================================

8.1 Class latency
-----------------

A descriptor must reach its class within 16 cycles without contention. The
budget below counts the clock edge that loads each stage's register, with edge
0 the one that accepts the descriptor.

=========================== ====== ==========
Step                        Edge   Cycles
=========================== ====== ==========
E0 input register           0      0
E1 hash register            1      1
E2 head register            2      1
E3 request register         3      1
P0 to P6, partition         11     8
E12 response register       12     1
E13 reorder buffer          13     1
E14 output register         14     1
Total                              14 of 16
=========================== ====== ==========

Each cycle that an op waits at its head register or in the pool adds one. The
testbench's ``+verbose`` output prints the edge of every ACCEPT and RESULT,
and RESULT is the edge that takes the result, one after ``resN_valid`` rises.
It shows 15 edges between the two for each of the 8,276 descriptors of the
``decay`` run, which is 14 cycles to ``resN_valid``.

8.2 Request credits
-------------------

A credit returns from the partition's ``req_credit`` register (cycle 0), is
registered at the engine and may be spent by the arbiter in the same cycle
(1), loads the request register (2), reaches P0 (3) and lets the partition
return the next credit (4). The loop is 4 cycles, so one op per cycle needs 4
credits, and C0 = 5 leaves one for a grant lost to round robin. Each credit held also reserves a buffer entry (section
8.3), so a sixth credit costs throughput where the buffer is the limit.

8.3 Forwarding-buffer depth
---------------------------

The guard of section 6.5 reserves one entry for each op in P1..P6 and each
credit outstanding (the op in P0 among them), up to 6 + 5, plus one. At one op
per cycle on random rows, an entry written at P6 waits one cycle to drain,
about one more while P0 reads its bank, and one cycle after the drain before
it is removed, so about three entries are settled at a time, and more in
bursts where P0 keeps reading the bank an entry waits for.

The depth was set from the workload run of the testbench (section 9), which
measured the following descriptors per cycle for the engine.

==========  =======  ============================
FB_DEPTH    C0       Workload, seeds 1, 2, 3
==========  =======  ============================
16          6        3.145
16          5        3.119
24          6        3.577
24          5        3.603, 3.630, 3.623
==========  =======  ============================

With the guard removed the same run gives 3.628, so at depth 24 and C0 = 5 the
buffer costs almost nothing, and the rest of the gap to 4.0 is the event lane's
share, the tick bubbles and window conflicts. A directed simulation of one
partition at depth 8 gave 0.59 ops per cycle, about 2.4 descriptors per cycle
for the engine, so the depth nearest the 22,000-cell estimate would cut
function.

8.4 Issue window
----------------

With a window of one entry, which is plain head-of-line order, four lanes give
about 2.6 descriptors per cycle on uniform random sources. A cycle-level model
of the lanes, windows and arbiters, with the event lane and tick bubbles,
gave the figures below for windows that serve all four partitions.

=============== ===== ===== ===== ===== =====
Window entries  2     4     6     8     12
Descriptors     3.12  3.48  3.62  3.69  3.77
=============== ===== ===== ===== ===== =====

The split window needs a head for each of the half's two partitions, so that
both offer from a register at the link. The size of its pool then depends on
how the lane learns that a half has room. With slot counts, as the event lane
keeps them, a slot is taken at E0 and comes back two cycles after its grant,
so a half must also cover the lane's ops in E0 and E1 and the return. With the
room signal of section 7.2 it covers only the ops that wait. The testbench
measured the following descriptors per cycle at its default seed.

====================================  =====  ========  ======
Lane to window                        Ops    Workload  Random
====================================  =====  ========  ======
none, E1 offers to the arbiter        1      3.093     2.471
slot counts                           3      2.001     2.008
slot counts                           4      2.767     2.579
slot counts                           5      3.390     3.024
slot counts                           7      3.671     3.311
room signal, heads only               2      3.472     2.940
room signal, one pool entry           3      3.590     3.132
room signal, two pool entries         4      3.727     3.389
room signal, three pool entries       5      3.704     3.438
====================================  =====  ========  ======

Ops counts one half. Four ops a half with the room signal reach the figures
of seven with slot counts, at about half the cells of the seven-op windows.
The room signal runs from the arbiters at the pair site to the lane's E0 and
E1 enables in one cycle, across one partition on M7.

The event lane holds one op per half. It then has one event waiting at a
time, which keeps its forced grants few (section 8.6).

With the tick pause of section 7.4, the narrow buses of sections 7.7 to 7.9
and 24 reorder tags (section 8.5), the testbench measured the following
descriptors per cycle. Its default seed is seed 1.

=============== ============== ==================== ========
Run             Seeds          Descriptors          Seed 1
=============== ============== ==================== ========
workload        0 to 8         3.588 to 3.696       3.667
random          0 to 8         3.265 to 3.364       3.292
=============== ============== ==================== ========

The random run still misses the 3.6 goal (section 9), and so does the
workload run at one of the nine seeds (3.588). The window of 4,000 cycles
holds three or four rounds of AGE ops, each of which stalls most lanes while
its partition drains, because the lanes' window halves fill with ops for the
held partition. The figure moves by about 0.05 between the two cases. The
narrow buses make each miss transfer one cycle longer, which lengthens the
warm-up and moves the window. With 32 reorder tags and without the narrow
buses, the same seeds gave 3.660 to 3.747 and 3.315 to 3.410.

8.5 Reorder buffer
------------------

A lane's tag is in use from acceptance until the released tag reaches the
lane's count, two cycles after the result leaves. Without waits a tag lives
16 cycles, so a lane that accepts every cycle holds 16 tags. Every cycle that
the lane's oldest op waits adds one, because younger ops of other partitions
finish but are released only after it. Twenty-four tags therefore keep a
lane moving through a wait of up to 8 cycles, and a longer wait, such as an
exclusive op at the oldest op's partition, stops the lane on tags. A lane
takes its tags in turn from 0 to 23, in the 5-bit tag field of the request.

Before the narrow buses of sections 7.7 to 7.9, the workload run gave 3.470
descriptors per cycle at its default seed with 16 tags, 3.664 with 20, 3.679
with 24 and 3.727 with 32. With the narrow buses, 32 tags gave 3.596 to 3.697
on the workload run over seeds 0 to 8 and 3.276 to 3.359 on the random run.
These lie within 0.011 of the figures for 24 tags in section 8.4, well inside
the spread between seeds, so the lanes use 24 tags.

8.6 Throughput budget
---------------------

Four partitions give 4.0 ops per cycle. An event that waits at a partition is
granted ahead of the descriptor lanes in its 16th cycle of offering, so the
event lane gets at least one slot in 16 there. It holds one op at a time
(section 7.2), and after a grant it offers its next op six cycles later at the
earliest, so it takes at most one slot in 21 from the descriptor lanes of the
whole engine (3.95 remain). Aging takes about 15 slots per partition every
1,024 cycles (1.5%, 3.89). Tick bubbles take two slots per tick change (0.2%
at one tick per 1,000 cycles, 3.88, but 12.5% at one tick every 16 cycles,
which caps each partition at 14 slots in 16 and the engine at 3.5). Forwarding-buffer stalls must stay under
about 2%, which leaves 3.81. The measured 3.59 to 3.70 (section 8.4) lies
below this budget, and the difference has not been broken down.

The testbench's workload run with ``+tick_period`` gave the following
descriptors per cycle. The 3.6 goal holds on seeds 1 to 3 with a tick every
128 cycles or slower. Seed 4 misses it at every period, and no period meets
it on all four seeds.

=============== ======= ======= ======= =======
Tick period     Seed 1  Seed 2  Seed 3  Seed 4
=============== ======= ======= ======= =======
16              3.247   3.242   3.235   3.231
32              3.445   3.460   3.488   3.433
64              3.583   3.579   3.552   3.499
128             3.642   3.625   3.620   3.596
256             3.633   3.683   3.649   3.560
512             3.622   3.667   3.681   3.551
1,000           3.673   3.677   3.668   3.580
=============== ======= ======= ======= =======

8.7 Aging sweep and tick wrap
-----------------------------

Elapsed times are taken modulo 2^16, so the true age of a valid entry must stay
below the wrap. An entry not touched is tested once per sweep of 256 rounds,
where a round is the time in which every partition ages one row. A round lasts
``AGE_INTERVAL`` cycles while the four AGE ops of an interval and the inserts
between them fit in it. At shorter intervals the ops set its length, because
an AGE op waits behind the op or kick chain in progress and AGE ops and
inserts alternate while misses are queued (section 7.8).

The testbench run ``age_rounds`` measures the longest round with a kick chain
at ``MAX_KICKS`` 7, the longest chain that the registers allow, between every
two AGE ops. It reads ``AGED_COUNT`` at least once every 12 cycles, and gave
the rounds below in cycles.

============= =========== ==================
AGE_INTERVAL  Lanes idle  Lanes at full rate
============= =========== ==================
16            684         744
25            684         744
============= =========== ==================

Four AGE ops and their chains therefore fit in an interval of 1,024 cycles, so
for every setting up to 1,024 a sweep lasts at most ``256 x 1024`` cycles, or
16,384 ticks with ``tick_count`` advancing at most once every 16 cycles. A
valid entry is then never older than ``AGE_LIMIT`` plus 16,384 ticks. The rule
is ``AGE_INTERVAL <= 1024`` and ``AGE_LIMIT <= 16383``, which keeps every valid
entry below 32,768 ticks, half the wrap. The other half covers the delay of an
AGE op behind the ops ahead of it. With aging off the rule does not hold, and
old entries may be decayed by a wrapped elapsed time.

8.8 IR-drop split
-----------------

The specification's limits are 3% of the supply per rail at 1.25 times the
power-virus load, and 2% at any clock buffer or clock gate. Static drop scales
linearly with load, so at the measured virus load the limits are 2.4% and
1.6%. The drops of the two levels add, and the limits are split as follows.

================================================= ========= ====================
Where                                             All cells Clock buffers, gates
================================================= ========= ====================
engine grid, bump to engine cell or partition pin 1.0%      1.0%
partition, from its M6 pins                       1.4%      0.6%
sum at the virus load                             2.4%      1.6%
sum at 1.25 times the virus load                  3.0%      2.0%
================================================= ========= ====================

The partition takes the larger share because its grid shares M1 to M6 with
signal routing and carries the SRAM hot spots, while M8 and M9 carry power
only.

9 Workloads
===========

The workload run is the power virus. All five lanes are valid in every cycle,
every lookup hits a source inserted earlier in the run, every key bit toggles
from one descriptor to the next on each lane, and every score changes. A
lane's next descriptor is drawn from a partition that no other lane's waiting
descriptor targets, and uniformly within that partition's sources. The tick
advances once every 1,000 cycles. The run prints
``FIGURE descriptors_per_cycle`` over its measured window, which must be at
least 3.6, and its activity sets the IR-drop load.

In the testbench each lane has its own base key and alternates between two
groups of sources: the base with at most one bit flipped, and its complement
with the same flip. Each descriptor therefore toggles at least 126 of its 128
key bits (about 126.2 on average), and all 128 when a key follows its own
complement. A
lookup changes s0 and s3, and the event lane's ops change s1 and s2.

The random run is the same except that each lane draws its sources uniformly
and independently from all inserted sources. It prints
``FIGURE descriptors_per_cycle_random``. The 3.6 goal applies to it as well,
but the run does not fail on the figure.

The latency run, which also opens the same_source run, floods one partition
back to back from a single source on lane 0 and then on lane 3, each alone
and then beside a second lane flooding another partition, with the tick
advancing every 16 cycles and aging off, because an AGE op holds its
partition and is contention. It fails when any
descriptor takes more than 16 cycles to ``resN_valid``, counted as in section
8.1, and prints ``FIGURE latency_worst_cycles``.

10 Physical design
==================

The partition is square at 53% utilization on M1 to M6, sized from its
synthesised cell area and its SRAMs, with its four way groups around the
monitor keep-out and its signal pins in one block at the middle of the south
edge. The engine places the partitions in two rows and two columns. Channels
of at most 12 um run along the north and south edges and the horizontal
centre, and along the west and east edges and the vertical centre. The west
channel holds AXI, configuration, clocks, resets, the tick input and scan,
and the east channel holds event ingress. The engine is routed on M1 to M7.
The floorplan document gives the outline, the placement, the pins and every
channel cut.

The package bumps stand at 50 um pitch over the engine, alternating VDD and
VSS. The engine grid is M7 straps landing on the partitions' M6 power pins,
under an M8 and M9 mesh that carries power only. The partition grid is M1 and
M2 follow-pins with M5 and M6 straps, denser over the SRAM groups, and a macro
grid joining the SRAMs' M4 rails to M5. No strap enters a keep-out below M8.

The SRAMs have typical-only abstract views. Their timing is derated by 10%,
and their power is the specification's estimate (4.0 mW for
``fakeram_256x128``, 1.6 mW for ``fakeram7_128x64``, 2.0 mW for
``fakeregfile_128x64``). Every timing and IR-drop figure that involves an SRAM
is therefore an estimate.

11 Protocol models
==================

The partition protocol was checked with two Murphi models before its RTL was
written. The message model covers the insert queue, the victim register, the
``mnt_`` handshake, INSERT with kicks, AGE, the miss register and the filter.
The pipeline model covers P0 to P6, L, the forwarding buffer with its drain
and removal, the banks, the credits, the tick bubble and one exclusive op,
one clock edge per step. The protocol models document gives their sizes, what
they leave out and their results.

The rules below were settled with the models, and each is stated in the
section given.

==================================================================== =========
Rule                                                                 Section
==================================================================== =========
A drained buffer entry stays searchable for exactly one more cycle   6.4
P2 takes L first, then the buffer, then the bank word                6.2
Two idle cycles follow a tick change, because one is not enough      6.3
A drain never writes the bank that the op in P0 reads                6.4
C0 is at most ``FB_DEPTH``                                           6.5
Normal ops and ``mnt_valid`` reach the partition in the order sent   6.7
An exclusive op ends after its response, victim and ``mnt_ready``    7.8
A key leaves the filter when its INSERT_A passes P6                  6.6
A victim with kick count 7 is always dropped                         7.8
No beat 0 of a miss is taken while ``mnt_ready`` is high             6.6
A withdrawn miss keeps its grant, and a victim never waits for it    7.7
==================================================================== =========

Eight of these rules have a broken variant of their model, which must fail,
and the design review document names the testbench run that covers each.
