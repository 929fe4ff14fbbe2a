.. ======================================================================
.. design_review.rst   review findings and their fixes
.. ======================================================================

============================
hortensia-itp design review
============================

1. Review
=========

The architecture of hortensia_itp was reviewed before design work by
reviewers who had no part in it and who were given only the requirements
and the architecture. Each reviewer hunted one class of failure across
the whole design (ordinary operation, then limits, errors and mode
changes, then budgets) and reported only faults shown by a failing case.
All fifteen findings were fixed in the architecture, and each fix stands
in the section of the hortensia-itp specification named with it.

The last column of each table names the testbench run (test=NAME) or the
layout run in runs/ that covers the finding. Results are recorded with
those runs.

2. Findings
===========

The findings are listed below. IDs starting with R concern ordinary
operation, L limits, errors and mode changes, and B budgets.

===  ========  ========================================  ====================================  ======================
ID   Severity  Failing case                              Fix                                   Covered by
===  ========  ========================================  ====================================  ======================
R1   high      A mispredict of thread t is on the port   The redirect boundary is defined at   test=redirect
               in cycle U and fetch sends its first      the ports. Requests accepted in U or
               correct-path request in U+1. That         earlier are wrong path,
               request was killed in the repair cycle    fetch_req_ready[t] is low in U+1,
               and answered as a plain miss, its         and fetch sends no wrong-path
               checkpoint was reissued, and a            request after U (specification 4.3).
               wrong-path request in U+2 escaped the
               kill and leaked a checkpoint.

R2   high      From a cold table each update allocates.  A pipelined engine in which each      test=training
               A serial engine spent four to five        slot costs one cycle, with same-set
               cycles per entry, the queue filled in     entries waiting for the older write
               about 20 cycles, credits stopped and      slot (specification 2.4).
               fetch fell to 0.20 to 0.25 predictions
               per cycle.

R3   high      A write slot and the next read slot in    btbN_req_ready is low in the cycle    test=training
               adjacent cycles made a BTB read without   before a slot reaches B1
               a bank conflict wait two cycles (latency  (specification 2.2).
               5) and fed the rule for ports that lose
               twice.

R4   medium    A branch two cycles behind its            The hash is lagged by three           test=redirect
               predecessor hashed without the            predictions, read from checkpoint
               predecessor's target, but after a         j-3 or bypassed from the history
               redirect it hashed with it, so one path   register (specification 4.1).
               trained two entries.

R5   medium    Two queued misses of one PC and history   The read slot compares the            test=training
               each allocated an ITT way, and F2 later   recomputed tag with all four ways
               saw two hits. The forced misses of ECO B  again and trains a match
               make this routine.                        (specification 5).

L1   high      A mispredict for checkpoint 5 repaired    All effects of an update happen in    test=updates
               in U+1 while an update for wrong-path     U1, one update per cycle in arrival
               checkpoint 8, registered in the same      order (specification 2.3).
               cycle, was checked against the old tail.
               Checkpoints 6 to 8 came back to life and
               the head stopped for good.

L2   high      With the global enable at 0 each update   While disabled, queue entries drain   test=enable
               was queued and not trained, credits       without writing and return their
               stopped and both threads ran out of       credits, and checkpoints still
               checkpoints.                              resolve (specification 2.4).

L3   high      rst_n was asserted while idle after       Every clock-gate enable is ORed with  test=resets
               traffic. The checkpoint and counter       its domain's reset (specification
               gates were closed, so head, tail and      6.1).
               counters kept their values.

L4   medium    The history registers had no reset, and   Both history registers reset to zero  four-state simulation
               the four-state simulation gave an         (specification 6.1).                  after reset (make
               unknown set, tag and fetch_rsp_hit on                                           fourstate)
               the first request.

L5   medium    With predictions on bank 3 in each cycle  A port that loses twice gets a        test=conflicts
               and both BTB ports on bank 3, one port    bubble at F0, and the bound is
               waited six cycles, latency 9, beyond the  derived (specification 2.6).
               bound then stated.

B1   high      Scan swap, SRAM and shift hold buffers    The outline is fixed at RTL freeze    first full layout
               and the clock tree add about 1,250 um2    from the cell area of the first       pass, cell area by
               to 6,500 um2 synthesized, so an outline   routed layout (specification 9.1).    stage (runs/)
               sized at synthesis lands at 50 to 54%
               utilization.

B2   medium    A request in cycle k wrote a payload      Port payload registers sit on leaf    test=idle and the idle
               register whose root-gate enable was       gates on the ungated clock, enabled   power ratio
               fixed at edge k, so the PC was lost.      by the port valid, and the roots
               Enabling on ready instead kept the roots  open from the port-stage valid flops
               open while idle.                          (specification 7).

B3   medium    Flop overhead was budgeted at 50 ps.      The budget is redone to about 915 ps  placed timing at SS
               SDFH takes 93 to 125 ps from clock to     of logic and wire, and the target     with scan flops,
               output and 24 to 45 ps of setup at SS,    fold is formed in the bank channels   gates, OCV and
               OCV on the unshared tree costs about 75   and sent south (specification 9.3     uncertainty (runs/)
               ps, and the F4 path ran 340 um.           and 10).

B4   medium    With the macro band centred, the south    The band moves north, leaving about   placement density map
               band reached 51% density at placement     16 um north and 50 um south           of the first placed
               and 55 to 63% after growth, while the     (specification 9.3).                  run (runs/)
               north band sat near 8%.

B5   medium    The count gave 31,000 to 40,000 cells at  CHECKPOINTS stays at 20 and the       cell count of the
               20 checkpoints, and no accepted setting   planned size is corrected from the    first synthesis with
               of CHECKPOINTS reaches 48,000.            first synthesis, with nothing added   its setting (runs/)
                                                         (specification 12).
===  ========  ========================================  ====================================  ======================

3. Lesser points
================

The reviews also raised the lesser points below.

========================================  ============================================  ======================
Point                                     Outcome                                       Covered by
========================================  ============================================  ======================
With INVALIDATE, a row read before the    The engine finishes its write slots before    test=sweep
sweep could be written back after it.     the sweep starts (specification 6.2).

Return of owed credits.                   Owed credits are counted and returned one     test=updates,
                                          pulse per cycle (specification 2.4).          test=training

A stale APB acknowledge after presetn     The APB side starts no request until the      test=resets, test=apb
could be taken for a new one.             synchronized acknowledge reads low
                                          (interface specification 7.2).

Reset of the ECO B barrier bits.          presetn alone clears them, and rst_n alone    test=barrier and
                                          keeps them and clears ACTIVE (specification   test=barrier_resets
                                          13.2, interface specification 8.3).           of the ECO B revision

The ECO B status flag and older           The flag is set only after older responses    test=barrier and
responses.                                have left the FIFO, in the window that        test=barrier_window
                                          interface specification 8.3 derives from the  of the ECO B revision
                                          synchronizer stages.

An APB read of a clk register while clk   Not guarded in the block. The integration     none, an integration
is stopped and not in reset waits for     notes require clk to run whenever APB is      rule
ever.                                     used (integration notes 3.3).

Port valid flops are ungated while their  The clock tree balances both (specification   clock checks of the
payload registers are gated, which        10.3).                                        routed layout (runs/)
strains the skew limit for port
registers.

SRAM hold buffers add about 100 ps to     Counted in the stage estimates                placed timing at SS
F1, F3 and the write paths.               (specification 10.2).                         (runs/)

SDFH leaks about 10% more than DFFHQN.    Flops stay RVT, and the idle ratio includes   test=idle and the idle
                                          SDFH leakage (specification 11.2).            power ratio
========================================  ============================================  ======================

4. Findings after the review
============================

Working the specification's figures through found the two faults below
in the reviewed architecture. Both fixes change the interface
specification, so they went through the same kind of check, a failing
case worked cycle by cycle.

===  ========  ========================================  ====================================  ======================
ID   Severity  Failing case                              Fix                                   Covered by
===  ========  ========================================  ====================================  ======================
S1   high      With all 20 checkpoints of a thread live  Each ring has 22 entries and at most  test=ring, which must
               and a mispredict at the head c, the       20 checkpoints of a thread are live,  fail on copies with a
               wrong-path tail had already reused        so the tail never takes the two       20-entry ring and with
               entries c-2 and c-1. The next two         entries behind the head (interface    a limit of 18 (make
               predictions after the repair hashed       specification 4.2, specification 4.1  bench-cases)
               wrong-path histories, so one path gave    and 4.2).
               two sets and tags.

S2   medium    Predictions on bank 3 every cycle, btb1   The port that has waited longer is    test=conflicts
               accepted in A and btb0 in A+3. btb0 took  served first, so a bubble goes to
               the bubble placed for btb1 at A+6, and    the port that asked for it first
               btb1 answered in A+11, beyond the bound   (interface specification 6.2).
               of nine cycles. Repeated btb0 reads
               could starve btb1.
===  ========  ========================================  ====================================  ======================

5. Second review
================

A second review of the architecture, again by reading only, raised the
three cases below. Each held for the architecture as reviewed. The first
two had already been fixed as S1 and S2, and the third was settled in the
specification, where the design already behaved as required. Each case
now has a directed testbench run, which must fail on a copy of the RTL
with the rule removed (make bench-cases).

===  ========  ========================================  ====================================  ======================
ID   Severity  Failing case                              Fix                                   Covered by
===  ========  ========================================  ====================================  ======================
V1   high      With 20 checkpoints live, oldest c in     As S1. The ring has 22 entries for    test=ring, part of run
               entry 5, wrong-path predictions c+18 and  20 live checkpoints, so the two       redirect+ring, which
               c+19 reused entries 3 and 4, which held   entries behind the head are never     must fail on copies
               c-2 and c-1. After a mispredict at c,     reallocated (interface specification  with a 20-entry ring
               predictions c+1 and c+2 hashed            4.2). This replaces a first fix that  and with a limit of 18
               wrong-path histories and trained the      cut the live limit to 18 (section     (make bench-cases)
               wrong entries.                            6).

V2   medium    Predictions on bank 3 every cycle. btb1   As S2. The port that has waited       test=arbitration,
               lost in cycles 1 and 2, btb0 was          longer goes first, and btb0 only      part of run
               accepted in cycle 4 and lost once. Both   breaks a tie (interface               conflicts+arbitration+
               had waited in cycle 6, when btb1's        specification 6.2).                   slots
               bubble arrived, and the rule "then
               btb0" gave btb0 the bank, so btb1 had
               no bound.

V3   high      A btb0 read lost bank 5 to a prediction   A slot holds all eight banks and      test=slots, part of
               and met a training slot in the next       always wins. A waiting read keeps     run conflicts+
               cycle. The arbitration order had no       its request through it, and the       arbitration+slots,
               entry for slots, so the read could take   bound with training slots, 13         which must fail on
               bank 5 and drop an install or make a      cycles, is derived (specification     copies whose waiting
               read slot compare the wrong row.          2.5 and 2.6).                         reads take a slot's
                                                                                               banks, whose writes
                                                                                               land one row up, and
                                                                                               whose raises and
                                                                                               installs land in the
                                                                                               bank of their way
                                                                                               XOR 1 (make
                                                                                               bench-cases)
===  ========  ========================================  ====================================  ======================

The ready of both BTB ports is predicted by the testbench in every cycle
from the rule of interface specification section 6.5, and a difference
in either direction fails the run. Run conflicts+arbitration+slots must
fail on a copy of the RTL whose ports lower ready when the prediction
in F3 is on the bank of their index lines with no read presented (case
conflicts-ready of make bench-cases).

6. Review of the 22-entry ring
==============================

The review of the signed-off design kept V1 open. Its fix had cut the
live limit to CHECKPOINTS minus 2, so a thread stalled fetch with two
checkpoints free and could use at most 18 of the 20 checkpoints planned
in specification section 12. Each ring now has CHECKPOINTS + 2 = 22
entries with the live limit at CHECKPOINTS (specification 4.1 and 4.2).

Later work that changes the architecture gets the same review as the
architecture did. This change was reviewed by reading the RTL change and
its plan, and the four cases below were worked through them step by
step. Each held for the design before the change, for one way of making
the change, or for its test.

===  ========  ========================================  ====================================  ======================
ID   Severity  Failing case                              Fix                                   Covered by
===  ========  ========================================  ====================================  ======================
C1   high      With CHECKPOINTS as both the live limit   A ring size of its own (22) for ids,  test=ring: updates
               and the ring size, every ring-size use    wrap, lag, depth, status vectors,     naming ids 20 and 21
               left at CHECKPOINTS fails. An update for  storage and reset entries, with       are resolved, and
               id 20 is dropped as out of range and the  CHECKPOINTS as the live limit only.   rst_n after a wrap,
               head stops for good, the lag read at      Elaboration stops if the ring does    then a repair at
               position 0 takes entry 17 instead of 19,  not fit the id width, and an          checkpoint 0, trains
               and rst_n after a wrap clears entries 17  assertion fires if a thread holds     as the model does. The
               to 19, so prediction 1 hashes the old     more than CHECKPOINTS live            RTL's live-count
               history of entry 20.                      (specification 4.2).                  assertion in bench
                                                                                               runs

C2   high      Only for separate lag storage. The ring   The 22-entry ring, which keeps c-2    test=ring, as V1
               stays at 20 entries and per-thread        and c-1 of the last repair until c+2
               registers copy the two entries behind     has passed F1 (specification 4.1). A
               the head. After a repair at the head c,   separate lag store would have to
               the head passes c in U+2 and the copy     follow that rule rather than copy
               drops H(c-2) before c+1 reads it in F1    the entries behind the head.
               in U+3.

C3   medium    The ring run could pass the copy with a   The run puts the mispredict on the    test=ring on the bad
               20-entry ring at 20 live. With the        port after the 20th response, on a    copies (make
               mispredict for c on the port while the    path that hits before c, so the       bench-cases)
               19th and 20th requests are still in F2    wrong-path histories differ. Only
               and F3, they are killed before they       predictions c+1 and c+2 then tell
               write c-2 and c-1, and on a path where    the copies apart.
               every prediction misses, all histories
               are zero.

C4   low       An update for checkpoint X while its      A written bit per entry, cleared in   test=early_update,
               request is in F0 to F4, present in the    F1 and set by the F4 write. An        with updates at A to
               signed-off design. The resolved bit is    update for a checkpoint not yet       A+5 for a request
               cleared in F1 and the history written in  written is dropped as for a free      accepted in A,
               F4, so an update on the port in the       one, and the interface gives the      updates of the other
               cycle of X's allocation was dropped on a  outcome at each cycle (interface      thread for the same
               stale resolved bit or repaired from an    specification 5.1, specification      id at A to A+3, and
               unwritten entry, while the interface      4.2).                                 updates at A+4 with
               said that a live, unresolved checkpoint                                         the response held.
               is resolved.                                                                    It must fail on
                                                                                               early_update-written,
                                                                                               early_update-thread
                                                                                               and
                                                                                               early_update-record
                                                                                               (make bench-cases)
===  ========  ========================================  ====================================  ======================

The review also found that the specification gave a 142-bit checkpoint
with an 18-bit record, where the RTL stores 128 bits with a 5-bit record.
The storage and size figures of specification sections 3, 11.2 and 12
are derived again from the built widths.

These cases were also worked through the change and hold: a repair at
the head, at the tail and one ahead of the head, two repairs in a row,
the wrap arithmetic, the lag bypass, the reset entries, ready, both
threads at once, and rst_n reaching the checkpoint gates through their
enables.
The lag read and the repair select grow from 40 to 44 inputs, which adds
no logic level. No timing figure was computed for them in the review.
The routed layout of the change met setup at SS with +41.8 ps (run 23
in runs/).

7. Bench checks added after release 1.1
=======================================

The bench of release 1.1 did not fail on five mutants that the sign-off
command's draws left alive (runs/, section 2.20), did not state or check
BTB ready in every cycle, and ran three checks only in part. Each row
below is a bad RTL copy added for release 1.2, the run that must fail
on it (make bench-cases, or make eco-bench-cases for the B0 revisions)
and the check that fails first. Each failed as it should in the runs of
runs/, section 2.20.

==========================  ========================================  ====================  ======================
Copy                        Rule broken in the copy                   Run that must fail    Check that fails first
==========================  ========================================  ====================  ======================
conflicts-ready             A BTB port lowers ready when the          conflicts+            BTB ready predicted in
                            prediction in F3 is on the bank of its    arbitration+slots     every cycle (interface
                            index lines, with no read presented.                            specification 6.5)

apb-acknowledge             The acknowledge follows the synchronized  apb                   APB handshake edges,
                            request from its first cycle, so                                with clk at 3.204 ns
                            apb_pready rises three pclk edges after                         (interface
                            a clk register access starts, not four.                         specification 8.1)

training-itt_rows           The chip enable of the second ITT SRAM    training              predictions of sets
                            held on, so writes of sets 0x000 to                             0x0AB and 0x1AB, which
                            0x0FF also land there and OR into its                           share an SRAM row
                            reads.

resets-btb_target           Bank 2 keeps its btb0 read owner through  resets                btb0_rsp_target zero
                            rst_n, so a read granted just before it                         between responses and
                            shows its target at the second clk edge                         through rst_n
                            of the reset.

resets-rsp_hit              The response FIFO head loads in every     resets                fetch_rsp_hit low
                            cycle of rst_n instead of clearing the                          while rst_n is asserted
                            hit bit.

early_update-thread         The F1 term of the early-update rule      early_update          STATUS and DROPPED
                            compares the id without the thread.                             after an update of the
                                                                                            other thread's id

early_update-record         The record and folds written a cycle      early_update          table slots of an
                            after the history, in F5.                                       update taken in A+4
                                                                                            with the response held

slots-row                   A slot's store write lands one row up.    slots                 store read-back of the
                                                                                            filled sets

slots-bank                  A slot's raise and install land in the    slots                 store read-back of the
                            bank of their way XOR 1.                                        filled sets

redirect-pc_high            ECO A inserts target XOR PC with PC bits  redirect (ECO A)      repaired history
                            47:40 left out.                                                 checked against the
                                                                                            fold of target XOR PC

barrier_queue-unwritten     ECO B makes no ITT or store write while   barrier_queue         second visits of the
                            a BARRIER bit is set, but the entries     (ECO B)               queued branches
                            leave the queue and return their
                            credits.

barrier-count_eight         ECO B: bit 3 of thread 1's drain count    barrier (ECO B)       ACTIVE1 in the drain
                            cleared after the load, so a barrier set                        run with BARRIER1 set
                            with eight responses held shows ACTIVE1                         on a full FIFO
                            at once.
==========================  ========================================  ====================  ======================

8. Finding after release 1.2
============================

The case below loses an update credit in the RTL of release 1.2, whose
bench did not run it. The fix lies in the training engine and the update
unit. The interface specification already asked for both credits.

===  ========  ========================================  ====================================  ======================
ID   Severity  Failing case                              Fix                                   Covered by
===  ========  ========================================  ====================================  ======================
E1   high      ENABLE reads 0 in clk from cycle B. A     credit_leave counts a write slot and  test=enable, which
               mispredict of thread 0 in B-9 takes its   an untrained leave in one cycle as    clears ENABLE at 48
               read slot at F0 in B-5, and a mispredict  two, and the owed counter adds the    offsets of two
               of thread 1 in B-4 reaches the queue      count (interface specification 5.3).  mispredicts (thread 0
               head in B-1, where the write slot due in                                        in B-12 to B-1, thread
               B holds it back. In B the first entry                                           1 four to seven cycles
               passes its write slot and the second                                            later) and checks all
               leaves untrained. The engine ORed their                                         16 credits after each
               two credits into one, so each such cycle                                        and at idle. It must
               lost a credit until rst_n, and after 16                                         fail on the copy
               the update port stopped.                                                        enable-credits (make
                                                                                               bench-cases), which
                                                                                               loses a credit at
                                                                                               seven of them.
===  ========  ========================================  ====================================  ======================
