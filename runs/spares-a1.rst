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
