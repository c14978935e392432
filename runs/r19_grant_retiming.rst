=======================================================
Run 19: registered miss and protection, repaired routes
=======================================================

Run 18 ended the revised RTL at -75.0 ps, TNS -65.41 ns after the tree
stage's repair, with 1,022 of its 1,625 failing endpoints in the directory's
tag registers. Its worst path ran from the grant window's age flop
``u_grant/oldest`` through the oldest pixel's select of ``protect_*`` into
the directory's victim choice and the ``pick`` net that loads the 1,024 tag
registers, and 184 ps of it lay before the directory. Commit 8610a08
registers ``miss_*`` and ``protect_*`` from the window's next state (RTL
frozen again there, ``doc/plan.rst``, section RTL freeze), and this run takes
it through the flow of bd7921b.

The machine's build cache was empty at the start, so every stage ran again
with ``make`` from committed files, at the flow's pinned thread counts, in
the checkout of 8610a08: synthesis 232 s, placement 1,607 s, repair 121 s,
tree 1,942 s. The routing stage then ran twice: first with the script of
bd7921b, stopped in the router's second iteration once its global routes
had been read, and then with the setup repair on the global routes of commit
41059a3 (below), with a trial between them.

RTL
===

The testbench's twelve runs pass with the new assertions, and sign-off's
``bench``, ``coverage`` and ``mutants`` (``--only``, on 8610a08) pass with
the figures of b4f3b23: 843.8 pixels per kcycle on the workload, 99.92% line
and 99.57% branch coverage, 29 of 30 mutants caught (18 of 20 in control),
the same three survivors. The assertions failed, as they should, once with
the age inverted in the load of ``protect_*`` and once in that of
``miss_*`` (Verilator, ``+test=misses``). The RTL synthesises to 92,051
cells (b4f3b23: 92,090).

Placement
=========

The routability-driven placement ran 17 routability iterations and reverted
to the one with the least congestion (weighted 1.063; run 18: 1.079). The
placer then stopped its last phase at an overflow of 0.211 on a divergence
warning (``GPL-0324``, ``GPL-0999``) and legalisation raised the wire by 3%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placement, at SS
     - Run 18 (b4f3b23)
     - This run (8610a08)
   * - Legalised wire (HPWL)
     - 584,482 um
     - 586,131 um
   * - Setup after the placement's repair, ideal clocks
     - WNS -60.9 ps, TNS -9.57 ns
     - WNS -1.1 ps, TNS -1.1 ps (the one miss is ``fill_tready``)
   * - SLVT share
     - 18.1%
     - 18.0%

The checks that CI runs on the placed database (``scripts/check_flow.tcl``,
``scripts/check_floorplan.py``, ``signoff --early``) pass on it: utilisation
of the L 56.84%, SLVT 17.8% of 90,800 cells at the floorplan check.

.. image:: r19_place.png
   :width: 640

The placement's picture (``flow/picture.tcl``), cells tinted by unit.

The tree
========

::

   delay chain: 1 buffers taken out, 6 left
   gate balance: 16 buffers ahead of clock gates
   clk    slow  all         10998    406.9    386.6    431.4     44.8      24.5
   before repair: setup WNS -280.2 ps at slow, hold WNS -36.1 ps at fast

and after the stage's repair (1,349 cells resized, 359 buffers, 14 clones,
96 pin swaps, 2,153 hold buffers; ``RSZ-0062``, not every setup miss
repaired)::

   setup at slow:     WNS -29.1 ps, TNS -645.1 ps
   hold at fast:      WNS 7.3 ps, TNS 0.0 ps
   clk    slow  all         10998    399.4    372.8    430.2     57.3      30.8

against -75.0 ps, TNS -65.41 ns in run 18. The worst path is now in the
filter (``u_filter/row_top`` to ``blend_part``, 813 ps of logic). A session
of its own read the tree's database and listed 155 failing endpoints
(``u_dir/source_select`` 64, ``u_dir/g_set`` 57, ``u_filter/blend_part``
9); the tag registers have 2. That session estimated the clock nets with the
signal wire model instead of the stage's M5 model, so its TNS (-2.46 ns)
does not match the stage's.

Global routing
==============

The routing stage of bd7921b (pin access, 12 threads) routed the tree's
database globally with no overflow after 6 extra iterations::

   M2              470130        274095           58.30%             0 /  0 /  0
   M3              966327        393003           40.67%             0 /  0 /  0
   M4              742919        301903           40.64%             0 /  0 /  0
   M5              769059        155869           20.27%             0 /  0 /  0
   M6              546413        152385           27.89%             0 /  0 /  0
   M7              583467         39913            6.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 963402 um
   global route: setup WNS -163.6 ps, TNS -52538.6 ps at slow; hold WNS -25.7 ps, TNS -78.9 ps at fast
   after repair: setup WNS -163.6 ps, TNS -51660.2 ps at slow; hold WNS -0.2 ps, TNS -0.2 ps at fast

From -29.1 ps at the tree to -163.6 ps on the global routes: a session of
its own read the global routes' database with their parasitics and listed
1,545 failing endpoints, TNS -51.66 ns: ``u_dir/entry_tag`` 1,016 (-33.23
ns), ``u_dir/snap_entry_tag`` 101 (-7.01 ns), ``u_dir/g_set`` 163 (-6.74
ns), ``u_filter/blend_part`` 55, ``u_dir/source_select`` 57. The worst
paths start at ``u_tap/tap_set`` and run through the directory's read tag
select, where single-strength gates drive the longer routed wires (an
``AND5x1`` at 191 ps of slew, 167 ps of delay), or start at a tag flop whose
output wire grew to 15 to 18 fF (241 to 288 ps of slew); the scan flops are
not resized (``SDF*`` is barred). The routing stage repaired only slew and
hold, so the placement's and the tree's sizing met routes it was not made
for.

Trial: setup repair on a copy of these global routes (3 threads, outside
``make``), then every net routed globally again::

   after setup repair, changed nets on placement estimates: setup WNS -48.4 ps, TNS -2308.0 ps at slow
   after global route again: setup WNS -102.6 ps, TNS -5433.2 ps at slow; hold WNS -8.0 ps at fast

The routing stage was stopped in the router's second iteration, and
``flow/route.tcl`` now repairs setup on the global routes in two rounds
before the slew and hold repair (commit 41059a3). A first version routed
every net again after each round; its second round lost what the first had
gained (-95.2 ps, TNS -4.44 ns after the first, -159.6 ps, TNS -8.69 ns
after the second), because unchanged nets took other routes too, and it was
stopped before detailed routing. The committed rounds route again only the
nets of new and changed cells::

   global route: setup WNS -163.6 ps, TNS -52538.6 ps at slow; hold WNS -25.7 ps, TNS -78.9 ps at fast
   setup repair round 1: setup WNS -100.9 ps, TNS -4553.5 ps at slow; hold WNS -37.1 ps, TNS -122.3 ps at fast
   setup repair round 2: setup WNS -92.8 ps, TNS -4939.2 ps at slow; hold WNS -37.1 ps, TNS -120.9 ps at fast
   after repair: setup WNS -92.8 ps, TNS -4939.2 ps at slow; hold WNS 9.6 ps, TNS 0.0 ps at fast

(rounds: 1,078 and 188 cells resized, 380 and 44 buffers, 18 and 3 clones;
then 247 hold buffers). The TNS is a tenth of run 18's (-100.94 ns) and of
this run's before the rounds. Read again in a session of its own, the 67
failing endpoints are the 64 untouched bits of the directory's sets (TNS
-4.90 ns) and three of the filter's partial sums. The worst path::

   496.7   u_dir/source_select[24]/CLK     launch clock, a late leaf of the free registers' tree
   1184.4  u_dir/_31168_/Y                 source tag select, neighbour compare, form_taken: source_clear
   1294.7  u_dir/g_set[0].untouched[0]/D   after the clear's spread to the 32 sets
   1242.9  u_dir/g_set[0].untouched[0]/CLK capture clock (366.1 ps early), set 0's gate, with 14.8 ps CRPR

798 ps of logic and wire, which with ideal clocks would pass by 23 ps; the
clocks cost 116 ps. With the global routes' parasitics the registers' clock
arrival at SS spreads over 73.3 ps (57.3 ps at the tree), the free registers'
mean is 12.1 ps after the gated ones' (423.3 against 411.2 ps) and their
latest leaf reaches 461.9 ps midway: the leaf buffers of the free tree's
fourth level are fed through nets of up to 66 fF, whose wire takes up to
about 78 ps. At the tree before its repair the two means were 0.2 ps apart
(407.0 free, 406.8 gated); after the repair the gated mean was 394.9 ps and
the free one 406.3 ps. The stage trims the free registers' delay chain and
balances the gates before its repair, so it did not see that shift, whose
cause was not found.

Detailed routing
================

The router (12 threads, peak 39.7 GB) took the repaired global routes to no
marker after its ninth iteration, in 1 h 8 min:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - After iteration
     - Run 14
     - This run
     - This run's iteration took
   * - 0
     - 35,799
     - 37,392
     - 16 min
   * - 1
     - 8,874
     - 7,400
     - 22 min
   * - 2
     - 7,752
     - 5,887
     - 17 min
   * - 3
     - 804
     - 315
     - 10 min
   * - 4 to 7
     - 197, 125, 19, 9
     - 34, 10, 3, 3
     - 3 min
   * - 8 (stubborn tiles)
     - 9
     - 0
     - 1 min

The stage then wrote the routed database and the extraction and reported::

   Total wire length = 768283 um.
   detailed route: setup WNS -92.1 ps, TNS -4986.9 ps at slow; hold WNS -3.0 ps, TNS -9.0 ps at fast
   router markers:    0
   antenna nets:      0

The extraction reads within 0.7 ps of the global routes' estimate (-92.8
ps, TNS -4.94 ns). A session of its own read the routed database with the
SPEF: 109 failing endpoints, 65 of them the untouched bits (TNS -4.45 ns)
and 31 the snapshot of read tags (-0.43 ns); 67 pins over the 320 ps slew
limit at SS, at most 351 ps, all in the directory; no capacitance miss.

The stage then stopped with an error after its last report
(``invalid command name``): ``flow/route.tcl`` had been edited (commit
6cadec0) while the stage was running, and the interpreter read the rest of
the script from the changed file. The routed database and the SPEF had been
written before, so the figures above stand, but ``make`` holds the stage as
failed, and the ECO was not run on it: run 19's RTL (8610a08) is no longer
the frozen one.

What it decided
===============

* The registered miss and protection stay (commit 8610a08): the tag
  registers left the tree's failing endpoints (1,022 in run 18, 2 here), and
  the tree's TNS fell from -65.41 to -0.65 ns.
* The routing stage repairs setup on the global routes (commit 41059a3),
  routing again only the changed nets; it took the TNS there from -51.66 to
  -4.94 ns.
* What is left on the global routes is the untouched bits' clear, a prefetch
  path that may take another cycle, and commit a1a58f8 gives it one. The
  RTL is frozen there.
* The repairs swapped clock buffers to SLVT (five in the tree stage, six
  more on the global routes), which moved the main tree ahead of the free
  registers'; commit 6cadec0 keeps the tree's cells out of the repairs.
* The repaired global routes route in detail with no marker in 1 h 8 min
  (run 14: 1 h 46 min), and the extraction reads within 1 ps of their
  estimate, so the global routes are where setup is judged.
* A stage's script is not edited while the stage runs.
* Still open in the clocks: the arrival spread grows from 57.3 ps at the
  tree to 73.3 ps on the global routes, where nets from the free tree's
  fourth level to its leaf buffers reach 66 fF; and the free and main trees
  share only the clock port's buffers, so the derate costs every path
  between them.
