..
   ----------------------------------------------------------------------------
   handoff.rst  Hand-off views, constraints, manifest and stage order
   ----------------------------------------------------------------------------

===============================================
Runs D1, V1, C1: Hand-Off Views and Stage Order
===============================================

Release 1.0's hand-off had four known defects: the top's clock tree could be
built on old partition views in an incremental build, the top's own Liberty
views dropped exceptions, the constraint files needed the sign-off
installation's SDC helper, and the manifest named its commit as modified. V1
and C1 were run on release 1.0's build, D1 on a copy of the build of runs F5,
R6 and T12.

1 Stage Order (D1)
==================

Only a partition's LEF was a make target, made by the same recipe as its
Liberty views. The top named the views by full paths that no rule made, so
``make gds-brb_top PARTITION_VIEWS=$PWD/build/%/views`` read whatever views
stood in the build. The LEF, the three corners' Liberty views and the views'
constraints are now one group of targets of the partition, and the top's full
paths wait on them, as on the partition's final database, parasitics and GDS.
The content hashes of the top's stages then decide what is redone.

A scratch edit of the partitions' view script, a 6% late cell derate before
the model is written, was made in a copy of the checkout and its build, and
the top was built again incrementally.

==========================  ==================================  ======================================
Rules                       Views                               Top
==========================  ==================================  ======================================
Release 1.0                 not rewritten                       nothing redone (0.2 s)
New                         rewritten, content changed          redone from synthesis: hashes of
                                                                synthesis, placement and the tree
                                                                changed, the floorplan's did not
                                                                (the LEF was unchanged), 2 min 38 s
New, edit that leaves the   rewritten (a load set after the     nothing redone (32 s, the views alone)
views' content equal        constraints, which the model's
                            tables do not depend on)
==========================  ==================================  ======================================

::

   inputs changed: build/brb_lane/hashes/views.sha
   inputs changed: build/brb_frontend/hashes/views.sha
   inputs changed: build/brb_top/hashes/synth.sha
   inputs changed: build/brb_top/hashes/place.sha
   inputs changed: build/brb_top/hashes/cts.sha

The hashes name the views by their full paths, so a checkout at another path
rebuilds the top once.

2 Top-Level Views (V1)
======================

The view writer leaves out exceptions that name ``-to``, and warns of it
once a corner. Release 1.0's views therefore held combinational arcs from
``rst_n`` and ``reg_rst_n`` to ``reg_ack`` and ``reg_rdata``, which the
constraints take out of setup and hold, and at chip level these failed by
1,378 ps at SS. They were also written in the layout flow's own mode, with
``scan_en`` free and the flow's extraction. The views are now written in the
``func`` mode from sign-off's parasitics, and a scripted step removes the
reset arcs (132 a corner) and fails if it finds none. The integration notes
list the lost exceptions and the constraints that chip integration adds.

``make view-check`` times a wrapper that holds the top as a macro from its
LEF and one corner's Liberty view, with chip-level constraints, against the
routed top with sign-off's parasitics, port by port, setup at SS and hold at
FF. The allowance is 2 ps, the largest interpolation difference seen being
1.3 ps, plus the driving cell's delay into the view's lumped pin capacitance
on inputs. The top side's common-clock credit, which a view cannot carry, is
shown apart. The resets are compared for presence only.

==========================================  ===========================
Views checked, release 1.0's build          Result
==========================================  ===========================
New views                                   pass, 457 ports at both
                                            corners
Release 1.0's views                         fail, 728 faults
New slow view, one setup arc scaled by 1.2  fail, 1 fault
New slow view, one setup arc deleted        fail, port timed on one
                                            side only
==========================================  ===========================

::

   view_compare: FAIL setup: s_axis_tvalid wrapper 74.99 ps, top 41.55 ps (41.55 without the common clock credit), off by +33.44 ps against 3.80 ps allowed
   view_compare: FAIL, 1 faults

Weaknesses: the allowance on inputs with long wires reaches 47 ps on
``reg_*`` and 37 ps on ``scan_in``, where the lumped pin capacitance leaves
up to 9.3 ps of hold optimism; the reset bound is checked for presence only;
the test modes have no view. The derate convention of the written arcs (cell
derates in the setup and hold arcs, none in clock-to-output and
combinational arcs) was found by measurement.

3 Constraints per Mode (C1)
===========================

Each level's constraints are read in each sign-off mode on the routed
database with sign-off's SS parasitics, as sign-off reads them after the
tree, and written out by the timer, so that every port budget names its
reference register by ``-reference_pin``. A second session reads each written
file without the helper, checks that the helper's procedures do not exist,
and compares the worst setup and hold slack at SS of every port, and the
design's worst and total slack, with those of the committed constraints.

On release 1.0's build all nine files (three levels, three modes) agreed to
0.00 ps, against a tolerance of 0.01 ps: 872 ports at the top, 272 in the
lane and 1,030 in the front end, each mode in under 3 s. ``make
sdc-export-selftest`` failed each of five damaged copies of the lane's
``func`` file: an input delay changed by 1 ps, a port's delays removed, the
helper sourced, a line that is no SDC, and a port name that the design lacks.

::

   FAULT cfg_fill_color[0]: setup slack 51.7618 ps written, 52.7618 ps committed

Weaknesses: the files are resolved at SS. The layout tool's timer picks the
reference register by its own reading, up to 1 ps from sign-off's at SS in
the lane, and at FF sign-off picks another register, up to 3.8 ps away, so
hold at FF read with these files is off by that much. Ports held by case
analysis have no timed path, and internal constraints are compared only
through the design's worst and total slack.

4 Manifest
==========

A sign-off run with ``--record`` renews ``runs/signoff.csv`` in the checkout
before the hand-off runs, which marked release 1.0's manifest
``a23d1c7...+modified``. That file alone now leaves the commit unmarked, and
the manifest's last row names the record by its sha256 and by the commit that
holds that content, or ``uncommitted``. ``make handoff-record`` writes the
row again once the record is committed. On a copy of release 1.0's manifest
the row named 06076d9, the commit that recorded release 1.0's figures, and a
record with one changed line gave ``uncommitted``.
