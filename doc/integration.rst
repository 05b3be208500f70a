Integration notes
=================

cliffrose-acm is delivered as one hard block for the baseband die. These
notes say what the chip top must provide and what it can assume. Ports,
registers and behaviour are in the interface specification (*Interface of
cliffrose-acm*), and sizes and timing are derived in the plan
(*cliffrose-acm plan*).

Speed grades
------------

Revision A is one layout signed off at two grades of ``clk_core``, and so
are revision A1 and the compact derivative (below). The chip picks one.
``clk_mw`` stays at 100 MHz and scan shift at 25 MHz in both, and the port
budgets below are the same figures in ns in both grades, because the paths
outside the block are mostly wire across the die.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core`` period
     - constraints (hand-off view)
     - sign-off configurations
   * - 120 MHz
     - 8.333 ns
     - ``cliffrose_acm_func.sdc``, ``cliffrose_acm_shift.sdc``
     - ``signoff/cliffrose_acm.toml``, ``cliffrose_acm_revb.toml``,
       ``cliffrose_acm_a1.toml``, ``cliffrose_acm_compact.toml``,
       ``cliffrose_acm_deep.toml``
   * - 133.3 MHz
     - 7.5 ns
     - ``cliffrose_acm_func_133.sdc``, ``cliffrose_acm_shift.sdc``
     - ``signoff/cliffrose_acm_133.toml``, ``cliffrose_acm_a1_133.toml``,
       ``cliffrose_acm_compact_133.toml``

Both functional views are ``constraints/func.sdc`` with ``CORE_PERIOD`` set
on their first line. Every crossing, reset and scan-control bound in it is
7.5 ns in both grades. Revision B and the long-haul derivative are
delivered at 120 MHz only, and their views have no
``cliffrose_acm_func_133.sdc``.

The timeouts and the tracker's dwell count core cycles, so their length in
time follows the grade:

.. list-table::
   :header-rows: 1

   * - setting
     - cycles (reset value)
     - at 120 MHz
     - at 133.3 MHz
   * - ``SKIP_TIMEOUT``
     - 64
     - 533 ns
     - 480 ns
   * - ``SWITCH_TIMEOUT``
     - 1,024
     - 8.53 us
     - 7.68 us
   * - ``TRACKER.dwell``
     - 1,024
     - 8.53 us
     - 7.68 us
   * - any of them at its largest
     - 65,535
     - 546 us
     - 492 us

A link skew between the two figures of a row is covered in the 120 MHz grade
and not in the 133.3 MHz grade, so a chip that runs the faster grade should
program the timeouts for it. The deskew limits below hold in pairs and
descriptors in both grades. Their times are those of an E-band stream at one
word per cycle of the 120 MHz grade, and at that rate in the faster grade
they are a tenth shorter.

Outline and pins
----------------

The die is a 3:2 rectangle of 2449.44 x 1632.96 um, fixed at RTL freeze and
the same in both revisions. Pins are placed from a team-written pin order
file, ``flow/cliffrose_acm.pins`` in revision A and
``eco/cliffrose_acm_revb.pins`` in revision B, which is part of each
revision's hand-off views.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - west
     - E-band streams at the mouth of the E-band channel, E-band reports and
       commands beside the spine
     - Metal3, Metal5
   * - east, upper part
     - ``m_axis_`` egress (revision A only)
     - Metal3, Metal5
   * - east, lower part
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal3, Metal5
   * - north, above the east column
     - ``cfg_in_``, ``cfg_out_``, ``clk_core``, ``rst_core_n`` in the west half;
       the east half is free in revision A and holds the ``m_axis_`` egress
       in revision B
     - Metal2, Metal4
   * - south
     - microwave streams, reports and commands, ``clk_mw``, ``rst_mw_n``
     - Metal2, Metal4

Signals use Metal1 to Metal5 inside the block. TopMetal2 is free for the chip
top over the whole block.

Port timing
-----------

Budgets are the outside delay that the chip top may use, counted from the
mean clock arrival at the block's port registers. Every output leaves from a
flop through its port buffer. Every input but one goes through its port
buffer straight to a flop; ``m_axis_tready`` also feeds the egress's ready
logic (one AND-OR gate in the RTL, as synthesis maps it was not checked).
Its worst path ends at ``u_egress.m_axis_tlast`` in revision A and at
``u_egress.m_axis_tuser[0]`` in revision B (sign-off's timing at the slow
corner, run release-1.7). The port registers are placed at their pins.
Revision B moves the egress registers under their new pins on the north
edge, and the credit registers that ``m_axis_tready`` feeds stay where
revision A put them. The distances and slacks of the release are in the
README (*cliffrose-acm*, sections *Targets and results, revision A at
120 MHz* and *Targets and results, revision B*).

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay (ns)
   * - E-band streams, reports, commands
     - ``clk_core``
     - 5.4
   * - microwave streams, reports, commands
     - ``clk_mw``
     - 4.5 (revision B: 5.5)
   * - egress
     - ``clk_core``
     - 3.3 (revision B: 4.2)
   * - configuration
     - ``clk_core``
     - 3.3
   * - scan, shift mode at 25 MHz
     - both
     - 16.0

Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load.

Clock latency
-------------

The timing models give the clock latency from each clock pin to the block's
registers, so the chip top's tree can allow for it. ``make views`` writes
them one corner a session from sign-off's extraction of run release-1.7's
closure database (at ffd4237), in that run's build after its sign-off, and
they are the same for both grades.
Revision A:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` latency (ns)
     - ``clk_mw`` latency (ns)
     - clock-to-output at 20 fF (ns)
   * - slow, 1.08 V, 125 C
     - 1.044 to 2.176
     - 0.582 to 1.513
     - 2.406 to 3.379 (``clk_core``), 1.788 to 2.569 (``clk_mw``)
   * - typical, 1.20 V, 25 C
     - 0.690 to 1.451
     - 0.377 to 0.964
     - 1.571 to 2.163, 1.148 to 1.609
   * - fast, 1.32 V, -40 C
     - 0.486 to 1.030
     - 0.261 to 0.648
     - 1.084 to 1.475, 0.783 to 1.058

Revision A1's views (``build/views/revA1``) give the same clock-to-output
and latencies within 0.001 ns of these, since its clock tree and cells are
revision A's. Release 1.2's views gave 1.080 to 2.266 ns on ``clk_core``
and clock-to-output of 2.432 to 3.945 ns at the slow corner, release 1.1's
0.993 to 2.042 ns and 2.245 to 3.637 ns. At 7.5 ns the slowest output
leaves 3.379 ns after the clock edge at the pin, which the 3.3 to 5.4 ns
budgets count from the mean register arrival.

Release 1.0's stock tree gave 1.358 to 2.350 ns on ``clk_core`` and 0.314 to
1.365 ns on ``clk_mw`` at the slow corner, and clock-to-output up to
3.888 ns.

Revision B's views are written from the same run (release-1.7), with
latencies within 0.001 ns of revision A's and ``clk_core`` clock-to-output of
2.428 to 3.491 ns at the slow corner, 1.584 to 2.200 ns typical and 1.084 to
1.475 ns fast.

Inside the block the SRAMs are clocked ahead of their registers. At the slow
corner, with the flow's extraction (``make clock-report``), ``clk_core``
reaches its 5,199 registers at 1.560 to 2.140 ns (mean 1.856, skew 0.580 ns)
and its 18 SRAM clock pins 0.611 to 0.739 ns ahead of the register mean;
``clk_mw`` reaches its 402 registers at 1.177 to 1.527 ns (mean 1.352, skew
0.350 ns) and its 6 SRAM clock pins 0.590 to 0.685 ns ahead (run
release-1.7, ``make project-checks``). Port registers sit within 0.212 ns
of the mean arrival (sign-off's port skew, revision A, run release-1.7).
The clock-pin slew is 120.4 ps at most at the typical corner. The
models hold ``scan_en`` and ``test_mode`` at 0, and shift-mode timing is in
the shift SDC only. The fast models use the SRAMs' -55 C view, the only fast
one the kit has. ``rst_core_n`` and ``rst_mw_n`` are asynchronous inputs.
``rst_mw_n`` is taken at ``clk_mw`` edges, so ``clk_mw`` must run while it
is low (*Interface of cliffrose-acm*, section *Reset behaviour*).
``clk_core`` and ``clk_mw`` are asynchronous to each other.

Deskew
------

A segment needs room in both its buffer and its descriptor queue, so a stream
absorbs skew against the slowest stream up to the smaller of two limits.

.. list-table::
   :header-rows: 1

   * - limit
     - E-band stream at full rate
     - microwave stream at full rate
   * - 268 one-pair segments in the descriptor queue
     - 4.5 us
     - 5.4 us
   * - 512 pairs in the buffer, long segments
     - 8.5 us
     - 10.2 us

Segments beyond either limit are dropped whole and counted.

Link timeouts
-------------

``SKIP_TIMEOUT`` should exceed the largest skew between the streams of one
link mode, and ``SWITCH_TIMEOUT`` the largest change of skew across a switch.
A stream that times out of the active set can lose its next segment in flight,
counted in ``LOST``, when a later number on another stream overtakes it. The
switch timeout protects the streams that join at a switch. A stream of the old
mode that is slower than the new mode's streams by more than
``SKIP_TIMEOUT`` can lose numbers once the switch completes.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on vertical TopMetal1
straps that are its supply pins. The chip top connects them from its
TopMetal2 grid at the crossings. The specification's static drop of 3% per
rail is the block's own budget from those crossings, and the chip top adds its
own share. Sign-off assumes a feed at every other strap of each net every
151.2 um along it, which a TopMetal2 grid of about 150 um pitch gives, and
measured on the sustained workload at the typical corner 0.241% (2.90 mV) of
static drop with 38.33 mW in revision A at 120 MHz, 0.241% with 42.07 mW at
133.3 MHz, 0.241% with 38.60 mW in revision B, 0.241% with 38.33 mW in
revision A1, and 0.213% (2.56 mV) with 38.24 mW in the compact derivative
at 120 MHz and 0.226% with 41.96 mW at 133.3 MHz (run release-1.7).

The clock network takes 8.70 mW of revision A's 38.33 mW at 120 MHz, the
registers 13.38 mW, the SRAMs 10.50 mW and the rest of the logic 5.75 mW,
and in the compact derivative 8.51, 13.51, 10.49 and 5.72 mW (sign-off's
power, run release-1.7). Release 1.2 took 38.68 mW, release 1.1 38.05 mW and
release 1.0 46.42 mW.

Test
----

Scan has eight chains of muxed-D flops: chains 0 to 6 on ``clk_core`` and
chain 7 on ``clk_mw``, between ``scan_in[n]`` and ``scan_out[n]``. ``scan_en``
selects shift, and clock gates pass the clock while it is high. ``test_mode``
makes every internal reset follow its pin. Shift runs at 25 MHz on both
clocks. In functional operation ``scan_en`` and ``test_mode`` must be held low.
Chains 0 to 6 hold 737 flops each and chain 7 360, 5,519 in all (run
release-1.7, floorplan check of ``make project-checks``). Revision B keeps
every chain: each egress register stays between its scan neighbours, and
every chain shifts in a simulation of its routed netlist (``make
revb-checks``, run release-1.7). No chain ends on the first stage of a
synchronizer.

Status
------

The sign-off verdict of each revision, derivative and grade, with its
setup, hold and other figures, is given in the README (*cliffrose-acm*, the
sections *Targets and results*), and its section *Open items* lists what is
not yet done. Run release-1.7 is ``make signoff SIGNOFF_FLAGS=--record`` on
ffd4237 (README), in which seven of the eight configurations gave SIGNOFF
PASS. Revision A1's change stopped in that run and was made again in the
same build with the script of 0b4617c, and the commits after ffd4237 change
only revision A1's script and documents. Both of revision A1's configurations then gave
SIGNOFF PASS. The views and clock branches quoted here were made afterwards
in its build.

Revision B
----------

Revision B is the chip top's floorplan change, built as an ECO on revision
A's routed database. What changed:

* The 69 ``m_axis_`` pins moved from the east edge to the east half of the
  north edge, beside the configuration port, in the order of
  ``eco/cliffrose_acm_revb.pins``. Every other pin kept its shape and place.
* Microwave ports have 5.5 ns of input and output delay and egress ports
  4.2 ns. Every other budget, clock and limit is revision A's.
* The 68 egress registers and their port buffers moved under the new pins,
  each on its original clock leaf and between its original scan
  neighbours. No antenna diode stood on a moved net, and the new routes
  got six of their own, four of them on their gate pin's track (run
  release-1.7). The cells added, resized and moved and the
  slack are in the README (*cliffrose-acm*, section *Targets and results,
  revision B*).

What did not change: the RTL (the layout is proved equivalent to revision
A's synthesized netlist), the clock tree (no clock buffer or gate added,
removed, resized or moved), the outline, the scan chains and the supply
pins. The ECO's hold repair could reach only the changed nets, and every
microwave port's slack stays within 0.014 ns of revision A's (``make
port-slack`` on run release-1.6's build).

Revision A1
-----------

Revision A1 is a change request made in metal alone on revision A's layout
of release 1.7: every cell, its master and place, fill included, is
revision A's, and only Metal1 to Metal5 and their vias differ. A chip whose
base layers were taped out with release 1.7's revision A can take revision
A1 by new metal masks. Release 1.7 laid revision A out again, from RTL with
the microwave command mended in a microwave reset and at a target density
of 0.60, so base layers of earlier releases cannot take it. At the ports
it differs from revision A in two registers only
(*Interface of cliffrose-acm*, section *Revision A1*): ``ID`` reads
0x41434D02, and ``STATUS[24]`` is the sticky ``fast_fade`` bit. Pins, pin
order, clock tree, scan chains, budgets and constraints are revision A's,
at both grades, and its hand-off views are built by ``make views`` into
``build/views/revA1``.

The change used 13 of the base's 720 spare gates, in two of its 36 gate
groups (g22 and g24), and one of its 24 spare flip-flops (run release-1.7,
``make a1``). The rest stay free for later changes
(*cliffrose-acm plan*, section *Spare cells and version cells*). Every new
path ends inside the block, at the ``fast_fade`` flip-flop or at bit 24 of
the register read data, with at least 0.124 ns of setup slack at 7.5 ns
(``make a1-paths``, run release-1.7).

Compact derivative
------------------

The compact derivative is revision A's netlist in a smaller die, for a chip
top with less room: 2288.16 x 1525.44 um (3,490,451 um2, 12.7% below
revision A), 3:2 on revision A's grid, with the core of 2265.12 x
1496.88 um at (11.52, 11.34). Function, registers, clocks, modes, port
budgets, layers and the power goal are revision A's at 120 MHz, so
everything above applies to it except the outline, the pin positions and the
figures below. It has no revision B or A1. Its one layout is signed off at
120 MHz by ``signoff/cliffrose_acm_compact.toml`` and at 133.3 MHz by
``signoff/cliffrose_acm_compact_133.toml``, with the grades' constraints and
timeouts as above, and ``make views`` builds its hand-off views into
``build/views/compact`` (``cliffrose_acm_func.sdc`` and
``cliffrose_acm_func_133.sdc`` for the two grades), with the pin order file
``flow/cliffrose_acm_compact.pins``.

.. image:: layout_compact_6_final.png
   :alt: routed layout of the compact derivative

Routed layout of the compact derivative (run release-1.7, drawn by ``make
picture`` from the variant ``compact_closure``): SRAM macros grey,
standard cells blue, wire density orange, spare gate groups red and spare
flip-flops magenta, in the bands of revision A.

.. list-table::
   :header-rows: 1

   * - pins
     - edge, stretch (um along the edge)
     - pitch (um)
     - layers
   * - E-band streams (110)
     - west, 1134.00 to 1285.20, the mouth of the E-band channel
     - 1.30
     - Metal3, Metal5
   * - E-band reports and commands (36)
     - west, 608.58 to 910.98, beside the spine
     - 8.35
     - Metal3, Metal5
   * - ``m_axis_`` egress (69)
     - east, 910.98 to 1508.22
     - 8.64
     - Metal3, Metal5
   * - test (18)
     - east, 11.34 to 608.58
     - 34.54
     - Metal3, Metal5
   * - configuration, ``clk_core``, ``rst_core_n`` (72)
     - north, 2115.33 to 2288.16, east of the eb0 SRAM row
     - 2.29
     - Metal2, Metal4
   * - microwave streams, reports and commands, ``clk_mw``, ``rst_mw_n`` (138)
     - south, 2115.33 to 2288.16, east of the mw1 SRAM row
     - 1.19
     - Metal2, Metal4

Each stretch keeps 5 um free at either end. The north and south stretches run
to the die's corner, past the east end of the core, so their last pins drop
into the corner margin.

The supply feed is the same assumption as revision A's. The static drop is
judged with 150 feed points on each of VDD and VSS, on every other TopMetal1
strap (151.2 um apart) every 151.2 um along it from 75.6 um above the die's
lower edge, which stands for the chip top's TopMetal2 grid of about 150 um
pitch crossing the straps (``signoff/cliffrose_acm_compact.sources.toml``,
written by ``make compact-sources`` from the derivative's own grid). The
chip top must feed the block at least this densely for the figure to hold.

Clock latency and clock-to-output from the derivative's timing models
(``make views``, one corner a session, sign-off's extraction of run
release-1.7's closing layout). Latency and clock-to-output do not depend on
the clock's period, so the figures serve both grades:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` latency (ns)
     - ``clk_mw`` latency (ns)
     - clock-to-output at 20 fF (ns)
   * - slow, 1.08 V, 125 C
     - 1.030 to 2.030
     - 0.813 to 1.591
     - 2.133 to 3.468 (``clk_core``), 2.111 to 3.553 (``clk_mw``)
   * - typical, 1.20 V, 25 C
     - 0.693 to 1.313
     - 0.545 to 1.029
     - 1.368 to 2.184, 1.350 to 2.206
   * - fast, 1.32 V, -40 C
     - 0.485 to 0.889
     - 0.392 to 0.703
     - 0.927 to 1.456, 0.915 to 1.433

Inside the block, at the slow corner with the flow's extraction, ``clk_core``
reaches its 5,199 registers at 1.495 to 2.008 ns (mean 1.726, skew
0.512 ns) and its 18 SRAM clock pins 0.562 to 0.641 ns ahead of the register
mean, and ``clk_mw`` reaches its 402 registers at 1.338 to 1.603 ns (mean
1.510, skew 0.265 ns) and its 6 SRAM clock pins 0.532 to 0.630 ns ahead
(``make compact-project-checks``, run release-1.7). Port registers stand
within 137 um of their pins. The trees are built band by band between the
macro rows. ``clk_core``'s top net reaches the band roots at x = 1443 to
1626 um, and ``clk_mw``'s tree is one band, rooted in the microwave channel
(``make compact-clock-branches`` on run release-1.7's build).

Long-haul derivative
--------------------

The long-haul derivative (level ``cliffrose_acm_deep``) is for a chip top
that pairs the E-band link with a much longer microwave hop. Its deskew
buffers and descriptor memories are twice as deep, and ``ID`` reads
0x41434D81. Ports, registers, clocks, modes, port budgets and layers are
revision A's at 120 MHz. It has no 133.3 MHz grade, because its buffer
SRAMs take 7.41 to 7.55 ns to read at the slow corner (*cliffrose-acm
plan*, section *Long-haul derivative*). It has no revision B or A1. Its one
layout is signed off at 120 MHz by ``signoff/cliffrose_acm_deep.toml`` (run
release-1.7), and ``make views`` builds its hand-off views into
``build/views/deep`` (``make views-deep``) with revision A's pin order file
and the 120 MHz constraints only, so there is no
``cliffrose_acm_func_133.sdc``.

Its die keeps revision A's width and is taller: 2449.44 x 2284.80 um
(5,596,481 um2, 39.9% above revision A), with the core of 2426.40 x
2256.66 um at (11.52, 11.34). Its pins sit on revision A's edges in revision
A's order (``flow/cliffrose_acm.pins``), each interface on the stretch of its
band in the taller die, 5 um in from either end (run release-1.7):

.. list-table::
   :header-rows: 1

   * - pins
     - edge, stretch (um along the edge)
     - pitch (um)
     - layers
   * - E-band streams (110)
     - west, 1731.24 to 1882.44, the mouth of the E-band channel
     - 1.30
     - Metal3, Metal5
   * - E-band reports and commands (36)
     - west, 933.66 to 1345.68, beside the spine
     - 11.49
     - Metal3, Metal5
   * - ``m_axis_`` egress (69)
     - east, 1345.68 to 2268.00
     - 13.42
     - Metal3, Metal5
   * - test (18)
     - east, 11.34 to 933.66
     - 53.67
     - Metal3, Metal5
   * - configuration, ``clk_core``, ``rst_core_n`` (72)
     - north, 2257.92 to 2347.92, the west half of the east column
     - 1.13
     - Metal2, Metal4
   * - microwave streams, reports and commands, ``clk_mw``, ``rst_mw_n`` (138)
     - south, 2257.92 to 2437.92, the east column
     - 1.24
     - Metal2, Metal4

The supply feed is judged as for revision A, on every other TopMetal1 strap
every 151.2 um, 240 points a net (``signoff/cliffrose_acm_deep.sources.toml``,
written by ``make deep-sources``). On the sustained workload at the typical
corner, sign-off measured 0.160% (1.92 mV) of static drop with 42.45 mW, of
which the clock network takes 9.03 mW, the registers 13.73 mW, the SRAMs
13.88 mW and the rest of the logic 5.81 mW (run release-1.7).

The deskew buffers are eight 1024x32 SRAMs
(``RM_IHPSG13_2P_1024x32_c2_bm_bist``) and the descriptor queues four
512x32 (``RM_IHPSG13_2P_512x32_c2_bm_bist``), where revision A has eight
512x32 and four 256x32. The timing models are written with these macros'
Liberty, the fast corner again with their -55 C view. Clock latency and
clock-to-output from the views (``make views``, one corner a session,
sign-off's extraction of run release-1.7's closing layout):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` latency (ns)
     - ``clk_mw`` latency (ns)
     - clock-to-output at 20 fF (ns)
   * - slow, 1.08 V, 125 C
     - 1.167 to 2.279
     - 0.696 to 1.530
     - 2.193 to 4.131 (``clk_core``), 2.066 to 2.479 (``clk_mw``)
   * - typical, 1.20 V, 25 C
     - 0.787 to 1.491
     - 0.449 to 0.986
     - 1.409 to 2.685, 1.327 to 1.563
   * - fast, 1.32 V, -40 C
     - 0.554 to 1.031
     - 0.315 to 0.673
     - 0.960 to 1.842, 0.901 to 1.039

Inside the block, at the slow corner with the flow's extraction, ``clk_core``
reaches its 5,283 registers at 1.499 to 2.232 ns (mean 1.855, skew
0.733 ns) and its 18 SRAM clock pins 0.559 to 0.635 ns ahead of the register
mean, and ``clk_mw`` reaches its 416 registers at 1.294 to 1.545 ns (mean
1.429, skew 0.251 ns) and its 6 SRAM clock pins 0.554 to 0.656 ns ahead
(``make deep-project-checks``, run release-1.7). Port registers stand within
149 um of their pins and 0.420 ns of the mean arrival (sign-off's port
skew). The scan chains are longer than revision A's: chains 0 and 3 hold
748 flops, chains 1, 2, 4, 5 and 6 749 and chain 7 370, 5,611 in all, and
every chain shifts in a simulation of the routed netlist.

A stream at full rate can run ahead of the slowest stream of its row by
these times before its segments are dropped (*Interface of cliffrose-acm*,
section *Long-haul derivative*):

.. list-table::
   :header-rows: 1

   * - segments
     - E-band stream
     - microwave stream
     - revision A
   * - one-pair segments, which fill the 512 + 12 descriptors
     - 8.7 us
     - 10.5 us
     - 4.5 and 5.4 us
   * - long segments, which fill the 1024 pairs
     - 17.1 us
     - 20.5 us
     - 8.5 and 10.2 us
