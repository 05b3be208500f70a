Integration notes
=================

cliffrose-acm is delivered as one hard block for the baseband die. These
notes say what the chip top must provide and what it can assume. Ports,
registers and behaviour are in the interface specification (*Interface of
cliffrose-acm*), and sizes and timing are derived in the plan
(*cliffrose-acm plan*).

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
logic, and its worst path ends at ``u_egress.m_axis_tuser[1]``. The port
registers lie a median of 55 to 279 um from their pins, depending on the
interface, and up to 2,165 um (an E-band command register) in both
revisions; the egress median is 157 um in revision A and 55 um in revision B
(``make clock-report`` on the closure-3 and revb-keep databases).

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
corner a session from sign-off's extraction (``make views``), for revision A
from run closure-3's database (as rebuilt in run revb-keep-1, with the same
figures) and for revision B from run revb-keep's.
Revision A:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` latency (ns)
     - ``clk_mw`` latency (ns)
     - clock-to-output at 20 fF (ns)
   * - slow, 1.08 V, 125 C
     - 1.358 to 2.350
     - 0.314 to 1.365
     - 2.624 to 3.888 (``clk_core``), 1.683 to 2.694 (``clk_mw``)
   * - typical, 1.20 V, 25 C
     - 0.892 to 1.575
     - 0.244 to 0.920
     - 1.705 to 2.499, 1.107 to 1.705
   * - fast, 1.32 V, -40 C
     - 0.630 to 1.112
     - 0.196 to 0.658
     - 1.193 to 1.700, 0.776 to 1.141

Revision B differs by at most 1 ps in latency and 2 ps in clock-to-output:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` latency (ns)
     - ``clk_mw`` latency (ns)
     - clock-to-output at 20 fF (ns)
   * - slow, 1.08 V, 125 C
     - 1.358 to 2.349
     - 0.314 to 1.365
     - 2.625 to 3.889 (``clk_core``), 1.683 to 2.694 (``clk_mw``)
   * - typical, 1.20 V, 25 C
     - 0.892 to 1.574
     - 0.244 to 0.919
     - 1.706 to 2.500, 1.107 to 1.705
   * - fast, 1.32 V, -40 C
     - 0.629 to 1.111
     - 0.196 to 0.658
     - 1.195 to 1.701, 0.776 to 1.141

Inside the block the SRAMs are clocked ahead of their registers. At the slow
corner, with the flow's extraction (``make clock-report``), ``clk_core``
reaches its 5,106 registers at 2.126 to 2.595 ns (mean 2.388, skew 0.469 ns)
and its 18 SRAM clock pins 0.565 to 0.713 ns ahead of the register mean;
``clk_mw`` reaches its 398 registers at 1.194 to 1.658 ns (mean 1.357, skew
0.464 ns) and its 6 SRAM clock pins 0.598 to 0.715 ns ahead (run closure-3).
Revision B reads 2.131 to 2.599 ns (mean 2.389) and a lead of 0.563 to
0.711 ns on ``clk_core``, and the same figures on ``clk_mw`` (run
revb-keep). Port registers sit within 0.265 ns of the mean arrival at the
slow corner and within 0.151 ns at the typical one (sign-off's port skew,
run revb-keep; the clock report gives -0.261 to +0.161 ns for revision A's
``clk_core``). The clock-pin slew is 134 ps at most at the slow corner. The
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
measured on the sustained workload at the typical corner 0.14% (1.66 mV) of
static drop on ``VDD`` and 0.13% on ``VSS`` with 46.42 mW in revision A (run
closure-3), and 0.154% (1.85 mV) and 0.155% (1.86 mV) with 46.75 mW in
revision B (run revb-keep).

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

Both revisions are signed off: revision A by run closure-3 (``SIGNOFF PASS
cliffrose_acm: 29 passed``) and revision B by run revb-keep (``SIGNOFF PASS
cliffrose_acm_revb: 29 passed``, with ``--record``), each with every DRC deck,
LVS, antenna, electrical and timing check at every corner. Setup is +0.104 ns
at the slow corner in both (the same path inside the block), hold +0.041 ns
in both at the fast corner, and no port budget is missed.

Revision B
----------

Revision B is the chip top's floorplan change, built as an ECO on revision
A's routed database (run revb-keep). What changed:

* The 69 ``m_axis_`` pins moved from the east edge to the east half of the
  north edge, beside the configuration port, in the order of
  ``eco/cliffrose_acm_revb.pins``. Every other pin kept its shape and place.
* Microwave ports have 5.5 ns of input and output delay and egress ports
  4.2 ns. Every other budget, clock and limit is revision A's.
* The 68 egress registers and their port buffers moved under the new pins,
  each on its original clock leaf and between its original scan
  neighbours. The antenna diode of ``m_axis_tready`` was taken off and the
  new routes got their own. Sign-off counts 3 cells added, 16 resized and
  142 moved, 0.43% of the cells. At the slow corner the egress keeps +0.213 ns
  on ``m_axis_tready`` and +2.3 ns or more on its outputs; the microwave
  ports keep +2.746 ns or more.

What did not change: the RTL (the layout is proved equivalent to revision
A's synthesized netlist), the clock tree (no clock buffer or gate added,
removed, resized or moved), the outline, the scan chains and the supply
pins, and every path that the ECO did not change: its hold repair could
reach only the changed nets, and every microwave port keeps revision A's
slack but ``mw0_data[4]``, 2 ps less, from the router's rerouting beside the
changed nets. The worst path inside the block keeps revision A's figure.
