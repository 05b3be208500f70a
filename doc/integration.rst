Integration notes
=================

cliffrose-acm is delivered as one hard block for the baseband die. These
notes say what the chip top must provide and what it can assume. Ports,
registers and behaviour are in the interface specification (*Interface of
cliffrose-acm*), and sizes and timing are derived in the plan
(*cliffrose-acm plan*).

Speed grades
------------

Revision A is one layout signed off at two grades of ``clk_core``, and so is
the compact derivative (below). The chip picks one. ``clk_mw`` stays at 100 MHz and scan shift at 25 MHz in both, and
the port budgets below are the same figures in ns in both grades, because
the paths outside the block are mostly wire across the die.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core`` period
     - constraints (hand-off view)
     - sign-off configuration
   * - 120 MHz
     - 8.333 ns
     - ``cliffrose_acm_func.sdc``, ``cliffrose_acm_shift.sdc``
     - ``signoff/cliffrose_acm.toml``
   * - 133.3 MHz
     - 7.5 ns
     - ``cliffrose_acm_func_133.sdc``, ``cliffrose_acm_shift.sdc``
     - ``signoff/cliffrose_acm_133.toml``

Both functional views are ``constraints/func.sdc`` with ``CORE_PERIOD`` set
on their first line. Every crossing, reset and scan-control bound in it is
7.5 ns in both grades. Revision B is delivered at 120 MHz only.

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
logic (one AND-OR gate in the RTL, as synthesis maps it was not checked),
and its worst path ends at ``u_egress.ring_read[0]``. The port registers are
placed at their pins.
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
registers, so the chip top's tree can allow for it. They are written one
corner a session from sign-off's extraction (``make views``) of the
release 1.4 run's closure database (run release-1.4, at 9e1e84c), and are
the same for both grades.
Revision A:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` latency (ns)
     - ``clk_mw`` latency (ns)
     - clock-to-output at 20 fF (ns)
   * - slow, 1.08 V, 125 C
     - 1.021 to 2.142
     - 0.673 to 1.541
     - 2.385 to 3.954 (``clk_core``), 1.861 to 2.644 (``clk_mw``)
   * - typical, 1.20 V, 25 C
     - 0.675 to 1.418
     - 0.444 to 1.002
     - 1.557 to 2.491, 1.205 to 1.666
   * - fast, 1.32 V, -40 C
     - 0.472 to 1.009
     - 0.310 to 0.684
     - 1.077 to 1.660, 0.827 to 1.099

Revision A1's views (``build/views/revA1``) give the same figures, since its
clock tree and cells are revision A's. Release 1.2's views gave 1.080 to
2.266 ns on ``clk_core`` and clock-to-output of 2.432 to 3.945 ns at the
slow corner, release 1.1's 0.993 to 2.042 ns and 2.245 to 3.637 ns. At
7.5 ns the slowest output leaves 3.954 ns after the clock edge at the pin,
which the 3.3 to 5.4 ns budgets count from the mean register arrival.

Release 1.0's stock tree gave 1.358 to 2.350 ns on ``clk_core`` and 0.314 to
1.365 ns on ``clk_mw`` at the slow corner, and clock-to-output up to
3.888 ns.

Revision B's views are written from the same run (release 1.4): the same
latencies, with ``clk_core`` clock-to-output of 2.413 to 3.955 ns at the
slow corner, 1.573 to 2.491 ns typical and 1.086 to 1.660 ns fast.

Inside the block the SRAMs are clocked ahead of their registers. At the slow
corner, with the flow's extraction (``make clock-report``), ``clk_core``
reaches its 5,182 registers at 1.566 to 2.117 ns (mean 1.843, skew 0.551 ns)
and its 18 SRAM clock pins 0.599 to 0.750 ns ahead of the register mean;
``clk_mw`` reaches its 402 registers at 1.222 to 1.549 ns (mean 1.445, skew
0.326 ns) and its 6 SRAM clock pins 0.608 to 0.698 ns ahead (run
release-1.4, ``make project-checks``). Port registers sit within 0.246 ns
of the mean arrival (sign-off's port skew, revision A). The clock-pin slew
is 116.8 ps at most at the typical corner. The
models hold ``scan_en`` and ``test_mode`` at 0, and shift-mode timing is in
the shift SDC only. The fast models use the SRAMs' -55 C view, the only fast
one the kit has. ``rst_core_n`` and ``rst_mw_n`` are asynchronous inputs.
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
measured on the sustained workload at the typical corner 0.222% (2.66 mV) of
static drop with 38.82 mW in revision A at 120 MHz, 0.222% with 42.60 mW at
133.3 MHz, 0.222% with 39.09 mW in revision B, 0.222% with 38.82 mW in
revision A1 (run release-1.4), and 0.207% (2.48 mV) with 37.95 mW in the
compact derivative at 120 MHz and 0.212% with 41.63 mW at 133.3 MHz (run
release-1.5).

The clock network takes 9.16 mW of revision A's 38.82 mW at 120 MHz, the
registers 13.39 mW, the SRAMs 10.50 mW and the rest of the logic 5.77 mW
(sign-off's power, run release-1.4); in the compact derivative 8.44, 13.35,
10.50 and 5.66 mW (run release-1.5). Release 1.2 took 38.68 mW, release 1.1 38.05 mW and
release 1.0 46.42 mW.

Test
----

Scan has eight chains of muxed-D flops: chains 0 to 6 on ``clk_core`` and
chain 7 on ``clk_mw``, between ``scan_in[n]`` and ``scan_out[n]``. ``scan_en``
selects shift, and clock gates pass the clock while it is high. ``test_mode``
makes every internal reset follow its pin. Shift runs at 25 MHz on both
clocks. In functional operation ``scan_en`` and ``test_mode`` must be held low.
Chains 0 and 3 hold 723 flops, chains 1, 2, 4, 5 and 6 724 and chain 7 356,
5,422 in all (run closure-3, floorplan check). Revision B keeps every chain:
each egress register stays between its scan neighbours, and every chain
shifts in a simulation of its routed netlist (``make revb-checks``, run
revb-keep). No chain ends on the first stage of a synchronizer.

Status
------

The sign-off verdict of each revision, derivative and grade, with its
setup, hold and other figures, is given in the README (*cliffrose-acm*, the
sections *Targets and results*), and its section *Open items* lists what is
not yet done.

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
  neighbours. The antenna diode of ``m_axis_tready`` was taken off and the
  new routes got their own. The cells added, resized and moved and the
  slack are in the README (*cliffrose-acm*, section *Targets and results,
  revision B*).

What did not change: the RTL (the layout is proved equivalent to revision
A's synthesized netlist), the clock tree (no clock buffer or gate added,
removed, resized or moved), the outline, the scan chains and the supply
pins, and every path that the ECO did not change: its hold repair could
reach only the changed nets, and every microwave port keeps revision A's
slack (``make port-slack``).

Revision A1
-----------

Revision A1 is a change request made in metal alone on revision A's layout
of release 1.3: every cell, its master and place, fill included, is
revision A's, and only Metal1 to Metal5 and their vias differ. A chip whose
base layers were taped out with revision A can take revision A1 by new
metal masks. At the ports it differs from revision A in two registers only
(*Interface of cliffrose-acm*, section *Revision A1*): ``ID`` reads
0x41434D02, and ``STATUS[24]`` is the sticky ``fast_fade`` bit. Pins, pin
order, clock tree, scan chains, budgets and constraints are revision A's,
at both grades, and its hand-off views are built by ``make views`` into
``build/views/revA1``.

The change used 16 of the base's 700 spare gates, in three of its 35 gate
groups, and one of its 24 spare flip-flops. The rest stay free for later
changes (*cliffrose-acm plan*, section *Spare cells
and version cells*).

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

Routed layout of the compact derivative (run work-band, whose closing DEF
is run release-1.5's, drawn by ``make picture`` from the variant
``compact_closure``): SRAM macros grey,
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
release-1.5's closing layout). Latency and clock-to-output do not depend on
the clock's period, so the figures serve both grades:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` latency (ns)
     - ``clk_mw`` latency (ns)
     - clock-to-output at 20 fF (ns)
   * - slow, 1.08 V, 125 C
     - 0.948 to 1.871
     - 0.838 to 1.709
     - 2.125 to 3.138 (``clk_core``), 2.226 to 3.519 (``clk_mw``)
   * - typical, 1.20 V, 25 C
     - 0.620 to 1.192
     - 0.556 to 1.090
     - 1.344 to 1.975, 1.416 to 2.172
   * - fast, 1.32 V, -40 C
     - 0.429 to 0.804
     - 0.390 to 0.736
     - 0.898 to 1.347, 0.953 to 1.398

Inside the block, at the slow corner with the flow's extraction, ``clk_core``
reaches its 5,182 registers at 1.412 to 1.863 ns (mean 1.681, skew
0.451 ns) and its 18 SRAM clock pins 0.623 to 0.671 ns ahead of the register
mean, and ``clk_mw`` reaches its 402 registers at 1.197 to 1.707 ns (mean
1.535, skew 0.511 ns) and its 6 SRAM clock pins 0.560 to 0.631 ns ahead
(``make compact-project-checks``, run release-1.5). Port registers stand
within 138 um of their pins. The trees are built band by band between the
macro rows, and the only tree nets that cross a row run up the streets at
x = 1436 to 1450 um (``make compact-clock-branches``).

Long-haul derivative
--------------------

The long-haul derivative (level ``cliffrose_acm_deep``) is for a chip top
that pairs the E-band link with a much longer microwave hop. Its deskew
buffers and descriptor memories are twice as deep, and ``ID`` reads
0x41434D81. Ports, registers, clocks, modes, port budgets and layers are
revision A's at 120 MHz, and it has no 133.3 MHz grade, because its buffer
reads take 7.41 to 7.55 ns at the slow corner. It is not signed off yet
(see the README), so the figures below are from its working runs and its
hand-off views have not been built.

Its die keeps revision A's width and is taller: 2449.44 x 2284.80 um
(5,596,481 um2), with the core of 2426.40 x 2256.66 um at (11.52, 11.34).
Its pins sit on revision A's edges in revision A's order
(``flow/cliffrose_acm.pins``), each interface on the stretch of its band in
the taller die. The supply feed is judged as for revision A, on every other
TopMetal1 strap every 151.2 um, 240 points a net
(``signoff/cliffrose_acm_deep.sources.toml``, written by ``make
deep-sources``).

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
