============================================================
Run 13: make signoff from a clean checkout of commit dcb1d33
============================================================

Run 13 is ``make signoff`` in a fresh clone of commit dcb1d33, whose build
folder was a new, empty one: every result from synthesis to the GDS, the
views and the whole sign-off run was built by make from committed files. It
ran from 20:05 to 23:51 (3 h 46 min) beside other work on the machine: the
working checkout's sign-off run for its first 40 minutes, the run 12 trials
of at most four threads, and one CI run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Seconds
     - Result
   * - synth
     - 254
     - as in run 11
   * - floorplan, pdn, scan
     - 11
     - as in run 11
   * - place, resize
     - 907, 118
     - as in run 11
   * - cts
     - 444
     - as in run 11
   * - route
     - 5,231
     - global route -68.4 ps after repair; 2 router markers after iteration
       20; -107.1 ps, TNS -11.39 ns extracted
   * - eco
     - 4,933
     - 2,274 cells changed; 2 router markers; setup -57.5 ps, hold +7.4 ps,
       85 slew misses extracted
   * - final, gds, views
     - 179, 16, 131
     - as in run 11
   * - ``scripts/signoff_all.sh``
     - about 1,400
     - sign-off 1,212 s, then the project's own checks

Its routed and ECO databases (``5_route.odb``, ``5_eco.odb``) and its final
netlist are byte for byte those of run 11 in the working checkout; the two GDS files
differ and were not compared further. Every stage's figures equal run 11's,
and so does ``runs/signoff.csv`` as sign-off's ``--record`` wrote it.
Sign-off gave::

   SIGNOFF OPEN twu (not signed off): 24 passed; open: routing, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

with the misses of run 11 after the ECO (``r11_routed.rst``): setup -57.5
ps over 70 endpoints (TNS -1.24 ns), one router marker at the notch, port
skew 48.2 ps on 7 port registers and clock slew 61.0 ps on one pin, 85 slew
misses at SS and ``scan_in[7]`` without a buffer. The project's scan (10 of
10 chains), reset (45 of 45), latency (15 of 15), floorplan and clock checks
passed. The commit's ``scripts/signoff_all.sh`` still printed ``PASS
signoff`` for the OPEN verdict; commit 76cdb4e makes it report anything but
SIGNOFF PASS as not signed off.
