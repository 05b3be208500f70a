release-1.1: both revisions from a clean checkout, and the release runs
=======================================================================

Release run
-----------

``make signoff``, as one command, in a fresh clone of commit 81050ed with
build/ linked to an empty folder, 8 threads a run, on this machine (15 cores,
47 GB). The clone stood beside the lock, so sign-off compared it. It rebuilt
revision A (flow to GDS with the port registers held at their pins and the
new clock trees, one closure round), ran the project's checks of it and its
sign-off, then revision B (sign-off's extraction of revision A, the ECO, its
GDS and checks) and revision B's sign-off. Make ended with exit status 0.

Wall time: 72 minutes, 07:54:54 to 09:06:49 UTC. Stage ends, read from the
results' file times: synthesis 0:01, placement 0:05, clock tree 0:07, global
route 0:11, revision A's base GDS 0:23, closure round 0:34, revision A's
sign-off 0:50 (its DRC check 980 s), revision B's GDS 0:55, revision B's
sign-off 1:12 (DRC check 992 s). The repository's CI (``.ci/run`` in another
clean clone of 81050ed with an empty HOME) ran beside its first nine minutes
and passed in 505 s.

Verdicts, as printed::

   SIGNOFF PASS cliffrose_acm_revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cliffrose_acm: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``project-checks: every check passed`` on revision A's closure database
(scan shift through every chain, the four-state run, the floorplan and scan
check, the clock report, ``counter-wrap``) and ``Revision B checks passed``
(68 of 68 egress registers on their leaves and between their scan
neighbours, every chain shifts). The lock item passed for both (3 of 3 and
2 of 2), and the record item compared each revision with runs/signoff.csv
and passed (19 of 19 and 20 of 20).

The ECO printed the same lines as in run work-01fcb65 (``Changes: 1 cells
added, 14 resized, 136 moved and 0 removed, of 37988``, ``Disturbance: 1
added, 14 resized, 136 moved of 37815 cells, 0.40%``).

Figures of the release run against the working runs' (revision A from run
work-2f70ff5, revision B from run work-01fcb65, both recorded in
runs/signoff.csv at 81050ed):

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, release run
     - revision A, working run
     - revision B, release run
     - revision B, working run
   * - setup, slow corner (ns)
     - +0.228991
     - +0.228991
     - +0.160035
     - +0.160035
   * - hold, fast corner (ns)
     - +0.049622
     - +0.049622
     - +0.049625
     - +0.049625
   * - power, typical (mW)
     - 38.045
     - 38.045
     - 38.354
     - 38.354
   * - clock network power (mW)
     - 9.088
     - 9.088
     - 9.211
     - 9.211
   * - cell area (um2)
     - 649,209
     - 649,209
     - 649,377
     - 649,377
   * - IR drop (%)
     - 0.1868
     - 0.1868
     - 0.2003
     - 0.2003
   * - final utilization (%)
     - 57.45
     - 57.45
     - 57.46
     - 57.46
   * - clock-pin slew, typical (ps)
     - 124.9
     - 124.9
     - 124.9
     - 124.9
   * - disturbance (%)
     -
     -
     - 0.4186 (1 added, 14 resized, 144 moved)
     - 0.4186

Views and release runs
----------------------

On that same build: ``make views`` wrote both revisions' views, and
``scripts/check_views.py`` passed on each (``every view present and in
agreement with`` each revision's pin order). The timing models' clock latency
and clock-to-output equal those of the working runs' views, line for line,
which *Integration notes* give. Then ``signoff run --release`` on each
revision, each with its own --out, 6 jobs each side by side (09:28 to about
10:28 UTC)::

   SIGNOFF PASS cliffrose_acm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cliffrose_acm_revb: 31 passed; not applicable: rebuilt, levels, faults

In release mode the tool leaves the kit's extra DRC rules out for a block of
over 10,000 cells (``note: the kit's extra rules were not run``), and its DRC
check took 654 and 687 s. The plain runs above ran those rules and found no
marker. Neither release run changed the checkout (``git status`` empty
afterwards).

Release 1.1 is the commit that adds this record to 81050ed's history, and
README's releases table names it.

Checks on main after the release
--------------------------------

On main at 3117800 (README naming release 1.1), 2026-12-24:

- ``signoff lock`` in the working checkout, with the lock beside it
  (``pass files: 0 of 3 locked files are missing or changed``, ``pass
  pending: 0 pending rows are not on the locked list``, ``LOCK PASS``), run
  twice that day, before and after the run below.
- ``.ci/run`` on a fresh clone of main with an empty HOME ended with exit 0
  (11:09 to 11:43 UTC).
- The view rules of 'signoff help closing' at signoff 1.6d were read against
  ``scripts/views.mk``: each corner's timing view is written by an openroad
  session of its own with only that corner's Liberty loaded, and the model's
  SDC carries no ``set_driving_cell``. Nothing was changed.
- signoff/pending is empty, so there was no 'tool:' row to try again.

No design, flow or check file changed after the release commit, so the
release's verdicts and figures above stand for main.
