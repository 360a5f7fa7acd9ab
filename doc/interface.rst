=======================
Muscari-RSE Interface
=======================

1 Scope
=======

This document specifies what is seen at the ports and registers of
``rse_engine`` and at the ports of ``rse_partition``. Formats of descriptors,
events, results and score words, and the arithmetic behind the results, are in
the specification, sections 3 and 5. A testbench written from the two
documents needs no other source.

2 Engine ports
==============

2.1 Port list
-------------

The engine's ports are listed below. A budget is the delay outside the engine
after the clock edge, for an input the arrival and for an output the external
delay that the engine must leave. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Budgets apply in ``func``.
In ``scan_shift`` every port has 3.0 ns in and out.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 9 12 45

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - 1
     - 
     - 
     - ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - 
     - AXI reset, active low
   * - ``tick_count``
     - in
     - 16
     - clk
     - 500 ps
     - chip tick count
   * - ``descN_valid``
     - in
     - 1
     - clk
     - 400 ps
     - descriptor offered on lane N (N = 0..3)
   * - ``descN_ready``
     - out
     - 1
     - clk
     - 400 ps
     - lane N accepts
   * - ``descN_data``
     - in
     - 152
     - clk
     - 400 ps
     - descriptor
   * - ``resN_valid``
     - out
     - 1
     - clk
     - 550 ps
     - result offered on lane N
   * - ``resN_ready``
     - in
     - 1
     - clk
     - 550 ps
     - result taken
   * - ``resN_data``
     - out
     - 32
     - clk
     - 550 ps
     - result
   * - ``evt_valid``
     - in
     - 1
     - clk
     - 550 ps
     - event offered
   * - ``evt_ready``
     - out
     - 1
     - clk
     - 550 ps
     - event accepted
   * - ``evt_data``
     - in
     - 136
     - clk
     - 550 ps
     - event
   * - ``s_axi_aw*``
     - 
     - 
     - axi_clk
     - 1.0 ns
     - ``awvalid`` in, ``awready`` out, ``awaddr[11:0]`` in, ``awprot[2:0]`` in
   * - ``s_axi_w*``
     - 
     - 
     - axi_clk
     - 1.0 ns
     - ``wvalid`` in, ``wready`` out, ``wdata[31:0]`` in, ``wstrb[3:0]`` in
   * - ``s_axi_b*``
     - 
     - 
     - axi_clk
     - 1.0 ns
     - ``bvalid`` out, ``bready`` in, ``bresp[1:0]`` out
   * - ``s_axi_ar*``
     - 
     - 
     - axi_clk
     - 1.0 ns
     - ``arvalid`` in, ``arready`` out, ``araddr[11:0]`` in, ``arprot[2:0]`` in
   * - ``s_axi_r*``
     - 
     - 
     - axi_clk
     - 1.0 ns
     - ``rvalid`` out, ``rready`` in, ``rdata[31:0]`` out, ``rresp[1:0]`` out
   * - ``scan_en``
     - in
     - 1
     - 
     - 3.0 ns
     - scan shift enable, held low in ``func``
   * - ``scan_in``
     - in
     - 20
     - 
     - 3.0 ns
     - chain inputs, bits [3:0] engine, [4p+7:4p+4] partition p
   * - ``scan_out``
     - out
     - 20
     - 
     - 3.0 ns
     - chain outputs, same assignment

The reset pins are asynchronous and bounded by a maximum delay to their
synchronisers.

2.2 Valid and ready
-------------------

Descriptor, result and event links use the usual valid and ready rules. A
transfer happens on a rising edge of ``clk`` at which both are high. A source
holds valid and data stable until the transfer. The engine's ready outputs and
``resN_valid`` come from registers and do not depend combinationally on any
input.

A lane accepts descriptors only while CTRL.ENABLE is 1 and no table clear is
running, and ``descN_ready`` and ``evt_ready`` follow both one cycle late.
``descN_ready`` is also low while the lane's reorder buffer has no free tag,
from the cycle after a descriptor is accepted while the lane waits for room
in its issue window until that wait ends, and in the two cycles after each
change of ``tick_count`` has passed its two input registers. The event lane holds
one event at a time, so ``evt_ready`` falls after each accepted event. It
rises again two cycles after that event's ``req_valid`` at its partition, or
two cycles after the accepting edge for a reserved kind, which is dropped.
Events of kinds 0 and 1 are therefore accepted at most once every six cycles.

Results of descriptors already accepted are delivered after ENABLE
falls. Each lane returns its results in the order it accepted the
descriptors. Without contention and with ``resN_ready`` high, ``resN_valid``
rises 14 cycles after the edge that accepts the descriptor, within the 16
allowed. Each cycle that the descriptor waits in the lane or in its issue
window adds one.

``tick_count`` must increment by one at most once every 16 ``clk`` cycles.
The specification's workload reaches 3.6 descriptors per cycle on three of
four seeds, and only with a tick every 128 cycles or slower. At one tick
every 16 cycles it gives 3.23 to 3.25 (specification, section 8.6).

3 Partition ports
=================

3.1 Port list
-------------

Every partition port is synchronous to ``clk``. Every input is registered
first and every output comes from a register. The budget is 400 ps outside on
each side in ``func`` and 3.0 ns in ``scan_shift``.

================ ===== ====== =====================================================================
Name             Dir   Width  Meaning
================ ===== ====== =====================================================================
``clk``          in    1      core clock
``rst_n``        in    1      engine's synchronised core reset, registered once more inside, so
                              inputs in the first cycle of ``rst_n`` high are ignored
``req_valid``    in    1      one op, or one beat of an exclusive op
``req_data``     in    196    request (section 3.2)
``req_credit``   out   1      one pulse per credit returned
``mnt_valid``    in    1      engine asks for an exclusive op
``mnt_ready``    out   1      pipeline and forwarding buffer empty, held until the op ends
``rsp_valid``    out   1      one response per op
``rsp_data``     out   28     response (section 3.3)
``ins_valid``    out   1      one beat of a miss or victim entry
``ins_ready``    in    1      beat accepted
``ins_victim``   out   1      the entry is a victim, held for all three beats
``ins_data``     out   64     beat data (section 3.5)
``cfg_valid``    in    1      configuration write
``cfg_addr``     in    4      parameter (section 3.6)
``cfg_data``     in    16     value, low bits used
``scan_en``      in    1      scan shift enable
``scan_in``      in    4      chain inputs
``scan_out``     out   4      chain outputs
================ ===== ====== =====================================================================

3.2 Request
-----------

The request word is laid out as follows.

=========== ======== ===================================================================
Bits        Field    Meaning
=========== ======== ===================================================================
[127:0]     key      source key, or in beat INSERT_B the word in [63:0]
[159:128]   idx      four 8-bit row indices, way 0 in [135:128]
[175:160]   tick     registered tick, stamped as the request register loads
[183:176]   amount   cost of a LOOKUP, amount of a PASS or VIOL
[188:184]   tag      reorder tag of a LOOKUP
[191:189]   lane     lane 0..3 of a LOOKUP, 4 for an event
[194:192]   kind     0 LOOKUP, 1 PASS, 2 VIOL, 3 INSERT_A, 4 INSERT_B, 5 AGE
[195]       spare    0
=========== ======== ===================================================================

In INSERT_A, lane[2] marks the exclude way as valid, lane[1:0] gives it, and
tag[2:0] carries the kick count. INSERT_B repeats the idx, tick, tag and lane
of INSERT_A. In AGE, idx[7:0] is the row, and the engine repeats it in all
four idx bytes.

3.3 Response
------------

The response word is laid out as follows.

=========== ======== ===================================================================
Bits        Field    Meaning
=========== ======== ===================================================================
[2:0]       class    class, or the way written by an INSERT in [1:0]
[13:3]      score    risk, or the count of aged entries of an AGE in [5:3]
[14]        hit      the key was found
[16:15]     mstat    miss or insert status, below
[21:17]     tag      the request's tag
[24:22]     lane     the request's lane
[27:25]     kind     the request's kind, INSERT_A for an insert
=========== ======== ===================================================================

The status codes are listed below.

====== ================================== ==========================================
mstat  LOOKUP, PASS, VIOL                 INSERT
====== ================================== ==========================================
0      hit                                written to a free or aged way
1      miss queued                        key already present, nothing written
2      miss filtered                      written with a victim, which follows on ``ins_``
3      miss dropped, miss register busy   not used
====== ================================== ==========================================

Every LOOKUP, PASS, VIOL, INSERT (after its second beat) and AGE gives one
response. A normal op's response leaves 8 cycles after its ``req_valid``.
Fields that the table below does not list for a response are 0.

The response fields are filled as follows.

============== ============================================= ==============================================
Field          LOOKUP, PASS, VIOL                            INSERT (kind INSERT_A) and AGE (kind AGE)
============== ============================================= ==============================================
class          class of the updated word, ``new_class`` on   INSERT: [1:0] the way written, evicted or
               a miss                                        holding the key
score          risk of the updated word, 0 on a miss         AGE: [5:3] the count of entries invalidated
hit            the key was found                             INSERT: the key was already present
mstat          0 on a hit, else the miss status              INSERT: the insert status
tag, lane      the request's                                 INSERT: those of INSERT_A
============== ============================================= ==============================================

3.4 Credits and exclusive ops
-----------------------------

The engine sends a normal op (LOOKUP, PASS, VIOL) only while it holds a credit
for the partition, and each such op spends one. After its clear the partition
pulses ``req_credit`` once per cycle until it has returned five credits. It
then returns one credit for each normal op, from the cycle the op reaches P0,
at most one per cycle and under the guard of the specification, section 6.5.
Exclusive beats spend no credit.

An exclusive op follows this handshake.

1. The engine raises ``mnt_valid`` and from that cycle sends no normal op to
   the partition, whatever credits it holds. An op sent in the cycle before
   arrives with ``mnt_valid`` and is answered before the exclusive op.
2. The partition lets its pipeline and forwarding buffer empty, then raises
   ``mnt_ready`` and holds it. This takes at least three cycles from
   ``mnt_valid`` at the port.
3. The engine sends INSERT_A and then INSERT_B, or one AGE beat, and drops
   ``mnt_valid`` with the last beat. The partition accepts INSERT_B in any
   later cycle, and the engine sends it in the cycle after INSERT_A.
4. The partition executes the op and sends its response. When the insert
   evicts a victim, the partition then sends it on ``ins_`` and writes the
   new key only after the victim's third beat has been taken.
5. The partition drops ``mnt_ready`` when its pipeline is empty again.
6. The engine ends the op only after it has seen the response, the victim's
   three beats when the response reports one, and ``mnt_ready`` low. It
   raises ``mnt_valid`` again only after that.

During a kick chain the engine runs the handshake again for each reinsert,
and it keeps the partition's normal ops held from the first insert until the
chain ends.

A CLEAR on ``cfg_`` is obeyed while the partition is idle, while it waits to
raise ``mnt_ready`` and during a clear, which then starts again. It is ignored
while an exclusive op runs. The engine never sends one then. After a CLEAR
taken while it waits, the partition raises ``mnt_ready`` only once the clear
has ended.

3.5 Insert beats
----------------

A miss or victim entry crosses ``ins_`` as three beats under valid and ready:
beat 0 ``key[63:0]``, beat 1 ``key[127:64]``, beat 2 the score word.
``ins_victim`` is constant over the three beats. A beat is taken in the cycle
in which ``ins_valid`` and ``ins_ready`` are both high, and ``ins_ready``
comes from an engine register. The engine opens one miss transfer at a time,
and only with a free queue entry, and then accepts its three beats as they
come. Victim beats are always accepted. A miss transfer starts when its first
beat is taken, and a started transfer holds ``ins_valid`` until its third
beat. Before that the partition may withdraw the miss by dropping
``ins_valid``. It does so from the cycle after it sees ``mnt_valid`` and offers
the miss again once the exclusive op has ended, so no miss transfer starts
while ``mnt_ready`` is high and a victim never waits for an unstarted miss. A
CLEAR drops a miss whose transfer has not started, and a started transfer
completes. The engine writes CLEAR only with its datapath and insert engine
idle, so no miss beat is taken in the cycle after a CLEAR write. The engine closes a miss transfer that it opened and whose
``ins_valid`` is low in the cycle its ``ins_ready`` is high, and keeps the
queue entry for it.

3.6 Configuration bus
---------------------

A write on ``cfg_`` takes effect for ops that reach P0 after it. The engine
sends one write per cycle at most. The addresses are listed below.

========= =========================== ======
cfg_addr  Parameter                   Bits
========= =========================== ======
0         hl                          [3:0]
1         raise                       [10:0]
2         penalty                     [10:0]
3         rate_shift                  [2:0]
4         new_class                   [2:0]
5         age_limit                   [14:0]
6..12     thr[0..6]                   [10:0]
15        CLEAR (data ignored)
========= =========================== ======

Addresses 13 and 14 are ignored. The partition's copies reset to the values
in section 7.

4 AXI4-Lite slave
=================

The slave runs on ``axi_clk`` and holds one write and one read outstanding.
AW and W may arrive in either order or together. A write with ``wstrb`` other
than ``4'hF`` is ignored and answered OKAY. Writes to read-only or undefined
addresses are ignored and answered OKAY. Reads of undefined addresses return 0
with OKAY. ``bresp`` and ``rresp`` are always OKAY. ``awaddr[1:0]``,
``araddr[1:0]`` and the ``prot`` signals are ignored.

A write becomes one request that crosses to the core domain under a four-phase
request and acknowledge, and ``bvalid`` rises after the acknowledge. A read
crosses the same way and returns the value the core captured. When a read and
a write both wait, they take turns on the request. ``awready``, ``wready`` and
``arready`` are low while the AXI domain is in reset, while the core domain is
in reset or clearing, and while a request is outstanding. They fall one
``axi_clk`` cycle after the core becomes busy, and a transfer taken in that
cycle waits until the core is free again. A write with a partial ``wstrb`` is
answered without a request.

5 Link timing at reset
======================

Each reset pin is sampled by two flops in its own domain, so both edges take
effect two cycles of that clock after the pin changes. The clocks must run
during reset. A descriptor or event accepted in the cycles between ``rst_n``
falling and ``descN_ready`` or ``evt_ready`` falling is discarded and gives no
result. A result being offered when the core reset takes effect is withdrawn.

6 Resets
========

6.1 Minimum lengths
-------------------

The minimum lengths are listed below. They cover the two synchroniser stages,
the partition's extra reset register and at least two edges of ``axi_clk``,
and every register needs one active edge of its synchronous reset.

============== ============================
Reset          Minimum time low
============== ============================
``rst_n``      8 ``clk`` cycles
``axi_rst_n``  4 ``axi_clk`` cycles
============== ============================

6.2 Effects
-----------

The effect of each reset, alone and together, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - Core reset (``rst_n``)
     - AXI reset (``axi_rst_n``)
   * - Cleared
     - lanes, windows, arbiters, credit counts, insert queue, insert and aging
       engine, reorder buffers, configuration registers, seed, counters, tick
       register and the partitions. The table is cleared after the reset ends.
     - the slave's channel registers, its outstanding request and its
       responses
   * - Kept
     - the AXI slave's state, and a request it holds, which is applied after
       the clear that follows the reset
     - configuration, seed, counters, the table and all traffic
   * - Ports during reset
     - ``descN_ready`` and ``evt_ready`` low, ``resN_valid`` low, AXI ready
       outputs low until the following clear has ended
     - AXI ready outputs and ``bvalid``, ``rvalid`` low, traffic unaffected
   * - Work in flight
     - discarded, no result is given
     - an outstanding response is lost

When both resets overlap, each domain behaves as in its own column and the
outcome for a write in progress is given in section 9.

After ``rst_n`` rises, the engine clears the table and then raises
``descN_ready`` and ``evt_ready`` once CTRL.ENABLE is set. The end of a reset
is seen at the port as its ready rising, and a transfer in the first cycle of
ready high is accepted normally.

7 Register map
==============

Registers are 32 bits wide at byte addresses. Configuration, counters and the
seed live in the core domain under the core reset.

============== ============== ====== ======== ==================================================
Address        Name           Access Reset    Bits
============== ============== ====== ======== ==================================================
0x000          CTRL           rw     0        [0] ENABLE, [1] COMMIT (write-only, reads 0)
0x004          STATUS         ro              [0] CLEARING, [1] IDLE
0x008          TICK           ro     0        [15:0] registered ``tick_count``
0x010..0x01C   SEED0..SEED3   rw     0        seed shadow, SEED0 = seed[31:0]
0x020          HALF_LIFE      rw     10       [3:0] hl
0x024          RAISE          rw     64       [10:0]
0x028          PENALTY        rw     128      [10:0]
0x02C          RATE_SHIFT     rw     2        [2:0]
0x030          NEW_CLASS      rw     1        [2:0]
0x034          AGE_INTERVAL   rw     1024     [15:0] cycles between AGE ops per partition, 0 off
0x038          AGE_LIMIT      rw     4096     [14:0] ticks
0x03C          MAX_KICKS      rw     4        [2:0]
0x040..0x058   THRESHOLD0..6  rw     below    [10:0] thr[0..6]
0x100..0x10C   DESC_COUNT0..3 ro     0        descriptors accepted per lane
0x110          EVENT_COUNT    ro     0        events accepted, all kinds
0x114          HIT_COUNT      ro     0        LOOKUP, PASS, VIOL responses with hit
0x118          MISS_COUNT     ro     0        LOOKUP, PASS, VIOL responses without hit
0x11C          MISS_QUEUED    ro     0        responses with mstat 1
0x120          MISS_FILTERED  ro     0        responses with mstat 2
0x124          MISS_DROPPED   ro     0        responses with mstat 3
0x128          INSERT_COUNT   ro     0        INSERT responses with mstat 0 or 2
0x12C          KICK_DROPS     ro     0        victims dropped at the kick limit
0x130          AGED_COUNT     ro     0        entries invalidated by AGE ops
============== ============== ====== ======== ==================================================

THRESHOLD0..6 reset to 128, 256, 384, 512, 768, 1024 and 1536. Unused bits
read 0 and are ignored on write.

STATUS.CLEARING is high while a table clear runs, after reset or after a
commit. STATUS.IDLE is high when lanes, windows, partitions and the insert
engine hold nothing and the insert queue is empty. Results waiting in a
reorder buffer for ``resN_ready`` do not hold IDLE low. SEED0..SEED3 read back
the shadow, not the committed seed.

A write of CTRL with COMMIT set copies SEED0..SEED3 to the seed and clears the
table, only when ENABLE is 0 both in that write and before it. Otherwise
COMMIT is ignored and the ENABLE bit of the write still applies. Misses
already queued are inserted before the clear starts.

The counters are 32 bits, saturate at 0xFFFFFFFF and are cleared only by the
core reset. A commit does not clear them. A counter shows an event two cycles
after the response or transfer that it counts. Reserved event kinds count in
EVENT_COUNT only. INSERT_COUNT counts each insert and reinsert of a kick
chain that writes the table.

MAX_KICKS is the number of reinserts allowed in one kick chain. A victim whose
kick count exceeds it, or equals 7, is dropped, so a MAX_KICKS of 7 acts as 6.

AGE_INTERVAL must not exceed 1024 and AGE_LIMIT must not exceed 16383, which
keeps every elapsed time below half the tick wrap (specification, section
8.7). The hardware does not enforce these limits.

8 Configuration under traffic
=============================

Writes to registers with a partition copy (0x020 to 0x030, 0x038 and 0x040 to
0x058) reach the partitions in the order they were written, one cycle after
the core applies them. A write takes effect for ops granted after it reaches
the partitions. Ops already in flight may use the old or the new value.
AGE_INTERVAL and MAX_KICKS take effect in the engine two cycles after the
core applies them. A smaller AGE_INTERVAL written while an interval runs ends that interval
at once when the count has already passed the new value.

9 Ordering and contention
=========================

Where requests can meet on one address or resource the outcome is as listed
below. Where the order is free, every order listed is correct and the
testbench must accept each.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - One source on two lanes in the same cycle, or on a descriptor lane and
       the event lane
     - Order between lanes is free. Ops of one lane to one source keep their
       order, and each update is applied once.
   * - One source back to back on one lane
     - Each op sees the result of the one before, decayed by the tick
       difference only (specification, section 6.2).
   * - A lookup of a source whose own miss is queued and not yet inserted
     - The lookup may hit or miss. A miss reports status 1 only if it was
       queued itself, and the filter usually reports it as filtered.
   * - Two queued misses of the same key
     - The second INSERT finds the key present (mstat 1) and writes nothing,
       so the table holds one entry.
   * - An insert that evicts a victim, and a lookup of the victim
     - Normal ops to the partition are held through the whole kick chain. The
       lookup is answered before the insert, at the victim's old place, or
       after the chain, at its new place, or as a miss when the victim was
       dropped at the kick limit.
   * - An AGE op and a lookup of an aged entry
     - The lookup is answered before the AGE op (hit) or after it (miss).
   * - A normal op sent in the cycle before ``mnt_valid`` rises
     - It reaches the partition with ``mnt_valid`` and is answered before the
       exclusive op starts.
   * - An insert of a key that is present but aged
     - The key counts as present (mstat 1) and nothing is written.
   * - A configuration write under traffic
     - Ops in flight may use either value (section 8).
   * - A seed commit while ENABLE is 1, or in a write that sets ENABLE
     - Ignored.
   * - An AXI write pending when the core reset starts
     - Applied once after the clear that follows the core reset, then
       answered.
   * - A core reset during an AXI-to-core transfer, before the slave has
       seen the acknowledge
     - Applied after the clear that follows the core reset, then answered,
       so the register ends with the written value. When the core had
       already applied the write, the reset erased it and it is applied a
       second time. A COMMIT repeated this way clears the table once more.
   * - A core reset after the slave has seen the acknowledge
     - The write is answered and then lost with the configuration.
   * - An AXI reset during an AXI-to-core transfer
     - Applied exactly once when the core had taken the request before the
       AXI reset took effect, otherwise not at all, as when the core was
       clearing. No response is given.
   * - Both resets during an AXI-to-core transfer
     - The AXI reset withdraws the request before the clear ends, and the
       register ends at its reset value. No response is given.
   * - A read and a write outstanding together
     - The order in which the core handles them is free.
   * - A counter read while the counter changes
     - The value before or after the change is returned.
   * - A miss flood
     - Lossy. Misses that find the miss register busy are dropped and counted
       in MISS_DROPPED, and the engine keeps inserting queued misses.
   * - A victim beyond MAX_KICKS
     - Dropped and counted in KICK_DROPS.
   * - An event of kind 2 or 3
     - Accepted, counted in EVENT_COUNT and discarded. It reaches no
       partition.
   * - ``resN_ready`` held low
     - Lane N stops accepting when its 24 reorder tags are in use, which is
       25 descriptors beyond the results taken, because a result in the
       output register holds no tag. No result is lost or reordered.
