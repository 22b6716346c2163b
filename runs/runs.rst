.. ------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ------------------------------------------------------------------

===========
Run records
===========

Each run that decided something has a short record, named in the last column by its title.
The table gives the stage each run reached and its main figures; setup is at SS with maximum RC and hold at FF with minimum RC, in ns, and "est." marks a synthesis estimate.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - 0d44874 (64 cores), 06b46f0 (48 cores)
     - synthesis
     - -0.005, -0.016 (est.)
     - n/a
     - n/a
     - n/a
     - n/a
     - cells 15,058, 14,477
     - Run 01: first synthesis and NUM_CORES
   * - 02
     - RTL 0d44874, flow 7c6abcc
     - placement
     - 0.000
     - 0.000
     - -0.004
     - 0 (trial route)
     - n/a
     - core 30,455
     - Run 02: first placement
   * - 03
     - RTL 3de3ce7, flow befe42f
     - GDS
     - +0.042
     - 0.000
     - +0.008
     - 5 tracks, all with free tracks
     - 0
     - core 29,139
     - Run 03: first routed database
   * - 04
     - 876f6de
     - full sign-off
     - +0.048
     - 0.000
     - +0.006
     - n/a
     - 0
     - die 30,722
     - Run 04: first full sign-off
   * - 05
     - 5957d50, clean checkout
     - full sign-off
     - +0.063
     - 0.000
     - +0.005
     - n/a
     - 0
     - die 31,797
     - Run 05: sign-off of the frozen design
   * - 06
     - 52afcc9
     - hand mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Run 06: hand mutants of the RTL
   * - 07
     - d188acb, clean checkout
     - full sign-off
     - +0.103
     - 0.000
     - +0.006
     - n/a
     - 0
     - die 31,797
     - Run 07: mutant check, hold repair and closure run
   * - 08
     - 58ca13e (frozen), 5b55789 (ECO), clean checkouts
     - full sign-off of both levels
     - +0.103
     - 0.000
     - +0.006
     - n/a
     - 0
     - die 31,797
     - Runs 08 and 09: hot-spot ECO and release 1.0
   * - 09
     - b6d8507 (release 1.0), clean checkouts
     - release of both levels
     - +0.103
     - 0.000
     - +0.006
     - n/a
     - 0
     - die 31,797
     - Runs 08 and 09: hot-spot ECO and release 1.0
   * - 10
     - 1b05949, clean checkout
     - full sign-off of both levels, hot-spot check failing
     - +0.063
     - 0.000
     - +0.003
     - n/a
     - 0
     - die 30,052
     - Run 10: area recovery in the queue scheduler and the retire unit
   * - 11
     - e135072, record bb15d8f (release 1.1), clean checkout
     - full sign-off of both levels, release 1.1
     - +0.063
     - 0.000
     - +0.003
     - n/a
     - 0
     - die 30,052
     - Run 10: area recovery in the queue scheduler and the retire unit
   * - 12
     - b72eb83, clean checkout
     - functional ECO to GDS, full sign-off of the three levels
     - +0.065
     - 0.000
     - +0.003
     - 0 router violations
     - 0
     - die 30,052
     - Runs 12 and 13: functional ECO and release 1.2
   * - 13
     - 131372c (release 1.2), clean checkout
     - release bars of the functional ECO's level
     - +0.065
     - 0.000
     - +0.003
     - n/a
     - 0
     - die 30,052
     - Runs 12 and 13: functional ECO and release 1.2
   * - 14
     - routed database of 131372c, constraints of a2fff57
     - timing of release 1.2 at 1.0 GHz
     - -0.046 (sign-off's timer), -0.068 (layout tool)
     - -3.439, -3.780
     - +0.003
     - n/a
     - n/a
     - standard cells 10,620 (placed release 1.2)
     - Run 14: release 1.2 timed at 1.0 GHz and the RTL plan for speed
   * - 15
     - 131372c, own checkout
     - lock, design and bench of release 1.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Runs 15 and 16: an earlier release rebuilt, and the folded tree at 1.0 GHz
   * - 16
     - 2877362 to 8b14ce6
     - bench at each run's period; placement at 1.0 GHz
     - -0.076
     - -0.138
     - +0.002 (placed)
     - n/a
     - n/a
     - standard cells 10,656
     - Runs 15 and 16: an earlier release rebuilt, and the folded tree at 1.0 GHz
   * - 17
     - adb4d1a, clean checkout
     - CI: bench, units, placement at 1.0 GHz, equivalence, early runs
     - -0.076
     - -0.138
     - +0.002 (placed)
     - n/a
     - n/a
     - standard cells 10,656
     - Runs 15 and 16: an earlier release rebuilt, and the folded tree at 1.0 GHz
   * - 18
     - RTL 981a922, flow 2c11580
     - synthesis and placement at 1.0 GHz, RTL for speed
     - +0.013 (placed)
     - 0.000
     - n/a
     - n/a
     - n/a
     - standard cells 10,747
     - Run 18: the RTL for 1.0 GHz, its synthesis and placed timing
   * - 19
     - 2c11580 with the tree of that time
     - route, GDS, trial sign-off at ``jinju_hws_1ghz``
     - +0.033
     - 0.000
     - +0.005
     - 0 router violations
     - 0
     - cells 11,081
     - Runs 19 to 23: the first route and sign-off at 1.0 GHz
   * - 20
     - e60927e, clean checkout
     - ``make signoff``: both levels, own checks, hot-spot ECO and views
     - +0.057
     - 0.000
     - +0.006
     - 0 router violations
     - 0
     - cells 11,075
     - Runs 19 to 23: the first route and sign-off at 1.0 GHz
   * - 21
     - c442e3a, clean checkout
     - CI: bench, units, placement at 1.0 GHz with the path groups, equivalence, early runs
     - +0.013 (placed)
     - 0.000
     - n/a
     - n/a
     - n/a
     - standard cells 10,747
     - Runs 19 to 23: the first route and sign-off at 1.0 GHz
   * - 22
     - e60927e with three changes after the tree, not kept
     - clock tree, three attempts on the port registers' window
     - n/a
     - n/a
     - +0.006 (after the tree)
     - n/a
     - n/a
     - n/a
     - Runs 19 to 23: the first route and sign-off at 1.0 GHz
   * - 23
     - 2c24e60 on run 20's build
     - hot-spot bars from the 1.0 GHz map, ECO, views and the ECO level's sign-off
     - +0.059
     - 0.000
     - +0.005
     - 0 router violations
     - 0
     - cells 11,075
     - Runs 19 to 23: the first route and sign-off at 1.0 GHz
   * - 24
     - 643fb2e, clean checkout, resumed on d651190
     - full sign-off of the repaired RTL, stopped after coverage; superseded by run 25
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Runs 24 to 26: the scheduler repair and its full pass at 1.0 GHz
   * - 25
     - 6efd407, clean checkout, restarted on 38efa30
     - full sign-off, SIGNOFF PASS at ``jinju_hws_1ghz`` and ``jinju_hws_1ghz_eco``; hot-spot ECO and views
     - +0.032
     - 0.000
     - +0.006
     - 0 router violations
     - 0
     - cells 11,323
     - Runs 24 to 26: the scheduler repair and its full pass at 1.0 GHz
   * - 26
     - d651190 and 38efa30, clean checkouts
     - CI with the mutant check scored
     - +0.007 (placed, 38efa30)
     - 0.000
     - n/a
     - n/a
     - n/a
     - n/a
     - Runs 24 to 26: the scheduler repair and its full pass at 1.0 GHz
   * - 27
     - 201e79c, clean checkout
     - flow and hot-spot ECO; stopped in the first sign-off level when CI failed its floorplan check (56.4% utilization)
     - +0.040 (layout tool)
     - 0.000
     - +0.006
     - 0 router violations
     - n/a
     - cells 74,722 (layout tool)
     - Runs 27 to 30: launch in release order, the tree's early leaves
   * - 28
     - 5a28cb5, clean checkout; ECO level restarted on 1055b90
     - full sign-off, SIGNOFF PASS at ``jinju_hws_1ghz``, SIGNOFF FAIL at ``jinju_hws_1ghz_eco`` (hold -0.2 ps in shift and capture at FF, drop bar pending); hot-spot ECO and views
     - +0.037
     - 0.000
     - +0.000 (ECO level -0.0002)
     - 0 router violations
     - 0
     - cells 11,578
     - Runs 27 to 30: launch in release order, the tree's early leaves
   * - 29
     - 7826f04, clean checkout
     - flow; stopped at the frozen design's drop run (core skew 88.5 ps, port registers 51.8 ps)
     - +0.024 (layout tool)
     - 0.000
     - +0.006
     - 0 router violations
     - n/a
     - cells 75,118 (layout tool)
     - Runs 27 to 30: launch in release order, the tree's early leaves
   * - 30
     - c2e97cd, 1055b90 and 0b5bc08, clean checkouts
     - CI; failed the floorplan check on c2e97cd, passed on 1055b90 and 0b5bc08
     - -0.006 (placed, 1055b90)
     - -0.009
     - n/a
     - n/a
     - n/a
     - n/a
     - Runs 27 to 30: launch in release order, the tree's early leaves
   * - 31
     - 9a5dfd8, scratch checkout
     - flow; sign-off's slack, electrical and clocks checks; frozen and ECO drop runs (ECO reach 10 and 20 um)
     - +0.024
     - 0.000
     - +0.003
     - 0 router violations
     - n/a
     - cells 72,638 (layout tool)
     - Runs 31 to 34: hold on extracted wires, straps drawn after the tree
   * - 32
     - settings of eddd119 and b6db51a, scratch checkout
     - flow; frozen and ECO drop runs, hot-spot check passes
     - +0.020 (layout tool)
     - 0.000
     - +0.003 (layout tool)
     - 0 router violations
     - n/a
     - cells 72,563 (layout tool)
     - Runs 31 to 34: hold on extracted wires, straps drawn after the tree
   * - 33
     - 8121e07, clean checkout; ECO level run again on 46c8034
     - full sign-off, SIGNOFF PASS at ``jinju_hws_1ghz``, SIGNOFF PASS at ``jinju_hws_1ghz_eco``; hot-spot ECO and views
     - +0.020
     - 0.000
     - +0.004
     - 0 router violations
     - 0
     - cells 11,462
     - Runs 31 to 34: hold on extracted wires, straps drawn after the tree
   * - 34
     - 8121e07 and 466e0e6, clean checkouts
     - CI, passed on both
     - -0.006 (placed)
     - -0.009
     - n/a
     - n/a
     - n/a
     - n/a
     - Runs 31 to 34: hold on extracted wires, straps drawn after the tree

``signoff.csv`` beside this file is generated: the sign-off command writes it with ``--record`` during ``make signoff``, and the committed copy holds the figures of run 12 for release 1.2's three levels and those of run 33 for ``jinju_hws_1ghz`` and ``jinju_hws_1ghz_eco``.
The drop maps ``jinju_hws_ir_vdd.png`` and ``jinju_hws_ir_vss.png`` are drawn by ``scripts/ir_map.py`` from the frozen level's static IR analysis of run 33, ``jinju_hws_eco_ir_vdd.png`` and ``jinju_hws_eco_ir_vss.png`` from the power and drop run on run 33's hot-spot ECO database that the views take their maps from, and ``jinju_hws_feco_ir_vdd.png`` and ``jinju_hws_feco_ir_vss.png`` from release 1.2's functional ECO level's of run 12.
``jinju_hws_layout.png`` is drawn by ``flow/picture_final.tcl`` and ``jinju_hws_floorplan.png`` by ``scripts/floorplan_picture.py`` from run 33's final DEF, ``jinju_hws_eco_layout.png`` by ``eco/picture.tcl`` from run 33's hot-spot ECO DEF, and ``jinju_hws_feco_layout.png`` by the functional ECO's picture script of release 1.2 (commit 131372c) from its DEF, with the new cells named and the changed nets drawn.
