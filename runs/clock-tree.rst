Run record: clock-tree
======================

Release 1.0 used the flow's stock tree builder. Sign-off's power of that
release (run release-1.0, typical corner, ``workload`` activity) was
46.42 mW, of which the clock network took 18.20 mW. Every clock buffer was a
``buf_16``: 1,840 of them, 17.28 mW between them, with 62 delay buffers on
the register branch of ``clk_core`` to make the SRAMs lead and 117 load
cells. Release 1.1 replaces that tree with our own (``flow/clock_tree.tcl``,
structure and derivation in the plan, section *Clock trees*), and holds the
port registers at their pins in placement (``flow/port_registers.tcl``).

Structure
---------

Both trees are built in the flow's hook before its tree step. The stock
builder is then called on the two clock ports' nets alone, finds each driving
one buffer, and adds nothing::

    [WARNING CTS-0105] Net "clk_mw" already has clock buffer ...
    [WARNING CTS-0082] No valid clock nets in the design.

From the bottom: leaves of up to 8 registers within 120 um, a copy of the
registers' clock gate (or a buf_1 over free leaves) above each pair of
leaves within 150 um, and levels of up to 8 drivers up to a root, which a
buf_16 at the clock pin drives over a trunk. Each SRAM macro has a buf_16 at
its clock pins, which joins the level that forms level 5. The tree step's
log of run work-2f70ff5::

    Clock tree: clk_core: 5106 registers (3825 behind 119 clock gates), 12 SRAMs, 6 levels, trunk of 1594 um with 0 repeaters
    Clock tree: clk_mw: 398 registers (42 behind 2 clock gates), 6 SRAMs, 5 levels, trunk of 1319 um with 0 repeaters
    Clock tree: 76 egress registers on leaves of sg13g2_buf_8 or more
    Clock tree: 1825 buffers (sg13g2_buf_4 82, sg13g2_buf_2 736, sg13g2_buf_1 857, sg13g2_buf_8 98, sg13g2_buf_16 52), 498 clock gate copies, 18 SRAM buffers

Buffers by level and size at global routing (run work-2f70ff5), with each
stage's delay at the slow corner on the flow's placement parasitics:

.. list-table::
   :header-rows: 1

   * - level
     - ``clk_core``
     - ``clk_mw``
     - delay (ns)
   * - pin
     - 1 buf_16
     - 1 buf_16
     - 0.18 to 0.19
   * - root
     - level 6, 1 buf_16
     - level 5, 1 buf_16
     - 0.29 to 0.30
   * - 5
     - 4 buf_16
     -
     - 0.28 to 0.31
   * - 4
     - 13 buf_16
     - 1 buf_16
     - 0.21 to 0.35
   * - 3
     - 82 buf_8, 11 buf_16, 4 buf_4
     - 4 buf_8, 1 buf_16, 1 buf_4
     - 0.17 to 0.29
   * - 2
     - 611 gates (119 and 492 copies), 161 buf_1
     - 8 gates (2 and 6 copies), 35 buf_1
     - 0.11 to 0.31
   * - 1 (leaves)
     - 626 buf_1, 690 buf_2, 76 buf_4, 12 buf_8
     - 35 buf_1, 46 buf_2, 1 buf_4
     - 0.10 to 0.28
   * - SRAM
     - 12 buf_16
     - 6 buf_16
     - 0.17 to 0.23

No ``clkload`` cell and no delay cell is in either tree.

Figures at the clock tree and at global routing
-----------------------------------------------

The project's clock report at the slow corner on the flow's placement
parasitics, before (release 1.0's databases, run release-1.0) and after
(run work-2f70ff5). The clock power is the flow's estimate at the typical
corner with its default activities, the clock group of ``report_power``; it
reads higher than sign-off's workload figure but compares the two trees.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree, tree stage
     - new tree, tree stage
     - new tree, global routing
   * - ``clk_core`` insertion min / mean / max (ns)
     - 2.361 / 2.578 / 2.884
     - 1.559 / 1.815 / 2.176
     - 1.559 / 1.815 / 2.176
   * - ``clk_core`` skew (ns)
     - 0.523
     - 0.617
     - 0.617
   * - ``clk_mw`` insertion min / mean / max (ns)
     - 1.361 / 1.515 / 1.859
     - 1.324 / 1.508 / 1.582
     - 1.324 / 1.508 / 1.582
   * - ``clk_mw`` skew (ns)
     - 0.497
     - 0.258
     - 0.258
   * - SRAM lead, ``clk_core`` / ``clk_mw`` (ns)
     - 0.603 to 0.682 / 0.595 to 0.725
     - 0.516 to 0.701 / 0.688 to 0.738
     - 0.516 to 0.701 / 0.688 to 0.738
   * - clock-pin slew, typical corner (ps)
     - 121.0
     - 107.0
     - 107.0
   * - clock power, flow estimate (mW)
     - 30.2
     - 13.6
     - 12.9
   * - setup / hold after repair (ns)
     - +0.055 / +0.050
     - +0.053 / +0.045
     - +0.008 / +0.050

The clock nets do not move between the two stages, so the clock figures are
the same. At global routing the timing repair started from -0.338 ns on the
microwave queue write enable into ``u_mw0_buffer.u_even.u_macro/A_MEN``,
the path that takes the SRAM lead as a loss, and ended at +0.008 ns.

Tried and dropped
-----------------

Each of these was a build of the tree script on a placed database, with the
clock report and the flow's power estimate, and none of them was routed.
Runs tree-2 to tree-8 used release 1.0's placement, the others the new one.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk_core`` mean / skew (ns)
     - ``clk_mw`` mean / skew (ns)
     - clock power (mW)
     - why dropped
   * - tree-2
     - gate copies over up to 4 leaves, no limit on a group's span
     - 2.211 / 1.125
     - 1.622 / 0.672
     -
     - gate copies drove leaves far apart, 0.25 to 1.0 ns each with slews up
       to 1.1 ns
   * - tree-3
     - leaves within 100 um, 2 leaves a copy within 120 um
     - 1.675 / 0.470
     - 1.276 / 0.209
     -
     - 2,151 buffers and 656 copies for 3 registers a leaf; SRAM lead 0.28 to
       0.48 ns
   * - tree-5
     - 3 leaves a copy within 250 um
     - 1.796 / 0.680
     - 1.396 / 0.388
     - 10.7
     - gate copies from 0.16 to 0.40 ns
   * - tree-8
     - late leaves raised one size, three rounds
     - 1.845 / 0.627
     - 1.496 / 0.331
     - 14.3
     - the larger leaves loaded their gates, and the skew rose from 0.53
   * - tree-direct
     - gate copies driving up to 4 registers directly, no buf_1 stage
     - 1.696 / 0.696
     - 1.286 / 0.160
     - 18.3
     - 1,597 gate copies, each clocked every cycle
   * - tree-span800
     - levels 3 and up limited to 800 um across
     - 2.110 / 0.436
     - 1.506 / 0.258
     - 13.2
     - a seventh level on ``clk_core``

Tree-7, the kept structure on release 1.0's placement, gave 1.734 / 0.528 ns
and 1.307 / 0.373 ns at 13.1 mW. With the SRAM buffers a level lower its
SRAM lead was 0.33 to 0.53 ns, so they were moved up one level.

The first full run of the kept tree (run rc1, a clean checkout of 165cae4)
stopped at global routing::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_cfg_regs.g_row\[2\].u_levels_gate.u_cell_copy3/GATE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_cfg_regs.g_row\[2\].u_levels_gate.enable

The gate copies widen each enable net, and the step after the tree set every
clock cell dont_touch, gates included, and repaired timing only. From
2f70ff5 the gates stay free (they come in one size, and the resizer leaves
registers alone) and the design is repaired for slew, load and fanout before
timing: 33 buffers at the tree step, and the enable nets are within the
fanout limit.

The project's clock report then read 12 loads on a level-3 net of the
global-routing database, 4 of them antenna diodes from the repair after
global routing. Sign-off leaves diodes out of the fanout, and from 851b3be
the report does too (``make clock-report-case``).

At sign-off
-----------

Run work-2f70ff5 took the flow of 2f70ff5 through routing, the closure
round and sign-off in the working build (``make signoff`` with
``--record``). Revision A's sign-off::

    SIGNOFF FAIL cliffrose_acm (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
            fail pending/power_mw: nothing fails under the pending row cliffrose_acm:goals:power_mw: remove the row

Every check passed, and the power goal was met, so its pending row came out.
The clock figures are the project's clock report on the closure database with
the flow's extraction at the slow corner, and the power is sign-off's
(typical corner, ``workload`` activity, the clock network as sign-off groups
it).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (closure-3)
     - release 1.1 (work-2f70ff5)
   * - total power (mW)
     - 46.42
     - 38.05
   * - clock network (mW)
     - 18.20
     - 9.09
   * - registers, clock pins included (mW)
     - 12.56
     - 13.13
   * - SRAMs (mW)
     - 10.51
     - 10.51
   * - combinational (mW)
     - 5.15
     - 5.31
   * - ``clk_core`` insertion min / mean / max (ns)
     - 2.126 / 2.388 / 2.595
     - 1.429 / 1.733 / 2.026
   * - ``clk_core`` skew (ns)
     - 0.469
     - 0.597
   * - ``clk_mw`` insertion min / mean / max (ns)
     - 1.194 / 1.357 / 1.658
     - 1.347 / 1.520 / 1.619
   * - ``clk_mw`` skew (ns)
     - 0.464
     - 0.272
   * - SRAM lead, ``clk_core`` / ``clk_mw`` (ns)
     - 0.565 to 0.713 / 0.598 to 0.715
     - 0.605 to 0.676 / 0.605 to 0.701
   * - clock-pin slew, typical corner (ps, sign-off)
     - 54.8
     - 124.9
   * - clock skew, slow corner (ns, sign-off's figure)
     - 0.491
     - 0.636
   * - port registers against the mean (ns, sign-off)
     - 0.268
     - 0.239
   * - clock cells
     - 1,840 buf_16, 117 load cells, 121 gates
     - 1,825 buffers (857 buf_1, 736 buf_2, 82 buf_4, 98 buf_8, 52 buf_16), 619 gates
   * - hold delay cells (dlygate4sd3)
     - 509
     - 414
   * - standard-cell area (um2)
     - 702,011
     - 649,209

Worst paths at sign-off's extraction (``make named-paths``, setup at the slow
corner and hold at the fast one, functional constraints):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0
     - release 1.1
   * - ``clk_core`` worst setup
     - +0.167 (``u_egress.m_axis_tdata[6]``)
     - +0.229 (``u_cfg_regs.reg_rdata[12]``)
   * - ``clk_mw`` worst setup
     - +0.104 (``u_mw0_buffer.u_even.u_macro/A_MEN``)
     - +0.430 (the same pin)
   * - ``clk_core`` worst hold
     - +0.041
     - +0.050
   * - ``clk_mw`` worst hold
     - +0.049
     - +0.056
   * - ``u_mw0_ingress.queue_write_enable`` to ``A_MEN``
     - +0.104
     - +0.787
   * - ``u_egress.captured_stream[0]`` to ``u_egress.m_axis_tdata[6]``
     - +0.167
     - +2.378
   * - ``u_merger.expected_seq[1]`` to ``u_mw1_head.front_descriptor[12]``
     - +0.380
     - +0.734

Port registers against their pins (the project's clock report; register and
pin centres, Manhattan distance). Release 1.0 is run release-1.0's closure
database, release 1.1 run work-2f70ff5's:

.. list-table::
   :header-rows: 1

   * - interface
     - registers
     - release 1.0 median / farthest (um)
     - release 1.1 median / farthest (um)
   * - E-band
     - 146
     - 228 / 2,165
     - 48 / 94
   * - microwave
     - 136
     - 279 / 1,866
     - 55 / 99
   * - egress
     - 75
     - 157 / 1,048
     - 27 / 133
   * - configuration
     - 77
     - 275 / 562
     - 84 / 147

The SRAM enable path kept its margin, so the RTL was not changed. The egress
path gained because the captured stream and the egress registers now stand
together at the egress pins.

What was not done: the aims of 1.6 ns and 0.30 ns on ``clk_core`` and of
1.0 ns and 0.25 ns on ``clk_mw`` are not met at these stages (see the
figures at sign-off below). The fanout limit of 8 and the gate level set six
levels on ``clk_core`` and five on ``clk_mw``, and at the sizes the slew rule
gives, each stage takes 0.17 to 0.30 ns at the slow corner.
