=====================
mainmast-twu hand-off
=====================

mainmast-twu is hardened as one flat ASAP7 block, ``twu``, on an L-shaped
outline of 238.140 by 170.100 um whose top-right corner is notched out above
y = 93.555 um and right of x = 142.884 um. It holds about 96,000 cells
besides taps and fillers, and eight ``fakeram_256x64`` SRAMs, and it is
timed at 889 ps at the slow corner. This guide lists the views that you integrate it
with, how each is made and how it was read back. What the chip around the
block must provide is in *mainmast-twu integration*, and the port rules are
in *mainmast-twu interface*.

The views are taken from the final database once it is signed off. The ones
described here were made from the final layout of run 25, the release build
of the RTL frozen at commit 753cf33, which release 1.0.1 (commit d397e49)
signed off with SIGNOFF PASS in ``make signoff`` and in ``signoff run
--release``.
Detailed routing does not repeat (run 23): the stages up to the repair
after placement give byte-equal databases and the tree and global routes
equal figures, but each build routes a layout of its own, and every later
stage, the views and their figures follow it. Views made by ``make views``
in another build are therefore not these, even from the same commit; take
the views of a release from the build that its release run signed off.

Views
=====

``make views`` writes every view into ``build/flow/views``. Each step runs in
a fresh OpenROAD session of its own and is skipped while nothing that it
reads has changed.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - File
     - Contents
     - Made by
   * - ``twu.gds``
     - Layout with the standard cells merged in. The kit has no layout for
       ``fakeram_256x64``, so each SRAM is an empty cell of that name, which
       you fill with the SRAM's own layout
     - ``make gds`` (``scripts/stream_gds.sh``), copied
   * - ``twu.lef``
     - Abstract, ``CLASS BLOCK`` with its origin at 0 0: pins, obstructions
       by layer and the supply pins on M9
     - ``flow/abstract.tcl``
   * - ``twu.v``
     - Flat gate-level netlist without taps and fillers
     - ``flow/abstract.tcl``
   * - ``twu_physical.v``
     - Flat netlist with taps and fillers and the ``VDD`` and ``VSS``
       connections of every cell, for LVS
     - ``flow/abstract.tcl``
   * - ``twu_slow.spef``, ``twu_fast.spef``
     - Parasitics of the final layout, one extraction run for each corner
     - ``scripts/views_extract.tcl``
   * - ``twu_slow.lib``, ``twu_fast.lib``
     - Liberty timing model of each corner, libraries ``twu_slow`` and
       ``twu_fast``, cell ``twu``
     - ``flow/timing_model.tcl``
   * - ``twu_func.sdc``, ``twu_shift.sdc``
     - Constraints of the functional and the scan shift mode, resolved so
       that they stand alone
     - ``scripts/views_sdc.tcl``
   * - ``logs/``
     - The log of every step and of the load check
     - ``make views``

``VIEWS_DB`` and ``VIEWS_GDS`` name another database and GDS, and
``VIEWS_STAGE`` the stage that ``make views`` runs first (empty for none).
With ``VIEWS_PARASITICS=placement`` the views of an unrouted database are
written on estimated wires with ideal clocks, without SPEF, so that they can
be tried early. The load check then fails on the missing files, as it must.
``scripts/stage.sh`` keeps its stamps under ``build/stamps`` of the folder
that it runs in, which ``VIEWS_STAMPS_FROM`` sets. For example, views of a
trial layout in a folder of its own are made with::

   make views FLOW_DIR=build/trial/flow VIEWS_STAGE= VIEWS_STAMPS_FROM=build/trial

Corners and parasitics
======================

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Corner
     - Standard cells
     - SRAM
     - Parasitics
   * - slow
     - SS, 0.63 V, 100 C
     - typical, 0.70 V, 25 C
     - the kit's extraction rules
   * - fast
     - FF, 0.77 V, 0 C
     - typical, 0.70 V, 25 C
     - the kit's extraction rules

Each corner's SPEF comes from an extraction run of its own on the final
database. The kit has one set of extraction rules and no corner RC, so the two
runs give the same parasitics, and the two files differ only in their date.
You should apply your own RC margin at the top level if your flow expects
corner RC.

Each Liberty view is written in a session that reads only that corner's
libraries and its own SPEF. With both corners loaded in one session, the fast
view gets the slow clock-to-output delays.

Abstract
========

Signal pins are on M4 on the left edge and the notch's inner edge and on M5
on the bottom edge. The obstructions cover the L outline on M1 to M7, where
all signal wiring of the block lies, and the M8 supply straps. The notch holds
no obstruction on any layer, so you can place and route in it. Note that the
``SIZE`` of the macro is still the bounding rectangle, so your placer must be
told that the notch is free (for example with a placement blockage that
leaves it out). M8 is blocked only under the straps, and M9 carries the
supply pins only, so you can route over the block on M8 and M9 between them.

``VDD`` and ``VSS`` are each 22 vertical M9 straps, 1.6 um wide on a 10.8 um
pitch. Your grid connects to them on M9 or from above. The block holds its
static IR drop within 3% measured from these pins.

Timing models
=============

Each model describes the functional mode. Its arcs are the setup and hold
checks of every input against ``clk`` or ``pclk``, the clock-to-output delay
of every output as a table over the load, and the clock latency of each clock
port (``min_clock_tree_path`` and ``max_clock_tree_path``). The input pin
capacitance is that of the wires and pins inside the block. ``VDD`` and
``VSS`` are ``pg_pin`` groups at the corner's voltage.

The models are written under these conditions, and you must allow for them
at the top level:

* Ports are driven ideally, from ``constraints/twu_views.sdc``, which reads
  the functional constraints without their driving cell. Your own drivers add
  their delay and slew at the top, so the block's driver is not counted twice.
* The models carry no derate. Apply your own 5% cell and net derates to the
  ``twu`` instance as to any other cell.
* ``scan_en`` and ``scan_in`` are held low, so they have no arcs. The
  ``scan_out`` outputs keep a clock-to-output arc, although their value has
  no meaning in this mode. Shift paths are timed in the block with
  ``twu_shift.sdc``.
* ``rst_n`` and ``presetn`` have a setup arc only, from the bound of one
  ``clk`` period that their synchronisers get, and no hold arc.
* Paths that begin and end inside the block, the crossings between ``clk``
  and ``pclk`` among them, are timed only in the block's own sign-off.

``flow/timing_model.tcl`` counts the timing paths between a port and an SRAM
after it has written the model and puts the result into the header comment of
each file. In both views no port has such a path, because every port meets a
flop at its pin. Note that the count must run after ``write_timing_model``: a
timing update ahead of it put the ports' 5 fF load into the view (5 fF more
on every input pin and 14.5 ps more clock-to-output at SS).

Constraints
===========

The sign-off constraints (``constraints/twu_func.sdc`` and
``twu_shift.sdc``) source a clock-arrival script of the sign-off installation
and their neighbour files, because the port budgets count from the mean clock
arrival at the port registers. The hand-off copies are written out resolved
instead. ``scripts/views_sdc.tcl`` loads the final database at both corners
with the two SPEF files, reads the mode's constraints as sign-off does, and
writes what the timer holds with ``write_sdc``. Every object is named in
full, every value is a number, and nothing is sourced.

Each port budget is given with ``-reference_pin``, the clock pin of the one
register of its clock whose arrival lies nearest the mean at both corners.
The header of each file names that register with its arrival and the mean at
each corner. Your STA tool computes the arrival at that pin from the netlist
and the SPEF, so you need both to read the file. Times are in ps and
capacitances in fF (``set_units``), and each file ends with the line
``# End of the twu MODE constraints``, which the load check looks for.

Note that sign-off picks the register at each corner on its own, so a budget
can differ from sign-off's by the distance between the two registers'
arrivals, under 0.5 ps on run 25.

Load check
==========

``make views`` ends with ``scripts/check_views.sh``, and ``make check-views``
runs it alone on the views already written. It reads each view once in a fresh
session, as integration will:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Views
     - Tool
     - Fails on
   * - ``twu.lef``, ``twu_slow.lib``, ``twu_fast.lib``, ``twu_physical.v``
     - OpenROAD
     - no macro ``twu`` of class ``BLOCK``, a pin without a shape, a supply
       pin off M9, a layer from M1 to M8 without obstruction, a Liberty pin
       set or direction that differs from the abstract's, a view without
       timing arcs, a netlist with another number of ports than the
       abstract has pins
   * - ``twu.v``, ``twu_MODE.sdc``, ``twu_CORNER.spef``, each mode at each
       corner
     - OpenSTA
     - a netlist without its eight SRAMs, a driver with loads that the SPEF
       leaves unannotated, constraints without their closing line, a timer
       that holds other constraints than the file when it writes them back,
       other than two clocks, a finding of ``check_setup`` on input and output
       delays, clocks, loops or generated clocks
   * - ``twu.gds``
     - KLayout
     - other than one top cell ``twu``, an outline other than the abstract's
       ``SIZE``, other than eight SRAMs, an empty cell besides the SRAM, pin
       labels other than the abstract's pins

Every session must also end with its closing line and exit 0, and any
warning or error that a tool prints while it reads a view fails the check,
with two exceptions. The kit's own Liberty warning STA-1212 is silenced while
the kit's libraries are read, and the physical netlist, which is linked on the
kit's LEF cells without Liberty as for LVS, may name masters that have no
Liberty cell (ORD-2011). The check also counts, without
judging them, the drivers that have no load (the tree builder's dummy clock
loads, which have no wire and so no SPEF entry) and the unconstrained
endpoints. The shift mode holds no pin by case analysis, so every clock
gate passes its clock there too. The logs are in ``views/logs/check_*.log``.

Views of run 25
===============

The views of run 25's final layout were made by ``make views`` in the build
folder of that run, and the load check passed on them. It read:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Read
   * - ``twu.lef``
     - 313 signal pins (138 shapes on M4, 175 on M5), ``VDD`` and ``VSS``
       with 22 M9 shapes each, the L outline of 238.140 by 170.100 um
       blocked on M1 to M7 and 31 M8 straps
   * - ``twu_slow.lib``, ``twu_fast.lib``
     - cell ``twu``, 313 pins, 486 timing arc sets, area 18,627 um2 each
   * - ``twu_physical.v``
     - 529,421 instances, 96,266 nets, 315 ports
   * - ``twu.v``
     - 96,227 instances with 8 SRAMs, 96,272 nets, 313 ports
   * - ``twu_slow.spef``, ``twu_fast.spef``
     - every driver with a load annotated. 668 drivers have no load
   * - ``twu_func.sdc``
     - 2 clocks, 382 input and 240 output delays, 7 ``set_max_delay``, 7
       ``set_false_path``, 313 loads, 193 driving cells, 9 case analyses and
       4 derates. No unconstrained endpoint
   * - ``twu_shift.sdc``
     - as in ``func`` with both clocks at 10 ns and no case analysis, so
       that ``scan_en`` is timed from both clocks. No unconstrained endpoint
   * - ``twu.gds``
     - one top cell ``twu`` of 238.140 by 170.100 um, 8 SRAMs, 96,219
       standard cells, 433,194 taps and fillers, 315 pin labels

Read with the netlist and the SPEF in OpenSTA, ``twu_func.sdc`` gives setup
+4.1 ps (TNS 0) at the slow corner and hold +3.2 ps at the fast corner.
``twu_shift.sdc`` gives setup +164.3 ps and hold +20.6 ps at the slow
corner, and setup +489.0 ps and hold +3.2 ps at the fast one. The
reference register of each clock lies within 0.3 ps of the mean arrival at
both corners in both modes.

The check was seen to fail on three broken views of run 13, each in a copy
of the views with that one file changed, and ended with ``FAIL`` and exit status 1
every time:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Broken view
     - Failures
   * - ``twu_func.sdc`` cut to 60% of its bytes, in the middle of a
       ``set_output_delay``
     - both ``func`` sessions: no closing line, OpenSTA's Error 341
       (incomplete command at end of file), 182 output delays held against
       183 in the file, 29 output ports without ``set_output_delay``
   * - ``twu_func.sdc`` without its last 20 lines, which Tcl reads without
       complaint
     - both ``func`` sessions: no closing line
   * - ``twu_slow.spef`` cut to half its bytes
     - both slow sessions: OpenSTA's Error 1670 (syntax error), 42,344
       drivers with loads unannotated

Estimates
=========

The SRAM has a typical view only, and both corners read that view. Every
figure that rests on an SRAM is therefore an estimate:

* the ``area`` of the cell in both models (18,627 um2), which counts the
  eight SRAMs at their placeholder size
* the SRAM layout, which the GDS leaves empty, and its abstract, which the
  block's obstructions cover
* the timing of every path inside the block that starts or ends at an SRAM,
  which sign-off derates by 10%. No port arc of the models is such a path
* the power of the block and its IR drop, which take each SRAM's
  typical-only Liberty power at the workload's activity plus 2.0 mW
  (*mainmast-twu integration*, section Supply and power).

The block's own sign-off derates the SRAMs by 10% to cover their timing, and
the resolved constraints keep that derate. The models drop every derate.
