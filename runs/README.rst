.. ======================================================================
.. README.rst   table of runs of hortensia_itp
.. ======================================================================

=====================
hortensia-itp runs
=====================

1. Table of runs
================

Each row below is one run of the flow or of the sign-off command. Times
are in ps at SS with extracted or estimated parasitics as the stage
gives them, hold at FF, and area is standard-cell area without fill.
A commit marked "+ tree" ran on the working tree on top of that commit.
runs/signoff.csv is written by the sign-off command's --record option.
runs/density.png and runs/congestion.png are the pictures that
flow/picture.tcl writes beside the final layout, scaled to 800 pixels
with ImageMagick's convert.

=== ======================== ============== ========= ===== === ===== ======== === ======== ====================================
Run Name                     Commit         Stage     WNS   TNS Hold  Overflow DRC Area um2 Outcome
=== ======================== ============== ========= ===== === ===== ======== === ======== ====================================
1   first synthesis          0bed821 + tree synthesis +7    0   n/a   n/a      n/a 4,722    24,321 cells, 10,863 registers (B5)
2   first placement          2862770 + tree placement +93   0   n/a   0        n/a n/a      placed utilization 44.8% (B3, B4)
3   first routed layout      aab86dd + tree final     +101  0   +13.9 0        0   6,792    utilization 47.6%, 10,400 hold cells
4   scan order by clock gate b66dd71        final     +49.5 0   +14.7 0        0   6,150    utilization 46.1%, 2,260 hold cells
5   first whole sign-off     b66dd71 + tree sign-off  +57.6 0   +13.9 0        0   6,150    22 checks pass, 7 fail (section 2.3)
6   frozen RTL layout        1ebd725        final     +31.8 0   +18.7 0        0   6,193    utilization 45.8%, cell area by stage (2.4)
7   frozen RTL sign-off      a0c9889        sign-off  +33.5 0   +16.7 0        0   6,059    SIGNOFF PASS, own checks pass (2.5)
8   clean-checkout sign-off  a0c9889        sign-off  +33.5 0   +16.7 0        0   6,059    figures equal run 7, record fails (2.6)
=== ======================== ============== ========= ===== === ===== ======== === ======== ====================================

2. Records
==========

2.1 First synthesis and placement (runs 1 and 2)
------------------------------------------------

The first synthesis of the full design at CHECKPOINTS = 20 gave 24,321
cells, of which 10,863 are registers, and 4,722 um2 of standard cells.
This is about half the 48,000 cells planned and below the architecture's
count of 31,000 to 40,000, because the checkpoint records and queue
entries hold only what training reads (128 and 75 bits against 142 and
95). CHECKPOINTS stays at 20, the largest accepted value, so the figure
corrects the planned size (review finding B5) and nothing was added.

The outline was derived from that area with 30% growth (scan swap
+16.8%, placement repair +4.7%, tree and hold buffers +8.5%, taps) plus
8,427 um2 of macros at 46%, which gives a core of 217.3 x 146.9 um. The
growth is above the architecture's 15 to 25% because registers are 45%
of the cells. Placement met timing with estimated wires, the worst path
at +93 ps running from the F1 checkpoint read (``u_fetch.f1_lag_ckpt``)
to the ITT address pins. Global routing had no overflow, and 0.2% of the
die was above 100% of its tracks, in the north band above the ITT where
the fetch and BTB pins meet. runs/density.png and runs/congestion.png
are the placement density and routing congestion maps of run 4's final
layout (review finding B4). The south band is the densest region, and no
channel mouth overflows.

2.2 Scan order and hold buffers (runs 3 and 4)
----------------------------------------------

The first routed layout met setup by 101 ps but carried about 10,400 hold
buffers and reached 47.6% utilization. The cause was the chain order. The
chains were stitched by location alone, so 9,000 of 10,845 links joined
flops behind different clock gates. Each such link sees the skew between
two gate branches with no logic to absorb it, and needs a hold delay.
Hold repair during the clock tree stopped at its buffer cap.

The stitch now keeps each gate's flops together and orders the groups
from west to east, so a chain crosses a gate boundary about once per
group. Every port also gets its own buffer, which the electrical check
asked for on 36 APB inputs.

================== ============== ==============
Figure             Run 3          Run 4
================== ============== ==============
Hold cells         about 10,400   about 2,260
Cell area (um2)    6,792          6,150
Utilization        47.6%          46.1%
Setup WNS at SS    +101 ps        +49.5 ps
Hold WNS at FF     +13.9 ps       +14.7 ps
================== ============== ==============

2.3 First whole sign-off (run 5)
--------------------------------

The sign-off command ran every group on the layout of run 4 in 34
minutes. Timing, layout, decks and logic pass: setup +57.6 ps at SS,
hold +13.9 ps at FF, port skew 8.4 ps, clock slew 35.1 ps at TT, no
router violation, no DRC marker beyond the 15 rules that stock blocks
also break, LVS, equivalence and crossings clean, and 46.1% utilization.
The failures are all in the testbench and in the record.

================ ========================================================
Check            Failure
================ ========================================================
bench            test=resets: fetch_req_ready low where the bench allows
                 no reason; the bench then still allowed 20 live
                 checkpoints instead of 18
coverage         the same run fails
mutants          the baseline fails on the RTL as Yosys reads it: a
                 variable part-select write in the training engine
gatesim          the final netlist drives scan_out from the chains, which
                 the bench still expected tied low
power, ir        the workload fails on the final netlist for that reason
record           no runs/signoff.csv yet
================ ========================================================

The part-select write (``new_row`` in the training engine) is read by
Yosys as a shift with a negative offset, which Verilator drops, so ways 1
to 3 of every trained ITT row were written as zero in that reading. It is
rewritten as a loop over constant slices.

2.4 Cell area by stage (run 6)
------------------------------

The flow was rerun from synthesis on the frozen RTL (commit 1ebd725).
The standard-cell area of each stage is given below, taps included from
the floorplan on and fill left out. Review finding B1 rests on it, and the
outline of specification section 9.1 is derived from the routed figure.

================= ========== ===========
Stage             Area um2   Growth
================= ========== ===========
synthesis         4,540      n/a
scan swap, taps   5,636      +24.1%
placement         5,886      +4.4%
clock tree        6,167      +4.8%
routed            6,193      +0.4%
================= ========== ===========

The growth from synthesis to the routed layout is 36%, above the 15 to
25% that the architecture allowed, because registers are 45% of the
cells and each gains a scan mux. The outline was already sized with 30%
growth, so the routed layout lands at 45.8% utilization, and the outline
stays as it is (217.296 x 146.880 um core). Timing after routing: setup
+31.8 ps at SS and hold +18.7 ps at FF, from the flow's own reports with
estimated parasitics, no overflow and no router violation.

2.5 Whole sign-off of the frozen RTL (run 7)
--------------------------------------------

The RTL was frozen at commit 1ebd725, after the coverage check passed
and the mutation check met its bars (26 of 30 caught over all modules,
18 of 20 in control logic). ``make signoff SIGNOFF_FLAGS=--record`` then
rebuilt the layout on eight threads, which gave the same figures as run
6 on four, ran the whole sign-off in 35 minutes and wrote
runs/signoff.csv. The verdict lines are in runs/signoff-run7.txt.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 553 s
   PASS  ir           2 of 2 items passed, 1621 s
   PASS  drc          3 of 3 items passed, 1761 s
   PASS  mutants      2 of 2 items passed, 1810 s
   SIGNOFF PASS hortensia_itp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The changes since run 5 that cleared its failures are given below.

============ ============================== ==================================
Check        Run 5                          Run 7
============ ============================== ==================================
bench        15 of 16                       16 of 16
coverage     fails with the bench           3 of 3
mutants      baseline fails (Yosys reading) 26 of 30 and 18 of 20
gatesim      10 of 24                       24 of 24
power, ir    workload fails on netlist      pass, 37.7 mW, IR 0.61%
setup at SS  +57.6 ps                       +33.5 ps
hold at FF   +13.9 ps                       +16.7 ps
============ ============================== ==================================

The project's own checks in the same make run all passed, and each
failed on its bad input: four-state reset simulation, floorplan and scan
check (utilization 44.8% placed, nine chains of 1,351 to 1,352 flops on
clk and 47 on pclk), scan shift simulation (2,720 shift cycles, no
mismatch), idle ratio 10.96% (0.60 mW idle against 5.49 mW at full load,
standard cells only), SLVT share 0.00%, and the final outline at 45.81%
and 1.479:1.

Setup lost 24 ps against run 5 with the RTL changes of commit 1ebd725
and a new placement. The worst paths at SS in func mode, from the
sign-off report, are listed below against the budgets of specification
section 10 (review finding B3). The fetch input path counts the
in-flight allocations of the thread into the registered ready bit, and
after the 470 ps port budget it takes 554 ps of logic and wire, more
than the architecture's estimate of about 500 ps left at a port.

============================================== ================================== ========
Start                                          End                                Slack ps
============================================== ================================== ========
fetch_req_thread (port, 470 ps budget)         u_fetch.fetch_req_ready[1]         +33.5
u_update.u1_ckpt[1]                            u_update.owed[3]                   +58.3
u_update.u1_ckpt[1]                            u_update.owed[4]                   +61.8
u_update.u_queue.read_pointer[3]               u_update.u_queue.count[4]          +62.4
fetch_req_thread (port, 470 ps budget)         u_fetch.fetch_req_ready[0]         +63.9
============================================== ================================== ========

The F1 read of the lagged checkpoint into the ITT address, the tightest
path of the placed runs, is not among the paths that the report lists
after the clock tree and repair. Not checked in this run: ECO revisions, which do not exist
yet, and IR drop at the chip's bumps, since the block is fed over its
own M7 pins.

2.6 Sign-off from a clean checkout (run 8)
------------------------------------------

``make signoff`` ran in a fresh clone of commit a0c9889 with an empty
build folder and an empty HOME, in 33 minutes on eight threads. Every
stage was rebuilt from the committed files, and the sign-off figures
equal those of run 7 to the last digit (setup 33.494 ps, hold 16.748 ps,
cell area 6,059 um2), so the flow repeats exactly. 27 checks passed and
the project's own checks passed with all their bad cases failing. The
record check failed because runs/signoff.csv was committed after that
clone (commit fe5d854), and lock was not applicable because the clone
had no locked limits beside it.

