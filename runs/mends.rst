mends: switch completion, tracker steps and the microwave reset (release 1.6)
==============================================================================

Five faults of the released RTL were mended in one change (ff555fe), and
every level was laid out again from synthesis and signed off once. Each
fault has a case that fails on the RTL of b5c62ce, the last commit before
the mends, and passes after them. The interface specification states the
new rules (sections *Link modes and switches*, *Quality tracker* and
*Reset behaviour*).

The faults and their mends
--------------------------

Switch with an idle new-row stream
   A new-row stream counted as done only by a new-epoch front or by a skip,
   and a skip needs a front that waits. With eb0 carrying every number in
   order and mw0 carrying nothing, no front ever waited, so the switch to
   row 1 never completed and every later tracker step and write waited for
   it. The merger now also completes a switch ``SWITCH_TIMEOUT`` cycles after
   the first release of a new-epoch segment (``epoch_released`` and
   ``join_wait`` in ``rtl/acm_merger.sv``). The timer starts at a release,
   so a switch on idle links still waits for new-mode traffic, and a joining
   stream that shows its first new-epoch front within ``SWITCH_TIMEOUT`` of
   that release is seen as before. The message-level release model carries
   the rule (below).

Tracker step decided in the cycle a write starts a switch
   ``may_step`` was judged on ``switch_busy``, which rises the cycle after
   the start, and the mode controller held tracker steps as well as writes,
   so a step decided from row 0 in the start cycle of a switch to row 6 was
   carried out after it, to row 1. The mode controller now gives the tracker
   ``step_allowed`` (idle, with no write held or arriving), the tracker
   decides only while it is high, and only writes are held. A step then
   always reaches an idle controller on the row it was decided from, and a
   write in the same cycle wins and drops it.

fast_fade missed when one report moves q or the condition and m
   The filtered condition, ``q`` and ``m`` of a report are updated on three
   successive edges, and the tracker decided in every cycle, so it stepped
   on the condition or ``q`` before ``m`` was in, and revision A1's
   ``fast_fade_set`` saw the old ``m``. The tracker now takes no decision in
   the two cycles in which a report is part way through (``settled``).
   Revision A1's patch is unchanged in content; one context line of its
   tracker hunk follows the new ``may_step``, and the change's net finder
   (``eco/a1/terms.json``) reads the new condition.

m marked loaded by a report that only set the reference
   ``slope_loaded <= tracking`` marked ``m`` loaded at the second report
   after reset even when the switch before it made that report a reference
   only, so the first change of ``q`` was filtered from 0 (-3 instead of
   -41). ``slope_loaded`` is now set by the first report that updates ``m``.

Microwave reset between clk_mw edges
   ``mw_rst_n`` cleared the pin valid flop, ``open`` and ``word_index`` of
   each microwave ingress, and the link's ``running`` and ``replayed``,
   asynchronously. The buffer write ports and flops that only the core reset
   clears (the commit flag, the command handshake's acknowledge,
   ``command_fresh``, the report slot) are fed from them, so a reset falling
   between edges could move a macro's address inside its setup window while
   its write enable was taken, or split the command handshake. The
   microwave reset synchronizer (``acm_reset_sync_clocked``) now asserts as
   well as releases at ``clk_mw`` edges, and those flops take it as a
   synchronous clear, so every path from it is timed as data. It takes
   effect at the third ``clk_mw`` edge after ``rst_mw_n`` falls. The
   microwave ingresses' spare flip-flops take the core reset's copy on
   ``clk_mw``, since no reset pin in that domain is driven by the
   microwave reset any more (placement stopped with FLW-0966 until the
   spare step was changed). The report pin data takes no clear at all
   (21df7be), only its valid flag does, because a data word is read only
   with its flag.

Every level was laid out again from synthesis. The first release
candidate (run rc-1, on 76556f3) stopped in the compact derivative's global
route with 6 gcells of overflow (3 on Metal2, 3 on Metal4), all within
100 um of the microwave report and command pins at the east end of the
south edge. The congestion report names the report pin registers' nets
among its sources::

    violation type: Vertical congestion
        srcs: ... net:u_mw1_ingress.pin_len\[1\] net:u_mw_link.report_pin_data\[14\]
              net:u_mw_link.report_pin_data\[8\] ... net:mw_rpt_snr0[2] ...
        comment: capacity:23 usage:24 overflow:1

The mend had put a synchronous-clear gate in front of each of the 16
report data registers, which stand at those pins, where the released RTL
had none. Taking the clear off the data removed them.

The second candidate (run rc-2, on f2e7abb) stopped in revision A's
placement: the spare step found no reset net of ``u_merger`` that reaches
``u_core_reset.released`` within six cells (FLW-0966), where run rc-1 had
found one. Placement's repair had buffered the core reset one level deeper
for the changed netlist. The step now searches ten cells deep on every
variant, as the long-haul derivative already did (d16a15b).

The third candidate (run rc-3, ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of d16a15b from 11:15 UTC) built every level but the compact
derivative, whose global route again stopped with overflow (4 gcells, all
on Metal2, at the same pins). Revision A's project checks all passed on
its closing database (scan shift, four-state run of the netlist, floorplan,
clock report, counter wrap; room check +0.496 ns), and sign-off failed it
on three classes:

``slack``
   -0.276 ns at 8.333 ns and -1.109 ns at 7.5 ns, from
   ``u_eb0_head.front_valid`` to ``u_merger.lost_add[2]`` through two
   ``buf_1`` fanout buffers that drive 210 fF each with 1.33 ns slews::

       3  210.5282  1.3311  1.0547  7.3326 ^ fanout22972/X (sg13g2_buf_1)
       9  211.7671  1.3359  1.3121  8.6447 ^ fanout23052/X (sg13g2_buf_1)

   The second closure round's ``repair_design`` split a fanout of nine
   (``fanout22972/X``, itself from the first round) on wire-load estimates
   (``EST-0027 no estimated parasitics. Using wire load models``), and read
   +0.060 ns after it. It is the failure that the long-haul derivative
   showed in its first closure and that ``ACM_ECO_GRT_ESTIMATES`` cured there.
``gatesim``
   0 of 24 runs, every one from all-ones flops: ``mw_cmd_valid high while
   the microwave side is in reset`` at core cycle 1. The command outputs had
   become a synchronous clear, which does not act before the microwave
   reset's synchronizer has clocked. They now also take the core reset's
   copy on ``clk_mw`` as an asynchronous clear, so they are quiet from the
   start of a power-up reset (325c7d7), and the gate-level runs of the
   synthesized netlist pass 12 of 12.
``crossings``
   ``reset/rst_mw_n: u_mw_reset.released: matches no crossing``. The raw
   microwave reset now reaches only the synchronizer's first flop, so the
   entry lists that flop alone (8 of 8 on rc-3's database).

Cases
-----

The cases were run on ff555fe's RTL and on b5c62ce's RTL with the same
bench (sign-off's bench group, ``--out`` of their own).

.. list-table::
   :header-rows: 1

   * - fault
     - run and case
     - b5c62ce, first failing line
     - after the mend
   * - idle new-row stream
     - switch, ``switch_idle_stream``: tracker step to row 1 with eb0 alone
       at a fifth of its rate, then a report that asks for row 2 and a
       write of 3; every switch completes, the first no sooner than
       ``SWITCH_TIMEOUT`` (256), and ``SKIPS`` stays 0
     - ``switch to row 1 still in progress after 2000 cycles``
     - pass
   * - step in the start cycle
     - tracker, ``tracker_write_meets_step``: write of 6 to ``SWITCH`` with
       a report at 0x20 one cycle later; the switch to row 6 and then only
       the step to row 7
     - ``switch command before its request``, then ``STATUS 00001d21 after
       the switch, expected row 7 epoch 4``
     - pass
   * - fast_fade (revision A1)
     - tracker, ``fast_fade_in_one_report``: a report that takes ``q`` from
       0x40 to 0x20 and ``m`` to -32, and one that takes the condition below
       ``cond_down`` and ``m`` to -32
     - ``STATUS.fast_fade reads 0 after a report that took q and m below
       their limits, expected 1``, and the same for the condition
     - pass at both grades
   * - m loaded by a reference report
     - tracker, ``tracker_switch_before_slope``: after a core reset, reports
       of 180, a switch to row 1, then 180 and 139
     - ``CHANNEL slope reads -3, expected -41``
     - pass
   * - microwave reset between edges
     - resets: six microwave resets 2 ns after an edge, mid-segment and
       with a command and a report crossing; ``make mw-edges`` binds an
       edge check into the RTL
     - sign-off's bench: ``mw command fields changed without
       mw_cmd_valid``; ``make mw-edges``: ``u_mw0_ingress.u_edge_check saw
       0000000000000b08 change between clk_mw edges``
     - pass; ``make mw-edges-case`` rejects b5c62ce's RTL

The edge check is outside sign-off's bench, because sign-off's design
check rejects a bench that reaches inside the design. It runs the resets
run under Verilator with the check bound to ``acm_mw_ingress`` and
``acm_mw_link``, and CI runs it and its case.

The resets run now expects words at the first two ``clk_mw`` edges after
``rst_mw_n`` falls to be taken, and drops the open segments at the third.
The marking of segments that completed just before a microwave reset as
uncertain is gone, since the rule now fixes their fate, so that check is
stricter than before.

Bench, model and own checks on the mended RTL
---------------------------------------------

On 325c7d7's RTL, sign-off's bench group passed 16 of 16 runs, coverage
100% of lines and 99.2% of branches, and mutants 28 of 30 (survivors 15, the
SRAM write clock inverted, and 28, bit 24 of a statistics counter, 27 in
release 1.5's numbering) and 20 of 20 in control logic. Revision A1's
patched bench passed at both grades, with mutants 27 of 30 (15, 28 and the
late-pop mutant 32, which only the extra bench reaches). The long-haul
derivative's bench, coverage and mutants passed on ff555fe's RTL (29 of 30,
20 of 20). The bench runs of one configuration take 3.3 to 3.7 s of
simulation against sign-off's 40 s. ``make xstate``, ``make mw-edges``,
``make mw-edges-case`` and ``make freeze-equivalence`` pass.

The message-level release model (``make model``) completes a switch by the
join timer after the first new-epoch release, modelled as an expiry that
may come at any later step, and holds every earlier property: the message
check reached 6,711,596 states in 102 s (5,781,573 before the timer). A
cover of a switch whose new row has a stream that the transmitter never
uses is hit, and ``fault_no_join_timeout``, the old rule, misses it::

    fault_no_join_timeout: cover "switch completes with mw0 unused" not hit

Without the assumption that a joining link has started by the time the
timer expires, the model finds a loss without a link drop ("timeout while
synced without a drop"), so the specification bounds the lossless join by
``SWITCH_TIMEOUT`` from the first new-epoch release.

Closure rounds on estimates (runs eco-est and eco-place)
--------------------------------------------------------

Both runs started from a copy of rc-3's routed base of revision A and ran
``make eco`` with the nets that a round changes estimated first. The start
read -0.625 ns at 7.5 ns on sign-off's extraction. The table gives the
first round's result on sign-off's extraction of it, at 7.5 ns and the slow
corner, which is where the second round starts.

.. list-table::
   :header-rows: 1

   * - estimates of changed nets
     - first round's own last reading
     - sign-off's extraction of the first round
     - second round
   * - wire-load models (rc-3)
     - +0.052 ns
     - -0.858 ns
     - read +0.060 ns; sign-off -1.109 ns at 7.5 ns, -0.276 ns at 8.333 ns
   * - global route (eco-est)
     - +0.030 ns
     - +0.064 ns
     - stopped: ``RSZ-0074 Failed to build tree from global routes for pin
       'place20188/X' and net 'net20188' ... found route to 7 pins,
       expected 8``
   * - placement (eco-place)
     - -0.214 ns
     - -0.047 ns
     - read -0.125 ns on its own estimates

The second round with global-route estimates read the stored guides of the
first round's database, which miss a pin of two nets that the first round
changed (``EST-0026 Missing route to pin place20187/A in net net20188``). A
full global route before the estimates left the same pins missing, and was
not kept. Revision A and the compact derivative now use placement estimates
and the long-haul derivative keeps global-route estimates
(``ACM_ECO_ESTIMATES``), under which its three rounds in rc-3 ran through
and its sign-off passed setup (39 of 39 timing items).

Sign-off's slack check on eco-place's closing database passed at 8.333 ns
(+0.177 ns at the slow corner, hold +0.165 ns) and failed at 7.5 ns,
-0.656 ns on the same path as rc-3's, with 10 of 12323 endpoints missing::

       4  204.9727  0.1646  0.3363  6.2753 ^ place17142/X (sg13g2_buf_8)
       2  206.7775  1.3070  1.0419  7.3172 ^ fanout22972/X (sg13g2_buf_1)
       9  243.2419  0.7779  0.9230  8.2402 ^ fanout23053/X (sg13g2_buf_2)

``fanout22972`` is not in the base. The first round adds it, with the same
name, on every kind of estimate, when it splits the fanout of
``place17142``, and neither round sizes it up. The split was for a fanout
that only antenna diodes put over the limit (below).

What rc-3 showed of the other levels
------------------------------------

Revision B's ECO started at -0.663 ns on rc-3's failing base and stopped in
its repair with ``GRT-0703 No segment was found in the routing that
connects to the pin position``. On eco-place's closing database, which
passes setup at 8.333 ns, it stopped the same way. The cause was buffer removal on routes read back from the database
(below).
Revision A1's change found every term of the new step condition in the
closing netlist (``eco/a1/terms.json``) and built the logic from spare
gates, but the detailed route with the clock nets held left four shorts of
its new nets against ``clock_stage_1508_net`` on Metal2::

    violation type: Short
        srcs: net:a1_step_down_request_true net:clock_stage_1508_net
        bbox = (1651.5800, 992.3150) - (1651.7800, 992.6050) on Layer Metal2

On eco-place's closing database the held route again stood at four shorts
from its 57th iteration on (cause below).

The long-haul derivative passed its project checks and every sign-off check
but the two that main now fixes (crossings and gate-level runs), 26 in all.
Its figures on the mended RTL, from rc-3's sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - rc-3 (mended RTL)
     - deep-route-2 (RTL before the mends)
   * - setup, slow corner, 8.333 ns
     - +0.120 ns
     - +0.096 ns
   * - hold, fast corner
     - +0.045 ns
     - +0.042 ns
   * - power, typical corner (clock network)
     - 42.38 mW (9.07 mW)
     - 42.22 mW
   * - static IR drop
     - 0.169% (2.03 mV)
     - 0.19% (2.34 mV)
   * - wire length, cell area
     - 3.054 m, 690,533 um2
     - 3.055 m, 688,010 um2
   * - bench capacity
     - 1024 pairs, 524 segments
     - 1024 pairs, 524 segments

The compact derivative's build on 5400887 (run rc-3c) ended its first global
route with no overflow.

From rc-3 to the release run
----------------------------

Four causes were found between rc-3 and the release run, each on a scratch
copy of a base, and each is mended in the closure rounds or the ECOs.

Antenna diodes counted as fanout
   The resizer counts a diode's pin in its net's fanout, and sign-off does
   not. Every fanout violation that the first closure round repaired was a
   net within the limit of 8 without its diodes, and the round buffered
   each one on estimates. On rc-5's base of revision A:

   .. list-table::
      :header-rows: 1

      * - driver
        - loads
        - diodes
      * - ``place18054``
        - 8
        - 16
      * - ``place18271``
        - 8
        - 10
      * - ``place20859``
        - 8
        - 10
      * - ``wire22326``
        - 4
        - 9
      * - ``place18530``
        - 8
        - 4

   ``fanout22972``, the ``buf_1`` that rc-3 and eco-place put on revision
   A's worst path at 7.5 ns, was such a buffer. The closure rounds now take
   the diodes off their nets before they read the estimates and the
   extraction, and put them back before legalization. Taking them off only
   around each ``repair_design`` stopped the round with EST-0104
   (inconsistent parasitics state), and the diodes are dont_touch, so they
   are released for it (the first try stopped with ODB-0370). With the
   diodes off, the first repair on rc-5's base found one load violation
   and no fanout violation, and setup repair started from 13 failing
   endpoints, where the blind fanout buffers had left 1081. Revision B's
   ECO chooses between extraction and estimate by comparing each net's
   pins with the start's, so it keeps its diodes on and its one fanout
   repair.

Buffer removal on routes read back from the database
   Removing a buffer makes global routing join the routes of its two nets.
   On routes read from a routed database this stopped revision B's repair
   with GRT-0703 on eco-place's base. With ``-skip_buffer_removal`` the same
   ECO ran through (run revb-skip). The closure rounds skip buffer removal
   too.

Stale guides after a round on global-route estimates
   With global-route estimates (run close-grt, rc-3's base) the first round
   read +0.065 ns at 7.5 ns on sign-off's extraction, where placement
   estimates had given -0.047 ns. The second round stopped with RSZ-0074 on
   ``net20188``, both with the full repair and with resizing alone, in
   ``repair_design``::

       [WARNING EST-0026] Missing route to pin place20187/A in net net20188.
       [ERROR RSZ-0074] Failed to build tree from global routes for pin
       'place20188/X' and net 'net20188' ... found route to 7 pins, expected 8

   The first round had resized ``place20187`` from ``buf_1`` to ``buf_2``,
   which moved its pin into the next gcell, and the first round's database
   still held the base's guides for its two nets. On a routed database
   ``global_route`` routes nothing again, and reconnecting a pin in an
   incremental session did not route the net again either. Rounds after the
   first therefore estimate from placement and only resize and swap pins,
   as the derivatives' third rounds already did.

Spares under held clock wires (revision A1)
   Both spares that drove the shorting nets (``spare_g23_inv_1_0`` and
   ``spare_g23_nand2_1_0``) had their output pin under
   ``clock_stage_1508_net``'s held Metal2 wire, so every via onto the pin
   shorted it. The spare picker now passes over a gate or flip-flop whose
   unrouted pin lies under held Metal2 (29 of 744 spares on eco-place's
   base). On that base the held route ended clean at its third iteration
   (run a1-spares, 6 min 56 s), and the clock wire comparison found 2379 of
   2379 clock nets unchanged.

A port register's load
   With the three changes above, revision A's two rounds on rc-5's base
   (run diode-a) passed sign-off's timing at both grades, +0.737 ns at
   8.333 ns and +0.133 ns at 7.5 ns (``u_egress.captured_stream[0]`` to
   ``m_axis_tdata[60]``), hold +0.012 ns at the fast corner. Sign-off's
   electrical check failed on one pin::

       fail  capacitance/func/slow_1p08V_125C: 1 pins over; worst
             u_eb1_ingress.pin_seq[9]$_DFF_P_/Q 308.3 fF (at most 300)

   The register stands at its pin on the west edge and its loads 1 mm
   east, and every ``repair_design`` of the base and the rounds found the
   violation and left it. Each round now reads the load violators after its
   setup repair and puts a ``buf_4`` in at each driver's pin.

Revision A and the compact derivative now also repair design rules again at
global routing and end that stage with a full pin access pass, as the
long-haul derivative did. On rc-5's base of revision A that repair fixed 38
slews and 3 loads.

Run rc-6
--------

Run rc-6 was ``make signoff SIGNOFF_FLAGS=--record`` at 6d7bb96 in rc-5's
build, so every flow stage that rc-5 had built at 41fee19 from the same
inputs was kept (``scripts/stage_inputs.py``), and the closure rounds,
revision B, revision A1 and every sign-off ran again. It took 105 minutes
(17:48 to 19:34 UTC). Two earlier starts in that build stopped in the first
closure round, with ODB-0370 and EST-0104 (the diode changes above).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, slow corner
     - hold
     - power
     - static IR drop
   * - revision A, 8.333 ns
     - SIGNOFF PASS, 28 checks
     - +0.779 ns
     - +0.014 ns
     - 38.92 mW (clock network 9.22)
     - 0.174%
   * - revision A, 7.5 ns
     - SIGNOFF PASS, 28 checks
     - +0.137 ns
     - +0.014 ns
     - 42.74 mW
     - 0.174%
   * - compact derivative, 8.333 ns
     - SIGNOFF FAIL, electrical only
     - +0.651 ns
     - +0.052 ns
     - 38.12 mW
     - 0.207%
   * - compact derivative, 7.5 ns
     - SIGNOFF FAIL, electrical only
     - +0.013 ns
     - +0.052 ns
     - 41.84 mW
     - 0.217%
   * - long-haul derivative, 8.333 ns
     - SIGNOFF PASS, 28 checks
     - +0.106 ns
     - +0.039 ns
     - 42.47 mW
     - 0.197%

Revision A's first round on rc-5's base read +0.086 ns at 7.5 ns in its
own reading and +0.063 ns on sign-off's extraction, and it put a ``buf_4``
after ``u_eb1_ingress.pin_seq[9]``. Its wire length is 2.922 m and its
utilization 58.34%.

The compact derivative failed one slew at both grades::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
         u_eb1_head.u_queue.u_macro/B_REN 0.645 ns (at most 0.5952)

The pin is driven by the ``inv_1`` ``_34937_`` 80 um away. Its global route
had it at 0.61 ns and no ``repair_design`` since fixed it. The closure
rounds now give the driver of each pin still over its slew limit the next
drive strength (b0679a4). Run compact-slew made the derivative's three
rounds again on rc-6's base with that step, which made ``_34937_`` an
``inv_2`` in the first round, and sign-off's extraction, timing, electrical
and clock checks then passed at both grades (setup +0.651 and +0.013 ns,
hold +0.052 ns, as before). The other sign-off checks were not run on that
database.

Revision B's ECO stopped in rc-6's repair with RSZ-3006: with the diodes on,
the clock gate enable of ``u_eb0_head.g_ring[1]`` (7 loads and 4 diodes)
was over the resizer's fanout limit, and the buffer could not go in front of
the gate. With the diodes off from the start of the ECO, its detailed route
found pins not visited on nets with diodes (``mw0_data[1]``, ``net18052``,
``net22052``) and crashed, since the first global-route refresh had routed
the moved nets without them. With the diodes off after that refresh
(c6fecab) the ECO ran through on rc-6's closing database (run revb-rc6:
2 cells added, 2 resized, 205 moved and 1 removed of 41,479), and
``make revb-checks`` passed, scan shift included. Its sign-off, run after
rc-6 with ``--record``, gave SIGNOFF PASS: setup +0.504 ns, hold +0.013 ns,
39.22 mW (clock network 9.33 mW), static IR drop 0.174%, and sign-off's
frozen figures of 2 cells added, 2 resized, 206 moved and 0 removed, with
the clock tree, logic, ports, outline and pins unchanged.

Revision A1's change stopped after its held route with three antenna
violations, which it may not repair with diodes::

    _08513_                        spare_g26_nand2_1_0/B   Metal4  271.03 (at most 200)
    spare_quality_tracker_1_ff1_q  spare_g26_nand2_1_0/A   Metal4  211.03
    net19114                       u_cfg_regs.skip_timeout[14]$_DFF_PN0_/D  Metal3  213.75

``net19114`` is not one of the change's nets; the held route moved it.
Revision A1 therefore has no layout on the mended RTL yet, and its sign-off
at both grades failed for want of one.

A trial on a copy of rc-6's closing database (run a1-antenna, five runs of
the change step alone) found the cause and no fix yet. The rule binds on the
cumulative ratio only, which a ``nand2_1`` input reaches with about 250 um of
wire before the net joins its driver's diffusion, and about a dozen of the
change's new nets run 250 to 630 um into minimum gates, joined to their
drivers only on a higher layer. ``repair_antennas -jumper_only`` changed
nothing while any net had detailed wires, and jumpered only one net with
them parked; a Metal4 violation cannot take a jumper, since TopMetal1 is
outside the routing range. Moving the STATUS term gate beside the fast_fade
flip-flop and doubling the read-data gate's inputs on the long net cleared
the three nets above, and ``a1_differ_6`` then failed at
``spare_g16_mux2_1_0/S`` (Metal3, 225.06). Those edits are not in main,
since they leave a violation and were not through equivalence or timing.
The next step is to split the longest new nets with spare gates, so that no
minimum gate ends more than about 250 um of wire.

Revision A1's antennas
----------------------

The long nets came from the slope comparison. Its chain of one ``xor2_1``
and one ``mux2_1`` a bit took the one ``xor2_1`` of each of eight spare
groups, up to 582 um from the wanted spot, so most of its nets ran from one
group to the next. The comparison is now a ripple chain from bit 0 up: with
``a`` the slope's bit inverted and ``b`` the limit's bit (the other way round
for the sign bit), each stage is the majority of ``a``, ``b`` and the chain
below it. The stages alternate in polarity, so that a stage with a true
carry is a ``mux2_1`` choosing between ``nand2(a, b)`` and ``nor2(a, b)``,
and a stage with an inverted carry is an ``a21oi_1`` on the same two gates.
A spare group holds four bits of it. Each stage is taken around its
``nand2_1``, and the gates of the fast_fade state and the STATUS term are
taken beside the flip-flop before the chain. The term finder now asks for
room for two loads where a stage drives both gates from one net, and falls
back to an inverter of the other polarity or a spare ``buf_4``
(``_08354_``, the slope's bit 7, had 8 pins and went to 10 in the first
try). The held route is repeated, up to three times, with any net outside
the change that breaks the antenna rule held from the start. The STATUS
term gate beside fast_fade and the doubled read-data input of run
a1-antenna are kept.

Run a1-chain made the change on a copy of rc-6's closing database (7 min,
with 155184e's scripts before its check for a missing antenna report and
its shorter term list, whose matches are the same) and then ``make a1-finish`` and
``signoff run signoff/cliffrose_acm_a1_133.toml``:

.. list-table::
   :header-rows: 1

   * - figure
     - rc-6, xor2 chain
     - a1-chain
   * - spare groups used
     - 9
     - 4 (g17, g24, g11 and g26 at the read data register)
   * - antenna violations after the held route
     - 3 (FLW-1216)
     - 0 in the first round
   * - nets rerouted (sign-off's frozen count)
     - no layout
     - 91, no cell added, removed, resized or moved
   * - setup at 7.5 ns, hold
     - no layout
     - +0.137 ns, +0.014 ns
   * - longest new net
     - 630 um
     - 893 um (``a1_status_fast_fade_n``, into both A inputs of the
       read-data ``o21ai_1``)

Every check of that sign-off passed except ``record``, which compares with
runs/signoff.csv and failed because the csv still held release 1.5's
figures. ``make a1-checks``, with rc-6's scan chain report copied in, found
2418 of 2418 clock nets unchanged and every chain shifting. Some found nets now run far to
several new gates each (``_09709_`` 1156 um, ``_08279_`` 1081 um), and the
antenna check after the splice passed them.

Run release-1.6
---------------

Run release-1.6 was ``make signoff SIGNOFF_FLAGS=--record`` as one command
in a clean clone, with build/ linked to an empty folder. It started at
c1f4f43 at 20:58 UTC and ended at 23:35 UTC with make's exit status 0 after
156 minutes, using 31.8 GB at most. The clone was brought to 155184e at
21:25 and to b44a019 at 21:46, while revision A's first route was running
and before any sign-off or revision A1's step began. Those commits change
revision A1's change scripts, the views' makefile, the documents and the
pending list, and no flow stage before revision A1 reads them, so the run is
a clean build of b44a019.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup, slow corner
     - hold
     - power (clock network)
     - static IR drop
   * - ``cliffrose_acm``
     - SIGNOFF PASS, 28 checks
     - +0.779 ns
     - +0.014 ns
     - 38.92 mW (9.22)
     - 0.174%
   * - ``cliffrose_acm_133``
     - SIGNOFF PASS, 28 checks
     - +0.137 ns
     - +0.014 ns
     - 42.74 mW (10.15)
     - 0.174%
   * - ``cliffrose_acm_revb``
     - SIGNOFF PASS, 29 checks
     - +0.504 ns
     - +0.013 ns
     - 39.22 mW (9.33)
     - 0.174%
   * - ``cliffrose_acm_a1``
     - SIGNOFF PASS, 29 checks
     - +0.779 ns
     - +0.014 ns
     - 38.92 mW (9.22)
     - 0.174%
   * - ``cliffrose_acm_a1_133``
     - SIGNOFF PASS, 29 checks
     - +0.137 ns
     - +0.014 ns
     - 42.74 mW (10.15)
     - 0.174%
   * - ``cliffrose_acm_compact``
     - SIGNOFF PASS, 28 checks
     - +0.651 ns
     - +0.052 ns
     - 38.12 mW (8.57)
     - 0.207%
   * - ``cliffrose_acm_compact_133``
     - SIGNOFF PASS, 28 checks
     - +0.013 ns
     - +0.052 ns
     - 41.84 mW (9.43)
     - 0.217%
   * - ``cliffrose_acm_deep``
     - SIGNOFF PASS, 28 checks
     - +0.106 ns
     - +0.039 ns
     - 42.47 mW (9.13)
     - 0.197%

Revision A1's change found no antenna violation after its first held
route, took 33 spare gates in four groups and one spare flip-flop, and rerouted 91 nets
(sign-off's frozen count, with no cell added, removed, resized or moved).
Its clock wire comparison found 2418 of 2418 clock nets unchanged, and its
new paths keep +0.267 ns or more at 7.5 ns (``make a1-paths``,
``a1_step_down_request_true`` into the fast_fade flip-flop). Revision B
again added 2 cells, resized 2 and moved 206, and ``make revb-checks``,
``make project-checks``, ``make compact-project-checks`` and
``make deep-project-checks`` passed.

The build repeats the earlier ones. Every result file of the flows of
revision A and both derivatives to GDS (117 files, GDS and SPEF aside)
equals run rc-5's, built from the same inputs but a comment in the
settings, revision A's global-route database included. That database
varied between builds in release 1.5, before revision A's global route
ended with a full pin access pass, so ``runs/hashes-1.6.txt`` marks no file
as varying. The closing databases of revision A and both derivatives, and
revision B's, equal those of runs rc-6, compact-slew and revb-rc6 (78
files).

On the same build, ``signoff run --release`` (each with an ``--out`` of its
own, three at a time) gave SIGNOFF PASS for all eight configurations
(23:35 to 00:17 UTC), and ``make views`` built the views of revisions A, B
and A1 and of both derivatives beside them, each passing check_views. The
long-haul derivative's views were built for the first time, with its own
SRAMs' Liberty in each corner's timing model. The layout pictures of
revision A and both derivatives were drawn from the closing databases
(``make picture``). CI (``.ci/run`` with an empty HOME) passed on e4d6ac5 in
1452 s.
