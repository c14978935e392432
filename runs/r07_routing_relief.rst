==============================================
Run 7: hold buffers, clock layers and padding
==============================================

Trials run on commit f8a9439 and its working tree, each in a build folder of
its own, judged at the clock tree and at global routing, to find what lets
detailed routing finish without losing the timing of run 5. Every trial
starts from the scan database of run 4 and uses the scripts of the flow with
one change each, as listed.

Scan order by clock leaf
========================

The run 6 database held 3,749 hold buffers named by the hold repair. Their
loads were the scan inputs of 2,085 flops, the data inputs of 232, and
buffers and gates. On the tree of run 5, 2,891 of the 10,274 chain links
joined two flops of one clock leaf; none of those needed a hold buffer (8 of
2,891 had one), and their hold slack at FF was 22 to 52 ps without one. Of
the 7,383 links between two leaves, 2,103 had buffers.

``flow/scan_reorder.tcl`` puts each chain in order by clock leaf once the
tree is built (trial A, the placement of run 4 with the tree built again):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At the tree
     - Run 5
     - Trial A
   * - Links within one clock leaf
     - 2,891
     - 9,212
   * - Hold endpoints before repair
     - 3,178
     - 1,119
   * - Hold buffers added
     - 6,372
     - 3,181
   * - Setup at SS
     - -53.9 ps, TNS -0.56 ns
     - -55.4 ps, TNS -0.76 ns
   * - Hold at FF
     - +11.4 ps
     - +8.3 ps

The scan shift check passed on the trial A database: 10 passed, 0 failed,
with every chain's bits back after its length.

Global routing of trial A had no overflow (23.8% of the capacity, 732,721 um)
and needed 18 hold buffers: setup -83.4 ps, hold +1.6 ps after repair.
Detailed routing of trial A left 46,216 markers after the first iteration
(run 6: 57,783), 15,803 after the second, and 15,561 half way through the
third, so it was stopped. The second iteration's marker report placed 11,179
of its 13,430 markers in y = 40 to 70 um, at x = 20 to 40 um (directory) and
x = 130 to 200 um (collector), on M2 (6,308), M3 (2,829) and M4 (2,709).
Those 10 um bins hold at most one flop and 3,100 to 3,700 cell pins
(supply pins counted), against 2,500 to 3,100 in the densest register bins;
cells take 52% to 75% of their area.

Other trials
============

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - At the tree (SS)
     - Global route
     - Outcome
   * - ``-balance_levels`` for the tree builder
     - every figure as trial A
     - not run
     - no effect, left out
   * - Clocks on M4 to M7 at global routing (trial A's tree)
     - as trial A
     - hold -15.6 ps before repair (trial A -42.3 ps), 42 hold buffers;
       setup -106.2 ps after repair
     - taken into the flow
   * - Global placement at density 0.62 with one site of padding (trial B)
     - -125.0 ps, TNS -7.88 ns
     - not run
     - setup lost, left out
   * - Global placement at 0.70 with one site of padding, padded
       legalisation (trial P)
     - -91.5 ps, TNS -7.95 ns; 1,672 hold buffers
     - 936,655 um (+28%), setup -131.8 ps; densest bin 74%
     - setup lost, left out
   * - Global placement at 0.70, padded legalisation (trial Q)
     - placement -25.6 ps; tree -160.7 ps, TNS -6.35 ns
     - 790,643 um, setup -194.0 ps
     - the tree came out 135 ps wide at SS (trial A: 80.5 ps), so the
       filter's blend path lost 122 ps to skew; left out

Padding counted by the global placer spreads the whole design and costs
setup everywhere. Padding at legalisation alone kept the placement's timing
(-25.6 ps against -23.5 ps in run 4), but the tree built on it was much more
skewed. The tree builder's balance of the gated branches differs from one
placement to the next: in trial Q the gated registers spread from 325.5 to
460.7 ps at SS, the free ones from 395.5 to 449.3 ps.

What the flow takes
===================

Scan order by clock leaf at the tree, a hold margin of 10 ps at the tree,
clocks on M4 to M7 at routing, half of M2 left free at global routing, and
padding of one site at each side set once the tree is built, when the
routing stage legalises the tree's database again (run 8).
