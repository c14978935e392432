====================================================
Run 18: routability-driven placement of the revision
====================================================

Run 17 left the frozen RTL (commit b4f3b23) with a timing-driven placement
that routed globally only in the router's extra iterations, on 1,024,595 um
of routes and at -369.0 ps before repair. A trial there had shown that the
same placement made routability-driven as well routes globally at 1.54 times
its wire without pin access. This run makes that the flow's placement
(commit bd7921b) and takes it through the tree stage and a trial of global
routing with pin access. Synthesis, placement, repair and the tree ran with
``make`` in a checkout of commit a0e3b4c with bd7921b's changes to
``flow/place.tcl`` and ``flow/trim_delay.tcl``, from an empty build folder
(the machine's build cache was empty at the start), at the flow's pinned
thread counts. bd7921b's change to ``flow/padding.tcl``, which the tree
stage does not source, came after the tree and before the trial of global
routing, which ran the routing stage's script with ``TWU_GLOBAL_ONLY`` on a
copy of the tree's database.

Placement
=========

``global_placement -timing_driven -routability_driven -density 0.66``. The
placer ran 19 routability iterations and then reverted to the one with the
least congestion, without reaching its target (weighted congestion 1.343 at
the first, 1.079 at the least). The stage took 3,199 s in this run and
2,472 s in the CI run below, against about 11 minutes timing-driven only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placement of b4f3b23, at SS
     - Timing-driven (run 17)
     - Also routability-driven (this run)
   * - Legalised wire after the placement's repair
     - 551,465 um
     - 584,482 um
   * - Setup after the placement's repair, ideal clocks
     - WNS -0.1 ps, TNS -0.1 ps
     - WNS -60.9 ps, TNS -9.57 ns

.. image:: r18_place.png
   :width: 640

The placement's picture (``flow/picture.tcl``), cells tinted by unit.

The tree
========

The tree stage (``flow/cts.tcl``) gave, before its repair::

   delay chain: 6 buffers; free registers 410.2 ps, gated 398.2 ps at SS
   gate balance: 33 buffers ahead of clock gates
   clk    slow  all         10948    400.8    376.4    448.3     71.8      47.5
   before repair: setup WNS -149.5 ps at slow, hold WNS -37.5 ps at fast

and after it (1,448 cells resized, 192 buffers, 22 clones, 174 pin swaps,
2,457 hold buffers; ``RSZ-0062``, not every setup miss repaired)::

   setup at slow:     WNS -75.0 ps, TNS -65413.6 ps
   hold at fast:      WNS 6.1 ps, TNS 0.0 ps
   clk    slow  all         10948    392.2    365.9    425.3     59.4      33.1

Run 17's timing-driven placement ended the same stage at -25.4 ps, TNS
-8.32 ns.

Where the tree misses
---------------------

A session of its own read the tree's database with the stage's wire model and
listed every failing endpoint at SS: 1,625 of them, TNS -65.42 ns. By register:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Registers
     - Endpoints
     - TNS
   * - ``u_dir/entry_tag`` (the directory's tags)
     - 1,022
     - -48.86 ns
   * - ``u_dir/g_set`` (valid, pending, untouched and LRU bits)
     - 194
     - -7.78 ns
   * - ``u_dir/source_select``
     - 64
     - -2.40 ns
   * - ``u_filter/blend_part``
     - 63
     - -1.44 ns
   * - ``u_dir/candidate_entry_tag``
     - 31
     - -1.10 ns
   * - ``u_regs/cfg_pose``
     - 42
     - -0.73 ns
   * - the rest
     - 209
     - -3.11 ns

The directory holds 1,418 of the failing endpoints and -61.57 ns of the
TNS. The worst path::

   432.1   u_grant/oldest$_SDFF_PP0_/CLK           launch clock, free tree
   616.3   u_grant/_4479_/Y                        window update into the directory
   947.6   u_dir/_29319_/Y                         compare and victim choice: pick
   1270.8  u_dir/entry_tag[139]$_DFFE_PP_/D        after 14 buffer and gate levels
   1251.1  u_dir/entry_tag[139]$_DFFE_PP_/CLK      capture clock (362.1 ps), set 4's gate
   -75.0   slack

``pick`` loads the victim's tag in every set: ``tag[victim] <=
candidate_tag`` under ``set_pick = pick && candidate_select[s]``, 32 sets of
2 ways of 16 bits, so one net reaches 1,024 load enables spread over the
directory's area, and that distribution takes 323 ps of the path (947.6 to
1270.8 ps). With ideal clocks the path would miss by 19.7 ps (838.7 ps of
data path against 889 ps less 27 ps of uncertainty and 43 ps of setup). The
clocks cost the other 55.2 ps, and little of it is skew: midway between early
and late the launch register's clock arrives at 401.8 ps and the capture
register's at 392.6 ps (the mean of all registers is 392.2 ps). The rest is
the 5% derate of the constraints on two clock paths of about 400 ps that
share only the port's three buffers: the launch register hangs on the free
registers' tree, the capture register on set 4's gate in the main tree, and
the two part at the root. Late launch 432.1 ps against early capture 362.1
ps is 70.0 ps, less 14.8 ps of reconvergence pessimism. Every path from a
free register to a gated one, or back, pays the same.

A second tree stage on the same placement with ``clock_tree_synthesis
-balance_levels`` gave the same tree and the same figures before repair
(-149.5 ps, 33 gate balance buffers) and was stopped there.

Global routing
==============

The routing stage's legalisation with one site of padding on every cell but
the scan flops failed at first (``DPL-0036``) on ten fill buffer flops
(``u_dir/place_data``) and two gates in the SRAM channels, which this
placement fills more than run 17's did. ``flow/padding.tcl`` now leaves the
cells in the four SRAM channels unpadded (7,967 cells), and legalisation then
moved cells by 0.2 um on average, at most 6.9 um. Global routing with pin
access (12 threads)::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   (9 extra iterations)
   M2              470328        275157           58.50%             0 /  0 /  0
   M3              966327        397598           41.15%             0 /  0 /  0
   M4              742919        300386           40.43%             0 /  0 /  0
   M5              769059        153342           19.94%             0 /  0 /  0
   M6              546413        143238           26.21%             0 /  0 /  0
   M7              583467         34942            5.99%             0 /  0 /  0
   Total          4078513       1304663           31.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 956628 um
   global route: setup WNS -179.8 ps, TNS -101770.7 ps at slow; hold WNS -15.2 ps, TNS -76.4 ps at fast
   after repair: setup WNS -135.2 ps, TNS -100937.8 ps at slow; hold WNS 9.8 ps, TNS 0.0 ps at fast

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global routing with pin access
     - Run 14 (ccc0620)
     - Run 17 (b4f3b23)
     - This run (b4f3b23)
   * - Routes
     - 789,037 um
     - 1,024,595 um
     - 956,628 um
   * - Routes against the placement's legalised wire
     - 1.66
     - 1.86
     - 1.64
   * - Extra iterations to clear overflow
     - not recorded
     - needed
     - 9
   * - Setup before the stage's repair
     -
     - -369.0 ps
     - -179.8 ps, TNS -101.77 ns
   * - Setup after the stage's repair (hold and slew only)
     - -35.1 ps, TNS -0.48 ns
     -
     - -135.2 ps, TNS -100.94 ns

The routes are shorter and the worst path better than run 17's, but the TNS
at global route is as large, and the routing stage repairs no setup (the ECO
does, on the extracted wires). M5 to M7 carry a fifth of their tracks or
less while M2 carries 58.5%: the overflow that needed the extra iterations is
local.

Detailed routing of these global routes (the routing stage's script with
``TWU_DETAIL_ONLY``, 12 threads, peak about 34 GB) was started at 15:30 and
was stopped unfinished. Its router markers after each iteration,
beside run 14's, which reached none after its tenth:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - After iteration
     - Run 14
     - This run
     - This run's iteration took
   * - 0
     - 35,799
     - 37,778
     - 39 min
   * - 1
     - 8,874
     - 7,412
     - 63 min
   * - 2
     - 7,752
     - 6,178
     - 59 min

The markers fall like run 14's, but each iteration takes about twice as
long; at twice run 14's pace the whole route would take about three and a
half hours, against 1 h 46 min for run 14.

CI
==

``.ci/run`` on a clean clone of bd7921b with an empty ``HOME`` passed in
57.3 minutes (14:22 to 15:20), at low priority beside the global routing
trial: synthesis 813 s, placement 2,472 s, the bench's checks (lock, design,
bench, coverage, mutants) passed beside them. The placement written there
has the same size in bytes as this run's. The time misses the aim of about
20 minutes (``signoff/pending``, row ``ci_time``).

What it decided
===============

* The routability-driven placement stays: it routes globally shorter and
  with a better worst path than the timing-driven one, and legalises with
  the channels unpadded.
* The setup misses are in the directory's tag write, not in the tree's
  balance of gated branches: 1,022 of the 1,625 failing endpoints at the
  tree are tag flops loaded under one ``pick`` net. The next attempt is at
  that net: the tag write taken one cycle after ``pick`` from registered
  copies of the set, way and tag, with the directory's readers of
  ``entry_tag`` (candidate load, refresh, prefetch source, read tags)
  bypassed for that cycle, which changes the protocol and needs the models,
  the bench and the specification again; or, keeping the RTL, the tag
  registers of each set placed together with a buffer tree for ``pick``
  built ahead of the tree stage.
* About 55 ps of every path between the free registers' tree and the main
  tree goes to the derate on clock paths that part at the root; a tree with
  less insertion delay, or that parts lower down, leaves more of the period
  to the logic.
* CI is now about an hour, most of it in the routability-driven placement.
