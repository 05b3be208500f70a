spares-a1: spare cells in the base and revision A1 in metal
===========================================================

Baseline
--------

Before any change, ``make signoff`` ran in a clean clone of main at d3f96f8
(release 1.2 plus the second closure round), started at 22:56 UTC. It is run
base-d3f96f8 in the runs table.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ns)
     - hold (ns)
     - power (mW)
   * - ``cliffrose_acm`` (8.333 ns)
     - SIGNOFF PASS (29 passed)
     - +0.859
     - +0.050
     - 38.68
   * - ``cliffrose_acm_133`` (7.5 ns)
     - SIGNOFF FAIL on ``slack`` and ``record`` only
     - +0.118
     - +0.050
     - 42.46
   * - ``cliffrose_acm_revb``
     - SIGNOFF PASS (30 passed)
     - +0.362
     - +0.035
     - 39.01

The 133.3 MHz grade met setup, so its two failures were bookkeeping::

    fail pending/*: nothing fails under the pending row cliffrose_acm_133:slack: remove the row
    fail setup_slack_ns: 0.11811, recorded as -0.078527 (within 0.15)

The second closure round resized the ``a22oi_1`` of the last endpoint
(``u_egress.captured_stream[0]`` to ``u_egress.m_axis_tdata[60]``) and closed
it. The pending row was removed and the record is renewed by this job's run.

The spare base, first pass
--------------------------

The first pass of the flow with ``flow/spare_cells.tcl`` (35 gate groups,
24 spare flip-flops, the version pairs) stopped three times, each on a fault
of our own that a check caught:

* ``check_placed``: ``FAIL: 32 supply pins are on no net`` on the 16 version
  cells. They are dont_touch from the floorplan on, and ``global_connect``
  skips dont_touch cells (T5 in the design review). The spare step now lets
  them go for its own ``global_connect``.
* The floorplan and scan check: four version pairs 18 to 32 um apart after
  detailed placement. The pairs are now placed on legal sites and held
  (FIRM).
* The scan shift run could not read the netlist (``Cannot add cell
  `\spare_cfg_regs_0_tielo' because a signal with the same name was already
  created``), and sign-off's extraction left the same 222 tie nets without
  parasitics. Tie nets had the names of their tie cells. They are now named
  ``spare_gNN_hi_N``, ``spare_gNN_lo_N`` and ``spare_<unit>_<part>_low``.

The routed database of that pass (nets renamed by hand in a copy) served to
write the revision A1 script while the flow ran again.

Revision A1, development
------------------------

Sign-off's checks of revision A1 at 7.5 ns on that database, in the order
the script changed:

.. list-table::
   :header-rows: 1

   * - change to eco/a1.tcl
     - result
   * - first connection, each term from its first matching net
     - setup -0.478 ns on 99 endpoints: the CLEAR strobe's ``nor3_1`` drove a
       new 600 um wire to the spare ``o21ai_1``, and every counter gate
       enable behind it slowed
   * - the copy nearest the spot with room under the fanout limit
     - setup -0.115 ns, ``u_cfg_port.reg_addr[3]`` to
       ``u_cfg_regs.reg_rdata[4]``: the new load sat on the STATUS decode's
       own ``nor2_1``, ahead of both of its buffers
   * - a leaf copy with the most slack after the wire is counted
     - setup +0.006 ns, the same as the database before the change (worst
       path ``u_eb0_head.next_valid`` to ``u_merger.behind[0]``, not a new
       one); equivalence, structure, frozen, electrical and gate-level
       simulation pass

The frozen check also showed how sign-off reads ``layers``: it holds the
layers listed unchanged (``fail layer/Metal1: 20 changes``). Revision A1's
configurations therefore list TopVia1, TopMetal1, TopVia2 and TopMetal2, so
that only Metal1 to Metal5 and their vias can differ.

Synthesis had merged the slope comparison into the step-down logic, so no
net carries it. ``scripts/find_nets.py`` found these parts of it on the
closing netlist: ``slope[8:7]`` below and above the limit's upper part and
``slope[4:0]`` below its lower part. The script joins them with two bit
stages (an ``xor2_1`` and a ``mux2_1`` each, for bits 6 and 5) and an
``a21oi_1``, and no spare group had to give more than it holds.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a clean clone
of fc7b1f5 with build/ linked to an empty folder, 8 threads a run, started
at 02:02 UTC (run release-1.3). Its figures equal those of the working run
work-spares wherever both measured them. The repository's CI (``.ci/run``
in another clean clone, empty HOME) passed beside it in 1,007 s.

The spare step placed 35 gate groups (700 gates, 210 ties, no tie over 8
loads) and 24 spare flip-flops, 946 cells in all, 2.31% of the placed cells
and 1.41% of their area (9,620 um2). Repair sized one spare flip-flop up to
``sdfrbp_2``. The flip-flops' clock takes about 0.093 mW at 120 MHz (the
report's vectorless estimate at the typical corner, with every other input
held), against the plan's 0.08 mW. Utilization was 52.40% at the start and
58.29% at the end. Every spare passed the floorplan and scan check, on
placement and on the closing database.

The microwave room paths (freed and pop counts into ``A_MEN``):

.. list-table::
   :header-rows: 1

   * - path
     - global routing
     - sign-off's extraction of the closing layout
   * - mw0 freed count
     - +0.864
     - +1.197
   * - mw0 pop count
     - +0.691
     - +1.334
   * - mw1 freed count
     - +0.176
     - +0.693
   * - mw1 pop count
     - +0.470
     - +1.149

They pass, so the room check stays as it is (design review T3).

Read-data setup slack of each free STATUS bit at 7.5 ns, slow corner, on
sign-off's extraction of the closing layout, as eco/a1.tcl prints it:

====  =========  ====  =========  ====  =========  ====  =========
bit   slack, ns  bit   slack, ns  bit   slack, ns  bit   slack, ns
====  =========  ====  =========  ====  =========  ====  =========
13    0.587      18    0.770      23    0.582      28    1.087
14    0.821      19    1.159      24    1.345      29    0.807
15    0.991      20    0.723      25    1.160      30    0.936
16    0.839      21    0.989      26    0.663      31    1.031
17    1.512      22    0.806      27    1.101
====  =========  ====  =========  ====  =========  ====  =========

Bit 24 had been chosen on the first routed spare base, where it led with
1.250 ns (bit 17 1.248 ns). Here it keeps 1.345 ns, against about 0.3 ns for
the inverter and ``nand2_1`` the change adds on its read data, so it was not
moved.

The change took 16 spare gates from groups 16, 22 and 24 and the spare
flip-flop ``spare_quality_tracker_1_ff1`` for ``fast_fade``, and moved version
bits 0 and 1 to their other tie cells. It touched 39 nets, 16 of them new
(1,032 um of wire), and the router moved six more: ``reg_rdata[27]``,
``u_cfg_port.header_op[1]``, ``u_cfg_regs.u_rdata_gate.enable``, two buffer
nets and the clock net ``clock_stage_1512_net``. Sign-off counts 45 nets
rerouted and no cell added, removed, resized or moved.

Verdicts of the release run, as printed::

   SIGNOFF PASS cliffrose_acm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_133: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_a1_133: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``project-checks: every check passed`` and ``Revision B checks passed``
(68 of 68 egress registers). ``signoff run --release`` on the same build,
each with its own ``--out``, after the record was written:
``SIGNOFF PASS cliffrose_acm`` (29 passed), ``SIGNOFF PASS
cliffrose_acm_133`` (29 passed) and ``SIGNOFF PASS cliffrose_acm_revb`` (30
passed). The ``--release`` runs of revision A1, started once its record was
written, gave ``SIGNOFF PASS cliffrose_acm_a1`` and ``SIGNOFF PASS
cliffrose_acm_a1_133`` (30 passed each). ``make views`` on the same build passed check_views for
revisions A, B and A1.

Make exited with status 2. Its last step, ``make a1-paths``, crashed
(signal 11 in ``sta::Properties::getProperty``) because the script read a
path end after a second search had freed it. The script now reads each
figure at once, and run again on the release build's revision A1 with that
run's extraction it gave the new paths below (slow corner, setup at 7.5 ns;
8.333 ns adds 0.833 ns):

.. list-table::
   :header-rows: 1

   * - new net
     - endpoint
     - setup at 7.5 ns
     - hold
   * - ``a1_step_down_request_true``, ``a1_fast_fade_set_n``, ``a1_fast_fade_next``
     - ``spare_quality_tracker_1_ff1/D``
     - +0.220
     - +0.327 or more
   * - slope compare (``a1_below_*``, ``a1_differ_*``)
     - ``spare_quality_tracker_1_ff1/D``
     - +3.532 or more
     - +0.549 or more
   * - ``a1_status_decode_true``, ``a1_status_fast_fade_n``
     - ``u_cfg_regs.reg_rdata[24]``
     - +1.419
     - +0.265 or more
   * - ``a1_read_value_n``, ``a1_read_value``
     - ``u_cfg_regs.reg_rdata[24]``
     - +1.172
     - +0.265 or more

The release figures against release 1.2 (runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, A at 8.333 ns
     - +0.754
     - +0.693
   * - setup, A at 7.5 ns
     - -0.079
     - +0.016
   * - setup, B
     - +0.232
     - +0.318
   * - hold, A and B
     - +0.041
     - +0.052
   * - power at 120 MHz, A (clock network)
     - 38.68 (8.95)
     - 38.82 (9.16)
   * - power, B
     - 39.01
     - 39.09
   * - power, A1 at 120 MHz
     - -
     - 38.82
   * - static IR drop
     - 0.182%
     - 0.222%

Sign-off's frozen figures for revision A1 read 0 cells added, resized or
moved and 45 nets rerouted, and ``cells_removed`` reads 2 while the
``base_layers`` item (the same cells in the same places, fill included)
passes. What those two cells are was not traced.

Not done in this run: a second clean ``make signoff`` at the commit with
the fixed ``a1-paths``. Release 1.4's run (run release-1.4, run record
compact) made it: ``a1-paths`` ran to its end there.

Two findings, release 1.4 (run a1-held)
---------------------------------------

Both were worked on release 1.3's build (run release-1.3), with the change
and revision A1's sign-off of both grades run again there at 4 threads.

The two cells that ``cells_removed`` counted are
``u_cfg_regs.gen_version[0].u_bit.u_high`` (``sg13g2_tiehi``) and
``u_cfg_regs.gen_version[1].u_bit.u_low`` (``sg13g2_tielo``), the ties
that the change releases when version bits 0 and 1 flip. Neither went: both
stand in the same place in sign-off's start and final dumps. In the base,
the unloaded tie of each pair sits on an open net of its own. The change
destroyed that net and left the released tie with no net at all, so the
netlist listed it without pins::

   start.v   sg13g2_tiehi \u_cfg_regs.gen_version[0].u_bit.u_high (.L_HI(\u_cfg_regs.gen_version[0].u_bit.value ));
   final.v   sg13g2_tiehi \u_cfg_regs.gen_version[0].u_bit.u_high ();

Sign-off's frozen check counts only cells with pins, so the two dropped out
of its count. Each released tie now keeps an open net named as in the base,
and the change stops if any cell loses every connection.

The router had also moved a clock net, ``clock_stage_1512_net``: a stretch
of its Metal2 and Metal3 went to Metal4 through two Via3. The changed nets
are now routed in a scratch session read from the patched DEF, in which
every one of the 2414 clock nets is special wiring of its own shapes
(``scripts/held_route.tcl``), and only the new wires are spliced back into
the change's database. Special boxes must be of type STRIPE there, because
boxes of type NONE get half a width of extension and left 62 Metal2 spacing
violations. Holding the clock nets on the routed database itself stopped
the router with DRT-0218 and then DRT-0300. ``scripts/clock_wires.py``
compares every clock net's wires with revision A's closing layout, in
``make a1-checks``, and rejects a copy with one clock wire moved (``make
clock-wires-case``).

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.3
     - a1-held
   * - clock nets moved
     - 1
     - 0 of 2414
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 0, 2, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 45
     - 48
   * - setup and hold at 120 MHz (ns)
     - +0.693, +0.051
     - +0.693, +0.052
   * - setup and hold at 133.3 MHz (ns)
     - +0.016, +0.051
     - +0.016, +0.052
   * - verdict, both grades
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed each)

With the clock nets held, the router moved nine signal nets beside the
change instead of five: ``_08558_``, ``net19054``, ``net20507``,
``net20508``, ``reg_rdata[27]``, ``u_cfg_port.header_op[1]``,
``u_cfg_regs.u_rdata_gate.enable``, ``u_quality_tracker.q_previous[0]`` and
``u_quality_tracker.u_slope_gate.enable``. The change's log now lists them
from an exact comparison of each net's wire, where the earlier one compared
only wire length and count. The lock check was not applicable in that
checkout, and ``a1-paths``, the release runs and the views were not run
again on it.

Release 1.4's clean ``make signoff`` (run release-1.4, at 9e1e84c) made the
change this way from an empty build. Its closing database of revision A1 is
run a1-held's to the bit, sign-off's frozen figures read 0, 0, 0, 0 and 48
nets rerouted, ``make a1-clock-wires`` printed ``Clock nets: 2414 compared,
2414 unchanged, 0 moved``, ``make a1-paths`` gave +0.316 ns at 7.5 ns on the
worst new path (``a1_step_down_request_true``, ``a1_fast_fade_set_n`` and
``a1_fast_fade_next`` into ``spare_quality_tracker_1_ff1/D``), and both
grades gave SIGNOFF PASS (30 passed each) and ``--release`` PASS (31 passed
each), with revision A1's views passing check_views.
