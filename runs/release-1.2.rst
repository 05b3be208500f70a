release-1.2: both revisions and both grades from a clean checkout
=================================================================

Release run
-----------

``make signoff``, as one command, in a fresh clone of commit cb86923 with
build/ linked to an empty folder, 8 threads a run, on this machine (15 cores,
47 GB), beside the lock. It rebuilt revision A (flow to GDS at 7.5 ns, one
closure round), ran the project's checks of it and its sign-off at both
grades, then revision B (sign-off's extraction of revision A, the ECO, its
GDS and checks) and revision B's sign-off.

Make started at 20:34 UTC. Stage ends, read from the results' file times:
synthesis 0:01, placement 0:04, clock tree 0:07, global route 0:13,
revision A's base GDS 0:28, closure round 0:43, revision A's sign-off at
both grades 1:13, revision B's GDS 1:17; revision B's sign-off is below. The repository's CI (``.ci/run`` in another clean
clone of main with an empty HOME) ran beside its first ten minutes and
passed in 583 s. While make went on with revision B, ``make views-revA`` and
``signoff run --release`` of revision A at both grades ran on the same
build, each with its own ``--out``; revision B's views and release run
followed its checks.

Verdicts, as printed::

   SIGNOFF PASS cliffrose_acm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN cliffrose_acm_133 (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, levels, faults

and of the release runs::

   SIGNOFF PASS cliffrose_acm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL cliffrose_acm_133 (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF PASS cliffrose_acm_revb: 31 passed; not applicable: rebuilt, levels, faults

(revision B's release run, whose DRC check, with the kit's extra rules left
out as release mode does for a block of over 10,000 cells, took 903 s).
Make's own sign-off of revision B was still in the kit's extra DRC decks,
every other check of it passed, when this record was committed. The session
ended before it finished, so its verdict and make's exit status were not
seen.

``project-checks: every check passed`` on revision A's closure database
(scan shift through every chain, the four-state run, the floorplan and scan
check, the clock report, ``counter-wrap``), and ``Revision B checks passed``
(68 of 68 egress registers on their leaves and between their scan
neighbours, every chain shifts). The ECO printed ``Disturbance: 3 added, 2
resized, 136 moved of 40278 cells, 0.35% (0 removed)``.

The 133.3 MHz grade is open on one endpoint, exactly as in run
work-cd33b3f::

    fail setup/func/slow_1p08V_125C: -0.078527 ns (at least 0), u_egress.captured_stream[0]$_DFF_PN0_/Q to u_egress.m_axis_tdata[60]$_DFF_P_/D; 1 of 12258 endpoints miss, by 0.07853 ns in all

so its plain run ends SIGNOFF OPEN (the row in ``signoff/pending``) and its
release run, which allows nothing open, SIGNOFF FAIL. Release 1.2 therefore
ships the 120 MHz grade and revision B signed off, and the 133.3 MHz grade
with this miss listed.

Figures of the release run against the working run (run work-cd33b3f,
recorded in runs/signoff.csv at cb86923):

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz, release run
     - 120 MHz, working run
     - 133.3 MHz, release run
     - revision B, release run
     - revision B, working run
   * - setup, slow corner (ns)
     - +0.754473
     - +0.754473
     - -0.078527
     - +0.2318
     - +0.2318
   * - hold, fast corner (ns)
     - +0.041468
     - +0.041468
     - +0.041468
     - +0.041468
     - +0.041468
   * - power, typical (mW)
     - 38.676
     - 38.676
     - 42.463
     - 39.013
     - 39.013
   * - clock network power (mW)
     - 8.949
     - 8.949
     - 9.845
     - 9.059
     - 9.059
   * - cell area (um2)
     - 674,634
     - 674,634
     - 674,634
     - 674,685
     - 674,680
   * - IR drop (%)
     - 0.1816
     - 0.1816
     - 0.1817
     - 0.1816
     - 0.1816

Revision A's DRC check, with the extra rules, took 1,791 s in make's
sign-off, beside the other runs.

Views
-----

``make views-revA`` and ``make views-revB`` on the release build wrote the
hand-off views (one openroad session a corner for the timing models, with
revision A's functional constraints of both grades), and
``scripts/check_views.py`` passed on each::

   check_views: build/views/revA: every view present and in agreement with build/views/revA/cliffrose_acm.pins
   check_views: build/views/revB: every view present and in agreement with build/views/revB/cliffrose_acm.pins

The clock latency and clock-to-output of revision A's models are in
*Integration notes*.

Not run or not checked
----------------------

``make views-cases`` was not repeated on the release build. The second
closure round that closes the 133.3 MHz grade on the working database (run
record speed-grade) is not part of this release.
