deep: the long-haul derivative with deeper memories
====================================================

Release 1.6 adds ``cliffrose_acm_deep``, whose deskew buffers are pairs of
1024x32 SRAMs and whose descriptor queues are 512x32 SRAMs, in revision A's
die width with taller macro rows (plan section *Long-haul derivative*). One
RTL serves every level, and the define ``ACM_DEEP`` chooses the derivative's
sizes. This record keeps the reference builds, the proof that revision A's
function and databases did not move, the bench's changes, the trial, the
trees and the closure of the derivative.

Reference
---------

Release 1.5's release build (make signoff of a14d798 in a clean clone,
make's exit status 0) is this job's reference. ``scripts/db_hashes.py
write`` over it gives ``runs/hashes-1.5.txt``, 145 result files of revisions
A, B and A1 and of the compact derivative's four variants, GDS and SPEF
aside. Revision A's global-route database stays listed as varying (the
stored pin access table, record compact-133). Fifteen text files carry
Yosys's source attributes (the synthesized netlist, its RTLIL and
``mem.json`` in each synthesis variant, and the netlist copies in the
closure, A1 and compact variants). They are now listed as ``stripped`` and
compared with every source attribute blanked, so they no longer vary with
the RTL's line numbers or, for revision A1, with the build folder. The
compact derivative's 66 files in run cmp-1.5, its second clean build, equal
the list. ``make hashes-case`` rejects a list with revision A's synthesis
hash changed and a netlist with one inverter's master changed, and passes
the netlist with every source line number moved.

Sizes and unchanged function
----------------------------

The top takes ``BUFFER_PAIRS`` and ``DESCRIPTORS`` as parameters, whose
defaults ``ACM_DEEP`` chooses (512 and 256, or 1024 and 512), and passes them
to the ingresses, buffers, heads and merger. The define also picks each
SRAM wrapper around its instance, so every instance keeps revision A's
name. ``ID``'s low byte takes ``VERSION_MARK`` (0x80 in the derivative) on
the line that instantiates the version pairs, outside revision A1's patch.
Revision A's synthesis now reads its 19 files by name.

The first attempt kept revision A's synthesized database. Synthesis of the
new RTL in a scratch build gave:

.. list-table::
   :header-rows: 1

   * - variant
     - ``1_synth.odb``
     - release 1.5
   * - revision A (``base``)
     - cd8068e847b0...
     - the same
   * - revision A1 (``a1_synth``)
     - b7e721855ee4...
     - the same

``1_2_yosys.v`` of both equals release 1.5's with its source attributes
removed (185,245 and 185,512 lines), as do the RTLIL and ``mem.json``, and
the SDC files are equal. Revision A1's patch applies with offsets alone::

    checking file rtl/acm_cfg_regs.sv
    Hunk #1 succeeded at 48 (offset 2 lines).
    ...
    checking file rtl/cliffrose_acm.sv
    Hunk #1 succeeded at 599 (offset 34 lines).

``make freeze-equivalence`` proves the RTL without the define equivalent to
the RTL of the freeze commit 674aa6e. Both sides are read by Yosys's
``read_slang`` and flattened, with the kit's cells (12 SRAMs, the clock
gates and the version ties) turned into ports, and ``equiv_simple`` and
``equiv_induct`` over two cycles print::

    Found 22754 unproven $equiv cells (2760 groups) in equiv:
      Of those cells 22754 are proven and 0 are unproven.
      Equivalence successfully proven!

``make freeze-equivalence-case`` lets both ingresses take one descriptor
too many, and the proof then leaves 4 cells unproven and fails. It runs in
CI. The derivative synthesizes to 28,111 standard cells (475,027 um2)
against revision A's 27,693 (469,939 um2), with eight 1024x32 buffers and
four 512x32 queues under revision A's instance names.

Bench
-----

The bench takes both sizes from the reference model's package, which reads
the same define, so the numbers exist once. Without the define every check
keeps its released value; the changed checks are:

.. list-table::
   :header-rows: 1

   * - check
     - released
     - now (revision A, derivative)
   * - ``ID`` read
     - ``ID_VALUE``
     - ``ID_VALUE | ID_LONG_HAUL`` (0x41434D01, 0x41434D81)
   * - deskew, segments offered
     - 280
     - descriptor entries + 24 (280, 536)
   * - deskew, four-pair segments of the buffer probe
     - 127
     - pairs / 4 - 1 (127, 255)
   * - deskew, fill wait
     - 1100 cycles
     - 2 x pairs + 76 (1100, 2124)
   * - deskew, eb1 accepted after the drop
     - +129
     - pairs / 4 + 1 (129, 257)
   * - deskew, drain wait and number advance
     - 800 cycles, 131
     - pairs + 288, pairs / 4 + 3 (800 and 131, 1312 and 259)
   * - ``test_drops`` of the counter-wrap check
     - 300
     - descriptor entries + 44 (300, 556)
   * - late-pop bench, fills and dropped number
     - 128, 129
     - pairs / 4, pairs / 4 + 1 (128 and 129, 256 and 257)

The expressions for the mw0 drop count and for "eb1 DROPPED" are unchanged
and follow from those values, and only two messages print a size. With the
new parts cut off, the twelve runs print what the released bench printed,
apart from the new FIGURE lines.

New checks run in both configurations, after each run's released checks.
``deskew`` prints ``FIGURE descriptor_segments`` and ``FIGURE
buffer_pairs`` (the kept probe's pairs, counted at the egress and checked
against the size), then holds eb0 and mw1 far behind the other streams with
no drop allowed (up to 402 segments and 780 pairs on eb0 and 405 and 788 on
mw1 in the derivative), passing twice the memory through, so pointers and
Gray-coded counts wrap with the buffer three quarters full, and fills each
buffer to its exact pair count. ``resets`` asserts the core reset alone
while eb1 and mw0 are more than half full and filling, with a STATUS read
waiting at the port and E-band words at the third edge after the reset,
then the microwave reset alone with mw1 more than half full, resending the
cut segment at the third ``clk_mw`` edge and filling the buffer to exactly
its pair count across the reset.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``descriptor_segments``
     - ``buffer_pairs``
     - coverage, lines and branches
     - mutants (with the extra bench, alone, control)
     - survivors
   * - revision A
     - 268
     - 512
     - 100%, 99.5%
     - 28, 27 of 30; 20 of 20
     - 15, 27 (as released)
   * - long-haul derivative
     - 524
     - 1024
     - 100%, 99.5%
     - 29, 28 of 30; 20 of 20
     - 27 (bit 24 of a statistics counter, which make counter-wrap kills)

The twelve runs take 2.1 s (revision A) and 2.3 s (derivative) of the 40 s
budget. The derivative's bench run against revision A's RTL with the define
fails the ``ID`` read, the probe (512 pairs let out where 1024 were
expected), both long skews (318 and 317 segments dropped), every exact fill
and the late-pop bench; revision A's bench against the derivative's RTL
fails the other way. Drawn mutants (6, 13, 16, 17, 19, 24, 25, 32, 90, 96,
102 and others) are each caught by one of the new checks. The A1 bench
patch applies with offsets alone and its twelve runs pass. The four-state
run (``XSTATE_DESIGN=design_deep.json``) passes on the derivative's RTL and
fails without reset, as revision A's does; ``make counter-wrap`` passes on
both (532 segments past 2^24 in the derivative).

Floorplan and trial (runs deep-trial-1 and deep-trial)
-------------------------------------------------------

The deep variant (``flow/deep.mk``) keeps revision A's scripts and settings
and adds only its own: 340 height steps, the deep file list and define, its
flow constraints at 8.333 ns (``flow/deep.sdc``, since the 1024x32 reads
cannot meet 7.5 ns), pocket blockages, the band tree and the SRAM lead
settings below. The floorplan came out as planned: die 2449.44 x 2284.80 um
(5,596,481 um2, ratio 1.0721), core 2426.40 x 2256.66 um with 597 rows,
macro bands of 385.56 um, channels of 151.20 um and a spine of 412.02 um.
Each pocket is 685.49 x 165.79 um; N1's opens to the E-band channel and
S1's to the microwave channel, N2's and S2's to the spine. The cells take
57.96% of the core at the start (457,929 um2 of cells, 2,715,939 um2 of
macros) and 61.32% after placement. The floorplan check passes on the
placement and the tree, and rejects six broken cases (a pocket on the wrong
side, its blockage removed, a street 6 um narrow, the egress pins below
their stretch, a spare group moved a tile, and a pocket register moved onto
a spine clock leaf). ``make deep-sources`` matches the committed sources
(240 a net) and rejects a moved one.

Trial 1 left every pocket open. The placer read N2's pocket as near the
E-band channel, through the descriptor SRAM, while the wires run about 1 mm
round the SRAM through a street or the strip. The E-band heads' logic
filled the pocket and one eb1 bypass path crossed the row three times: the
trial route without repair read -2.216 ns, with 114 failing endpoints. The
variant now blocks the N2 and S2 pockets to cells (``ACM_POCKET_BLOCKAGES``,
their rows kept), and trial 2 gave the figures below, with revision A's
from the same scripts on release 1.5's databases. Both are read at 8.333 ns
and the slow corner; revision A's flow closes at 7.5 ns, so it carries more
margin at this period.

.. list-table::
   :header-rows: 1

   * - figure
     - long-haul derivative
     - revision A
   * - nets crossing N2 and S2 at placement
     - 241 and 236 (none through a pocket)
     - 227 and 200
   * - N2 streets west and east, strip, trial route
     - 34.2%, 84.1% (worst gcell 91.3%), 24.1%
     - 50.0%, 81.6% (95.7%), 31.1%
   * - S2 streets west and east, strip, trial route
     - 35.3%, 63.8% (91.3%), 14.5%
     - 33.7%, 90.3% (91.3%), 17.7%
   * - N2 and S2 east streets at global routing after the tree
     - 85.0% and 64.3%
     - 85.5% and 91.3% (worst 100%)
   * - overflow, trial route and global routing
     - 0 and 0
     - 0 and 0
   * - density: spine, E-band channel, N2 strip, N1 pocket
     - 16.1%, 34.1%, 34.4%, 32.3%
     - 12.7%, 29.4%, 49.6%, 27.5%
   * - wire length, trial route and after the tree
     - 3.508 and 3.805 m
     - 3.384 and 3.692 m
   * - setup at placement, ideal clocks
     - -0.114 ns, the 256 buffer read endpoints before any lead (worst
       other path +0.309 ns)
     - +0.708 ns
   * - setup at the trial route, no repair
     - -0.903 ns, TNS -20.61 ns (12 endpoints;
       ``u_mw1_head.capture_valid`` to ``u_merger``)
     - -0.620 ns, TNS -5.35 ns (the same path family)
   * - setup at the tree and at global routing after it
     - +0.001 and +0.148 ns, TNS 0
     - +0.519 and +0.176 ns
   * - eight buffer reads: access time
     - 7.80 to 7.85 ns
     - 6.92 to 7.02 ns
   * - eight buffer reads: slack at a 0.6 ns lead, ideal clocks
     - +0.436 to +0.494 ns
     - +1.06 to +1.38 ns
   * - eight buffer reads with the tree, at the tree and global routing
     - +0.394 to +0.673 and +0.409 to +0.712 ns
     - +1.13 to +1.54 and +1.02 to +1.55 ns
   * - E-band bypass after the tree (eb0 to head and merger, eb1 to head
       and merger)
     - +0.389, +0.622, +0.340, +0.394 ns
     - +1.201, +1.184, +1.031, +1.167 ns
   * - microwave room check at global routing
     - +0.247 ns
     - +0.176 ns

The read paths pass at the planned lead, so ``B_CLK`` keeps the 0.6 to
0.7 ns window and no larger lead was set. The worst paths by unit after the
tree and global routing are ``u_merger`` +0.148, ``u_cfg_regs`` +0.207,
``u_eb0_head`` +0.219 and ``u_quality_tracker`` +0.244 ns.

Three shared scripts needed settings that default to revision A's
behaviour. The spare step found the derivative's core reset reaching
``u_egress`` through 2 gates and 6 repair buffers, past its search depth of
6, so the variant sets 10 (``ACM_SPARE_RESET_DEPTH``). The spare tile counts
are stored in the database at the spare step (``ACM_SPARE_TILE_RECORD``),
because a 38 um tile at the east edge held 153 cells there and 145 to 149
after legalization, across the 150-cell rule. A first fix that stopped
buffers counting toward the reset depth moved three spare reset choices in
revision A's global placement, which the stage hashes showed, so it was
replaced by the setting. With the final scripts revision A's and the
compact's floorplan to placement databases, and the compact's tree, equal
release 1.5's.

Clock tree at the tree stage
----------------------------

The derivative uses the band tree. Its first build read each SRAM's lead
against the registers that launch into it, as the compact's does, and left
three E-band buffers at 0.544 to 0.552 ns ahead of the register mean. The
deep variant reads the lead against the register mean
(``ACM_SRAM_LEAD_REFERENCE = mean``) within 0.63 to 0.735 ns of late-derated
delay (``ACM_SRAM_LEAD_WINDOW``), and two trim buffers brought every pin
into the window. The twelve mw0 synchronizers no longer stand in the spine
here, so ``clk_mw`` is one band.

.. list-table::
   :header-rows: 1

   * - figure (project clock report, slow corner, placement parasitics)
     - long-haul derivative
     - revision A
     - compact
   * - ``clk_core`` mean insertion and skew
     - 1.960 and 0.537 ns
     - 1.886 and 0.524 ns
     - 1.784 and 0.449 ns
   * - ``clk_mw`` mean insertion and skew
     - 1.598 and 0.218 ns
     - 1.502 and 0.295 ns
     - 1.563 and 0.449 ns
   * - SRAM lead, ``clk_core`` and ``clk_mw``
     - 0.612 to 0.700 and 0.648 to 0.697 ns
     - 0.572 to 0.748 and 0.678 to 0.729 ns
     - 0.631 to 0.699 and 0.570 to 0.648 ns

``clk_mw`` skew meets its aim of 0.25 ns; ``clk_core`` skew and both
insertion delays miss their aims (1.6 and 0.30 ns, 1.0 ns), as revision A's
do. The pocket sinks (374 registers and eb0's descriptor SRAM buffer in
N1's pocket, 305 registers and mw1's descriptor SRAM buffers in S1's) all
hang below their channel's band root. Clock-pin slew is 160 ps at the slow
corner; the 150 ps limit is read at the typical corner in sign-off.

First routed layout and closure attempt (run deep-route-1)
-----------------------------------------------------------

The trial's placement and tree went on through global and detailed routing
in 6 threads. The flow's own report read +0.25 ns at 8.333 ns with TNS 0,
no antenna violation, and the project clock report on the routed database's
extraction gave ``clk_core`` 1.856 ns mean insertion and 0.531 ns skew,
``clk_mw`` 1.592 and 0.239 ns, and SRAM leads of 0.555 to 0.647 ns
(``clk_core``) and 0.566 to 0.663 ns (``clk_mw``), below the window for
some pins once the wires are extracted.

The first closure round read sign-off's extraction at -0.367 ns (the
egress, ``u_egress.m_axis_tdata[56]``) and found nine drivers over the
fanout limit of 8::

    place18063/X                              8     16     -8 (VIOLATED)
    place18663/X                              8     15     -7 (VIOLATED)

The round buffered them first, with no parasitics estimated for the new
nets (``EST-0027 no estimated parasitics. Using wire load models``), and
read +0.063 ns after its three passes. Sign-off's extraction of its routed
result then read -0.884 ns on the flow's bound of 7.5 ns from ``test_mode``
to the reset pins, through two of the new buffers::

    fanout22812/X (sg13g2_buf_1)   8  0.176  1.104  0.882   5.056 ^
    fanout22811/X (sg13g2_buf_1)   8  0.134  0.850  0.932   6.013 ^
    ...
    -0.884   slack (VIOLATED)

and the second round stopped on the same net, whose stored global route
reached one of its eight pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'fanout22812/X' and net 'net22812' ... found route to 1 pins, expected 8

The fanout violations came from the setup repair at global routing, which
takes buffers out (none were rebuffer chains: ``Timing repair: 0 buffers
in rebuffer chains``); the tree stage's own repair had fixed 62. The deep
variant now repairs the design once more at the end of global routing, on
global-route parasitics (``ACM_GRT_REPAIR_DESIGN``, read only by
``flow/post_grt.tcl`` and off for revision A and the compact), so the
closure rounds start without fanout violations. The layout was rebuilt
from the tree's database.

The compact's ``clk_mw`` and its room check (runs mw-trace and mw-joined)
--------------------------------------------------------------------------

The compact's tree stage was rebuilt at 4 threads from release 1.5's
placement, which is release 1.4's (no placement script changed between
them), with release 1.5's band tree (tree 1debcaf1 and global route
1d66c9f9, both release 1.5's) and with release 1.4's tree script (tree
93e80487, release 1.4's hash). The band tree does not cost the room check
its clock: it gives the path more clock margin than release 1.4's tree.

.. list-table::
   :header-rows: 1

   * - slow corner
     - band tree: launch, mw0 even ``A_CLK``, room check
     - release 1.4's tree: launch, ``A_CLK``, room check
   * - tree stage, placement estimate
     - 1.252, 0.927, +0.762 ns
     - 1.379, 0.792, +0.507 ns
   * - global routing, after its repair
     - 1.272, 0.938, +0.332 ns
     - 1.443, 0.815, +0.485 ns

The loss is in the data path, in the repair at global routing. Before that
repair the path read -0.126 ns on the band tree and -0.416 ns on release
1.4's. The repair lifts a path only to its 0.2 ns margin, so on release
1.4's tree it went further and split net ``_26563_``, mw0's header-accept
term, which drives both copies of the header clock gate and the gate into
``A_MEN``. On the band tree it stopped at +0.332 ns with the full load::

    band tree:  4  0.100  0.661  0.585  8.827 ^ _26563_/Y (sg13g2_a21oi_2) ... slack 0.332
    1.4 tree:   2  0.026  0.157  0.139  8.594 v _26563_/Y (sg13g2_a21oi_2) ... slack 0.485

Release 1.5's +0.407 ns at 120 MHz is a second leg of the same compare,
from ``u_mw0_ingress.segment_len[1]``, where the first closure round put a
0.63 ns hold cell (``hold22744``) to hold ``A_DIN[17]`` of mw0's descriptor
SRAM, which leads that register by only 0.226 ns at the fast corner. That
hold is as tight on both trees. So the twelve early synchronizer registers
did not protect the room check, and bringing them to the mean costs it
nothing that the repair kept.

The band tree now takes ``ACM_BAND_TREE_JOINED_CLOCKS``, empty by default:
a listed clock is built as one band, the one with the most level-2 sinks,
whose root the pin buffer drives, with no top buffer, and sinks across a
row are reached through a street by the level-3 net that clusters them. For
``clk_mw`` that is 6 stages to a register and 3 to an SRAM, release 1.4's
depth. With the default the compact's tree is release 1.5's (1debcaf1).

.. list-table::
   :header-rows: 1

   * - ``clk_mw``, project clock report
     - release 1.5's band tree
     - release 1.4's tree
     - one band (``clk_mw`` joined)
   * - tree stage: mean insertion, skew
     - 1.563, 0.449 ns
     - 1.412, 0.278 ns
     - 1.436, 0.291 ns
   * - tree stage: spine registers against the mean
     - -0.310 ns
     - -0.036 ns
     - -0.021 ns
   * - global routing: mean insertion, skew, SRAM leads
     - 1.606, 0.492, 0.615 to 0.690 ns
     - 1.463, 0.281, 0.648 to 0.715 ns
     - 1.489, 0.318, 0.625 to 0.706 ns
   * - global routing: room check
     - +0.332 ns
     - +0.485 ns
     - +0.380 ns
   * - closing database (flow extraction): mean, skew, SRAM leads
     - 1.535, 0.511, 0.560 to 0.631 ns (release 1.5)
     - -
     - 1.431, 0.324, 0.563 to 0.653 ns

The compact with ``clk_mw`` joined was built through routing and its three
closure rounds at 4 threads in a scratch clone (run mw-joined). The first
round's extraction check stopped on ``spare_g11_lo_0``, a spare tie net
whose 7.6 um Metal2 segment at x = 1378.08 um OpenRCX dropped, leaving one
spare NOR as an island, although the detailed route has no violation and
LVS passes. The rounds were run past that one net by hand (-0.270 to
+0.064 ns), which the flow does not do. Sign-off then failed both grades
on the same net's parasitics and on the excepted-endpoint record (6838
against 6862), with +0.435 ns at 120 MHz (release 1.5 +0.407), +0.064 ns at
133.3 MHz (+0.093), hold +0.037 ns, 37.90 mW and 0.218% IR drop. So the
compact keeps release 1.5's tree: ``flow/compact.mk`` does not set the
option and its hashes stay release 1.5's. Its 133.3 MHz margin also fell by
0.029 ns, where the router took the ``clk_core`` trunk's 585 um run on
Metal2 instead of Metal4.

The tree scripts now share their clustering, placing and driver procedures
(``flow/tree_common.tcl``). Rebuilt from release 1.5's placements, revision
A's tree database (3b8564b9) and the compact's (1debcaf1) equal release
1.5's.

Second routed layout and closure (run deep-route-2)
----------------------------------------------------

With the fanout repaired at global routing (no driver was over the limit
when the first closure round started), the layout was routed again from the
tree's database in 6 threads and went through the three closure rounds.
Each round's first line reads sign-off's extraction of the layout before
it, with the flow's constraints (which also bound ``test_mode`` and
``scan_en`` to the reset pins by 7.5 ns):

.. list-table::
   :header-rows: 1

   * - round
     - sign-off's extraction before it, slow corner setup and hold
     - the round's own reading after repair
     - cells changed
   * - 1
     - -0.472 ns, +0.061 ns (fast corner hold -0.038 ns)
     - +0.135 ns
     - 71
   * - 2 (any footprint)
     - -1.041 ns, +0.139 ns (``u_merger.at_expected[2]``)
     - +0.059 ns
     - 5
   * - 3 (sizing and swaps)
     - +0.059 ns, +0.142 ns (fast corner +0.051 ns)
     - +0.059 ns
     - 0

The first round buffered on wire-load estimates again: its +0.135 ns became
-1.041 ns on the merger loop once routed, with a buf_1 (``fanout22815``)
driving 0.26 pF on the core reset's distribution, and the second round's
resizing with any footprint recovered it. A closure-round setting that
estimates the nets a round changes from their incremental global route
(read over sign-off's extraction) was tried on the same start in a scratch
build (run eco-grt): its first round read -0.283, -0.250 and +0.135 ns over
its three passes, where the released round read +0.135 ns at once. It was
not finished in this session and is not in the flow.

On the closing database (``make deep-project-checks``) scan shift passes
through all eight chains (5,594 flops), the four-state run of the routed
netlist leaves no control output unknown (556 beats, 10 responses), and the
floorplan check passes. The project clock report at the slow corner on the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - long-haul derivative
     - aim
   * - ``clk_core`` mean insertion, skew
     - 1.860, 0.586 ns
     - 1.6, 0.30 ns
   * - ``clk_mw`` mean insertion, skew
     - 1.593, 0.245 ns
     - 1.0, 0.25 ns
   * - SRAM lead, ``clk_core`` and ``clk_mw``
     - 0.544 to 0.644 and 0.564 to 0.663 ns
     - 0.6 to 0.7 ns
   * - clock-pin slew, slow corner
     - 174.5 ps (``clk_core``), 165.8 ps (``clk_mw``)
     - 150 ps at the typical corner
   * - port registers from their pins, farthest
     - 104, 99, 143 and 145 um (E-band, microwave, egress, configuration)
     - 150 um
   * - utilization, start and end
     - 57.96% and 62.17%
     - reported

The SRAM leads fell below the window on extracted wires for some pins,
where the tree stage had them at 0.612 to 0.700 ns on placement estimates;
the tree step reads its leads on placement parasitics.

Sign-off of run deep-route-2
----------------------------

``signoff run signoff/cliffrose_acm_deep.toml --record`` on the closing
database of run deep-route-2 ended::

    PASS  slack        39 of 39 items passed, 216 s
    PASS  drc          3 of 3 items passed, 1670 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS cliffrose_acm_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.096 ns and hold +0.042 ns over every corner and mode, 42.22 mW
at the typical corner on the sustained workload (no goal), 0.19% static IR
drop (2.34 mV worst), 3.055 m of wire, 688,010 um2 of cells, and the bench
goals 1024 pairs and 524 segments. Its 19 figures are in runs/signoff.csv.
This is a working run in /work/main's build, not ``make signoff`` from a
clean checkout. It was built before the closure rounds took global-route
estimates (``ACM_ECO_GRT_ESTIMATES``), which the deep variant now sets, so
a clean build runs its rounds differently from this one; release 1.6 needs
that clean build and its own sign-off.

The microwave room paths on sign-off's extraction of the same layout
(``make deep-room-paths``) keep +0.857 ns at worst (mw0's pop count into
its even buffer's ``A_MEN``; mw0 freed +1.639, mw1 freed +1.132, mw1 pop
+1.156 ns).

Not done in this run
--------------------

``make signoff`` from a clean checkout with the derivative, its memory peak,
``make views`` with the derivative's views and check_views, the clock
branch report of the derivative, the ``--release`` run and release 1.6.
The scratch build with the closure rounds' global-route estimates (run
eco-grt) was stopped after its second round began, so its closing figures
are unknown.
