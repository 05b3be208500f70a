compact: the compact derivative in a 3:2 die of 3,490,451 um2
==============================================================

The compact derivative (level ``cliffrose_acm_compact``, flow variant
``compact``) is revision A's netlist in a die of 227 steps, 2288.16 by
1525.44 um. Synthesis in the variant gives revision A's netlist to the bit
(``1_synth`` hash c5334a349d68 in both builds), and the new settings leave
revision A's floorplan databases unchanged (the same hashes from synthesis
to the power grid as the baseline run's).

Baseline
--------

Before any change, ``make signoff`` ran in a clean clone of main at
51bf556 (release 1.3's commit with its records), started 05:22 UTC, as run
base-51bf556. Its figures are given with the closure below.

Trials at n = 227
-----------------

Both trials ran ``make compact-place`` and ``make compact-grt`` with 6
threads, and were judged with ``make compact-band-report`` at placement and
at global routing. The floorplan log of both::

   Outline: standard cells 452199 um2, macros 1590268 um2
   Outline: die 2288.16 x 1525.44 um (ratio 1.5000), core 2265.12 x 1496.88 um at (11.52, 11.34)
   Outline: starting utilization 60.24% (target 60.2%)
   Pins: 110 on the west edge, eband_channel stretch, every 1.30 um
   Pins: 36 on the west edge, spine stretch, every 8.35 um
   Pins: 18 on the east edge, lower stretch, every 34.54 um
   Pins: 69 on the east edge, upper stretch, every 8.64 um
   Pins: 72 on the north edge, east_of_N1 stretch, every 2.29 um
   Pins: 138 on the south edge, east_of_S1 stretch, every 1.19 um

Trial 1 (run compact-trial-1, e5e2c03) had the planned streets, 45 um in
N2 and 30 um in S2. Its placement counted 267 nets over N2 and 206 over S2,
against the plan's 245 and 150, and its global route filled S2's streets to
the limit::

   band region           x range um      usage     fill      worst
   N2   street1     697.1 to   742.2        125    90.6%      91.3%
   N2   street2    1427.7 to  1472.7        138    85.7%      91.3%
   N2   strip      2175.6 to  2276.6        200    62.1%      91.3%
   S2   street1     697.1 to   727.3         88    95.7%      95.7%
   S2   street2    1412.8 to  1443.0         92   100.0%     100.0%
   S2   strip      2145.8 to  2276.6        135    32.6%      95.7%

The 201 nets that need a street over S2 are the read side of both
microwave rows, which faces the microwave channel, on its way north to the
heads and the egress. The plan had counted the microwave streams as having
no bypass and missed that traffic. S2's streets went to 40 um, which is
about 78% by the plan's rule of 3.3 usable tracks per um, and leaves a
101.31 um strip east of S2. N2's measured fill is that of revision A's
busiest street, and wider N2 streets would narrow the strip beside N2,
which is the densest region of the block (64% at global routing), so N2
kept 45 um.

Trial 1 also missed 7.5 ns at global routing by 0.277 ns, through a chain
of 40 ``buf_1`` in 30 um on a status counter's path, which the flow's setup
repair had strung there::

   u_cfg_regs.reg_status[1] ... rebuffer22947 ... rebuffer22908, _40501_ (nor3_1)
   -0.277   slack (VIOLATED)

The compact variant therefore takes such chains out after the global
route's repair (``ACM_GRT_REMOVE_CHAINS``), as the clock tree step does in
both variants. Revision A keeps its released flow, which has 24 chained
rebuffer cells at that stage and meets timing.

Trial 2 (run compact-trial-2, 18c39ea) had S2 streets of 40 um::

   band region           x range um      usage     fill      worst
   N2   street1     697.1 to   742.2        130    94.2%      95.7%
   N2   street2    1427.7 to  1472.7        134    83.2%      95.7%
   N2   strip      2175.6 to  2276.6        193    59.9%      95.7%
   S2   street1     697.1 to   737.4        102    88.7%      91.3%
   S2   street2    1422.8 to  1463.1        115   100.0%     100.0%
   S2   strip      2165.9 to  2276.6         91    26.4%      95.7%
   Overflowed gcells on Metal2: 0

S2's eastern street still reads 100%. The router fills the street nearest
the egress first and sends the rest to the western street and round the
row, whose strip stays at 26%. Revision A's eastern S2 street reads 91%
with its worst gcells at 100% on release 1.3's global route, and routed
clean. The repair found no rebuffer chain this time, and the trial met
7.5 ns at global routing with +0.096 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - compact-trial-1
     - compact-trial-2
     - revision A, release 1.3
   * - nets crossing N2, S2 (placement)
     - 267, 206
     - 262, 196
     - 227, 200
   * - spare gate groups
     - 37
     - 38
     - 35
   * - setup at 7.5 ns after placement (WNS, TNS)
     - -0.041, -0.534
     - -0.057, -0.534
     - -0.134, -1.116
   * - setup at 7.5 ns after global routing (WNS, TNS)
     - -0.277, -0.311
     - +0.096, 0
     - +0.116, 0
   * - global-route overflow
     - 0
     - 0
     - 0
   * - global-route wire length
     - 3.723 m
     - 3.727 m
     - 3.692 m
   * - global-route usage, Metal2 to Metal5
     - 31.6, 43.9, 7.4, 16.1%
     - 31.7, 43.6, 7.6, 16.3%
     - 26.8, 34.5, 4.9, 11.6%
   * - cell area at global routing
     - 0.680 mm2
     - 0.677 mm2
     - 0.681 mm2

The N2 streets and the strip beside N2 stand far above 60% of their derated
capacity, so n = 225 was not tried and n = 227 is the outline. Both
channels read under half full on average (E-band channel 47% horizontal,
microwave channel 32%), but their pin mouths reach 100% in single gcells,
and the spine that a cut would widen is 24% dense and 28% full, so neither
channel was cut. Detailed routing started from trial 2.

The global route's wire length came out 1% longer than revision A's,
against the plan's expectation of shorter wires: the narrower streets and
strips send nets round the rows.

The spare step's tile rule gave 37 and 38 gate groups, against the plan's
estimate of about 30, because the denser spine and strips put 150 logic
cells into more of the 48 tiles. The floorplan check's range for the
variant was set to 30 to 45 after the first trial showed 37.

Closure, first attempt (run work-compact-a, 944b44d)
----------------------------------------------------

``make compact-build`` took trial 2 through the tree, detailed routing (no
violation left after the router's own passes), fill and GDS, and then
through revision A's two closure rounds on sign-off's extraction. The
flow's own report read +0.100 ns at 7.5 ns before the rounds, and the
second round ended at +0.034 ns in its own reading. ``make
compact-project-checks`` passed: every scan chain shifts, the four-state
run of the routed netlist passes, the floorplan and scan check passes, and
no port register stands over 138 um from its pin.

Sign-off failed on three checks besides the missing record::

   fail setup/func/slow_1p08V_125C: -0.004838 ns (at least 0), u_eb1_ingress.pin_valid$_DFF_PN0_/Q to u_eb1_head.g_ring[1].u_entry_gate.u_cell/GATE; 3 of 12267 endpoints miss, by 0.01222 ns in all
   fail slew/func/typ_1p20V_25C: 154.73 ps (at most 150), u_eb1_ingress.pin_start$_DFF_P_/CLK; 4 of 5584 pins over
   fail rule/pSD.k: 5 of 'Min. pSD area (µm²) = 0.25' at (1438.32, 963.90) in cliffrose_acm, (1438.32, 956.34) in cliffrose_acm, (1438.32, 918.54) in cliffrose_acm and 2 more

Each had its own cause.

* The setup miss at 8.333 ns runs from eb1's pin register at the west edge
  to the clock gates of eb1's head in the spine. The second round had put a
  ``buf_1`` (``fanout22868``) on the pin register's output and read the new
  net as almost free. Routed, it carries 131 fF and takes 0.86 ns.
  Revision A's closing layout has no such miss. The derivative gets a
  third round from
  sign-off's extraction of the second, held to resizing and swapping, so
  that no net it touches loses its routed parasitics.
* The first round resized ``u_eb1_ingress.pin_start`` to ``sdfrbpq_2``,
  and with every other cell locked the legalizer had to move it 72 um from
  its leaf buffer, a ``buf_1`` at the west edge. The leaf's four clock pins
  then read 234 ps at the slow corner and 154.7 ps at the typical one. In
  the derivative's rounds the register masters are taken out of the
  resizer's choices. Setting the registers dont_touch instead stopped the
  resizer with RSZ-3006, since it then cannot buffer a net in front of
  their pins.
* The rows under eb1's descriptor SRAM in N2 start at 1438.08 um, 0.48 um
  before a tile of the fill script's 1.44 um grid, so the fill openings
  left a lone ``fill_1`` at the start of those rows, under pSD.k's minimum
  area where the rows above and below had no pSD beside it. Revision A's
  rows there start on the grid. In the derivative, an opening that reaches
  to a row's end in both rows of a pair now takes the part tile too
  (``ACM_FILL_ROW_ENDS``).

The three changes are settings of the compact variant, so revision A's
flow stays as released.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, work-compact-a)
     - compact derivative
     - revision A, release 1.3
   * - setup at 8.333 ns (ns)
     - -0.005 (3 endpoints)
     - +0.693
   * - hold (ns)
     - +0.037
     - +0.052
   * - power at 120 MHz (mW)
     - 38.35
     - 38.82
   * - clock-pin slew at the typical corner (ps)
     - 154.7
     - 116.8
   * - DRC
     - 5 (pSD.k)
     - 0
   * - wire length (m)
     - 2.991
     - 2.954

Closure, second attempt (run work-compact, 122f951)
---------------------------------------------------

The three closure rounds ran again from the same routed database of the
variant ``compact``. The first attempt at holding the registers, with
dont_touch, stopped the first round::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_eb1_ingress.accepted_pulse$_DFF_PN0_/D' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_eb1_ingress.last_word

so the register masters are now taken out of the resizer's choices
instead. The rounds read, each in its own session at 7.5 ns on sign-off's
extraction of the round before::

   ECO before, slow corner: worst setup -0.433 ns, worst hold 0.135 ns
   ECO round 3, extraction read again, slow corner: worst setup 0.052 ns, worst hold 0.135 ns
   ECO: 113 cells added, resized or moved, 0 removed, 231 nets to route again
   ECO before, slow corner: worst setup -0.874 ns, worst hold 0.135 ns
   ECO round 1, extraction read again, slow corner: worst setup -0.018 ns, worst hold 0.135 ns
   ECO: 6 cells added, resized or moved, 0 removed, 13 nets to route again
   ECO before, slow corner: worst setup -0.022 ns, worst hold 0.135 ns
   ECO round 1, extraction read again, slow corner: worst setup -0.019 ns, worst hold 0.135 ns
   ECO: 1 cells added, resized or moved, 0 removed, 2 nets to route again

Sign-off of the result passed at 120 MHz, and so did ``--release`` on the
same build, each with its own folder::

   SIGNOFF PASS cliffrose_acm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make compact-project-checks`` passed on the closing database (scan shift
through all eight chains, the four-state run of the routed netlist, the
floorplan and scan check, the clock report and the spare report), and
``make views-compact`` built the views, which ``scripts/check_views.py``
passed. runs/signoff.csv got the derivative's rows from two partial runs
with ``--record`` (the checks that give its figures), because the first
full sign-off had no row to compare with.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, release-1.3
     - compact derivative, work-compact
   * - die (um, um2)
     - 2449.44 x 1632.96, 3,999,837
     - 2288.16 x 1525.44, 3,490,451
   * - core (um, um2)
     - 2426.40 x 1606.50, 3,898,012
     - 2265.12 x 1496.88, 3,390,613
   * - starting and final utilization
     - 52.40%, 58.29%
     - 60.24%, 66.94%
   * - placed cells, cell area
     - 41,151, 681,886 um2
     - 41,054, 679,506 um2
   * - spares
     - 35 gate groups, 24 flip-flops, 946 cells
     - 38 gate groups, 24 flip-flops, 1,024 cells (10,291 um2, 0.092 mW of clock power)
   * - setup at 8.333 ns, TNS
     - +0.693 ns, 0
     - +0.615 ns, 0
   * - hold
     - +0.052 ns
     - +0.037 ns
   * - power at 120 MHz (clock network)
     - 38.82 mW (9.16)
     - 38.35 mW (8.88)
   * - static IR drop
     - 0.222% (2.66 mV)
     - 0.201% (2.42 mV)
   * - ``clk_core`` insertion mean and skew, slow corner
     - 1.843, 0.551 ns
     - 1.839, 0.817 ns
   * - ``clk_mw`` insertion mean and skew, slow corner
     - 1.445, 0.326 ns
     - 1.356, 0.271 ns
   * - SRAM clock lead, ``clk_core`` and ``clk_mw``
     - 0.599 to 0.750, 0.608 to 0.698 ns
     - 0.460 to 0.791, 0.569 to 0.654 ns
   * - clock-pin slew at the typical corner
     - 116.8 ps
     - 116.2 ps
   * - port registers, farthest from their pins
     - 153 um
     - 138 um
   * - port skew against the mean clock arrival
     - 0.246 ns
     - 0.266 ns
   * - wire length, vias
     - 2.954 m, 272,774
     - 2.991 m, 274,744
   * - global-route overflow, DRC items
     - 0, 0
     - 0, 0

Not done or not checked: the derivative's ``clk_core`` skew (0.817 ns
against the aim of 0.30) and SRAM lead (0.460 to 0.791 ns against 0.6 to
0.7) are worse than revision A's. A probe of the closing layout at the slow
corner found the latest registers to be the entries of
``u_mw1_head.g_ring[2]``, placed in the microwave channel at y = 268 to
302 um, at 2.39 to 2.41 ns against a mean of 1.84 ns. The branch is
traced in *Clock skew of the derivative* below. The
derivative's settings that revision A's flow does not use were not tried on
revision A. The release run of 1.4 (a clean ``make signoff`` of all six
configurations) was not made in this run.

Clock skew of the derivative
----------------------------

``make compact-clock-branches`` (``scripts/clock_branches.tcl`` and
``scripts/net_route.py``) was run on the closing database of run
work-compact, at the slow corner with the flow's extraction, and the same
report (``make -f flow/flow.mk clock-branches``) on revision A's closing
database of run base-51bf556. It lists every tree net above the leaves
with each sink's place, late arrival, slew and wire delay (sink arrival
less driver arrival), and the routed wire of named nets.

* In revision A, no tree net above the leaves has more than 0.130 ns of
  wire delay to any sink, and the level-4 buffers' outputs arrive between
  1.199 and 1.330 ns.
* In the derivative, the level-4 outputs arrive between 1.118 and
  1.520 ns. The late end is one net of the fifth level,
  ``clock_clk_core_level5_1582_net`` (a ``buf_16`` at x = 1655, y = 533 um,
  on the north edge of mw0's head SRAM in row S2):

  .. list-table::
     :header-rows: 1

     * - sink
       - place (um)
       - distance from the driver
       - wire delay
       - slew
     * - four sinks north of S2 (level-4 buffers 1573, 1575, 1576, 1577)
       - y = 533 to 786
       - 177 to 701 um
       - 0.037 to 0.163 ns
       - 0.179 to 0.379 ns
     * - ``clock_sram_1466``, ``clock_sram_1469``, ``clock_sram_1470``,
         ``clock_clk_core_level4_1572``
       - y = 163 to 370, in the microwave channel south of S2
       - 308 to 752 um
       - 0.277 to 0.300 ns
       - 0.559 to 0.594 ns

* Row S2 spans the core from x = 12 to 2166 um, so a vertical wire can
  cross it only in its two 40 um streets or past its east end. The net's
  3,060 um of wire (Metal2 782, Metal3 784, Metal4 340, Metal5 1,154 um)
  runs east along y = 533.8 um, down Metal2 at x = 2174.9 um past S2's east
  end, and back west on Metal5 along y = 372.5 um from x = 1966 to 1077 um:
  the four southern sinks are reached over 1.2 to 2.0 mm of wire along
  the route (shortest path through its segments), the four northern ones
  over 0.2 to 0.7 mm.
* The slow slew also slows the level-4 buffer ``clock_clk_core_level4_1572``
  (0.363 ns from input to output, against 0.218 to 0.312 ns for the other
  eleven), which feeds the late entries of ``u_mw1_head.g_ring[2]``.
* The three SRAM clock buffers on the net drive mw1's head SRAM, mw0's head
  SRAM and mw0's odd buffer SRAM, the three SRAMs with the smallest
  ``clk_core`` lead (0.460 to 0.489 ns, project clock report of the run).

The tree script (*cliffrose-acm plan*, section *Clock trees*) puts each
upper buffer at its cluster's centre, moved out of the macros, without
regard to the macro rows, so a fifth-level cluster straddles S2. Revision
A's layout has no such detour (0.130 ns at most, above). Clustering each
upper level within the bands between macro rows, or placing that cluster's
driver in the channel, should remove it; neither was tried, since either
changes the signed-off derivative while its release run was under way. Why
the global router chose S2's east end over a street was not read from its
congestion map.

A clean run of the new ``make signoff``
---------------------------------------

A clean ``make signoff`` of 33000cb (run pre-33000cb) was started at 09:48
UTC as a check of the new recipe, which builds the derivative beside
revision A. By 10:27 revision A's databases had the baseline run's hashes
through routing and fill (``5_2_route`` d9186c7de526, ``6_1_fill``
c9c8dc4c892a), the derivative's had the working build's through the tree
(``4_1_cts`` c29570bcc73b), and the derivative's routed report read the same
setup, hold and power as the working build's (+0.100 ns at 7.5 ns, -0.030
ns, 0.166 W). Its ``5_1_grt`` database differs in hash while its log is the
same line for line. By 10:43 its first two closure rounds of the derivative
had read the working build's figures line for line (-0.433 to +0.052 ns with
113 cells changed, then -0.874 to -0.018 ns with 6). The run was stopped
with the session, before the third round and sign-off, so it is not a
release run.

Release run of 1.4 (run release-1.4, 9e1e84c)
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a clean clone
of main at 9e1e84c, with build/ linked to an empty folder, from 10:55:32 to
13:16:53 UTC: 141 minutes, and make's exit status was 0. Nothing else heavy
ran beside it (the clock branch report above, single openroad sessions on
the working build, ran during the flow stages). Memory, sampled every 30 s,
peaked at 29.2 GB used of 47 GB, with revision A's two sign-offs, the
derivative's closure rounds and revision B's flow at once.

Verdicts, as printed at the end of the run::

   SIGNOFF PASS cliffrose_acm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_a1_133: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks printed ``project-checks: every check passed`` on
revision A's closing database, ``Revision B checks passed`` (68 of 68
egress registers, 0.36% disturbance by the project's count),
``compact-project-checks: every check passed`` on the derivative's, and
``Clock nets: 2414 compared, 2414 unchanged, 0 moved`` for revision A1.
``make a1-paths`` ran to its end (release 1.3's crash is fixed) and gave
+0.316 ns at 7.5 ns on the worst new path of revision A1. The microwave
room paths read +0.693 ns at worst on revision A and +0.615 ns on the
derivative (sign-off's extraction).

Revision A's databases have release 1.3's and the baseline run's hashes
(``5_2_route`` 621e11d19f0b, closing ``6_final.odb`` 934c45e98ef1), as
have revision B's (96ebd7d0f292); revision A1's closing database is run
a1-held's (e1137e777cac). The derivative's databases have the working
build's hashes through routing (``1_synth`` cd8068e847b0, ``4_1_cts``
93e804879364, ``5_2_route`` c7ab3c431cad) and differ from fill on; why was
not traced, and every figure that sign-off, the project's checks and the
views read of the derivative is the working build's to the printed digit.
runs/signoff.csv from this run keeps every row of revisions A and B and of
the derivative, and renews revision A1's, whose change now holds the clock
nets: hold 0.051658 against 0.051218 ns, setup at 7.5 ns 0.015555 against
0.015546 ns, and power and wire length in their sixth digit.

After make ended, on the same build: ``make views-revA views-revB
views-revA1`` (started beside the derivative's sign-off, 13:01 to 13:17)
and then ``make views`` (13:21 to 13:29) built the hand-off views, and
``scripts/check_views.py`` printed ``every view present and in agreement``
for ``build/views/revA``, ``revB``, ``revA1`` and ``compact``. ``signoff
run --release`` then ran on each of the six configurations with its own
``--out`` (build/signoff/release-NAME), three at a time at four threads
each, from 13:21:33:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff run --release``, as printed
     - ended (UTC)
   * - ``cliffrose_acm``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 13:38
   * - ``cliffrose_acm_133``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 13:38
   * - ``cliffrose_acm_compact``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 13:38
   * - ``cliffrose_acm_revb``
     - SIGNOFF PASS: 31 passed; not applicable: rebuilt, levels, faults
     - 13:53
   * - ``cliffrose_acm_a1``
     - SIGNOFF PASS: 31 passed; not applicable: rebuilt, levels, faults
     - 13:52
   * - ``cliffrose_acm_a1_133``
     - SIGNOFF PASS: 31 passed; not applicable: rebuilt, levels, faults
     - 13:53

Each ``--release`` run passed its ``record`` check against runs/signoff.csv
as this run wrote it. The release's figures against release 1.3
(runs/signoff.csv and the project's reports):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, A at 8.333 and 7.5 ns, B
     - +0.693, +0.016, +0.318
     - +0.693, +0.016, +0.318
   * - hold, A and B
     - +0.052
     - +0.052
   * - revision A1: setup at 8.333 and 7.5 ns, hold
     - +0.693, +0.016, +0.051
     - +0.693, +0.016, +0.052
   * - revision A1: cells removed, clock nets moved, nets rerouted
     - 2, 1, 45
     - 0, 0, 48
   * - power at 120 MHz, A (clock network), B
     - 38.82 (9.16), 39.09
     - 38.82 (9.16), 39.09
   * - the derivative: setup, hold, power (clock network), IR drop
     - -
     - +0.615, +0.037, 38.35 (8.88), 0.201%
   * - the derivative: die area, starting and final utilization
     - -
     - 3,490,451 um2, 60.24% and 66.94%

Not done in this run: nothing of the release procedure was left out. The
derivative's open weak points stand as listed above and in the project's
open items (its ``clk_core`` skew and SRAM lead, the spare range set after
the first trial, its 1% longer wires, and its settings not tried on
revision A).
