.. ======================================================================
.. specification.rst   design specification of hortensia_itp
.. ======================================================================

===========================
hortensia-itp specification
===========================

1. Design
=========

1.1 Function
------------

hortensia_itp predicts the targets of indirect branches for the two
threads of a server core. A fetch request hashes its branch PC with the
thread's 96-bit speculative path history into a 4-way indirect target
table (ITT). A hit gives an 11-bit index into a store of 2,048 unique
48-bit targets, and the store returns the target. The store is
deduplicated, so a target that many branches share is held once. The
core's BTB reads the same store by index on two ports. The branch unit
reports each predicted branch on the update port, and the update
resolves the branch's checkpoint, repairs the history after a
mispredict and trains both tables through the update queue.

The block is one flat level, ``hortensia_itp``, in the ASAP7 PDK at
850 MHz, with ten SRAM macros. Its ports, registers, hash and table
formats, and the ordering rules at its ports are given in the
hortensia-itp interface specification.

1.2 Units and data flow
-----------------------

A request enters on the north edge and is registered in F0, where it
takes the next checkpoint of its thread. In F1 the lagged history is
read from the checkpoint array in the south band, folded and combined
with the PC into a set and a tag. The set addresses one of the two ITT
SRAMs at the centre of the macro band, and in F2 the returned row is
compared with the tag. In F3 the hit index selects a bank and a row of
the store. In F4 the bank returns the target, which goes north to the
response FIFO while its fold goes south to the history.

BTB reads enter on the north edge and meet the prediction at the bank
arbiter in the cycle of F3. Updates enter on the south edge, where they
resolve and repair checkpoints and, when there is something to train,
join the update queue. The training engine reaches the ITT and the store
through slots, which the slot scheduler opens as bubbles at F0. Each
SRAM therefore needs only its single port.

The units and their places in the floorplan are listed below.

================ ========================= ===============================================
Unit             Place                     Function
================ ========================= ===============================================
fetch port       north band                request registers, ready, response FIFO
BTB ports        north band                request and response registers of btb0, btb1
read trees       north band                final OR of the gated bank outputs
slot scheduler   north band                bubbles at F0 for slots and waiting BTB reads
ITT              macro band, centre        two 256x128 SRAMs with address and write muxes
target store     macro band, two groups    eight 256x64 SRAMs, one per way
bank slices      channels                  read capture, compare, write mux, read gating
bank arbiter     channels                  one grant per bank and cycle
history          south band                history registers, lag read, insert, repair
checkpoints      south band                one array per thread, thread 0 west
update intake    south band                update register, resolve, repair, credits
update queue     south band, at channels   entries waiting for training
training engine  south band, at channels   read slot, compare, write slot
APB block        west edge                 APB slave, CONTROL, clk handshake
clock gates      west edge, middle         root gates beside the clock entry
================ ========================= ===============================================

1.3 Targets
-----------

The block is built to the targets below. Throughput and latency hold
without bank conflicts.

======================= ===================================================
Target                  Value
======================= ===================================================
clk                     850 MHz (1,176 ps)
pclk                    100 MHz, asynchronous to clk
scan shift              100 MHz on both clocks
clock uncertainty       35 ps setup, 8 ps hold
setup corner            SS (0.63 V, 100 C) with OCV
hold corners            SS and FF
port delays             section 10.3
throughput              one prediction and two BTB reads per cycle
prediction latency      at most 6 cycles from request
BTB read latency        at most 4 cycles from request
outline                 near 1.5:1 at 46% utilization
routing layers          M1 to M7
static IR drop          3% per rail
SLVT share              at most 25% of cells
idle power              section 11.1
size                    about 48,000 cells (section 12)
======================= ===================================================

2. Pipelines
============

2.1 Fetch pipeline
------------------

A prediction passes through the six stages below. F1 to F4 do not stall,
so no SRAM output has to be held. Backpressure on the response is taken
by the response FIFO, and fetch_req_ready reserves room in it for the
requests in flight.

===== ======================================================================
Stage Work
===== ======================================================================
F0    The request is accepted, PC and thread are registered, and the
      checkpoint at the tail of the thread's ring is allocated.
F1    The lagged history (section 4.1) is read and folded, and with the
      folded PC it gives set and tag. The set drives one ITT SRAM.
F2    The ITT row is captured and its four ways are compared with the
      tag. Hit way, index and confidence are registered.
F3    The index is split into bank and row, the bank arbiter grants the
      bank, and the bank address is driven.
F4    The bank is read and its gated output joins the read tree north.
      The target fold goes south and is inserted into the history. The
      checkpoint is written and the response enters the FIFO.
F5    The response leaves the 8-entry response FIFO on fetch_rsp_valid.
===== ======================================================================

A request whose thread is repaired while it is in F1 to F4 is killed
(section 4.3). A cleared global enable turns the result into a miss in
F2. With the FIFO empty, the response leaves in F5, one cycle inside the
limit.

2.2 BTB reads
-------------

A BTB read passes through the four stages below, which run beside F3
and F4.

===== ======================================================================
Stage Work
===== ======================================================================
B0    The read is accepted and its index registered.
B1    The bank arbiter grants the bank, in the cycle of F3.
B2    The bank is read and its gated output joins the port's read tree.
B3    The target is registered and presented with btbN_rsp_valid.
===== ======================================================================

A slot holds all eight banks when it reaches F3. The slot scheduler
knows each slot three cycles ahead, so btbN_req_ready is low in the cycle
before a slot reaches B1, and a read meets no slot in its first B1
cycle. A read that has lost its bank and waits can meet slots, and it
keeps its request through them (section 2.5).

The ports foresee a prediction from its F2 compare, one cycle before
F3, so a prediction that a repair kills in F2 or F3 still lowers
btbN_req_ready for a read on its bank. One killed in F2 reads no bank,
and one whose thread is repaired while it is in F3 still reads its bank
(interface specification, sections 6.2 and 6.5). Run test=resets of the
bench shows the second case in cycle 587. A mispredict of thread 0 on
the update port in cycle 586 repairs the thread in 587, while its
request accepted in 584 is in F3, and btb1_req_ready is low in 587 for
a read of bank 3. No read is lost or delayed beyond its bound, and the
cost is one cycle without a BTB acceptance on that port.

2.3 Update stages
-----------------

An update passes through two stages, listed below.

===== ======================================================================
Stage Work
===== ======================================================================
U0    The update is on the port and is captured in the update register.
      A mispredict loads fetch_req_ready of its thread low for U1.
U1    The liveness check, resolve, repair and tail move take effect
      together. The training set and tag are recomputed, and the update
      joins the queue or releases its credit.
===== ======================================================================

One update is handled per cycle, in arrival order. Because all of its
effects happen in U1, each update is checked against the rings as the
update before it left them. The training hash takes the registered
upd_pc and the folds kept in the checkpoint, beside the repair logic.

2.4 Slots and the training engine
---------------------------------

A slot is a bubble that the slot scheduler places at F0 by holding both
bits of fetch_req_ready low for one cycle. The bubble reaches the ITT in
F1 and all eight banks in F3, so a slot costs one cycle of predictions
and one cycle of BTB reads. A write slot is due exactly five cycles
after its entry's read slot and never moves, so it goes first. The
scheduler then places a bubble for a waiting BTB port (section 2.5), and
a read slot only when no bubble is wanted. During a sweep each cycle is
a slot.

Each queue entry takes a read slot and a write slot. The engine is
pipelined, so the next entry's read slot can follow in the next cycle.
The steps of one entry, counted from the cycle R in which its read slot
is at F0, are listed below.

======= ====================================================================
Cycle   Step
======= ====================================================================
R       read slot at F0
R+1     ITT row of the entry's set addressed
R+2     ITT row captured, recomputed tag compared with its four ways
R+3     store set addressed in all eight banks, target sent to the slices
R+4     each bank slice compares its entry and returns match, valid and
        hysteresis
R+5     store way, hysteresis changes and ITT entry chosen, write slot at
        F0 at the earliest
R+6     ITT row written
R+8     store set written in all eight banks
======= ====================================================================

Read slots start in queue order. An entry whose ITT set or store set
matches an older entry still in the engine has its read slot placed at
F0 in the cycle after that entry's write slot at the earliest, and it
holds the entries behind it. The older entry's ITT write (F1) and store
write (F3) then still come before the new entry's reads, so no
read-modify-write overlaps another on one row. An entry leaves the queue
after its write slot. A credit is owed when an entry leaves the queue or
a released update skips it, and a counter of owed credits sends at most
one upd_credit pulse per cycle. A write slot, an untrained leave and a
skip can owe credits in one cycle, and the counter adds them all. While
the global enable is clear, entries leave without slots.

2.5 Bank arbiter
----------------

Each bank is granted for one cycle in F3 and B1 to a slot, the
prediction, btb0 or btb1. A slot holds all eight banks and always wins,
so a training write into a bank is never lost to a waiting read, and a
read slot always compares the row that training addressed. Among the
reads, those of one bank and one row share the read, and otherwise the
order of interface specification section 6.2 applies. A port that loses,
to a slot or to a read, keeps its request and holds its ready low. After
its second loss the slot scheduler places a bubble for it at F0, which
frees the bank three cycles later. Each bank gates its output with its
owner, so the read tree of each consumer (prediction, btb0, btb1) is a
plain OR.

2.6 BTB wait under bank conflicts
---------------------------------

The cycles below work through a prediction on bank 3 in each cycle
with btb0 and btb1 both accepted in cycle A for other rows of bank 3.
Requests accepted up to A+2 keep bank 3 busy in F3 up to A+5.

======= ================ ================= ================= ==============
Cycle   F3 on bank 3     btb0              btb1              F0
======= ================ ================= ================= ==============
A       prediction       accepted (B0)     accepted (B0)     request
A+1     prediction       loses             loses             request
A+2     prediction       loses again       loses again       request
A+3     prediction       waits             waits             btb0 bubble
A+4     prediction       waits             waits             btb1 bubble
A+5     prediction       waits             waits             request
A+6     btb0 bubble      granted (B1)      waits             request
A+7     btb1 bubble      read (B2)         granted (B1)      request
A+8     prediction       presented (B3)    read (B2)         request
A+9     prediction                         presented (B3)    request
======= ================ ================= ================= ==============

Both ports lose twice by A+2 and ask for a bubble. The scheduler places
one bubble per cycle, in A+3 and A+4, and each reaches F3 three cycles
later. btb0 completes after 8 cycles and btb1 after 9, the bound given
in interface specification section 6.2. When the ports are accepted in
different cycles, the port that has waited longer takes the first free
bank cycle, so a bubble placed for one port is never taken by a port that
started waiting later, and each port still completes within nine cycles.

Training slots lengthen the wait. The second table below repeats the
case with read slots at F0 in cycles A-1 to A+2, the most that can lie
there. A read slot at F0 in A-2 would reach the banks in A+1, so neither
port would be ready in A, and from A+2 the wanted bubbles hold back
further read slots. The four write slots of those entries are due at F0
in A+4 to A+7 and go before any bubble, so the second bubble waits until
A+8.

======= ================ ================= ================= ==============
Cycle   F3 on bank 3     btb0              btb1              F0
======= ================ ================= ================= ==============
A-1                                                          read slot
A       prediction       accepted (B0)     accepted (B0)     read slot
A+1     prediction       loses             loses             read slot
A+2     read slot        loses again       loses again       read slot
A+3     read slot        waits             waits             btb0 bubble
A+4     read slot        waits             waits             write slot
A+5     read slot        waits             waits             write slot
A+6     btb0 bubble      granted (B1)      waits             write slot
A+7     write slot       read (B2)         waits             write slot
A+8     write slot       presented (B3)    waits             btb1 bubble
A+9     write slot                         waits             request
A+10    write slot                         waits             request
A+11    btb1 bubble                        granted (B1)      request
A+12    prediction                         read (B2)         request
A+13    prediction                         presented (B3)    request
======= ================ ================= ================= ==============

btb1 completes after 13 cycles, the bound with training slots given in
interface specification section 6.2. A port that starts waiting alone
finds no write slot due in its bubble cycle, because that write slot's
read slot would have reached the banks in the cycle after the port's
acceptance. Its bubble is therefore placed at once, and it completes
within eight cycles. The sweep never meets a waiting read, since it
starts only when every accepted read has been answered.

3. Storage
==========

The storage of the block is listed below. The entry formats and the
placement of sets in rows are given in interface specification,
section 3.

================ ========================= ================================ ========
Structure        Implementation            Organization                     Bits
================ ========================= ================================ ========
ITT              2 x fakeram_256x128       256 rows, four 32-bit entries     65,536
target store     8 x fakeram_256x64        256 rows, one 64-bit entry       131,072
checkpoints      flops                     22 per thread, 128 bits            5,632
ring status      flops                     2 bits per checkpoint                 88
update queue     flops                     16 entries, 75 bits                1,200
history          flops                     one 96-bit register per thread       192
response FIFO    flops                     8 entries, 54 bits                   432
================ ========================= ================================ ========

A checkpoint holds the 128 bits of data below, and its ring keeps two
status bits beside it. Both status bits are cleared while the entry's
request is in F1, and the written bit is set by the F4 write.

============================================================ ==========
Field                                                        Bits
============================================================ ==========
history before the prediction's insertion                    96
folded lagged history used by the hash (set 9, tag 18)       27
prediction record (hit, confidence 2, hysteresis 2)          5
resolved (status)                                            1
written (status)                                             1
============================================================ ==========

A queue entry holds the resolved target (48 bits) and the recomputed set
and tag (27), 75 bits in all. The queue pointers mark which entries are
valid.

Both SRAM types are single-port, with 218 ps from clock to output, 50 ps
setup and hold, and all pins on M4 along the left edge. Read data is
valid only in the cycle after a read with ce set, so each consumer
captures or gates it with a registered read-valid bit. The ITT SRAM has
no write mask, so every ITT write is a read-modify-write of the whole
row, whose read is the entry's read slot. Each bank has a separate address,
so all eight banks can be read or written in one cycle.

4. History and checkpoints
==========================

4.1 Insertion and lag
---------------------

A prediction inserts into its thread's history in F4, in prediction
order, as interface specification section 3.2 defines. The hash uses the
history lagged by three predictions, counted along the path and not in
cycles, so one path gives the same set and tag at any request spacing.

Prediction j hashes the history after prediction j-4. In F1 that is the
stored history of checkpoint j-3, or the history register itself when
j-3 is in F4 in the same cycle, because the register then holds the
value that is being written into checkpoint j-3. Checkpoint j-3 cannot
have been reallocated by then, since the ring would first have to wrap
past j. The lag read is a 44-way select by thread and ring entry,
followed by the folds. The folded values travel with the request and are
written into its checkpoint in F4, where training finds them.

The three ring entries before the reset position (entries 19, 20 and
21) hold the reset history after rst_n, so the first three predictions,
and any repair among them, read it there. After a repair at checkpoint
c, the lag reads of predictions c+1 and c+2 come from the stored
histories of checkpoints c-2 and c-1. When c is the head those two
entries are free, and they must keep their histories until c+2 has
passed F1. The ring therefore has two entries more than the live limit
(section 4.2), and the tail never reaches the two entries behind the
head. Once the head has passed c, entry c-2 can be taken only by the
20th request after the repair, well after c+2 has passed F1. With no
spare entries, wrong-path predictions could overwrite c-2 and c-1 before
the repair.

4.2 Checkpoint ring
-------------------

The checkpoints of each thread form a ring of ``RING_ENTRIES`` entries
(ids 0 to 21) with a head, a tail, and a resolved and a written bit per
entry. ``RING_ENTRIES`` is ``CHECKPOINTS + 2``, 22 at the planned
setting. A checkpoint is live from its allocation until the head passes
it or a repair frees it, and at most ``CHECKPOINTS`` (20) checkpoints of
a thread are live. fetch_req_ready of the thread is registered from the
count that the next cycle will hold, so a request is taken only while
fewer than 20 are live.

F0 allocates at the tail. An update marks its checkpoint resolved in U1,
in any order among the live checkpoints of the thread, and the head
advances one entry per cycle over resolved entries, which become free.
The rules for a full ring and for updates to free or resolved
checkpoints are given in interface specification, sections 4.2 and 5.1.

An update is taken only for a live checkpoint whose written bit is set.
While the entry's request is in F1, its resolved bit still belongs to
the previous use of the entry, and its stored history is written only in
F4. An update whose U1 falls in F1 to F4 of the checkpoint's request is
therefore dropped, as one for a free checkpoint is, rather than
resolving on a stale bit or repairing from the old history. The response
leaves after F4, so an update for an id that the branch unit has
received is never dropped for this reason.

The check made while the request is in F1 compares the thread as well
as the id, because the entry of the other thread with the same id lies
in another ring and keeps its own written bit. The folds and the
prediction record are written with the history in F4, so an update
taken in the cycle after F4 finds them even while the response waits in
the FIFO.

The ring size is a parameter of its own. It sets the id range check,
the next and lag arithmetic, the last entry and depth, the resolved and
written vectors, the storage and the reset entries. ``CHECKPOINTS`` sets
only the live limit. Elaboration stops if the ring does not fit the
5-bit checkpoint id, and a simulation assertion fires if a thread ever
holds more than ``CHECKPOINTS`` live checkpoints.

Each checkpoint has a leaf clock gate, opened by its F4 write and by
reset. The status bits and the history register sit under the root gate
of the thread's checkpoints (section 7).

4.3 Repair
----------

A mispredict for checkpoint c repairs in U1. The history becomes the
insertion of the resolved target's fold into the stored history of c,
and the tail moves to c+1, which frees all younger checkpoints. The
repair path is a 44-way select, a fold of upd_target and an insert, and
it drives the history register that fans out to all checkpoints of the
thread.

In the same cycle the thread's requests in F1 to F4 are killed. They
still respond in order with hit low and insert nothing into the history.
Those in F1 to F3 write no checkpoint. A request in F4 in the repair
cycle still writes its entry and sets its written bit, but the repair
has freed that entry, and it is allocated and written again before any
update can take it. fetch_req_ready of the thread was loaded low from the port
in U0, so the first request after the redirect is accepted in U+2 or
later and sees the repaired ring and history. The redirect boundary at
the ports is given in interface specification, section 5.2.

5. Training and the store
=========================

Training follows the rules of interface specification, section 5.3. This
section places them in the design.

The store set of a target is its fold, and the eight ways of a set lie
in eight different banks, so one read slot reads the whole set. Each
bank slice compares its entry with the 48-bit target broadcast from
the engine and returns a match bit, valid and hysteresis. The 384 target
bits of the set stay in the channels, and only 32 bits return to the
engine. A target that is already stored is found and its index reused,
which keeps each target in the store once. The hysteresis counters
protect stored targets that are in use, and a failed allocation lowers
them so that a set full of stale targets frees a way over time.

The engine compares the recomputed tag again with all four ways of the
ITT row from its read slot. A way that an older entry allocated in the
meantime is therefore trained rather than duplicated, and no ITT row
holds two valid entries with one tag. This also covers repeated forced
misses in revision B0 (section 13.2).

A store entry can be replaced while ITT entries still hold its index.
Such a stale index predicts whatever target the entry now holds, which
costs only a mispredict that the branch unit reports and training
corrects. The store therefore keeps no reference counts. For the same
reason neither table carries ECC or parity, because a faulty or stale
entry in a predictor array costs accuracy, not correctness, and is
rewritten by its next training (Performance Implications of Faults in
Prediction Arrays, section 2, and Assessing the Effects of Low Voltage
in Branch Prediction Units, section V.C).

6. Reset, sweep and configuration
=================================

6.1 Resets
----------

Each clock domain has a separate active-low reset, rst_n for clk and
presetn for pclk. Each is asserted asynchronously and released through a
two-flop reset synchronizer. All other flops reset synchronously or not
at all, because no ASAP7 scan flop has an asynchronous reset. The table
below gives the reset of each group of flops.

================================================= ==========================
Flops                                             Reset
================================================= ==========================
valid bits, pointers, counters, state machines    yes
history registers                                 yes, to zero
history of the three entries before ring reset    yes, to zero
checkpoint and queue payload                      none
pipeline and port payload registers               none
CONTROL                                           yes, by presetn
================================================= ==========================

Every clock-gate enable is ORed with its domain's reset, so a synchronous
reset reaches flops behind a gate that would otherwise be closed. What a
reset of one domain alone does, and what the ports show during it, is
given in interface specification, section 7.

6.2 Sweep
---------

SRAM contents are unknown at power-up. After rst_n is released, the
sweep writes zero to all rows of the ten SRAMs, one row of each SRAM
per slot, with fetch and BTB ready low and no credits returned. The
block then returns its credits one per cycle. A write of INVALIDATE runs
the same sweep once all entries already in the engine have passed
their write slots, so no row read before the sweep is written back after it.
During the sweep, updates still resolve and repair, and new queue
entries wait.

6.3 Configuration and register access
-------------------------------------

The only build parameter is ``CHECKPOINTS`` (section 12), and the ring
size follows from it (section 4.2). At run time
the block is configured through its APB registers (interface
specification, section 8). The APB slave and CONTROL are in the pclk
domain at the west edge. Registers in clk are reached through a
four-phase request and acknowledge handshake. The pclk side holds
address, write data and direction while its request is high, and the
clk side holds read data until the request falls, so only request and
acknowledge need synchronizers. The acknowledge rises at the clk edge
that captures the read data, so the data has settled two pclk edges
before the pclk side takes it, at any ratio of the two clocks. The
crossings are listed below.

=========================== ======= ======= ===============================
Signal                      From    To      Scheme
=========================== ======= ======= ===============================
ENABLE                      pclk    clk     two-flop synchronizer
request                     pclk    clk     two-flop synchronizer
address, data, direction    pclk    clk     held while request is high
acknowledge                 clk     pclk    two-flop synchronizer
read data                   clk     pclk    held until request falls
clk domain in reset         clk     pclk    two-flop synchronizer
rst_n                       pin     clk     reset synchronizer
presetn                     pin     pclk    reset synchronizer
=========================== ======= ======= ===============================

7. Clocks and clock gating
==========================

clk drives the predictor logic and the SRAMs, and pclk drives the APB
block. Both enter on the west edge, clk at the middle of the edge beside
the root gates. The RTL wrapper of a gate holds an ``ICGx1_ASAP7_75t_R``
cell with SE on scan_en, and the layout sizes the root gates to
``ICGx4_ASAP7_75t_L`` and the others to ``ICGx2_ASAP7_75t_L``.

The idle limit (section 11.1) needs the clock stopped near its root.
One level of six root gates sits next to the clock entry, with the
groups below. The counter gate is one of the two status gates on the
ungated branch (section 7.1).

==================================== =========================================
Root gate                            Enabled by
==================================== =========================================
fetch pipeline and ITT SRAMs         valid of F0 to F4, slot at F0
BTB pipelines                        valid of B0 to B2
update intake and queue              valid of U0, queue not empty
training engine and store access     engine busy, bank access due next cycle
checkpoints of thread 0              allocation, F4 write or update of thread 0
checkpoints of thread 1              allocation, F4 write or update of thread 1
==================================== =========================================

A root gate sees the clock earlier than its registers by the insertion
delay of the tree below it, so its enable comes from flops one cycle
ahead (the port-stage valid flops and the pipeline valids). Leaf gates
sit under the roots, one per checkpoint, one per queue entry and one per
payload register group.

A transfer on a port can arrive in any cycle, too late to open a root.
The port payload registers therefore sit on leaf gates on the ungated
clock, enabled directly by the port valids. The port valid flops, those
leaf gates, the ready registers, the synchronizers and a few control
flops are the only loads on the ungated clock. The SRAM clock pins sit
under the gate of their table's access logic.

7.1 Clock tree
--------------

The clk tree is built in three parts (flow/cts.tcl, with its settings
in flow/config.mk under "Clock tree").

- Root buffer and root gates. The clock pin drives one BUFx24 and the
  six root gates (ICGx4), which stand in a column beside the pin, so the
  wire that toggles in every cycle ends there. The gated trees below
  them cross the core only in cycles whose enables are high.
- Gated trees. Below each root gate the tree builder balances the leaf
  gates (ICGx2), registers and SRAM clock pins of its group. The
  checkpoint rings are the deepest: the 22 leaf gates of a thread stand
  together beside the checkpoint selects, while the thread's 2,956
  registers spread over the south half of the core, so each leaf gate
  drives a tree of its own across it, four to seven levels deep. They
  set the insertion delay of the clock.
- Ungated branch. The 140 registers on the ungated clock (section 7)
  and the six leaf gates hung on it (the intake gates of the fetch,
  btb0, btb1 and update payloads and two status gates) form one branch
  with a tree of its own. Its root is fed through a chain of BUFx2
  cells beside the pin, grown one cell at a time until the mean arrival
  of the branch's port registers is nearest that of the other port
  registers. A tree built in one piece from the pin delays each ungated
  leaf instead, by a chain of large buffers of its own, all of which
  toggle in every cycle.

The buffers are LVT, BUFx4f to BUFx16f, so that each leaf and each
buffer that only delays gets a cell sized to its load. The tree's skew
bound is 30 ps. Every group exchanges paths with the others (the
ungated valid flops feed the gate enables and the payload registers,
and the gated pipelines feed the ready and status registers), so all
registers of clk are balanced to one mean arrival, and the port
registers (those that an input port reaches or that reach an output
port, 392 of clk) must lie within the port-register skew bar of section
1.3 around their mean. After the tree, a leaf whose port registers
arrive more than 4 ps before that mean gets one buffer in front of them
where that lowers their spread. The pclk tree is a root buffer and four
leaf buffers over its 49 registers.

The figures below are those of the final A0 layout with extracted
wires, from ``make clock-report`` and the idle-ratio check (runs/,
section 2.22), beside those of release 1.0.

================================== ================ ================
Figure                             Release 1.0      This tree
================================== ================ ================
Ungated part: buffers and levels   68 in 14         39 in 10
Insertion delay at SS (registers)  300 to 334 ps    269 to 299 ps
Insertion delay at FF (registers)  157 to 180 ps    137 to 159 ps
Port-register skew                 12.7 ps          9.5 ps
Clock power, idle window           0.534 mW         0.281 mW
Clock power, workload window       2.325 mW         1.731 mW
================================== ================ ================

8. Design for test
==================

Scan is full. After the floorplan, all flops but the reset
synchronizers are swapped for an SDFH cell, and the chains are stitched
by location after global placement. Eight balanced chains serve clk and
one serves pclk. Their ports are listed in the interface specification,
section 2.1. No chain ends on the first stage of a synchronizer. SDFH
has only a QN output, so each stage inverts, and a bit shifted through a
chain of odd length comes out inverted.

In shift mode scan_en is 1 and both clocks run at 100 MHz. The clock
gates are open while scan_en is 1. Capture runs at the tester's slow
clock and is covered by func timing. The RTL declares the scan ports
with scan_out tied low, and they are listed as inserted.

9. Floorplan
============

9.1 Outline
-----------

The aspect ratio is width to height. Utilization counts standard cells
(with taps, without fill) and macros over the core, on the final layout.
Scan swap (0.073 um2 per flop), SRAM and shift hold buffers and the
clock tree add 15 to 25% to the synthesized cell area. The macros take
8,427 um2 (two ITT SRAMs of 16.72 x 84.0 um and eight banks of 16.72 x
42.0 um). From a first estimate of 6,500 um2 of synthesized cells, the
outline follows as below.

======= =========== ============ ============= ===================
Growth  Cells       With macros  Core at 46%   Width x height
        (um2)       (um2)        (um2)         at 1.5:1 (um)
======= =========== ============ ============= ===================
15%     7,475       15,902       34,570        227.7 x 151.8
20%     7,800       16,227       35,276        230.0 x 153.4
25%     8,125       16,552       35,982        232.3 x 154.9
======= =========== ============ ============= ===================

The middle row gives the first outline, about 230 x 153 um, rounded to
the placement grid. Most of the growth appears only after scan
insertion, hold repair and the clock tree, so the outline is fixed at RTL
freeze from the cell area of the first routed layout.

The synthesized area came out at 4,540 um2, well under the estimate, and
grew by 36% to 6,193 um2 in the routed layout of the first frozen RTL,
because registers are 45% of the cells and each gains a scan mux. With
the macros that is 14,619 um2, which needs a core of 31,781 um2 at 46%,
or 218.3 x 145.6 um at 1.5:1, and the core was fixed at 217.296 x
146.880 um.

The rings of 22 entries (section 4.2) add 560 registers. Their
synthesis gives 4,775 um2, and the first placement on the old core
reached 45.8% before the clock tree and hold buffers. The core is
therefore grown by 2.16 um in height, which the south band takes, and
by 3.024 um in width. On the site grid (0.054 um sites, 0.27 um rows) the
outline is as below.

============== ===================== ============
Item           Size (um)             Area (um2)
============== ===================== ============
core           220.320 x 149.040     32,836
die            224.640 x 153.360     34,451
============== ===================== ============

This gives 45.7% utilization at 1.48:1 on the routed layout (run 23 in
runs/).

9.2 Macro band
--------------

The ten macros form a band across the core in three groups. Each group
is a pair of macro columns facing a vertical channel, with pins turned
inward (west column MY, east column R0). From west to east the groups
are store group A (banks 0 to 3), the ITT pair (ITT 0 west, ITT 1 east)
and store group B (banks 4 to 7). A store column stacks two banks, as
tall as one ITT SRAM, so the band is 84 um high. Six columns of 16.72 um
and three channels of 22 um take 167 um of the 220.3 um width, and the rest
goes to the APB block and the gaps between groups.

The channels are 20 to 24 um wide and hold the bank slices (read
capture, compare, write data mux and read gating), the SRAM address
muxes and the hold buffers that the 50 ps SRAM hold needs. Each group
sends 3 x 48 bits north over its macros on M5 to M7. A group is about
55 um wide, so these buses take about 13% of its M5 tracks.

9.3 Bands
---------

The macro band sits north of centre. The north band is about 16 um and
the south band about 51 um high, because the south band holds most of
the flops. The contents of each band are given below.

============ ===========================================================
Band         Contents
============ ===========================================================
north        fetch and BTB pipelines, final combine of the read trees
macro band   macros, bank slices and address muxes in the channels
south        update intake, checkpoint arrays (thread 0 west, thread 1
             east), history, repair, queue and training engine
west edge    APB block, synchronizers, clock entry and root gates
============ ===========================================================

The queue and engine lie against the south ends of the channels. The
target fold for the history is formed in the channels, one partial fold
per group, and sent south directly.

9.4 Pins
--------

Signal pins are placed by edge as listed below. The east edge has no
pins.

====== ===================================================== =====
Edge   Ports                                                 Pins
====== ===================================================== =====
north  fetch_*, btb0_*, btb1_*                               232
south  upd_*                                                 105
west   apb_*, pclk, presetn, clk, rst_n, scan_en, scan_in,   111
       scan_out
====== ===================================================== =====

9.5 Routing and power grid
--------------------------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6
straps, and M7 straps that are the block's supply pins. Macros connect
from their M4 supply pins to the M5 straps. Cells are RVT and LVT. SLVT
is barred in every stage, so its share (section 1.3) is zero.

10. Timing budgets
==================

10.1 Cycle
----------

The clk cycle at SS divides as below.

=================================================== =============
Item                                                ps
=================================================== =============
period                                              1,176
setup uncertainty                                   35
SDFH clock to output and setup                      about 150
OCV on the data path and unshared clock path        about 75
logic and wire                                      about 915
=================================================== =============

SDFH takes 93 to 125 ps from clock to output and needs 24 to 45 ps of
setup at SS. The OCV figure counts 5% of about 900 ps of data path and
of the unshared launch and capture clock paths. The SRAM views are
typical only and carry a 10% derate, so the 218 ps from clock to output
is taken as 240 ps. Timing figures that rest on those views are estimates.

10.2 Stages
-----------

The stages expected to be tightest are listed below with their
estimates.

======= ========================================================== ==========
Stage   Path                                                       ps
======= ========================================================== ==========
F1      44-way checkpoint read, fold, hash, wire to the ITT,       450 to 550
        SRAM hold buffers
F2      SRAM access with derate (240), 18-bit compare, way select  450 to 550
F4      bank access, gating and OR tree, fold and insert           450 to 550
U1      44-way select, fold, insert, fan-out to the checkpoints    460
======= ========================================================== ==========

The SRAM hold buffers add about 100 ps to F1, F3 and the write paths.
Each stage leaves at least 365 ps of the budget for placement and
repair. The repair path must keep 60 ps of slack for the XOR that ECO A
adds (section 13.1).

Note that a hit's insertion equals bits 7:0 of its index (interface
specification, section 3.4). If F4 runs short, the history can take the
insertion from the F3 index register instead of the bank data.

10.3 Ports
----------

Port delays count from the mean clock arrival at the port registers.
Each port is registered at the boundary, so what a delay leaves inside
the block is spent between the pin and its register. The table takes
40 ps of setup at an input register, 95 ps of clock to output at an
output register (which drives only its output buffer, at the fast end
of the SDFH range), 35 ps of uncertainty and 20 ps of OCV.

========== ========== ============ =========== ============
Ports      Input      Left inside  Output      Left inside
           delay (ps) (ps)         delay (ps)  (ps)
========== ========== ============ =========== ============
fetch_*    470        about 610    530         about 495
btb*       420        about 660    470         about 555
upd_*      640        about 440    590         about 435
apb_*      4,000      about 5,900  4,000       about 5,850
========== ========== ============ =========== ============

APB delays are 40% of the pclk period. The update port crosses the core
and is the tightest, so its pins face the update intake on the south
edge. Its payload leaf gate takes its enable straight from upd_valid,
which leaves about 390 ps after the input arrives, because the gate sees
the clock ahead of its flops and needs its enable earlier than a flop
needs data. The port valid flops are on the ungated clock and the
payload registers under leaf gates, and the clock tree must keep both
within the skew limit for port registers.

11. Power and IR
================

11.1 Idle power
---------------

Standard-cell power with no fetch, BTB or update traffic must be at most
14% of the standard-cell power of the sustained workload, both at SS.
The package's idle budget sets this limit. The ratio is taken from the
testbench's idle and workload runs (test=idle, test=workload).

With no traffic the data logic is quiet, and idle power is leakage plus
whatever part of the clock network still toggles. With leaf gates alone,
the tree above them and the clock pins of the gates themselves would
still toggle on each edge. The root gates stop the tree at its trunk,
and only the short trunk up to them and the loads of the ungated clock
(section 7) keep running.

In the idle window the clock network is therefore the root buffer, the
root gates' clock pins, the padding that balances the shallower root
groups and the ungated branch of section 7.1 with its delay chain. On
the final A0 layout (runs/, section 2.22) the standard cells draw
0.559 mW idle against 5.955 mW at full load, a ratio of 9.38%, of
which the clock network takes 0.281 mW and 1.731 mW. Release 1.0's
tree, which delayed each ungated leaf with its own chain of large
buffers, drew 0.814 mW and 6.632 mW (12.28%), 0.534 mW and 2.325 mW of
them in its clock network.

11.2 Leakage
------------

Leakage at SS and 100 C per flop is given below, with its total over the
7,544 storage flops of section 3. Since idle power is mostly leakage,
the idle limit also bounds the Vt mix of the flops.

====== ================ ======================
Vt     Per flop (nW)    Storage flops (uW)
====== ================ ======================
RVT    1.6              12.1
LVT    11               83
SLVT   69               521
====== ================ ======================

SDFH leaks about 10% more than DFFHQN. Flops stay RVT, and LVT and SLVT
are used only where timing needs them.

11.3 IR drop
------------

The static IR limit of section 1.3 comes to 18.9 mV on VDD and 18.9 mV
on VSS at 0.63 V. The SRAMs are taken at 0.9 mW per 256x64 and 1.6 mW
per 256x128, 10.4 mW in all, or 16.5 mA at 0.63 V, drawn in the macro
band. Standard-cell power comes from the activity of the workload run.
The block is fed from its M7 supply pins, and the drop is measured from
them. The limit is the block's share, and the drop of the chip grid up
to the pins adds to it (hortensia-itp integration notes, section 6).

12. Size
========

The block is planned at about 48,000 cells. The parameter
``CHECKPOINTS``, the live checkpoints per thread, moves the count most.
It is planned at 20 and accepted from 12 to 20, and each ring has two
entries more (section 4.2). A ring entry takes 130 flops (128 data bits
and two status bits), a leaf clock gate and its share of the two selects
that read it, 96 bits for the lag read and 128 bits for the update. The
selects are AND-OR trees that take about half a cell per bit and entry,
or about 110 cells, so a ring entry is worth about 240 cells. One step
of the parameter adds an entry to each ring, so the accepted range moves
the count by about 3,800 cells. The count of storage and logic made from
the planned widths (142-bit checkpoints and 95-bit queue entries) gave
31,000 to 40,000 cells at 20, short of 48,000 at any accepted setting.
``CHECKPOINTS`` therefore stays at 20, nothing is added to reach a size,
and the stated size of the block is the cell count of the first
synthesis at that setting.

The first synthesis at 20 gave 24,321 cells (run 1 in runs/). It lies
below the count above because a checkpoint keeps only what training reads
(128 bits, not 142) and a queue entry 75 bits, not 95. The synthesis of
the RTL frozen at commit 1ebd725 gave 23,893 cells. With the rings of
22 entries, the synthesis of the RTL frozen at commit 45245a6 gives
24,907 cells, of which 10 are macros and 11,422 are registers (run 46
in runs/), and this is the stated size of the block.

13. Revision B0
===============

Two functional changes are planned for revision B0, each applied after
netlist freeze as a script on the routed database of the revision before
it. Macros, pins, power grid and clock tree stay in place, at most 300
cells are added or moved per change, and new flops join existing
clock-gate leaves and scan chains. Each change has an RTL patch, a
sign-off configuration with the same limits and a proof of equivalence
with its patched RTL.

13.1 ECO A
----------

The repair inserts ``fold8(T ^ {pc[47:2], 2'b00})`` in place of
``fold8(T)``, where T is the resolved target and pc the branch PC of the
update. The low two PC bits are ignored, as everywhere in the block. The
F4 insertion is unchanged, so after ECO A a repaired history differs
from the history of the same path predicted correctly. The registered
update PC already feeds the training hash beside the repair logic, and
the fold of the target has more than 600 ps of slack at SS, so the
added XOR level costs no timing. The change awaits performance-model
approval from the core architects.

In the routed database the change is an XNOR gate for each PC bit from
2 to 47, placed between the update target register and the repair fold,
with the update PC register of the same bit as its second input. The
target register keeps its other load, the U2 register of the training
path. Where an inverter after the target register feeds both the fold
and the U2 register, the fold's loads of that inverter get an XOR gate
of their own, which gives 69 gates in all on the A0 layout of the RTL
frozen at commit 45245a6 (run 46 in runs/).

13.2 ECO B
----------

The BARRIER word, which revision A0 reserves, holds one barrier bit per
thread (interface specification, section 8.3). Each bit crosses to clk
through a two-flop synchronizer. While the synchronized bit of a thread
is set, the F3 hit register of that thread's requests takes a miss, and
the forced miss behaves as a table miss: no store read, zero bits
inserted, a record that trains on the next update. The ready foresight
of the BTB ports still sees the unforced compare, which can only lower
a BTB ready that would have stayed high.

In the cycle in which the synchronized bit rises, the number of requests
accepted and not yet answered is loaded into a per-thread drain count,
which each response that leaves the FIFO lowers by one, a cycle later,
because the pop is registered to keep the late fetch_rsp_ready out of
the count's path. Responses leave in order, so a count of zero means
that every request accepted before the barrier reached clk has left. The drained state is registered in
clk and crosses back to pclk through a two-flop synchronizer, where it
is read as ACTIVE. The interface specification, section 8.3, gives the
exact windows of the forced misses, the drained state and ACTIVE.

presetn alone clears the barrier bits, and rst_n clears the drain counts.
The change adds 23 flops (2 barrier bits, 4 synchronizer flops each way,
2 edge flops, 8 count flops, 2 drained flops and the registered pop),
76 gates of the cut logic and 4 OR gates into the APB read data. The
layout adds 40 buffers and delay cells for slew and hold on the new
nets, 143 cells in all (run 47 in runs/).
Each new flop joins the nearest leaf of the ungated tree of its clock,
at most two new flops a leaf, because one leaf cannot take a dozen more
sinks within the clock slew limit. Each group joins the scan chain
beside the existing flops that it reads, and each new flop takes scan
enable from the nearest register of its clock leaf.

14. References
==============

The documents below are cited by title and section.

* hortensia-itp interface specification
* hortensia-itp design review
* hortensia-itp integration notes
* Performance Implications of Faults in Prediction Arrays
* Assessing the Effects of Low Voltage in Branch Prediction Units
