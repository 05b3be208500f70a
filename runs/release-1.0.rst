release-1.0: both revisions from a clean checkout, and the release runs
=======================================================================

Release run
-----------

``make signoff``, as one command, in a fresh clone of commit f883f0f with
build/ linked to an empty folder, 8 threads a run, on this machine (15 cores,
47 GB). It rebuilt revision A (flow to GDS, one closure round), ran the
project's checks of it and its sign-off, then revision B (sign-off's
extraction of revision A, the ECO of run revb-keep, its GDS and checks) and
revision B's sign-off. Make ended with exit status 0.

Wall time: 110 minutes, 00:35:00 to 02:25:27 UTC. Stage ends, read from the
results' file times: synthesis 0:01, placement 0:05, clock tree 0:08, global
route 0:13, revision A's base GDS 0:38, closure round 0:51, revision B's
ECO and GDS 1:28, revision B's sign-off 1:50 (revision A's ran beside it from
0:51, its DRC check 1,420 s). The repository's CI (``.ci/run`` in another
clean clone with an empty HOME) ran beside its first ten minutes.

Verdicts, as printed::

   SIGNOFF PASS cliffrose_acm_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS cliffrose_acm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with ``project-checks: every check passed`` on revision A's closure database
(scan shift through every chain, the four-state run, the floorplan and scan
check, the clock report, ``counter-wrap`` in 172 s) and ``make revb-checks``
passing on revision B (68 of 68 egress registers, every chain shifts). The
lock item is not applicable in the clean clone, where sign-off finds no lock
to compare beside the checkout; ``signoff lock`` in the working checkout
printed ``LOCK PASS``. The record item compared each revision with
runs/signoff.csv and passed (19 of 19 and 20 of 20 items).

The ECO printed the same lines as in run revb-keep (``Diodes: 1 taken off
313 moved nets: ANTENNA_47``, ``Changes: 3 cells added, 16 resized, 137 moved
and 1 removed, of 37746``, antenna rounds 17, 2, 1, 1 and 0, ``Disturbance:
3 added, 16 resized, 136 moved of 37600 cells, 0.41%``).

Figures against the README's (revision A from run closure-3 and
runs/signoff.csv, revision B from run revb-keep):

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, release run
     - revision A, README
     - revision B, release run
     - revision B, README
   * - setup, slow corner (ns)
     - +0.103848
     - +0.104 (0.103848 recorded)
     - +0.103935
     - +0.104 (0.103935 recorded)
   * - hold, fast corner (ns)
     - +0.041294
     - +0.041
     - +0.041356
     - +0.041
   * - power, typical (mW)
     - 46.420
     - 46.42
     - 46.747
     - 46.75
   * - cell area (um2)
     - 702,011
     - 702,011 recorded
     - 702,293
     - 702,293 recorded
   * - IR drop (%)
     - 0.1386
     - 0.14
     - 0.1549
     - 0.155
   * - final utilization (%)
     - 58.81
     - 58.81
     - 58.81
     - -
   * - disturbance (%)
     - -
     - -
     - 0.4264 (3 added, 16 resized, 142 moved)
     - 0.43
   * - cells after synthesis
     - 25,369
     - 25,369
     - 25,369
     - 25,369

Every figure equals the working builds' to the digits printed. The flow was
run at the same thread count as those builds.

DRC decks of the release run (``scripts/drc_decks.py`` on each sign-off
folder; decks run side by side, and the two revisions' sign-offs overlapped,
so times overlap), every deck without a marker:

.. list-table::
   :header-rows: 1

   * - deck
     - revision A (s)
     - revision B (s)
   * - back
     - 230
     - 182
   * - extra0
     - 678
     - 545
   * - extra1
     - 271
     - 225
   * - extra2
     - 432
     - 341
   * - extra3
     - 380
     - 430
   * - extra4
     - 480
     - 386
   * - extra5
     - 275
     - 233
   * - front
     - 224
     - 177
   * - wells
     - 172
     - 138
   * - drc check in all
     - 1,420
     - 1,249

Release runs
~~~~~~~~~~~~

``signoff run signoff/cliffrose_acm.toml -j 8 --release --out
build/signoff/release-revA`` and the same for
``signoff/cliffrose_acm_revb.toml`` (``--out build/signoff/release-revB``),
side by side in the same clone on the release run's build, 02:25:43 to
02:34:51 and 02:35:20 UTC. Each wrote its report folder only (report.json
with release set, nothing left out); ``git status`` showed no change in the
checkout. Revision A::

   PASS  drc          3 of 3 items passed, 544 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cliffrose_acm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Revision B::

   PASS  drc          3 of 3 items passed, 573 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cliffrose_acm_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

In release mode sign-off leaves the kit's extra rules out for a block of
this size; the plain runs above ran them, with no marker.

Release 1.0 is tagged ``v1.0`` on the commit that adds this record. That
commit differs from f883f0f, where the release run was made, only in
README, *Integration notes* and the run records (runs/*.rst).

Earlier clean run, 4c5f009
--------------------------

``make signoff``, as one command, in a fresh clone of commit 4c5f009 with
build/ linked to an empty folder, 8 threads a run, on this machine (15 cores,
47 GB). It rebuilt revision A (flow to GDS, one closure round), ran the
project's checks of it and its sign-off, then revision B (sign-off's
extraction of revision A, the ECO, its GDS and checks) and revision B's
sign-off. Make ended with exit status 0.

Wall time: 114 minutes, 19:19:31 to 21:14:24 UTC. Stage ends, read from the
results' file times: synthesis 0:01, placement 0:06, clock tree 0:10, global
route 0:15, revision A's base GDS 0:32, closure round 0:48, revision B's
ECO and GDS 1:21, revision B's sign-off 1:55 (revision A's ran beside it from
0:48, its DRC check 1,284 s).

Verdicts, as printed::

   SIGNOFF PASS cliffrose_acm_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS cliffrose_acm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with ``project-checks: every check passed`` on revision A's closure database
(scan shift through every chain, the four-state run, the floorplan and scan
check, the clock report, ``counter-wrap`` in 187 s) and ``make revb-checks``
passing on revision B (68 of 68 egress registers, every chain shifts). The
lock item is not applicable in the clean clone, where sign-off finds no lock
to compare beside the checkout; the working build's sign-off runs compared
it and passed.

The ECO printed the same lines as in run revb-diode (``Diodes: 1 taken off
313 moved nets: ANTENNA_47``, ``Changes: 8 cells added, 16 resized, 137 moved
and 1 removed, of 37746``, ``Disturbance: ... 0.43%``).

Figures against the README's (revision A from run closure-3 and
runs/signoff.csv, revision B from run revb-record):

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, clean run
     - revision A, README
     - revision B, clean run
     - revision B, README
   * - setup, slow corner (ns)
     - +0.103848
     - +0.104 (0.103848 recorded)
     - +0.103936
     - +0.104
   * - hold, fast corner (ns)
     - +0.041294
     - +0.041
     - +0.045599
     - +0.046
   * - power, typical (mW)
     - 46.420
     - 46.42
     - 46.754
     - 46.75
   * - cell area (um2)
     - 702,011
     - 702,011 recorded
     - 702,380
     - 702,380 recorded
   * - IR drop (%)
     - 0.1386
     - 0.14
     - 0.1553
     - 0.155
   * - final utilization (%)
     - 58.81
     - 58.81
     - 58.82
     - -
   * - disturbance (%)
     - -
     - -
     - 0.4397 (8 added, 16 resized, 142 moved)
     - 0.44
   * - cells after synthesis
     - 25,369
     - 25,369
     - 25,369
     - 25,369

Every figure equals the working build's to the digits printed; the record
item of each run passed (19 of 19 and 20 of 20 items within 2%). The
flow was run at the same thread count as the working build.

DRC decks of the clean run (``scripts/drc_decks.py`` on each sign-off
folder; decks run side by side, so times overlap), every deck without a
marker:

.. list-table::
   :header-rows: 1

   * - deck
     - revision A (s)
     - revision B (s)
   * - back
     - 177
     - 243
   * - extra0
     - 583
     - 852
   * - extra1
     - 264
     - 406
   * - extra2
     - 372
     - 574
   * - extra3
     - 400
     - 553
   * - extra4
     - 410
     - 604
   * - extra5
     - 239
     - 348
   * - front
     - 177
     - 265
   * - wells
     - 130
     - 194
   * - drc check in all
     - 1,284
     - 1,804

Revision B's decks ran beside revision A's release run, below.

Its release runs
~~~~~~~~~~~~~~~~

``signoff run signoff/cliffrose_acm.toml -j 8 --release --out
build/signoff/release-revA`` and the same for ``signoff/cliffrose_acm_revb.toml``
(``--out build/signoff/release-revB``), in the same clone on the clean
run's build. Each wrote its report folder only (report.json with release set);
nothing in the checkout changed. Revision A, 10 minutes::

   PASS  drc          3 of 3 items passed, 583 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cliffrose_acm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

In release mode sign-off leaves the kit's extra rules out for a block of
this size; the plain runs above ran them, with no marker.

Revision B, 11 minutes, beside nothing else::

   PASS  drc          3 of 3 items passed, 563 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cliffrose_acm_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

That run's release was not kept: its revision B carried the five hold delay
cells on revision A paths described in the revision B record (run
revb-diode), which runs revb-keep-1 and revb-keep then took off, and the
``v1.0`` tag made on its record commit is not in the repository.

