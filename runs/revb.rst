revb: revision B as an ECO on revision A's closure database
===========================================================

``make revb-start-parasitics revb-eco revb-finish revb-checks`` at commit
fd7c271, on the closure variant that revision A's ``make eco`` builds, then
``signoff run signoff/cliffrose_acm_revb.toml`` with every check. The ECO
(``eco/revb.tcl``) placed the 69 egress pins on the north edge by
``eco/cliffrose_acm_revb.pins``, moved 137 egress registers and their buffers
under them with every other cell locked, and repaired with the revision B
constraints::

   Egress: 137 registers and buffers moved under their pins
   Changes: 41 cells added, 17 resized, 136 moved and 0 removed, of 36861

Its repair reads sign-off's extraction of the start and writes, after each
round, the same extraction with only the changed nets replaced by its own
estimate, which it reads again. An earlier version read only the estimate
for the changed nets and passed repair at a figure that sign-off then read
0.2 ns worse. The project's checks (``scripts/check_revb.tcl``, scan shift)::

   Egress registers: 68 of 68 moved, each checked for its clock leaf and scan neighbours
   Pins: 69 egress pins checked against the pin order, every other pin against the start
   Disturbance: 41 added, 17 resized, 136 moved of 36683 cells, 0.53% (0 removed)
   PASS: every chain shifts

``make revb-cases`` was run on an earlier revision B database of the same
scripts (from the first full pass), where each check rejected its broken
copy; it was not run again on this one.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, closure
     - revision B
   * - setup, slow corner (ns)
     - -0.614, 10 endpoints
     - -0.739, 7 endpoints
   * - worst failing paths
     - ``u_mw1_ingress.freed_gray``, ``u_mw1_head.pop_count``
     - ``u_merger.lost_add[11]`` (-0.739), ``u_egress.m_axis_tdata[47]``
       (-0.249 at the 4.2 ns budget), ``u_mw1_head.pop_count`` (-0.117)
   * - electrical, slow corner
     - 10 slew, 12 load misses
     - 10 slew, 6 load misses
   * - frozen (clock tree, logic, ports, outline, pins, pin order)
     - -
     - pass, 69 allowed pin changes
   * - clocks
     - clock slew 86.7 ps
     - pass

The ECO's repair cleared revision A's freed-count miss, which revision A's
own closure rounds did not, but read the merger and egress paths short.
The sign-off run of fd7c271 was cut off in its DRC by a machine restart, so
its verdict was not read.

Rerun (revb-rerun)
------------------

``make revb-start-parasitics revb-eco revb-finish revb-checks`` at commit
6323045 on the closure database of run closure-rerun, then ``signoff run
signoff/cliffrose_acm_revb.toml -j 8``. The ECO made the same changes (41
added, 17 resized, 136 moved, 0.53%), the project's checks passed as above,
and sign-off read the same figures::

   PASS  frozen       7 of 7 items passed
   fail setup/func/slow_1p08V_125C: -0.73873 ns (at least 0),
        u_merger.expected_seq[1]$_DFFE_PN0P_/Q to u_merger.lost_add[11]$_DFF_PN0_/D;
        7 of 11641 endpoints miss
   fail slew/func/slow_1p08V_125C: 10 pins over; worst _19889_/A 2.834 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place18209/X 371.6 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst
        u_mw0_buffer.u_even.u_macro/B_ADDR[6] 0.5015 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 2 pins over; worst
        u_mw0_buffer.u_even.u_macro/B_ADDR[6] 0.3986 ns (at most 0.38)

LVS, antenna, routing, equivalence and IR drop passed. DRC has no verdict:
seven decks ended without an item, and the extra rules 0 and 4 (the latter
holds the latch-up rules LU.c and LU.c1) had not ended after 40 minutes,
against 720 and 520 s on revision A's closure database, and the run was
stopped. The cause is the ECO's fill: ``eco/revb.tcl`` placed fill in every
free site, which makes each row's substrate tie one abutted stripe, the case
that ``flow/fill.tcl`` leaves openings for. The ECO now sources
``flow/fill.tcl`` (in the commit of this record); that version was not run.

The egress outputs miss their 4.2 ns budget by up to 0.249 ns
(``m_axis_tdata[47]``, ``[39]`` -0.165). Hold +1.104 ns at the slow corner.
``make views-revA views-revB`` rebuilt both revisions' views from these
databases, and ``scripts/check_views.py`` passed on each. Not done: a second
ECO run on the result.

Run revb-closure3
-----------------

The ECO of commit d412bbc on the closure-3 database of revision A. A first
attempt stopped at once::

   [ERROR FLW-1105] m_axis_tready reaches ANTENNA_47 without a port buffer.

because the new revision A has an antenna diode on that input net. The ECO
now leaves such a diode where it is. The ECO then read +0.104 ns of setup,
changed 8 + 11 + 136 cells (0.41%), and ``make revb-checks`` passed (68 of 68
egress registers on their clock leaves and scan neighbours, every chain
shifts). Sign-off (``--out build/signoff/revb-closure3``, since a stopped
earlier run still held the default folder)::

   OPEN  slack        38 of 39 items passed, 155 s
           fail setup/func/slow_1p08V_125C: -0.41659 ns (at least 0), m_axis_tready to
           u_egress.m_axis_tuser[1]$_DFFE_PN0P_/D; 1 of 11678 endpoints miss

Every other check up to LVS passed, electrical included. The diode left in
place is the cause: ``ANTENNA_47`` stands at (2071.7, 1031.9) um, near the
old east-edge pin, while the pin and its port buffer are at (2353.7,
1632.0) um. The ECO's splice of its own estimate into the extraction read
the net short. The fix (move the diode with the port buffer, or take it out
and repair antennas on the new route) was not run. DRC had not ended when
the work landed.
