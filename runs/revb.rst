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

Every other check up to LVS passed, electrical included. At landing the
diode left in place was taken as the cause: ``ANTENNA_47`` stands at
(2071.7, 1031.9) um, near the old east-edge pin, while the pin and its port
buffer are at (2353.7, 1632.0) um. The stage-by-stage reading in run
revb-diode below shows that the diode's detour was a small part of the miss.
The DRC of this run did end after landing: every deck without a marker (sum
of deck times 3,319 s; extra0 694 s, extra3 493 s, extra4 466 s, extra2
426 s, extra5 311 s, extra1 293 s, back 233 s, front 219 s, wells 183 s, from
``scripts/drc_decks.py``).

Run revb-diode
--------------

Diagnosis, on run revb-closure3's database. One openroad session timed the
failing path twice at the slow corner with ``eco/func.sdc``: once with
sign-off's extraction of the database and once with the files that the ECO
had last read (the start's extraction with the ECO's estimates spliced in).
Stage by stage:

.. list-table::
   :header-rows: 1

   * - stage of m_axis_tready to u_egress.m_axis_tuser[1]
     - ECO's reading
     - sign-off's
   * - port net (pin, port buffer, diode)
     - 196 fF, 0.203 ns
     - 182 fF, 0.178 ns
   * - port buffer's net (``input6032/X``)
     - 159 fF, 0.247 + 0.032 ns
     - 171 fF, 0.235 + 0.044 ns
   * - ``_20563_/Y`` (a21oi_2, pins swapped by repair)
     - 83 fF, 0.275 ns
     - 125 fF, 0.347 ns
   * - ``_39017_/Y`` (o21ai_1) to the moved register, about 600 um
     - 125 fF, 1.498 ns, slew 1.87 ns
     - 165 fF, 1.921 ns, slew 2.46 ns
   * - setup time of the register
     - 0.661 ns
     - 0.718 ns
   * - slack
     - +0.182 ns
     - -0.417 ns

The estimate had the diode's detour too, and read the port net 14 fF long,
not short. The gap of 0.6 ns is the o21ai_1's long net (0.42 ns of delay and
0.06 ns of setup time through the slower slew) and the a21oi_2's net (0.07
ns), whose extraction the ECO threw away when repair swapped two pins on it.
Over all 396 nets that the ECO had estimated, sign-off's extraction has the
same capacitance in total (0.999 times) but 1.6 times the resistance; on the
205 of them over 40 fF, capacitance is 1.02 times the estimate at the median
and 1.25 at the 90th percentile, resistance 1.51 and 1.96 (slow and typical
corners alike; the detoured nets reach 2.1 times the capacitance).

Fix, in ``eco/revb.tcl``:

* Every antenna diode on the net of an egress pin, or on a signal net of a
  cell that the ECO moves, is taken off before routing, and the ECO's
  antenna rounds put diodes where the new routes need them. Found by query:
  one diode, ``ANTENNA_47``, on 313 such nets. repair_antennas names a new
  diode after the count of diodes in the block, so with one taken off its
  first name was still in use and it stopped with signal 11 in
  ``dbInst::getBBox`` (two attempts, the first with the diode taken off after
  incremental routing had begun, the second before). The highest-numbered
  diode now takes the freed name (``ANTENNA_146 to ANTENNA_47``); sign-off's
  frozen check and the disturbance goal then count one diode moved and none
  removed.
* Setup repair reads every estimated net at the 90th percentile of the
  measured gap: capacitance times 1.25, resistance times 2. Hold repair reads
  the plain estimate, since a longer net only helps hold. Nets that keep the
  start's extraction are not scaled, so a path that the ECO has no reason to
  touch keeps revision A's figure. The setup margin stays 0.1 ns.

The ECO (``make revb-eco revb-finish revb-checks`` at commit bf47f83's
scripts) read::

   Diodes: 1 taken off 313 moved nets: ANTENNA_47
   Diodes renamed: ANTENNA_146 to ANTENNA_47
   Changes: 8 cells added, 16 resized, 137 moved and 1 removed, of 37746
   Routing: 380 nets to route again
   antenna rounds: 19, 2, 1 and then 0 violations
   Disturbance: 8 added, 16 resized, 136 moved of 37600 cells, 0.43% (0 removed)
   Egress registers: 68 of 68 on their clock leaves and scan neighbours; PASS: every chain shifts

Its last reading of the path was +0.178 ns, sign-off's +0.213 ns. Sign-off
of the result (``--out build/signoff/revb-diode``) passed every check; it
failed only on the three pending rows that nothing failed under any more,
which were then removed. The run with ``--record`` (``--out
build/signoff/revb-record``, commit 4c5f009 records it) printed::

   SIGNOFF PASS cliffrose_acm_revb: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (run revb-record)
     - value
   * - setup, slow / typical / fast (ns)
     - +0.104 / +1.596 / +1.981; the worst is revision A's
       ``u_mw0_ingress.queue_write_enable`` to the mw0 SRAM's ``A_MEN``
   * - hold, slow / typical / fast (ns)
     - +0.111 / +0.098 / +0.046
   * - electrical
     - 0 slew, load or fanout misses at any corner
   * - clocks
     - port skew 0.264 ns (clk_core), 0.168 ns (clk_mw), clock-pin slew 80.3 ps at typical
   * - disturbance
     - 0.44% (8 added, 16 resized, 142 moved, 0 removed)
   * - IR drop
     - 0.154% VDD, 0.155% VSS (1.86 mV)
   * - power, typical, workload
     - 46.75 mW
   * - DRC
     - every deck without a marker, 1,889 s in all
   * - frozen
     - clock tree, logic, ports, outline, pins and pin order unchanged but for the 69 allowed pins

Each DRC deck of the two sign-off runs, from ``make drc-decks
DRC_DECKS_RUN=build/signoff/RUN/drc`` (deck times overlap, since the decks
run side by side; revb-record ran beside the end of revb-diode):

.. list-table::
   :header-rows: 1

   * - deck
     - revb-diode (s)
     - revb-record (s)
     - markers
   * - back
     - 238
     - 287
     - 0
   * - extra0
     - 775
     - 856
     - 0
   * - extra1
     - 349
     - 357
     - 0
   * - extra2
     - 506
     - 571
     - 0
   * - extra3
     - 515
     - 573
     - 0
   * - extra4
     - 555
     - 626
     - 0
   * - extra5
     - 293
     - 343
     - 0
   * - front
     - 231
     - 261
     - 0
   * - wells
     - 168
     - 204
     - 0
   * - drc check in all
     - 1,650
     - 1,889
     - 0

Port paths at revision B's budgets (4.2 ns egress, 5.5 ns microwave), at
the slow corner, before the ECO (revision A's closure-3 database with
sign-off's extraction) and after (run revb-diode's database and extraction),
from ``make port-slack PORT_SLACK_AFTER_SPEF=build/signoff/revb-diode/parasitics/slow_1p08V_125C.spef``;
worst bit of each port:

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - before (ns)
     - after (ns)
     - worst path after
   * - m_axis_tready (in)
     - 1
     - +0.500
     - +0.213
     - to ``u_egress.m_axis_tuser[1]``
   * - m_axis_tdata (out)
     - 64
     - +2.777
     - +2.494
     - ``m_axis_tdata[42]``
   * - m_axis_tlast, tuser, tvalid (out)
     - 4
     - +3.070 to +3.322
     - +2.315 to +2.815
     - ``m_axis_tvalid`` +2.315
   * - mw0_* and mw1_* inputs
     - 110
     - +2.748 to +3.530
     - +2.746 to +3.513
     - ``mw0_data[4]`` +2.746; ``mw0_data[15]`` and ``[20]`` +3.530 and
       +3.524 before, +2.862 and +2.853 after (hold delay cells, below)
   * - mw_rpt_* inputs
     - 17
     - +3.138 to +3.438
     - +3.138 to +3.438 (``mw_rpt_snr0[0]`` 0.024 more)
     - ``mw_rpt_valid`` +3.138
   * - mw_cmd_* outputs
     - 9
     - +3.129 to +3.440
     - +3.129 to +3.439 (``mw_cmd_bw[1]`` 0.002 less)
     - ``mw_cmd_epoch[2]`` +3.129
   * - worst path inside the block
     - -
     - +0.104
     - +0.104
     - ``u_mw0_ingress.queue_write_enable`` to the mw0 SRAM's ``A_MEN``, unchanged

The egress paths lose 0.3 to 0.8 ns to the longer routes from the logic that
stayed in place, and keep 0.2 ns or more. Two microwave inputs lost 0.67 ns
for a reason outside the egress: the ECO's hold repair works to a 0.05 ns
margin, above revision A's own +0.041 ns, so it put five
``sg13g2_dlygate4sd3_1`` cells on revision A paths whose fast-corner hold lay
between the two (``mw0_data[15]`` read +0.049 ns of hold before the ECO,
``mw0_data[20]`` +0.051 ns at sign-off's extraction; the others are
``scan_in[7]`` and the nets ``reg_rdata[25]`` and
``u_eb1_head.g_ring[5].entry[1]``). This was a weakness of the ECO, mended in run revb-keep below. The
other microwave ports move by 24 ps at most, from rerouted neighbours. ``make port-slack-case`` and ``make
drc-decks-case`` show each report failing on its broken input.


Runs revb-keep-1 and revb-keep
------------------------------

Cause: revb-diode's hold repair read every path at a 0.05 ns margin, and
the five revision A paths whose hold at the fast corner lay between revision
A's own +0.041 ns and 0.05 ns got a delay cell each, though the ECO had not
touched them. Lowering the margin would have left the changed egress nets
with less; so the margin stays and the repair is kept off the paths instead.

Fix (commit db5c9df): for hold repair only, every net that keeps sign-off's
extraction (the nets whose pins and cells the ECO did not change) is set
dont_touch, and freed again after it. OpenROAD's hold repair buffers no
dont_touch net, so it can reach only the nets that the ECO changed. Setup
repair is unchanged: its 0.1 ns margin lies under revision A's +0.104 ns, so
it reaches only the egress paths.

Run revb-keep-1 (``make signoff`` in a clean checkout of db5c9df, build/
linked to an empty folder): revision A rebuilt with the figures of
closure-3 and ``SIGNOFF PASS cliffrose_acm: 29 passed``. The ECO read::

   Hold repair: 35971 nets that keep sign-off's extraction set dont_touch
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.041 |   0.000 | u_eb1_head.g_ring[1].entry[1]$_DFF_P_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Changes: 3 cells added, 16 resized, 137 moved and 1 removed, of 37746

The five endpoints under the margin are revision A's own, on nets held
dont_touch, and were left as revision A signed them off (RSZ-0064 says so).
The run then stopped in the ECO's antenna rounds with one violation left
(17, 2, 1 and 1 violations after three rounds of repair), on the egress
clock leaf ``clknet_4_6__leaf_u_egress.output_clk``: Metal2 cumulative
ratio 282 against 200 at the clock pins of ``u_egress.m_axis_tdata[44]`` and
``[51]``. The diode put there in round 3 joined the net above Metal2, so
the Metal2 piece stayed unprotected. make stopped with exit status 2.

Fix (commit 2249d25): up to five rounds, the flow's own count after detailed
routing (``MAX_REPAIR_ANTENNAS_ITER_DRT``), each round's report kept
(``drt_antennas_N.log``), and a run that still ends with violations writes
its database for reading before it stops.

Run revb-keep (commit 2249d25's ECO on revb-keep-1's revision A database,
``make revb-eco revb-finish revb-checks``, then ``signoff run
signoff/cliffrose_acm_revb.toml -j 8 --record --out
build/signoff/revb-record2``; commit f883f0f records its figures). The ECO's
antenna rounds read 17, 2, 1, 1 and then 0 violations; rounds 2 to 4 each
named ``clknet_4_6__leaf_u_egress.output_clk``, which took a diode in each of
them. Sign-off printed::

   PASS  frozen       7 of 7 items passed, 119 s
   PASS  drc          3 of 3 items passed, 1179 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cliffrose_acm_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

(lock is not applicable in a clone with no lock beside it, and record
because the run wrote the figures.)

.. list-table::
   :header-rows: 1

   * - figure
     - revb-record
     - revb-keep
   * - setup, slow / typical / fast (ns)
     - +0.104 / +1.596 / +1.981
     - +0.104 / +1.596 / +1.981, revision A's
       ``u_mw0_ingress.queue_write_enable`` to the mw0 SRAM's ``A_MEN``
   * - hold, slow / typical / fast (ns)
     - +0.111 / +0.098 / +0.046
     - +0.111 / +0.090 / +0.041 (revision A: +0.041294, revb-keep +0.041356)
   * - disturbance (sign-off)
     - 0.44% (8 added, 16 resized, 142 moved, 0 removed)
     - 0.43% (3 added, 16 resized, 142 moved, 0 removed; 675 nets rerouted)
   * - disturbance (``make revb-checks``)
     - 0.43%
     - 0.41% (3 added, 16 resized, 136 moved of 37,600 cells)
   * - cell area (um2)
     - 702,380
     - 702,293
   * - power, typical, workload (mW)
     - 46.75
     - 46.75
   * - IR drop
     - 0.154% VDD, 0.155% VSS
     - 0.154% VDD (1.85 mV), 0.155% VSS (1.86 mV)
   * - clocks
     - port skew 0.264 / 0.168 ns, clock-pin slew 80.3 ps at typical
     - port skew 0.265 / 0.168 ns, clock-pin slew 73.0 ps at typical
   * - electrical
     - no miss
     - no miss at any corner

Port paths at revision B's budgets, at the slow corner, from ``make
port-slack PORT_SLACK_AFTER_SPEF=build/signoff/revb-record2/parasitics/slow_1p08V_125C.spef``
(before: revision A's database of revb-keep-1 with sign-off's extraction;
after: revb-keep's database and extraction); worst bit of each port:

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - before (ns)
     - after (ns)
     - worst bit after
   * - m_axis_tready (in)
     - 1
     - +0.500
     - +0.213
     - to ``u_egress.m_axis_tuser[1]``
   * - m_axis_tdata (out)
     - 64
     - +2.777
     - +2.509
     - ``m_axis_tdata[41]``
   * - m_axis_tlast, tuser, tvalid (out)
     - 4
     - +3.070 to +3.322
     - +2.316 to +2.828
     - ``m_axis_tvalid`` +2.316
   * - mw0_* and mw1_* inputs
     - 110
     - +2.748 to +3.406
     - +2.746 to +3.406
     - ``mw0_data[4]`` +2.746 (2 ps less); every other port unchanged
   * - mw_rpt_* inputs
     - 17
     - +3.138 to +3.164
     - unchanged
     - ``mw_rpt_valid`` +3.138
   * - mw_cmd_* outputs
     - 9
     - +3.129 to +3.425
     - unchanged
     - ``mw_cmd_epoch[2]`` +3.129
   * - worst path inside the block
     - -
     - +0.104
     - +0.104
     - ``u_mw0_ingress.queue_write_enable`` to the mw0 SRAM's ``A_MEN``, unchanged

``mw0_data[15]`` and ``[20]`` keep their revision A figures. The one
microwave change, 2 ps on ``mw0_data[4]``, is not the ECO's repair, which
added no cell there; the router reroutes nets beside those it routes again,
and that net was not traced. ``make port-slack-case`` rejected its broken
input again.

DRC decks, from ``make drc-decks`` on revb-keep's sign-off and on
revb-keep-1's sign-off of revision A (decks run side by side, so times
overlap; revb-keep's ran beside the views' extraction and the checks below):

.. list-table::
   :header-rows: 1

   * - deck
     - revision A, revb-keep-1 (s)
     - revision B, revb-keep (s)
     - markers
   * - back
     - 199
     - 160
     - 0
   * - extra0
     - 599
     - 522
     - 0
   * - extra1
     - 265
     - 221
     - 0
   * - extra2
     - 398
     - 328
     - 0
   * - extra3
     - 376
     - 376
     - 0
   * - extra4
     - 436
     - 370
     - 0
   * - extra5
     - 255
     - 223
     - 0
   * - front
     - 195
     - 179
     - 0
   * - wells
     - 141
     - 128
     - 0
   * - drc check in all
     - 1,239
     - 1,179
     - 0

``make drc-decks-case`` rejected the unfinished deck again. ``make
revb-cases`` on revb-keep's database rejected every broken case (clock leaf,
scan order, egress pin on the east edge, configuration pin moved,
disturbance 5.39%, a chain one flop short), and ``make revb-checks`` passed
(68 of 68 egress registers, every chain shifts).

Release 1.1: revision B on the new clock tree
---------------------------------------------

Release 1.1 holds the egress registers at their revision A pins on the east
edge, so revision B moves them up to about 650 um to the north edge, where
release 1.0's placement had left them in the corner. In run work-2f70ff5 the
ECO moved them, read the worst setup at -2.307 ns on the scaled estimates,
and stopped in its first repair::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _20563_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout21017/X' and net 'net21017' at grid (2401200, 1047600): found route to 1 pins, expected 2

The repairer builds its buffer trees from the global routes, and a moved
net's route still ran to the old places. From 01fcb65 the ECO ends and
restarts its incremental global route after the move, so the moved nets are
routed again before any repair. Run work-01fcb65 (``make revb-eco
revb-finish revb-checks`` on run work-2f70ff5's revision A, then ``signoff
run signoff/cliffrose_acm_revb.toml --record``)::

   worst slack max -2.307
   worst slack max -0.012
   worst slack max 0.114
   Changes: 1 cells added, 14 resized, 136 moved and 0 removed, of 37988
   Egress registers: 68 of 68 moved, each checked for its clock leaf and scan neighbours
   Disturbance: 1 added, 14 resized, 136 moved of 37815 cells, 0.40% (0 removed)
   SIGNOFF FAIL cliffrose_acm_revb (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
           fail pending/power_mw: nothing fails under the pending row cliffrose_acm_revb:goals:power_mw: remove the row

The ECO's detailed route ended with no violation and its antenna check with
none, so no antenna round was needed. The only failure was the pending row of
the power goal, which the run met (38.35 mW), and the row came out. Sign-off
counts 144 cells moved (0.42%), the project's check 136: sign-off also
counts cells that legalization shifted.

Port slack at the slow corner with revision B's budgets (``make port-slack``:
before is revision A's database with sign-off's extraction of it, after is
revision B's):

.. list-table::
   :header-rows: 1

   * - port
     - before (ns)
     - after (ns)
   * - ``m_axis_tready``
     - -0.358
     - +0.160
   * - ``m_axis_tdata`` (worst of 64)
     - +3.185
     - +2.468
   * - ``m_axis_tlast``, ``tuser``, ``tvalid``
     - +3.387 to +3.433
     - +2.478 to +2.617
   * - microwave ports (worst, ``mw1_seq[4]``)
     - +2.475
     - +2.475, every port unchanged
   * - worst path inside the block
     - +0.229
     - +0.239

The credit registers that ``m_axis_tready`` feeds are not egress port
registers in the ECO's sense and stay at revision A's place, 665 um from the
new pin (project clock report on revision B's database); the path keeps
+0.160 ns. Power is 38.35 mW, of which the clock network 9.21 mW.
``make revb-cases`` on this database first stopped in its own case script:
the tree of release 1.1 puts ``m_axis_tdata[0]`` and ``[1]`` on one leaf, and
the case took bit 1's leaf as the other one. From the commit after 0d637b4 the
case takes the next data bit with a leaf of its own, and every revision B
check then rejected its broken copy. ``make port-slack-case``, ``make
views-cases`` and ``make clock-report-case`` (on revision A's closure
database) each rejected their broken inputs too.
