================================================
Run 20: the frozen RTL with the delayed clear
================================================

Run 19 left 64 of its 67 failing endpoints on the repaired global routes in
the directory's untouched bits (-92.8 ps, TNS -4.90 ns). Commit a1a58f8
clears a taken offer's untouched bit a cycle later from registered state,
and the RTL is frozen there. Commit 6cadec0 keeps the clock tree's cells out
of the repairs. This run takes both through the flow.

Every stage ran with ``make`` from an empty build folder in a checkout
holding the RTL, flow and Makefile of 6cadec0, at the flow's pinned thread
counts, beside run 19's detailed routing and a CI run: synthesis 389 s,
placement 1,313 s, repair 114 s, tree 993 s. The tree stage ran a second
time, because the Makefile (which now names ``flow/clock_keep.tcl`` among
the stage's inputs) was copied in while it ran; the second run took 1,138 s
and gave identical reports.

RTL
===

On a1a58f8 the testbench's twelve runs pass with every figure of run 19's
RTL unchanged, and sign-off's ``bench``, ``coverage`` and ``mutants``
(``--only``) pass: 99.92% of lines, 99.57% of branches, 29 of 30 mutants
(18 of 20 in control) caught, with the same three equivalent survivors. The
project's four-state reset check passes 45 of 45 items and the latency check
15 of 15. The new assertion failed, as it should, on a copy without the
offer choice's pass-over, which otherwise passed every run with other
workload figures (844.1 pixels per kcycle, 88 demand misses). A copy without
the fill completion's exception passed every run with the same figures
(``signoff/pending``, row ``clear_event_bench``).

Placement
=========

The placer ran 6 routability iterations (least weighted congestion 1.099)
and again stopped its last phase on a divergence warning, at an overflow of
0.206::

   cells:             91020 (11094 flops, 6583 buffers), 4186 taps
   Vt:                LVT 8685, RVT 65452, SLVT 16883 (18.5% SLVT)
   setup at SS:       WNS 0.0 ps, TNS 0.0 ps
   legalized HPWL         556663.8 u

.. image:: r20_place.png
   :width: 640

The placement's picture (``flow/picture.tcl``), cells tinted by unit.

The tree
========

::

   delay chain: 1 buffers taken out, 5 left
   gate balance: 81 buffers ahead of clock gates
   clk    slow  all         11005    407.9    381.0    461.6     80.6      53.7
   before repair: setup WNS -310.7 ps at slow, hold WNS -44.3 ps at fast
   clock cells kept out of the repairs: 1313

and after the stage's repair (1,306 cells resized, 18 clones, 107 pin swaps,
5 buffers removed, 9 hold buffers; ``RSZ-0062`` and ``RSZ-0064``)::

   setup at slow:     WNS 0.3 ps, TNS 0.0 ps
   hold at fast:      WNS -6.1 ps, TNS -6.1 ps
   clk    slow  all         11005    406.1    380.9    458.8     77.9      52.7
   clk    slow  gated        6677    410.4    390.3    458.8     68.5      48.5
   clk    slow  free         4328    399.6    380.9    434.3     53.4      34.7

Setup is met at the tree for the first time since the revision (run 19:
-29.1 ps). With the tree's cells kept, the repair no longer moved the two
trees apart (gated mean 412.9 to 410.4 ps, free 400.2 to 399.6 ps), but this
tree is less balanced than run 19's to begin with: the gate balance needed
81 buffers in six rounds, the arrival spread is 77.9 ps at SS (57.3 ps in
run 19) and the gated registers' mean is 10.8 ps after the free ones'. The
one hold miss is a scan shift path between two ``u_banks/wr_data`` flops.

Global routing
==============

The routing stage of 6cadec0 (pin access, 12 threads; setup repair in two
rounds on the global routes) routed globally with no overflow after 4 extra
iterations::

   M2              470192        267543           56.90%             0 /  0 /  0
   M3              966327        383010           39.64%             0 /  0 /  0
   M4              742919        282826           38.07%             0 /  0 /  0
   M5              769059        125338           16.30%             0 /  0 /  0
   M6              546413        129394           23.68%             0 /  0 /  0
   M7              583467         27994            4.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 903744 um
   global route: setup WNS -41.5 ps, TNS -4375.0 ps at slow; hold WNS -15.4 ps, TNS -113.4 ps at fast
   clock cells kept out of the repairs: 1313
   setup repair round 1: setup WNS -23.9 ps, TNS -865.3 ps at slow; hold WNS -15.4 ps, TNS -113.4 ps at fast
   setup repair round 2: setup WNS -26.9 ps, TNS -744.0 ps at slow; hold WNS -15.4 ps, TNS -113.4 ps at fast
   after repair: setup WNS -26.9 ps, TNS -1222.3 ps at slow; hold WNS 10.0 ps, TNS 0.0 ps at fast

(rounds: 716 and 85 cells resized, 268 and 23 buffers, 9 clones; then 88
hold buffers, which cost 0.48 ns of the setup TNS).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global routes, at SS
     - Run 19 (8610a08)
     - This run (a1a58f8)
   * - Routes
     - 963,402 um
     - 903,744 um
   * - Setup before the stage's repairs
     - -163.6 ps, TNS -51.66 ns
     - -41.5 ps, TNS -4.38 ns
   * - Setup after them
     - -92.8 ps, TNS -4.94 ns
     - -26.9 ps, TNS -1.22 ns

Read again in a session of its own, the 120 failing endpoints are all in the
directory but two: ``source_select`` 48 (-0.40 ns), ``treq_addr`` 31
(-0.37 ns), ``skid_addr`` 31 (-0.28 ns), ``neighbour_tag`` and
``neighbour_set`` 6, ``clear_pending`` 1. The untouched bits no longer fail.
The worst path is the prefetch stage's neighbour formation, from a source
tag flop through the tag select and the neighbour's column adder (a ripple
of eight ``MAJx2``) into ``neighbour_set``; its launch flop drives 11 fF at
180 ps of slew (157.5 ps), since scan flops are not resized.

Trial: one more setup repair on a copy of these routes (2 threads, outside
``make``), with the SDFH scan flops allowed to change size and threshold
voltage (``SDFL*`` instead of ``SDF*`` in the repairs' dont-use list), then
the changed nets routed again::

   start: setup WNS -26.9 ps, TNS -1222.4 ps at slow; hold WNS 10.0 ps at fast
   after repair with SDFHx2-x4: setup WNS 10.1 ps, TNS 0.0 ps at slow; hold WNS -4.7 ps at fast

(155 threshold swaps, 20 resizes, 3 buffers; no flop changed size, so the
gain is the SLVT scan flops.) Commit 2bfa34b lets the routing stage's and
the ECO's repairs do this; it was not run through a routing stage here.

Detailed routing
================

The router (12 threads, peak 40.5 GB) took these global routes to no marker
after its ninth iteration, in 1 h 39 min (markers after iterations 0 to 8:
39,351, 9,292, 7,906, 620, 63, 13, 5, 5, 0); the whole routing stage took
7,123 s. It reported on the extraction::

   Total wire length = 711478 um.
   detailed route: setup WNS -35.9 ps, TNS -652.4 ps at slow; hold WNS -4.5 ps, TNS -12.3 ps at fast
   router markers:    0
   antenna nets:      0

The extraction reads 9 ps worse than the global routes' estimate in WNS and
better in TNS (-0.65 against -1.22 ns). The ECO stage was not run on this
database in this run.

What it decided
===============

* The delayed clear stays (commit a1a58f8): the untouched bits left the
  failing endpoints, and the global routes read -41.5 ps before repair
  against run 19's -163.6 ps.
* Keeping the tree's cells out of the repairs stays (commit 6cadec0): the
  tree stage's repair moved the two trees' means by 2.5 and 0.6 ps, against
  11.9 and 0.7 ps in run 19.
* The scan flops that start the failing paths drive long wires at up to 213
  ps of slew and could not be resized, because ``SDF*`` was barred for the
  repairs as for synthesis. Allowing SDFH closed setup on the global routes
  in the trial, and the routing stage and the ECO now allow it (commit
  2bfa34b).
* Next, each at a cause seen here: the prefetch
  stage's neighbour formation can take another cycle (a change of the
  stage's timing that the pipeline model must follow); and this placement's
  tree is less balanced than run 19's (81 gate balance buffers, spread 77.9
  ps at SS).
