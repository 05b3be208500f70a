compact-133: the derivative at 133.3 MHz, on a tree built by band
=================================================================

Release 1.5 signs the compact derivative off at 7.5 ns as well as at
8.333 ns, on one closing database. Its clock trees were first rebuilt band
by band between the macro rows (``flow/band_tree.tcl``, plan section *The
derivative at 133.3 MHz*), which took ``clk_core`` skew from 0.817 to
0.452 ns in the flow's extraction and closed 7.5 ns with the derivative's
existing three closure rounds. Revisions A, B and A1 rebuild release 1.4's
databases.

Baseline (run base-1.5)
-----------------------

``make finish eco``, then revision B's extraction, ECO and finish, then
``make a1``, ran in a clean clone of main at b2e83b6 (release 1.4 and its
records) with build/ linked to an empty folder, from 15:10 to 17:16 UTC,
exit status 0. ``scripts/db_hashes.py compare`` against release 1.4's build
(9e1e84c) found 75 of 79 result files of revisions A, B and A1 equal, GDS
and SPEF aside. The four others are the ones the release list now marks as
varying:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.4
     - base-1.5
     - cause
   * - ``base/5_1_grt.odb``
     - b8c1085b9769
     - b8c1085b9769 (release 1.3 5caf96482a14, base-51bf556 ec51747ee093)
     - the stored pin access table, below
   * - ``a1_synth/1_2_yosys.v``, ``1_1_yosys_canonicalize.rtlil``, ``mem.json``
     - 5e11559049b1 (netlist)
     - 8e01813528c4 (netlist)
     - source attributes name the build folder, which holds the patched RTL
       (``../../var/cache/base15/a1/src/rtl/cliffrose_acm.sv:2.8``)

Revision A's routed and closing databases (``5_2_route`` 621e11d19f0b,
closure ``6_final`` 934c45e98ef1 and every other), revision B's and
revision A1's closing databases (e1137e777cac) are release 1.4's. GDS files
differ only in the structures' time stamps (2,004 bytes of revision A's
closing GDS), and ``scripts/gds_xor.py`` found its ten base layers equal
between release 1.4 and base-51bf556.

Why builds differed
-------------------

Fill. The derivative's fill database differed between release 1.4's working
build (8ec2db469ba7) and its release run (b3d1a53a784c). The working build's
fill stage had run at 06:50 with the fill script of 18c39ea, before 8f559d6
opened fill to the row ends, and the flow did not run it again, because
make redoes a stage when its input databases are newer, not when its script
changes. The 176 fill cells that only the working build had all stand at
the start of row pieces, where the row-end change opens the fill. The fill
step run twice on the same routed database with the current script gave
b3d1a53a784c both times, the release run's database, and once more on one
thread the same. With the old script, or with ``ACM_FILL_ROW_ENDS = 0``, it
gave the working build's 8ec2db469ba7. The fill script itself has no
order hazard (its tables follow the database's row and instance order, its
sorts are stable and its names are counted). There was nothing to fix in the
fill. A working build must be started from an empty folder or from
databases whose stage scripts have not changed since. A make rule that
would redo the fill when its scripts change was drafted and not applied,
because it would change revision A's flow settings after the release run
had started.

Global routing. Three builds of revision A gave three different global-route
databases with the same log, and two runs of the derivative's global-route
stage on one tree database gave c9051a075492 and aa45cf9d2f51. A dump of the
databases showed the difference in the pin access table that the stage
stores, and in nothing else (placement, nets, wires, guides, markers and
properties dumped equal). The stage redoes pin access piecemeal for the
cells that repair moves and for the new antenna diodes. The R0 and MX diodes
swap access patterns 0 and 1 from run to run (110 diodes in the derivative,
69 in revision A), and each access point's list of pins repeats pins a
varying number of times (access point 1086 of a ``nand2_1`` lists pin 3730
twice in release 1.4's revision A and three times in release 1.3's). The
repeats already differ on entry to our hook, so they come from the flow's
own steps. One full ``pin_access`` pass at the end of the stage stores the
same table every run: three runs with it gave 3eff22c50c4e, two detailed
routes from it 2dcee852e2d8 and three fills from that 1619a627d054. The
pass also stores another 653 access points for the ports, which no later
stage removes, so the routed database differs from one routed without the
pass, while its DEF and its wires are the same. Without the pass every
routed database was already equal. The pass is a setting of the derivative's
variant (``ACM_GRT_PIN_ACCESS``). It stays off in revision A, whose routed
and fill databases it would change, so revision A's global-route database
still varies, and ``runs/hashes-1.4.txt`` says so.

Band tree (run work-band, ec93806)
----------------------------------

The working build took the derivative's placement from release 1.4's build
(the placed database is the same in every build) and ran the new tree, global
and detailed routing, fill and the three closure rounds with 6 threads, from
15:22 to 16:41 UTC. The tree step printed::

   Band tree: wall from 385.56 to 605.33 um, streets at x = 717.23, 1442.98 um
   Band tree: wall from 914.23 to 1134.00 um, streets at x = 719.62, 1450.18 um
   Band tree: clk_core band 0 root clock_clk_core_band0_level6_1456 at the street mouth (1445.9, 373.2)
   Band tree: clk_core band 2 root clock_clk_core_band2_level6_1585 at the street mouth (1453.1, 1149.7)
   Band tree: clk_mw band 1 root clock_clk_mw_band1_level5_1726 at the street mouth (1445.9, 621.0)
   Band tree: clk_core band roots agree within 0.012 ns
   Band tree: clk_mw band roots agree within 0.002 ns
   Band tree: u_mw0_buffer.u_odd.u_macro on clk_mw leads its launching registers by 0.744 ns, 0.632 after trim
   Band tree: clk_core: 5182 registers (3857 behind 119 clock gates), 12 SRAMs, bands 0/1/2 with 107/371/214 level-2 sinks, top in band 1, 7 levels, trunk of 1356 um with 0 repeaters
   Band tree: 1731 buffers (sg13g2_buf_2 724, sg13g2_buf_1 693, sg13g2_buf_4 202, sg13g2_buf_8 73, sg13g2_buf_16 39), 447 clock gate copies, 18 SRAM buffers, 2 trim buffers

The same script on the same placed database gave the same tree database
again (4_1_cts 1debcaf13746 both times). The project clock report on the
routed layout (flow's extraction, slow corner), against release 1.4's:

.. list-table::
   :header-rows: 1

   * - figure
     - band tree
     - release 1.4
   * - ``clk_core`` insertion min, mean, max
     - 1.411, 1.680, 1.863 ns
     - 1.476, 1.839, 2.293 ns
   * - ``clk_core`` skew
     - 0.452 ns
     - 0.817 ns
   * - ``clk_core`` SRAM lead
     - 0.622 to 0.670 ns
     - 0.460 to 0.791 ns
   * - ``clk_mw`` insertion mean, skew
     - 1.534, 0.511 ns
     - 1.356, 0.271 ns
   * - ``clk_mw`` SRAM lead
     - 0.560 to 0.631 ns
     - 0.569 to 0.654 ns
   * - largest wire delay on a tree net above the leaves
     - 0.134 ns (``clk_mw`` band root to two SRAM buffers 890 to 930 um away)
     - 0.30 ns (the detour round S2)

Per band, the mean ``clk_core`` arrival is 1.675, 1.683 and 1.679 ns in the
microwave channel, spine and E-band channel, and the three band roots arrive
within 24 ps of each other (0.482 to 0.506 ns). The top nets run through the
streets at x = 1436 um (``clk_mw``, 252 um of Metal4 up S2's street) and
about 1450 um. ``clk_mw`` got worse. Its top level adds a stage, and twelve of
its registers, mw0's freed and pop count synchronizers above mw0's
descriptor SRAM, form a band of their own that reaches its root through
stages of one load each and arrives 0.35 ns early (1.196 to 1.200 ns
against a band mean of 1.545 ns). Three buf_1 stages above that band's root
brought them to within 0.1 ns of the mean in a trial of the tree step, but
their outputs start the microwave room check, which had +0.332 ns at global
routing, so the stages were left out and the early arrival kept.

Global routing read -1.126 ns before repair at 7.5 ns against release 1.4's
-1.432 ns, and +0.201 ns after it with 0 endpoints over the margin
(+0.096 ns with 9). Total overflow was 0. The closure rounds on sign-off's
extraction read:

.. list-table::
   :header-rows: 1

   * - round
     - band tree, 7.5 ns
     - release 1.4, 7.5 ns
   * - 1, before and after
     - -0.112 to +0.094 ns, 26 cells changed
     - -0.433 to +0.052 ns, 113 cells changed
   * - 2
     - +0.093 ns, 2 cells changed
     - -0.874 to -0.018 ns, 6 cells changed
   * - 3 (sizes and swaps only)
     - +0.093 ns, no cell changed
     - -0.019 ns

Sign-off of the working build
-----------------------------

Both grades ran on the working build's closing database (variant
``compact_closure``) with 6 threads each, side by side. Every check passed
but ``record``, because runs/signoff.csv had no row of
``cliffrose_acm_compact_133`` yet and the 120 MHz row held release 1.4's
figures (setup 0.615 ns, 6,848 excepted endpoints).

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz grade
     - 133.3 MHz grade
     - release 1.4 (120 MHz)
   * - setup (slow corner)
     - +0.407 ns
     - +0.093 ns
     - +0.615 ns
   * - worst path
     - ``u_mw0_ingress.segment_len[1]`` to mw0's even buffer (``clk_mw``, room check)
     - ``u_egress.captured_stream[0]`` to ``m_axis_tdata[60]``
     -
   * - hold (fast corner)
     - +0.039 ns
     - +0.039 ns
     - +0.037 ns
   * - power, of which the clock network
     - 37.95 mW, 8.44 mW
     - 41.63 mW, 9.27 mW
     - 38.35 mW, 8.88 mW
   * - clock skew and latency (sign-off's figures)
     - 0.559 ns, 1.754 ns
     - 0.559 ns, 1.754 ns
     - 0.878 ns, 1.929 ns
   * - clock-pin slew at typical
     - 112.9 ps
     - 112.9 ps
     - 116.2 ps
   * - static IR drop
     - 0.207% (2.48 mV)
     - 0.212% (2.54 mV)
     - 0.201% (2.42 mV)
   * - final utilization, placed cells
     - 66.88%, 40,948
     - the same
     - 66.94%, 41,054
   * - wire length
     - 2.972 m
     - the same
     - 2.991 m
   * - DRC, LVS, antennas
     - pass
     - pass
     - pass

At 7.5 ns the SRAM paths keep room on the new leads: the worst read path
(``u_mw0_buffer.u_even.u_macro/B_DOUT[12]`` into its capture register)
+0.458 ns, the worst ``clk_core`` input path (eb1's even buffer's
``A_MEN``) +0.942 ns, and on ``clk_mw`` the room check into mw0's even
buffer +0.407 ns (sign-off's timing of the 133.3 MHz grade, slow corner).
The microwave room paths of ``make compact-room-paths`` (freed and pop
counts into ``A_MEN``) keep +0.462 ns at worst (mw0's freed count), against
+0.615 ns in release 1.4.

The 120 MHz grade's worst path is now the microwave room check, at
+0.407 ns against +0.615 ns in release 1.4; why it lost 0.21 ns was not
traced. The power goal keeps 1.45 mW to spare.

Release run of 1.5 (run release-1.5, a14d798)
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran as one command in a clean clone
of main at a14d798, with build/ linked to an empty folder, from 17:26 to
19:32 UTC: 126 minutes, and make's exit status was 0. A second clean build
of the derivative alone (``make compact-build`` in another clone of
a14d798, run cmp-1.5) and the CI run ran beside it for part of the time.
Memory, sampled every 30 s, peaked at 32.6 GB used of 47 GB, with three
sign-offs of revisions B and A1 and the second build's routing at once.

Verdicts, as printed at the end of the run::

   SIGNOFF PASS cliffrose_acm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_a1_133: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cliffrose_acm_compact_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks printed ``project-checks: every check passed`` on
revision A's closing database, ``Revision B checks passed``,
``Clock nets: 2414 compared, 2414 unchanged, 0 moved`` for revision A1,
``compact-project-checks: every check passed`` on the derivative's, and
``make hashes`` found all 75 compared result files of revisions A, B and A1
equal to release 1.4's (``Hashes: 79 files ... 0 differ or are missing``;
the four varying files printed as such). ``make hashes-case`` then rejected
a list with the synthesis hash changed.

The derivative's databases equal the working build's through the tree
(``1_synth`` cd8068e847b0, ``3_place`` 8d5316d7425a, ``4_1_cts``
1debcaf13746). From global routing on the database files differ, because
the release run's global routing ends with the pin access pass that the
working build lacked, while every DEF and netlist is equal (routed DEF
dffa6f26e4a6, closing DEF 1dc14c5cdfb5, closing netlist 428804d9cf31), the
closure rounds read the same figures line for line, and both grades' sign-off
figures equal the working build's to the printed digit. runs/signoff.csv
from this run keeps every row of revisions A, B and A1 and renews the
derivative's, with new rows for ``cliffrose_acm_compact_133``.

A second clean build of the derivative (run cmp-1.5: ``make compact-build``
in another clean clone of a14d798 with build/ linked to an empty folder,
18:40 to 19:54 UTC) gave every result file of the variants ``compact``,
``compact_closure1``, ``compact_closure2`` and ``compact_closure`` equal to
the release run's, GDS and SPEF aside, global-route database included. So
the derivative now rebuilds exactly at its pinned 6 threads.

After make ended, on the same build: ``make views`` built the hand-off views,
and ``scripts/check_views.py`` printed ``every view present and in
agreement`` for ``build/views/revA``, ``revB``, ``revA1`` and ``compact``
(the derivative's now with ``cliffrose_acm_func_133.sdc``). ``make base-xor
BASE_REFERENCE_GDS=`` release 1.4's closing GDS of revision A printed
``Base layers: 10 compared, 0 differ``, and ``make base-xor-case`` on the
same build rejected a copy with one inverter moved by one site (4, 2 and 22
shapes on Activ, GatPoly and Cont). ``signoff run --release`` then ran on
each of the seven configurations with its own ``--out``
(build/signoff/release-NAME), three at a time at four threads each, from
19:32 UTC:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``signoff run --release``, as printed
   * - ``cliffrose_acm``
     - SIGNOFF PASS cliffrose_acm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``cliffrose_acm_133``
     - SIGNOFF PASS cliffrose_acm_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``cliffrose_acm_revb``
     - SIGNOFF PASS cliffrose_acm_revb: 31 passed; not applicable: rebuilt, levels, faults
   * - ``cliffrose_acm_a1``
     - SIGNOFF PASS cliffrose_acm_a1: 31 passed; not applicable: rebuilt, levels, faults
   * - ``cliffrose_acm_a1_133``
     - SIGNOFF PASS cliffrose_acm_a1_133: 31 passed; not applicable: rebuilt, levels, faults
   * - ``cliffrose_acm_compact``
     - SIGNOFF PASS cliffrose_acm_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``cliffrose_acm_compact_133``
     - SIGNOFF PASS cliffrose_acm_compact_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` in a clean clone with an empty HOME) passed on a14d798 in
14 minutes.

What was not done or stays open
-------------------------------

- ``clk_mw`` skew (0.511 ns) and mean insertion (1.535 ns) are worse than
  release 1.4's (0.271 and 1.356 ns), from the top level and the early
  synchronizer band above. A ``clk_mw`` tree without a top level, with the
  spine's twelve registers hung from a channel buffer through the street,
  was not tried.
- The worst endpoints by unit at 7.5 ns on the new tree were not listed
  before closure, because the existing closure rounds closed the grade from
  -0.112 ns in their first round.
- The 120 MHz grade's room check lost 0.21 ns against release 1.4; the
  cause was not traced.
- The make rule that would redo the fill when its scripts change was not
  applied.
- The derivative's ``clk_mw`` band root reaches two SRAM buffers with
  0.133 and 0.134 ns of wire delay, over the 0.13 ns measure.
- ``flow/band_tree.tcl`` repeats about 100 lines of ``flow/clock_tree.tcl``
  (the ``duplicates`` tool pairs lines 102 to 209 with 50 to 162), since a
  shared file would change the script of revision A's released tree step.
