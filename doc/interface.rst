.. ======================================================================
.. interface.rst   ports, registers and ordering rules of hortensia_itp
.. ======================================================================

=====================================
hortensia-itp interface specification
=====================================

1. Overview
===========

hortensia_itp predicts the targets of indirect branches for both threads
of a core and serves the core's BTB with reads of its target store. All
ports but the APB slave are synchronous to ``clk`` (850 MHz). The APB
slave is synchronous to ``pclk`` (100 MHz), which is asynchronous to
``clk``. Cycle numbers in this document count rising edges of ``clk``.
A transfer takes place in the cycle in which valid and ready are both
high at the rising edge that ends it.

The parameter ``CHECKPOINTS`` is 20. Each thread has a ring of
``CHECKPOINTS + 2`` = 22 checkpoints, so a checkpoint id is 5 bits wide
and takes the values 0 to 21. Ids 22 to 31 name no checkpoint.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and scan ports are listed below.

================ ===== ===== =================================================
Port             Dir   Width Function
================ ===== ===== =================================================
clk              in    1     core clock, 850 MHz
rst_n            in    1     core reset, active low, asserted asynchronously
pclk             in    1     APB clock, 100 MHz
presetn          in    1     APB reset, active low, asserted asynchronously
scan_en          in    1     scan shift enable, 0 in functional mode
scan_in          in    9     scan chain inputs (chains 0 to 7 on clk, 8 on pclk)
scan_out         out   9     scan chain outputs, tied low until scan insertion
================ ===== ===== =================================================

2.2 Fetch port (north edge)
---------------------------

The fetch port takes one request per cycle for either thread and returns
one response per accepted request, in order.

================ ===== ===== =================================================
Port             Dir   Width Function
================ ===== ===== =================================================
fetch_req_valid  in    1     request valid
fetch_req_ready  out   2     bit t is high when a request of thread t is taken
fetch_req_thread in    1     thread of the request
fetch_req_pc     in    48    address of the indirect branch
fetch_rsp_valid  out   1     response valid
fetch_rsp_ready  in    1     response ready
fetch_rsp_hit    out   1     a target is predicted
fetch_rsp_target out   48    predicted target, zero on a miss
fetch_rsp_ckpt   out   5     checkpoint id allocated to the request
================ ===== ===== =================================================

A request is accepted when ``fetch_req_valid`` and
``fetch_req_ready[fetch_req_thread]`` are both high. ``fetch_req_ready``
comes from registers and never depends on the request inputs of the same
cycle.

2.3 BTB read ports (north edge)
-------------------------------

The two BTB read ports ``btb0_`` and ``btb1_`` are identical. A read
returns the target held at an index of the store. The response has no
backpressure.

================= ===== ===== ================================================
Port              Dir   Width Function
================= ===== ===== ================================================
btbN_req_valid    in    1     read request valid
btbN_req_ready    out   1     read request ready, from a register
btbN_req_index    in    11    store index (way in bits 10:8, set in bits 7:0)
btbN_rsp_valid    out   1     read data valid, one cycle per accepted read
btbN_rsp_target   out   48    target field of the entry
================= ===== ===== ================================================

2.4 Update port (south edge)
----------------------------

The branch unit reports the outcome of each predicted branch on the
update port. The port is credit based. The branch unit starts with no
credits after ``rst_n``, spends one credit for each cycle with
``upd_valid`` high, and gains one for each cycle with ``upd_credit``
high. The block never returns more than 16 credits in all.

================= ===== ===== ================================================
Port              Dir   Width Function
================= ===== ===== ================================================
upd_valid         in    1     update valid, only while a credit is held
upd_thread        in    1     thread of the branch
upd_ckpt          in    5     checkpoint id from the prediction's response
upd_mispredict    in    1     the prediction was wrong
upd_pc            in    48    address of the branch
upd_target        in    48    resolved target
upd_credit        out   1     one pulse returns one credit
================= ===== ===== ================================================

2.5 APB slave (west edge)
-------------------------

The APB4 slave has 32-bit data and a 12-bit byte address.

================= ===== ===== ================================================
Port              Dir   Width Function
================= ===== ===== ================================================
apb_psel          in    1     select
apb_penable       in    1     access phase
apb_pwrite        in    1     write
apb_paddr         in    12    byte address, bits 1:0 ignored
apb_pwdata        in    32    write data
apb_pstrb         in    4     byte strobes of a write
apb_pprot         in    3     protection, bit 0 (privileged) needed for writes
apb_prdata        out   32    read data
apb_pready        out   1     access complete
apb_pslverr       out   1     access failed
================= ===== ===== ================================================

3. Hashing and table formats
============================

3.1 Folds
---------

The folds below are exact, and the reference model computes them in the
same way. ``h`` is a 96-bit history and ``t`` a 48-bit target.

=============== ===============================================================
Name            Definition
=============== ===============================================================
fold9(h)        XOR of h[9k+8:9k] for k = 0 to 10, h zero-extended to 99 bits
fold18(h)       XOR of h[18k+17:18k] for k = 0 to 5, h zero-extended to 108 bits
swap18(x)       {x[8:0], x[17:9]}
fold8(t)        t[7:0] ^ t[15:8] ^ t[23:16] ^ t[31:24] ^ t[39:32] ^ t[47:40]
insert(h, f)    {h[91:0], 4'b0000} ^ {88'b0, f}, with f 8 bits wide
=============== ===============================================================

3.2 History and hash
--------------------

Each thread has a 96-bit speculative path history, zero after ``rst_n``.
A prediction with a hit changes it to ``insert(h, fold8(target))`` and a
miss to ``insert(h, 8'h00)``. A killed prediction leaves it unchanged.

Prediction j of a thread hashes the lagged history ``hl``, the history
after prediction j-4 of the same thread. The first three predictions
after ``rst_n`` and any prediction whose j-4 precedes the reset use the
reset history (zero). The lag counts predictions on the path, so the
cycle spacing of requests never changes a set or tag. After a repair at
checkpoint c, prediction c+1 hashes the history after prediction c-3.

================ ==============================================================
Field            Definition
================ ==============================================================
set[8:0]         pc[10:2] ^ pc[19:11] ^ fold9(hl)
tag[17:0]        pc[37:20] ^ {8'b0, pc[47:38]} ^ swap18(fold18(hl))
================ ==============================================================

3.3 Indirect target table
-------------------------

The table has 512 sets of four ways. SRAM k (k = set[8]) holds the set in
row set[7:0], with way w in bits 32w+31 to 32w.

====== ===========================================
Bits   Field
====== ===========================================
31     valid
30:13  tag
12:2   target index
1:0    confidence
====== ===========================================

3.4 Target store
----------------

The store has 256 sets of eight ways. Way w is held in bank w, and the
set of a target is fold8(target). The index of an entry is {way, set}.
Since every entry of set s holds a target whose fold is s, the history
insertion of a hit equals bits 7:0 of its index.

====== ===========================================
Bits   Field
====== ===========================================
63     valid
62:61  hysteresis
60:13  target
12:0   zero
====== ===========================================

4. Fetch port behaviour
=======================

4.1 Prediction
--------------

An accepted request of thread t is given the checkpoint at the tail of
t's ring. Its response carries that checkpoint id. The response is a hit
when the global enable is set, the request is not killed, and some valid
way of the ITT row of its set holds its tag (the lowest such way when
several do). A hit returns the target field of the store entry named by
that way's index. A miss returns zero.

With ``fetch_rsp_ready`` high and the response FIFO empty, a request
accepted in cycle A gives ``fetch_rsp_valid`` in cycle A+5. Responses
leave in the order of acceptance, across both threads. The FIFO holds
eight responses, and ``fetch_req_ready`` is lowered so that it never
overflows.

While ``fetch_rsp_valid`` is low, ``fetch_rsp_hit``, ``fetch_rsp_target``
and ``fetch_rsp_ckpt`` hold the values of the last cycle in which it was
high. ``rst_n`` changes only ``fetch_rsp_hit`` of the three (section
7.1). Before the first response after power-up the fields are undefined.

4.2 Checkpoints
---------------

Each thread has a ring of 22 checkpoints (ids 0 to 21) with a head and
a tail. A checkpoint is live from its allocation in the acceptance cycle
until the head passes it or a repair frees it, so the checkpoints of
requests in flight are live. At most 20 checkpoints of a thread are
live, and ``fetch_req_ready[t]`` is low in every cycle in which 20
checkpoints of thread t are live. The history of a checkpoint is stored
four cycles after acceptance, and from then on the checkpoint can be
resolved by its update (section 5.1). The head passes an entry resolved
in U1 at the end of U1+1 if the head then points to it, and it passes at
most one entry per cycle. Passed entries become free. At the live limit
``fetch_req_ready[t]`` therefore rises in U1+2 at the earliest.

Because the ring has two entries more than the live limit, the two
entries behind the head are never reallocated. After a repair at the
head c, predictions c+1 and c+2 hash the histories stored in c-2 and c-1
(section 3.2), and those entries are reallocated only after both
predictions have read them.

4.3 Ready
---------

``fetch_req_ready`` is low for both threads while ``rst_n`` is asserted,
during the reset synchronizer's two cycles, during a table sweep, and for
one cycle for each table slot or BTB bubble (section 6.3). Bit t is also
low in a cycle in which 20 checkpoints of thread t are live (section
4.2), in the cycle after a mispredict of thread t on the update port,
and when eight requests are in flight or waiting in the FIFO, so a ninth
is never taken. Apart from these cases it is high.

After ``rst_n`` the ring of each thread starts at entry 0, so the first
request of a thread gets checkpoint 0.

5. Update port behaviour
========================

5.1 Resolution and repair
-------------------------

Updates are handled one per cycle in arrival order. An update on the
port in cycle U takes effect in cycle U+1, against the checkpoint rings
as every earlier update left them.

The table below gives the effect of an update on the checkpoint that
it names.

=============================== ==============================================
Checkpoint                      Effect
=============================== ==============================================
live, written and unresolved    resolved. With upd_mispredict, also repaired
free, resolved or not written   dropped, credit returned, UPDATE_ERROR set
=============================== ==============================================

A checkpoint is written when its history is stored, four cycles after
its request was accepted. For a request of thread t accepted in cycle A
with checkpoint X, an update of thread t naming X on the port in cycles
A to A+3 is dropped, and one in cycle A+4 or later is handled by the
table above. The response of that request leaves in cycle A+5 at the
earliest (section 4.1), so an update that names an id already seen on
``fetch_rsp_ckpt`` is never dropped as not written. The branch unit
sends updates only for ids that it has received on ``fetch_rsp_ckpt``.

Each thread has its own ring, so the rule applies only to updates of
thread t. An update of the other thread naming X in cycles A to A+3 is
handled by the table above against that thread's ring. An update taken
in cycle A+4 or later finds the prediction of X stored with its history,
whether or not X's response has left, and section 5.3 applies to it
unchanged.

A repair of checkpoint c of thread t sets t's history to
``insert(H(c), fold8(upd_target))`` in revision A0 and
``insert(H(c), fold8(upd_target ^ {upd_pc[47:2], 2'b00}))`` in revision
B0 (ECO A), where H(c) is the history held
before prediction c's insertion, and moves the tail to c+1, which frees
every checkpoint younger than c. Requests of t in flight before the
response FIFO in cycle U+1 are killed. A killed request still responds in
order, with ``fetch_rsp_hit`` low, and its checkpoint id is not to be
used.

A checkpoint id of 22 or more is never live, so its update is dropped.
A dropped mispredict repairs nothing and kills no request, but
``fetch_req_ready[t]`` is still low in cycle U+1 (section 5.2).

5.2 Redirect boundary
---------------------

Let U be the cycle in which a mispredict of thread t is on the update
port. ``fetch_req_ready[t]`` is low in cycle U+1, so the first request of
t accepted after the redirect is accepted in U+2 or later, and it sees
the repaired ring and history. The fetch unit sends no wrong-path request
of t after cycle U. After a mispredict for c, the branch unit sends no
update for a checkpoint of t younger than c.

5.3 Training
------------

An update that resolves a checkpoint whose prediction was a hit, with
``upd_mispredict`` low, confidence 3 and hysteresis 3, changes nothing
and releases its credit. Every other resolving update enters the
16-entry update queue, and its credit is owed when it leaves the queue.
Dropped updates also owe their credit. A dropped or released update owes
its credit in U1, a queue entry that trains owes it in the cycle in which
its write slot is at F0, and one that leaves untrained in the cycle in
which it leaves. Every credit owed in one cycle is kept. Owed credits are
returned on ``upd_credit`` one per cycle in the order owed, each at the
earliest in the second cycle after it is owed.

A queue entry trains with the resolved target T, the set s and tag g
recomputed from ``upd_pc`` and the folded lagged history kept in the
checkpoint, and the store set S = fold8(T). It reads ITT row s and store
set S from all eight banks, then writes both back.

1. Store. If a bank w holds a valid entry with target T (the lowest such
   w), its hysteresis is raised by one, saturating at 3. Otherwise the
   lowest way that is invalid or has hysteresis 0 is written with valid,
   hysteresis 1 and T. Otherwise the allocation fails, every bank's
   hysteresis in set S is lowered by one, and the ITT is not written.
   The index I is {w, S}.
2. ITT. If a valid way m of row s holds tag g (the lowest such m) and
   its index is I, its confidence is raised by one, saturating at 3. If
   its index differs, a confidence of 0 is replaced by index I, and any
   other confidence is lowered by one. With no such way, the lowest
   invalid way, else the lowest way of least confidence, is written with
   valid, g, I and confidence 0.

While ENABLE reads 0 in ``clk`` and no sweep is pending or running, one
queue entry per cycle leaves without reading or writing the tables.
While a sweep is pending or running, entries wait, also with ENABLE
clear. An entry whose read slot was placed before the enable cleared in
``clk`` finishes its write slot.

6. Tables, BTB reads and slots
==============================

6.1 BTB reads
-------------

A read accepted in cycle A without a bank conflict gives
``btbN_rsp_valid`` in cycle A+3, with the target field of entry
``btbN_req_index``. While ``btbN_rsp_valid`` is low, ``btbN_rsp_target``
holds the target of the port's last response, except after ``rst_n``
(section 7.1).

6.2 Bank conflicts
------------------

A table slot, a prediction, btb0 and btb1 meet at the banks in one
cycle. A table slot holds all eight banks and is always served. Among
the others, reads of one bank and one row share the read. Otherwise the
prediction is served first, then the BTB port that has waited longer,
then btb0, then btb1. A prediction whose thread is repaired in the cycle
in which it is in F3 still takes its bank, and a BTB read of another row
of that bank loses that cycle. One killed in F1 or F2 takes no bank. A
port that loses, to a slot or to another read, keeps its request and
holds ``btbN_req_ready`` low. A port that loses
twice has one F0 bubble inserted for it, which reaches the banks three
cycles later. The bubble is asked for in the cycle of the second loss,
and a read accepted in the cycle of its predecessor's first loss has its
own bubble asked for one cycle after the predecessor's. A bubble is
placed at F0 in the first cycle from the next one on in which no write
slot is due. With no table slot in the way, a BTB read therefore
completes within nine cycles of its acceptance, even with both ports and
a prediction every cycle on one bank. When a queue entry's read or write
slot reaches the banks while the read waits, it completes within 13
cycles.

A read accepted in cycle A is first presented to the banks in A+1, or
in the cycle after the grant of its own port's earlier read if that is
later. It is presented again in every cycle until it is granted, and it
waits in each cycle after its first presentation up to its grant. The
ready rule of section 6.5 lowers ``btbN_req_ready`` ahead of the
conflicts that it can foresee. A second read can still be held behind a
waiting one after a loss that the rule does not foresee, and the port
then has one bubble inserted for each of the two reads.

6.3 Table slots
---------------

Training and the sweep take the tables through slots. A slot is a cycle
in which no fetch request is accepted, and it holds the ITT for one cycle
and all eight banks for one cycle, two cycles later (F1 and F3). Each queue entry
takes a read slot and a write slot. A table slot at F0 in cycle Y holds
both bits of ``fetch_req_ready`` low in Y, and ``btbN_req_ready`` low in
Y+2, the cycle before the slot reaches the banks, so a BTB read never
meets a slot in the cycle after its acceptance. A BTB bubble also holds
``fetch_req_ready`` low but not ``btbN_req_ready``. A read that then loses its bank, and
a read accepted in the cycle in which the port's previous read lost its
bank, can meet slots while they wait. The slot takes every bank, the
waiting read keeps its request, and a slot's write or compare is never
changed by it. An entry whose ITT set or store set matches an older
entry still in training waits for that entry's write slot, and its read
slot then comes at the earliest in the next cycle.

6.4 Order of table writes and reads
-----------------------------------

A prediction reads the ITT three cycles and the store one cycle before
its response leaves F4. A write slot is seen by every later read of its
row. Where a prediction or BTB read meets the training of its own row in
flight, the order is free, and it returns either the old or the new
content.

6.5 BTB ready
-------------

``btbN_req_ready`` is registered, so its value in cycle X is decided at
the rising edge that starts X from the state of cycle X-1. In every
cycle it is low when one of the conditions below holds for port N, and
high otherwise.

===  =========================================================================
No.  Condition for ``btbN_req_ready`` low in cycle X
===  =========================================================================
1    ``rst_n`` was low at the rising edge that starts X, or X is among the
     258 cycles that follow the release (section 7.1).
2    An INVALIDATE is pending or its sweep runs: from the cycle after the
     command reaches ``clk`` to the last cycle of the sweep (section 7.3).
3    A read of port N presented in X-1 was not granted, so it waits in X.
4    A table slot is at F0 in X-2, which reaches the banks in X+1.
5    The read that port N first presents in X is on the bank of the
     prediction in F3 in X.
6    The read that port N first presents in X is on the bank of a read of
     the other port that goes first in X. For btb0 that is a btb1 read
     that waits in X, and for btb1 any btb0 read presented in X.
===  =========================================================================

Conditions 5 and 6 hold whether or not the rows match. The prediction in
F3 in X is the request accepted in X-3 when its ITT compare in F2 hits,
with the global enable set in F2, and its bank is bits 10:8 of the hit
way's index. A request killed in F1, by a mispredict of its thread on the
update port in its acceptance cycle X-3, has no prediction in F3. A
request killed in F2, by a mispredict in X-2, still counts, although it
reads no bank, and one killed in F3, by a mispredict in X-1, still reads
its bank (section 6.2). In revision B0 the compare is the one
before the barrier's forced miss (section 8.3).

Each term follows from the ports. Grants show as ``btbN_rsp_valid`` two
cycles later, table slots as cycles in which both bits of
``fetch_req_ready`` are low and no BTB bubble is placed (section 6.3),
and the compare of a prediction as its response, or where the response
is a miss, killed or forced, from the table contents.

7. Reset and sweep
==================

7.1 rst_n
---------

While ``rst_n`` is low, every ready, ``fetch_rsp_valid``,
``btbN_rsp_valid`` and ``upd_credit`` is low, and ``upd_valid`` is
ignored. Every ready is low from the first rising edge at which
``rst_n`` is low. From that edge ``fetch_rsp_hit`` is low until the next
response, and ``fetch_rsp_target`` and ``fetch_rsp_ckpt`` keep their
values. At that edge ``btbN_rsp_target`` can take the target of a read
that the reset cancels, and from the second edge it is zero until the
port's next response. The release passes through a two-flop
synchronizer. The block then writes zero to every row of all ten SRAMs
in 256 cycles, with fetch and BTB ready low and no credits returned, and
then returns 16 credits, one per cycle. For ``rst_n`` high from cycle R
on, the sweep writes rows 0 to 255 in cycles R+2 to R+257, and
``btbN_req_ready`` is high in R+258. Histories are zero, rings empty,
the queue empty, and counters and UPDATE_ERROR zero. ``rst_n`` alone
leaves the APB registers in ``pclk`` as they were. An APB access to a
``clk`` register that waits when ``rst_n`` asserts ends with
``apb_pslverr`` once the reset is seen in ``pclk``.

7.2 presetn
-----------

``presetn`` alone returns CONTROL to its reset value and drops an APB
access in progress. The ``clk`` side finishes a handshake in progress on
its own, and the next access to a ``clk`` register raises its request
only after that acknowledge has been seen low (section 8.1). The
prediction state is not affected.

7.3 INVALIDATE
--------------

A write of 1 to COMMAND.INVALIDATE lets every queue entry already in
training finish its write slot and then sweeps all ten SRAMs as after
reset. The command reaches ``clk`` at the fourth ``clk`` edge after the
request rises (section 8.1), and fetch and BTB ready are low from the
cycle that begins at the fifth until the sweep ends. Let X be the first
cycle, from the one that begins at the fifth edge, in which no request
is in F1 to F4, no accepted BTB read is unanswered, and every entry
already in training has passed F3 of its write slot. The sweep writes
row 0 in X+1 and row 255 in X+256, and the readies can be high again
from X+257.

An INVALIDATE that reaches ``clk`` while another is pending joins it.
One that reaches ``clk`` during a sweep, the reset sweep included,
starts another sweep after it, whose X is at the earliest the cycle
after that sweep's last row. While a sweep is pending or running,
updates still resolve and repair, queue entries wait, also with ENABLE
clear, and the credits of dropped and settled updates are still
returned. Histories and rings are not changed.

8. Registers
============

8.1 Access rules
----------------

Registers are 32 bits wide and word aligned. Writes need
``apb_pprot[0]``; a write without it ends with ``apb_pslverr`` and
changes nothing. Bytes with ``apb_pstrb`` low are not written. An access
to an address outside the map ends with ``apb_pslverr`` and reads zero.
Registers in ``pclk`` complete with no wait state, except that an access
set up in the first ``pclk`` cycle after ``presetn`` rises waits two
cycles for the reset synchronizer of the APB slave. Registers in ``clk``
are reached through a four-phase request and acknowledge handshake, and
the access waits with ``apb_pready`` low until the acknowledge arrives.
While the ``clk`` domain is in reset, an access to a ``clk`` register
ends at once with ``apb_pslverr``. The ``pclk`` side sees the ``clk``
reset two to three ``pclk`` edges after it asserts and after it is
released, so an access to a ``clk`` register in the first three ``pclk``
cycles after ``rst_n`` rises can still end with ``apb_pslverr``.
``rst_n`` must be held low for at least four ``pclk`` cycles, because a
shorter reset can let the ``clk`` side serve a write that APB has already
ended with ``apb_pslverr``.

An error ends the access in its first access cycle and reads zero.
``apb_prdata`` is zero in every response but a successful read. Only
byte 0 of a write is used. Writes to counters, and in revision A0 to
BARRIER, are ignored without an error. A drop and a write-1-to-clear of
UPDATE_ERROR in one cycle leave the bit set. An event is counted two
``clk`` edges after its cycle. A drop sets UPDATE_ERROR at the edge at
which DROPPED counts it, two ``clk`` edges after U1.

The APB slave starts an access at the ``pclk`` edge that ends its setup
phase, or at the third ``pclk`` edge after ``presetn`` rises if that is
later. An access to a ``pclk`` register, and an access that is refused
at its start, raises ``apb_pready`` at that edge. An access to a ``clk``
register raises its request at that edge, or at the edge after the one
at which the acknowledge of the previous handshake is seen low if that
is later. A request raised while the previous acknowledge is still high
would be answered by it, and with ``clk`` slower than ``pclk``, or
``pclk`` much faster, an access can start that early. The edges of the
handshake are given below, counted from the edge that raises or drops
the request.

================================ ===============================================
Event                            Edge
================================ ===============================================
request taken in ``clk``         second ``clk`` edge after the request rises
write takes effect, read value   fourth ``clk`` edge after the request rises
acknowledge rises                fourth ``clk`` edge after the request rises
``apb_pready`` rises             third ``pclk`` edge after the acknowledge rises
acknowledge falls                third ``clk`` edge after the request drops
acknowledge seen low in ``pclk`` second ``pclk`` edge after it falls
================================ ===============================================

A read returns the value held in the ``clk`` cycle that the fourth edge
ends. The request drops at the edge that raises ``apb_pready``. At 850
and 100 MHz the fourth ``clk`` edge always comes before the next
``pclk`` edge, so an access to a ``clk`` register has three wait states,
or four when its setup phase directly follows the end of another
acknowledged access to a ``clk`` register, plus one for each edge by
which its start waits for ``presetn``. A
synchronizer flop whose input changes close to its edge can take the
change one edge later. At 850 and 100 MHz that never moves
``apb_pready``, because the acknowledge rises 3.5 to 6 ns after the
``pclk`` edge that raised the request.

8.2 Register map
----------------

The register map is given below. Counters are 32 bits, count up from
zero after ``rst_n``, and wrap.

====== ============== ====== ====== =========================================
Offset Name           Domain Access Function
====== ============== ====== ====== =========================================
0x000  CONTROL        pclk   RW     bit 0 ENABLE, reset 1
0x004  COMMAND        clk    W      bit 0 INVALIDATE, write 1 to sweep; reads 0
0x008  BARRIER        pclk   RO     revision A0: reserved, reads zero
0x00C  STATUS         clk    RW1C   bit 0 SWEEP_BUSY (RO), bit 1 UPDATE_ERROR
0x010  PREDICTIONS    clk    RO     accepted fetch requests
0x014  HITS           clk    RO     responses with fetch_rsp_hit
0x018  MISPREDICTS    clk    RO     resolving updates with upd_mispredict
0x01C  ALLOCATIONS    clk    RO     store entries installed by training
0x020  ALLOC_FAILS    clk    RO     failed store allocations
0x024  DROPPED        clk    RO     dropped updates (section 5.1)
====== ============== ====== ====== =========================================

ENABLE reaches ``clk`` through a two-flop synchronizer. While it reads
0 in ``clk`` every prediction misses and updates still resolve and
repair. Queue entries then leave without training, one per cycle, while
no sweep is pending or running, and wait while one is (section 5.3).
SWEEP_BUSY is 1 in exactly the cycles in which a pending or running
sweep holds fetch and BTB ready low.

8.3 BARRIER in revision B0
--------------------------

Revision B0 gives each thread a prediction barrier in the BARRIER word,
with the fields below. Writes need ``apb_pprot[0]`` and byte 0, as for
CONTROL, and the word completes with no wait state.

====== ========== ====== ==============================================
Bits   Name       Access Function
====== ========== ====== ==============================================
0      BARRIER0   RW     barrier of thread 0, reset 0 by presetn
1      BARRIER1   RW     barrier of thread 1, reset 0 by presetn
8      ACTIVE0    RO     barrier of thread 0 in force
9      ACTIVE1    RO     barrier of thread 1 in force
====== ========== ====== ==============================================

A write changes the bits at the ``pclk`` edge that ends its setup
phase, which is also the edge that raises ``apb_pready``. A write set up
in the first ``pclk`` cycle after ``presetn`` waits two cycles for the
reset synchronizer and then takes effect in the same way. BARRIERt
reaches ``clk`` through a two-flop synchronizer. Let W be the ``clk``
cycle in which the writing edge falls, and B the ``clk`` cycle in which
the synchronized bit changes, which is W+2. After a set, every request
of thread t accepted in cycle W or later, which is in F2 in cycle B or
later, responds with ``fetch_rsp_hit`` low and a zero target, as for a
table miss, and inserts zero bits into the history. Requests accepted
before W keep their prediction, and after a clear the requests accepted
in W or later predict again. Updates still resolve, repair and train.

The drained state of thread t is registered in ``clk``. After a set it
rises at the end of cycle B+1, or at the end of cycle P+2 if that is
later, where P is the cycle in which the last request accepted before B
leaves the response FIFO. The count of those requests covers both
threads and follows a registered pop. After a clear the drained state
falls at the end of cycle B+1. ACTIVEt reaches ``pclk`` through a
two-flop synchronizer, so a read whose setup phase ends at the third
``pclk`` edge after the drained state changes returns the new value, and
a read whose setup phase ends at the second or earlier returns the old
one.

The table below gives these windows for synchronizers of n flops into
``clk`` and m flops back into ``pclk``, and their values for the two-flop
synchronizers at 850 and 100 MHz, where they depend on the phase of the
two clocks. E is the ``pclk`` edge that writes BARRIER.

================ ========================== ==================================
Event            n and m flops              At 850 and 100 MHz, n = m = 2
================ ========================== ==================================
First forced     request accepted in W+n-2  request accepted in the ``clk``
                                            cycle of E
B begins         cycle W+n                  1 to 2 ``clk`` cycles after E
Drained rises    end of cycle B+1, or of    3 to 4 ``clk`` cycles after E, or
                 cycle P+2 if later         2 after the end of cycle P
ACTIVEt changes  read set up at the         25.5 ``clk`` cycles (3 ``pclk``)
                 (m+1)th ``pclk`` edge      after E with no request to wait
                 after drained changes      for, else 19 to 27.5 ``clk``
                                            cycles after the end of cycle P
================ ========================== ==================================

In silicon a synchronizer flop that samples its input as it changes can
resolve either way, which can delay B by one ``clk`` cycle and ACTIVEt by
one ``pclk`` cycle. BARRIERt must be set only while ACTIVEt reads 0,
because until then ACTIVEt can still show the barrier before. ``rst_n``
alone keeps BARRIER and clears ACTIVE, which rises again within 8
``pclk`` cycles after the ``clk`` side has left reset. The prediction that
a BTB port's ready foresees in F3 (section 6.5) is the unforced compare,
so a forced miss can still lower a BTB ready.

