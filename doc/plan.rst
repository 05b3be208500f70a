cliffrose-acm plan
==================

cliffrose-acm is the receive-side bonding block of the backhaul modem. It
joins an E-band link of two MIMO streams with a microwave link of two
carriers. Each stream writes its segments into a deskew buffer of its own,
and a merger releases the segments in sequence-number order onto one 64-bit
AXI4-Stream egress. A quality tracker watches the links' reports, and a mode
controller moves traffic to the microwave link as rain closes the E-band link.
The block is flat, in IHP SG13G2, with twelve two-port SRAMs, and runs at
120 MHz on ``clk_core`` and 100 MHz on ``clk_mw``.

What is seen at the ports and registers is specified in the interface
specification (*Interface of cliffrose-acm*). This page gives the structure,
the timing and the floorplan behind it, and derives the main sizes.

Data flow
---------

A stream word is captured in a pin register, paired with its neighbour and
written as one pair into the stream's two 512x32 SRAMs (even word and odd
word at the same address). When the last word of a segment is in, the ingress
writes the segment's descriptor into the stream's descriptor queue.

.. list-table::
   :header-rows: 1

   * - bits
     - descriptor field
   * - 15:0
     - sequence number
   * - 17:16
     - length minus one, in pairs
   * - 20:18
     - mode epoch
   * - 29:21
     - first pair address in the buffer
   * - 31:30
     - zero

The descriptor queue is a 256x32 SRAM followed by ``HEAD_DEPTH`` flop entries
at the stream head, the front register included. The merger looks only at the
four front registers. Each cycle it picks one segment by the release order of
the interface specification, pops it from its head and loads the buffer read
pointer. The pairs are read on port B of the stream's buffer, captured at the
SRAM pins, selected by the egress multiplexer and written into the egress
queue, whose head is the ``m_axis_`` output register.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``acm_eb_ingress`` (2)
     - core
     - pin registers, pairing, room check, drop, buffer and descriptor writes,
       descriptor bypass
   * - ``acm_mw_ingress`` (2)
     - mw
     - the same on ``clk_mw``, with Gray-coded pointers to and from the core
   * - ``acm_stream_buffer`` (4)
     - mw or core write, core read
     - two 512x32 SRAMs, read capture registers
   * - ``acm_stream_head`` (4)
     - core (queue write on the ingress clock)
     - 256x32 descriptor SRAM, refill, flop entries, front register
   * - ``acm_merger``
     - core
     - release order, read pointers, egress select
   * - ``acm_egress``
     - core
     - data multiplexer, credit-counted queue, ``m_axis_``
   * - ``acm_quality_tracker``
     - core
     - report filters, fade slope, thresholds with hysteresis and dwell
   * - ``acm_mode_controller``
     - core
     - mode table copy, epochs, commands, switch sequencing
   * - ``acm_mw_link``
     - mw and core
     - microwave reports and commands, their handshakes
   * - ``acm_cfg_port``, ``acm_cfg_regs``
     - core
     - packets, registers, counters

The merger loop
---------------

The choice closes in one core cycle: front registers, the distance of each
front from the expected number, the equal, late and lowest decisions, the
one-hot select, the pop of the chosen head and the update of the expected
number and the read pointer. Back-to-back one-beat segments from alternating
streams need a new choice every cycle, so this loop cannot be pipelined. The
SRAM read address comes from the read-pointer register and is not in the loop.

A stream at full rate completes at most one segment every two cycles, but
in-order release can drain one stream at one segment a cycle when the
transmitter sends runs of numbers on one stream. The head therefore refills
one descriptor a cycle. A refill read is issued every cycle in which the
flop entries plus the reads in flight leave room, and a read takes ``L``
cycles from issue to entry. One descriptor a cycle is sustained when
``HEAD_DEPTH`` is at least ``L + 1``.

A completed descriptor goes straight into the flop entries (the bypass) only
when none of the stream's descriptors is outside them, that is the SRAM queue
is empty and no refill read or capture is in flight. Otherwise it goes to the
SRAM queue behind the others, which keeps order.

The loop at 7.5 ns
~~~~~~~~~~~~~~~~~~

Up to release 1.1 every comparison of the loop was made in the cycle that
used it. At the 133.3 MHz grade that misses. The worst loop path on release
1.1's layout, timed by sign-off at 7.5 ns (slow corner, extracted), runs from
``u_mw0_head.front_descriptor[4]`` to ``u_eb0_head.next_seq_next[3]`` and
misses by 0.51 ns:

.. list-table::
   :header-rows: 1

   * - step
     - measured (ns)
     - budget at 7.5 ns (ns)
   * - launch clock later than capture, after pessimism removal
     - 0.18
     - 0.20
   * - front register, clock to output
     - 0.50
     - 0.50
   * - front fanout to the comparators
     - 0.92
     - 0.30 (order bits from flops)
   * - distance from the expected number and pairwise order (16-bit subtract, sign, zero)
     - 2.78
     - 0 (made a cycle ahead)
   * - equal, late and lowest decisions, one-hot select
     - 0.74
     - 0.80
   * - pop to the heads, across the spine
     - 1.06
     - 1.10
   * - front and next register enables in the head, with their buffers
     - 1.24
     - 1.30
   * - setup and uncertainty
     - 0.59
     - 0.60
   * - total
     - 8.01
     - 4.80

More than a third of the cycle goes into 16-bit comparisons of values that
were known a cycle earlier. We therefore make them a cycle ahead and keep
their results in flops of the merger:

- ``lower[s][t]`` for each pair of streams with t < s: (front t minus
  front s) modulo 2^16 lies in 1 to 32767. The scan below only asks whether
  a later stream lies below the lowest so far, which has a lower index, so
  the other direction has no reader and is not kept (``before`` is a
  reserved word in SystemVerilog).
- ``at_expected[s]``: front s equals the expected number.
- ``behind[s]``: front s minus the expected number, modulo 2^16, has its top
  bit set (the front is late).

Each bit describes the fronts and the expected number as they stand in the
current cycle, and is read only where the fronts it names are valid. The
front of a stream changes in exactly two ways, by a pop or by a load into an
empty front, so each head offers two candidates for its next front, both
formed from its own flops and the arriving descriptor, without the pop:

- ``keep``: the front if it is valid, else the descriptor that arrives this
  cycle (capture or bypass), which loads into an empty front. An empty front
  always has an empty next register behind it.
- ``successor``: the next register if it is valid, else the arriving
  descriptor. This is the front after a pop.

The expected number is 0 after reset and is written only by a release, to
``seq + 1`` of the released front, which the head already holds
(``front_seq_next``). Nothing else loads it: a resynchronization after a run
of late fronts only clears the synced flag.

The cycle's outcome is two one-hot vectors, formed after the credit check:
``release`` (a front equal to the expected number, else the lowest when the
rule allows it) and ``late_pop`` (a front behind the expected number, popped
without release, which wins over a release as before). The credit check reads
only the merger's credit counter, a flop that the egress returns through a
register, so ``m_axis_tready`` never reaches the loop. Each head's pop is the
OR of its two bits. The read-pointer loads, the expected number's
multiplexer, the beat tag and the lost count are decoded from ``release``
alone. In every cycle the merger compares all the combinations that the
outcome can give and lets the outcome pick, as the last step before the
flops:

- ``lower[s][t]``: keep s against keep t (neither popped), successor s
  against keep t (s popped), keep s against successor t (t popped). At most
  one stream pops in a cycle.
- ``at_expected[s]`` and ``behind[s]``: keep s against the expected number (no
  release, s not popped), successor s against the expected number (s popped
  as late), successor s against ``seq + 1`` of s (s released), and keep s
  against ``seq + 1`` of each other stream r (r released).

With no credit, or with no rule firing, both vectors are zero and every bit
takes the keep against keep or keep against expected case.

That is 18 pairwise subtractions and 24 comparisons against an expected
number, beside the 4 distances that the lost count keeps, in place of 6 and
4: 2,729 more cells after synthesis (28,110 against 25,381 with the flow's
settings). The comparators and their flops are placed in the
merger, next to the choice. They sit beside the loop, not in it: their inputs
are flops at the start of the cycle (the front, next and capture registers,
and the E-band ingress's segment register behind the bypass), and the
outcome reaches them about 2.9 ns into the cycle. The longest side path runs
from the bypass through an arriving descriptor: 0.18 (skew) + 0.50 + about
1.0 in the ingress and head multiplexers + 0.92 + 2.78 + 0.30 (outcome
multiplexer) + 0.59 = 6.3 ns, inside 7.5 ns.

The lowest front is then a scan over flops: streams in index order, a later
one winning only when ``lower`` says it is strictly lower, exactly as
before. The scan, the late and equal choices (lowest index first) and the
rule selection give the two vectors directly in one-hot form. An encoded
index is formed only for the beat tag, after the choice. The lost count of a
skip still takes the released front's distance from the expected number,
formed from flops in parallel with the choice and selected by ``release``
into its event flop, and the counter adds it one cycle later, as before, so
counters see the same events in the same cycles.

The heads, the merger and the egress share the core reset, and a microwave
reset alone does not clear a head (see *Resets*), so no asynchronous clear
reaches these bits in mid-cycle. After the core reset every front is empty,
which masks every bit, and the bits are formed from the heads' candidates
from the first cycle on.

Nothing changes at the ports: every flop added holds a function of the
state that the old logic computed combinationally, and the release, pop,
read pointer and expected number are the same in every cycle. The bypass
also feeds the head's ``seq + 1`` adder, which sign-off times at -0.50 ns
at 7.5 ns (``u_eb1_ingress.segment_seq[4]`` to
``u_eb1_head.next_seq_next[15]``), so the ingress holds ``seq + 1`` of the
bypassed descriptor in a register beside its segment register, loaded with
it from the pin register. An adder behind the segment register would have
left the path as it was (3.65 ns of logic on the synthesized netlist at the
slow corner, the wire to the head still following it); the register takes
it to 0.73 ns.

E-band latency
--------------

The specification allows eight core cycles from the word that completes an
in-order E-band segment to its first egress word, without contention. Cycle 0
holds the completing word at the pins.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 1
     - pin register captures the word
   * - 2
     - port A writes the last pair; the descriptor enters the head by bypass
   * - 3
     - merger choice registered in the read-pointer register
   * - 4
     - port B samples the address
   * - 5
     - read data captured at the SRAM pins
   * - 6
     - egress register loaded, ``m_axis_tvalid`` high

That is six cycles, which leaves two for transport registers. The egress queue
is bypassed when it is empty. A pair is never read at the edge that writes it,
because the descriptor is only visible after the write edge.

Egress queue depth
------------------

A beat released at edge 3 reaches the queue at edge 6. The queue's free count
returns to the merger through a register, so a beat leaving the queue frees a
credit for the merger one edge later. With ``tready`` low the merger must
stop with every released beat still finding room. The queue therefore holds
the beats of the release pipeline (three) plus the credit return (one), with
one more for the registered output, and is built with eight entries so that
a long segment in flight never stalls a sustained stream.

Memories and their timing
-------------------------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - size (um)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - deskew buffer, two per stream
     - 685.49 x 219.77
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - descriptor queue, one per stream
     - 702.83 x 136.97

The twelve macros cover 1.590 mm2. Their pins are on the bottom edge in
Metal2 and their supply stripes in Metal4, so they stay in R0 or MX.

The kit's slow-corner Liberty (1.08 V, 125 C) gives a read access of 6.56 ns
for the 512x32 and 5.25 ns for the 256x32, and hold times up to 1.03 ns on
the data inputs and 0.85 ns on the address. At the fast corner the hold is
0.40 ns. A flop's clock-to-output at the slow corner is about 0.31 ns, so a
register next to the macro with the same clock arrival misses the input hold
by about 0.7 ns. We clock the macros 0.5 to 0.8 ns ahead of the registers
around them. That gives the read path its time back and covers most of the
input hold. It does not cover all of it: with 5% OCV and the tree's skew a
data input needs about 0.95 ns of lead at the slow corner and 0.38 ns at the
fast one, so the flow's hold repair puts delay cells in front of the macro
inputs for the rest. Those paths have about 0.9 ns of setup to spare. The
lead is a loss to every path that ends at a macro input, and the worst of
them set the block's setup figure (the microwave queue write enable into
``A_MEN``).

.. list-table::
   :header-rows: 1

   * - read path (slow corner, macro clock 0.6 ns early)
     - ns
   * - read access, 512x32, with 5% derate
     - 6.89
   * - macro clock lead
     - -0.60
   * - capture register setup (scan flop)
     - 0.37
   * - setup uncertainty
     - 0.25
   * - OCV on the clock paths the two ends do not share
     - 0.05
   * - total against the 8.333 ns period
     - 6.96

We capture read data in a flop at the SRAM pins with no logic in between, so
the 1.37 ns left over is kept for the wire to the capture register. The BIST
inputs are tied off, the bit masks are all ones, and ``A_DLY`` and ``B_DLY``
are tied high as the datasheet asks.

Deskew ranges
-------------

A segment needs room in both its buffer and its descriptor queue. The two
limits give the skew a stream can absorb against the slowest stream.

.. list-table::
   :header-rows: 1

   * - limit
     - E-band stream at full rate
     - microwave stream at full rate
   * - descriptors, one-pair segments (256 + ``HEAD_DEPTH`` segments, one per
       two cycles)
     - 268 x 2 x 8.333 ns = 4.5 us
     - 268 x 2 x 10 ns = 5.4 us
   * - buffer, long segments (512 pairs, one pair per two cycles)
     - 512 x 2 x 8.333 ns = 8.5 us
     - 512 x 2 x 10 ns = 10.2 us

Figures are for ``HEAD_DEPTH`` = 12, the value the block is built with.

Clocks and crossings
--------------------

``clk_core`` (120 MHz) runs everything but the microwave write side, which
runs on ``clk_mw`` (100 MHz). The two are asynchronous. Microwave data crosses
through the SRAMs, qualified by Gray-coded write pointers on two-flop
synchronizers, and the core read pointers return the same way for the room
check, one step at a time. Microwave reports and commands cross by a toggle
handshake with held data. Microwave ingress events (accepted, dropped,
malformed) cross as small Gray-coded event counts, and the core side adds the
difference to its counters.

Every crossing is bounded in the constraints by a maximum delay of one period
of the faster clock, without clock latency, and its hold check is cut. This
keeps the synchronizer input's skew below one capture period, which is what
a Gray pointer needs.

Clock trees
-----------

Both trees are built by our own script (``flow/clock_tree.tcl``) before the
flow's tree step, from the placed sinks. Every register is the same number of
stages below its clock pin, and every net of the tree drives at most eight
pins, Liberty's fanout limit. The counts below are those of the release 1.0
netlist, read by the script from the placed database.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - behind clock gates
     - clock gates
     - SRAM clock pins
   * - ``clk_core``
     - 5,106
     - 3,825
     - 119
     - 18 on 12 macros
   * - ``clk_mw``
     - 398
     - 42
     - 2
     - 6 on 6 macros

Three quarters of the core registers sit behind clock gates, and a gate's
registers can spread over more than a millimetre (the 64 read-data capture
registers of an E-band buffer lie at the pins of two SRAMs 700 um apart).
A gate with a subtree of its own over such a distance arrives last. We
therefore build the tree from the bottom, so that a gated register and a free
one see the same stages:

.. list-table::
   :header-rows: 1

   * - level
     - driver
     - loads
     - size
   * - 1, leaf
     - buffer
     - up to 8 registers within 120 um (half the perimeter of their box)
     - buf_1 to buf_4
   * - 2
     - a copy of the registers' clock gate, or a buf_1 above free leaves
     - up to 2 leaves within 150 um
     - slgcp_1, buf_1
   * - 3 and up
     - buffer
     - up to 8 drivers of the level below, grouped by place
     - buf_4 to buf_16
   * - root
     - buffer at the centre of its loads
     - up to 8
     - buf_16
   * - pin
     - buf_16 at the clock pin, driving the trunk to the root
     - the root
     - buf_16

Each group is made by halving the sinks along the longer side of their box,
with counts kept as even as the fanout allows, and its driver stands at the
group's centre, moved out of any macro and its halo. A gate is cloned once for
each pair of its leaves. Every copy takes the original's enable and test
enable (``scan_en``) and sits between its two leaves, so a gate's registers
are clocked from wherever they stand. The buf_1 above a pair of free leaves
has the same output stage and load as a gate copy, and it exists only to keep
the free registers at the gated registers' depth. The two give the same
output slew, but the gate's rising delay is about 40 ps longer at the slow
corner and 17 ps at the fast one, so free registers run that much early
against gated ones. The skew figures below include it.

Every buffer starts at its level's smallest size, and the script raises it
one size at a time until the timer, on the flow's placement parasitics, gives
an output slew within 150 ps at the slow corner for a leaf and 120 ps above
it. Where buf_16 is reached the slew stays as it is (about 0.2 to 0.26 ns at
the root and level 5, whose nets span quadrants of the core). Gate copies and
the buf_1 stages are not sized. Their load is held by the two-leaf and 150 um
rule, and they reach about 0.2 ns of slew at the slow corner. The leaves of
the egress registers start at buf_8 instead, because revision B moves those
registers up to about 650 um to the north edge and may not touch their
leaves. A buf_8 drives such a net (about 100 fF more wire) at about 80 ps of
slew at the typical corner. A leaf of eight registers carries about 24 fF of clock pins and 15 fF of
wire, which buf_2 drives in 212 ps with a slew of 141 ps at the slow corner.
At the typical corner that slew is about 95 ps, against the limit of 150 ps.
The clock pin's own net runs only from the port to the pin buffer beside it,
a few microns, so the outside driver sees one buf_16 input (17 fF) and no
wire. In release 1.0 the stock tree left about 270 fF on that net.

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM macro gets a buf_16 at its clock pins, driven from a net of the
fifth level. The registers are four stages further down (levels 4 to 1), the
macro one, so the macro leads its registers by about three stages less the
wire to the macro. No delay cells are used. With the stage delays below this
gives 0.6 to 0.7 ns at the slow corner, inside the 0.5 to 0.8 ns that the
read path and the macro's input hold need (see *Memories and their timing*).
At the fast corner every stage takes about half its slow delay, and so
does the lead (about 0.3 to 0.35 ns). Together with the launching register's
clock-to-output of 0.14 ns it covers the macro's 0.37 ns data hold there only
narrowly, and the hold repair above closes what a launching register on an
early branch takes away.

Expected figures
~~~~~~~~~~~~~~~~

With 5,106 registers at up to eight a leaf and two leaves a driver at level
2, ``clk_core`` has about 1,450 leaves, 800 drivers at level 2, 100 at level
3, 13 at level 4, and 4 at level 5 once the 12 SRAM buffers join there,
so the root is a sixth level. ``clk_mw`` has 78 leaves, 44 drivers at
level 2, 6 at level 3, one at level 4 and a root over it and the six SRAM
buffers.

.. list-table::
   :header-rows: 1

   * - stage, slow corner (ns)
     - ``clk_core``
     - ``clk_mw``
   * - pin buffer and trunk (about 1.4 and 1.1 mm)
     - 0.18
     - 0.17
   * - root
     - 0.23
     - 0.22
   * - level 5
     - 0.29
     -
   * - level 4
     - 0.27
     - 0.22
   * - level 3
     - 0.20
     - 0.21
   * - level 2 (gate copy or buf_1)
     - 0.22
     - 0.18
   * - leaf
     - 0.20
     - 0.20
   * - wire between stages
     - 0.1
     - 0.1
   * - insertion delay
     - 1.7
     - 1.3

The stage delays are those of the first build on the release 1.0 placement
(flow estimates). The aims are a mean insertion delay of at most 1.6 ns for
``clk_core`` and 1.0 ns for ``clk_mw``. Both trees come out deeper than that,
because the fanout limit of eight and the gate level set the number of
stages. The skew comes mostly from the spread of loads at levels 1 and 2,
where each stage varies by about 0.1 ns either way. We expect about 0.45 ns
on ``clk_core`` and 0.35 ns on ``clk_mw``, against aims of 0.30 and 0.25 ns.

The trees have about 1,900 buffers (about 1,450 of them buf_1 and buf_2 at
the leaves, and some 50 buf_16 at the upper levels, the pins and the SRAMs)
and about 520 gate copies. The stock tree had 1,840 buffers, all buf_16, and
117 load cells. The flow's power estimate at the typical corner, with its
default activities, gives 13 mW for the clock network against 30 mW for the
stock tree. Sign-off's 18.2 mW for the stock tree on the sustained workload,
scaled by the same ratio, gives about 8 mW, so the block should come to about
36 mW against the goal of 39.4 mW.

In scan shift every gate passes the clock (``scan_en`` is high), so all the
leaves run, through the same stages as in functional mode. Shift at 40 ns
has ample setup. Its hold is worse than in functional mode, because a scan
hop from one leaf to another has no logic in it. The flow keeps ``scan_en``
free in its constraints and repairs hold at every corner (slow, typical and
fast), so the shift paths get delay cells where the skew needs them.

Resets
------

``rst_core_n`` is synchronized into both domains. In the core domain it
resets every flop. In the microwave domain, through its own synchronizer,
it resets the microwave ends of every crossing (write pointers, Gray
registers, synchronizers of the read pointers, handshake ends and their held
data) and holds the microwave ingress. Both ends of a crossing therefore
restart together, and neither side sees a pointer jump.

``rst_mw_n`` is synchronized into the microwave domain only, and its
synchronizer asserts as well as releases at ``clk_mw`` edges. The flops it
resets take it as a synchronous clear, because the buffer write ports and
flops that only the core reset clears hang off them, and an asynchronous
clear between edges could move a macro address inside its setup window or
split a handshake. It resets the microwave pin registers, the segment being
assembled and the ``mw_cmd_`` outputs, and no crossing end. The core domain sees it only as a synchronized
status bit. We chose this over clearing the core-side microwave state,
because an asynchronous clear in the core domain would change the merger's
inputs inside its one-cycle choice. Segments already complete in a microwave
buffer are valid and are forwarded.

A microwave stream takes words only when both synchronized resets in its
domain are released. In ``test_mode`` each internal reset follows its pin.

Configuration
-------------

The packet port keeps a four-word input queue, whose room drives
``cfg_in_ready`` from a flop, and a credit-counted output queue like the
egress, so that ``cfg_out_ready`` may stall for any time.

Test
----

Full scan with muxed-D flops, eight chains: seven on ``clk_core`` and one on
``clk_mw``, so no chain crosses a domain and none needs a lockup latch. Clock
gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``. Shift runs at
25 MHz on both clocks. The chains of one clock are balanced to within one flop
of each other.

Port windows
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock, period (ns)
     - outside delay (ns)
     - inside the block (ns)
   * - E-band streams, reports, commands
     - core, 8.333
     - 5.4
     - 2.68
   * - microwave streams, reports, commands
     - mw, 10.0
     - 4.5
     - 5.20
   * - egress
     - core, 8.333
     - 3.3
     - 4.78
   * - configuration
     - core, 8.333
     - 3.3
     - 4.78

The inside figure is the period less the outside delay and the setup
uncertainty, before the flop's setup or clock-to-output and the 5% derate.
Every data input is captured in a flop next to its pin, and every output
leaves from a flop next to its pin, so each port path is a wire and one
buffer.

Placement keeps them there. After a first global placement the flow finds
every register on a port path, as the timer sees it (clock gates aside), and
holds it at its pin for the flow's own global placement, which places the
rest around it (``flow/port_registers.tcl``). The registers of one edge are
laid out in the order of their pins, in as many layers inward from the edge
as the pins' density needs. A register that serves several pins (the credit
return at ``m_axis_tready``, say) goes to the mean of its pins. Every port
register then stands within 150 um of its pin, and the clock tree's leaves
follow them.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall. Its starting utilization is 52%:
the standard-cell area of the synthesized netlist plus the macro area, over
the core area. Scan, the clock tree and repair raise it later, and the final
figure is reported separately.

.. list-table::
   :header-rows: 1

   * - band, north to south
     - height (um)
     - contents
   * - N1, at the north edge
     - 220
     - eb0 buffers and descriptor SRAM, R0, pins facing south
   * - E-band channel
     - 150
     - eb0 and eb1 write side and capture registers, E-band pin registers at
       its west end
   * - N2
     - 220
     - eb1 macros, MX, pins facing north
   * - spine
     - the rest
     - stream heads and merger (east), tracker and mode controller (west),
       configuration registers and counters
   * - S2
     - 220
     - mw0 macros, R0, pins facing south
   * - microwave channel
     - 150
     - mw0 and mw1 write side on ``clk_mw``, capture registers on
       ``clk_core``
   * - S1, at the south edge
     - 220
     - mw1 macros, MX, pins facing north

Each band holds three macros in stream order from the west edge (buffer A,
buffer B, descriptor SRAM). N2 and S2 leave two streets of about 60 um
between their macros so that the channels reach the spine. A column at the
east end, at least 180 um wide, holds the egress queue and registers in the
north-east corner, the configuration port below the north edge and the
microwave pin registers in the south-east corner. Band heights snap to the
3.78 um row grid and the spine takes the slack.

The first plan gave the column about 300 um, for about 0.6 mm2 of cells. The
synthesized netlist has 0.42 mm2, so at 52% the core is only about 2,415 um
wide, and a row of three macros with two 60 um streets (2,194 um) and its
halo leaves about 210 um. The column's contents (the egress queue of eight
64-bit beats, the configuration queues and about 150 pin registers) take
under 0.06 mm2, a sixth of the column, so we keep the streets and narrow the
column. The floorplan check holds the column to 180 um or more.

E-band stream pins sit on the west edge at the mouth of the E-band channel,
and the E-band report and command pins beside the spine. The egress uses the
upper part of the east edge, and the test pins its lower part. Above the east
column the north edge carries the configuration pins and ``clk_core`` in its
west half. Its east half stays free in revision A, because revision B moves
the egress there. Microwave pins sit on the south edge where the microwave
channel opens. Pins use Metal2 and Metal4 on the north and south edges, and
Metal3 and Metal5 on the others.

Power grid
----------

Signals use Metal1 to Metal5, and over the macros only Metal5 is free. The
grid has Metal1 rails, horizontal Metal5 straps that cross the macros' Metal4
supply stripes, and vertical TopMetal1 straps that are the block's supply
pins. TopMetal2 is left to the chip top. The 3% static drop is this block's
own budget, with the feed taken at the crossings of its TopMetal1 straps with
an assumed chip-top TopMetal2 grid, as the integration notes state.

Release rule models
-------------------

Two Murphi models check the release rule before and beside the RTL, and
``make model`` runs them (about five minutes, outside CI). The message model
has three links (eb0, eb1 and mw0 in the example of a switch from eb0 plus
eb1 to eb0 plus mw0), sequence numbers modulo 16, link drops, a repeated
segment and one switch. The pipeline model follows one or two streams cycle
by cycle through the descriptor SRAM, the refill reads, the flop entries,
the bypass, the merger and the egress credits.

Both check order, data, that every number is released, removed as late,
counted lost or dropped on its link exactly once, and that every run can
drain. ``make model-faults`` breaks one rule at a time (bypass condition,
late removal, switch completion, the join timer, old streams leaving at the
switch start, room counted as a total, the credit check, the refill issue)
and each broken copy fails.

The models leave out the data buffers, the microwave pointers' crossing
delay, sequence wrap in the pipeline model and the timeouts' lengths. A
timeout may fire whenever the merger waits, which covers every length, and
the loss properties are checked only where the timeouts cover the link skew.

What the models decided:

* Refill. The head sustains one descriptor a cycle when ``HEAD_DEPTH`` is at
  least the read latency plus one, provided the refill read is issued in the
  cycle of the pop. The RTL has a latency of three, so every depth from 4 to
  12 is allowed. The table gives the read latency by rows and
  ``HEAD_DEPTH`` by columns.

  ========  ===  ===  ===  ===  =======
  latency    4    5    6    7   8 to 12
  ========  ===  ===  ===  ===  =======
  2         yes  yes  yes  yes  yes
  3         yes  yes  yes  yes  yes
  4         no   yes  yes  yes  yes
  5         no   no   yes  yes  yes
  ========  ===  ===  ===  ===  =======

* Switch completion. Completing at the first new-epoch release loses the
  joining stream's first segment when that link is slower. The switch
  timeout holds until every new stream has shown a new-epoch front, or until
  the join timer expires ``SWITCH_TIMEOUT`` cycles after the first new-epoch
  release. Without the timer, a switch whose new row has a stream the
  transmitter never uses does not complete. The timer loses nothing as long
  as the switch timeout covers the joining link's late start, so that the
  link has started when the timer expires. If its first segment is still on
  its way then, the skip timeout can give it up with no link drop.
* Loss after a timeout. A stream that leaves the active set on a timeout can
  lose its next segment in flight, with no link drop, when a later number
  on another stream overtakes it. The same happens after reset to a link
  that has not started sending. This is the price of removing a timed-out
  stream (R5), and a timeout longer than the link skew keeps it away.
* Resync. After a resync the modular-lowest release can put a late or
  repeated number on the egress, so order is only guaranteed while the
  merger stays synced.
* A number dropped at the end of a burst is counted in ``LOST`` only when a
  later number is released.

Each counterexample the models gave is a testbench case: the bypass ahead of
a refill in flight (``refill``), early switch completion and the old stream
leaving at the switch start (``switch``), a late segment that blocks
(``late``), and the egress credit (``stalls``).

Size
----

The first synthesis, with ``HEAD_DEPTH`` at 8, gave 22,087 cells with the
macros, well under the planned 31,000, which was an estimate. We build with
``HEAD_DEPTH`` at 12, the largest value allowed, because it comes nearest.
Nothing was added to reach the estimate and no function was cut. The frozen
RTL gives 25,159 cells after synthesis and 23,361 in the final netlist
(run first-full-pass).

RTL freeze
----------

The RTL is frozen at commit 9fc4c0a. The netlist entering the floorplan has
429,592 um2 of standard cells, so with 1,590,268 um2 of macros at 52% the
die is 2449.44 x 1632.96 um (3:2) and the core 2426.40 x 1606.50 um. Row
snapping leaves the starting utilization at 51.82%. This outline is the
block's from now on, and the floorplan script takes it as numbers rather than
deriving it from each netlist, so that a synthesis setting cannot move the
die. The derivation is the one above: 243 steps of 10.08 x 6.72 um, which is
exactly 3:2 and lies on the routing track grid (0.48 um across, 0.42 um up),
give the die, and the core keeps a margin of three 3.78 um rows on the site
grid inside it. A later RTL change needs a reason from a report, a
review or a failing test, and the run record that makes it names the reason.

One such change was made. Sign-off's setup report of run closure-rerun
failed on the core end of the mw1 freed count, which decoded its own Gray
register every cycle through a serial chain of nine XNOR gates. From commit
81fe173 the lower nine bits of the published count are also kept in binary,
loaded from the same next value as the Gray register, so the step is a
compare and an increment. The Gray register still steps by one, and nothing
changes at the ports. The RTL is frozen again at 81fe173, with the same
outline, and revision B's equivalence refers to it (run record closure-3).

For the 133.3 MHz grade (release 1.2) four units changed, each with sign-off's
setup line at 7.5 ns on release 1.1's layout as its reason (run record
speed-grade): the merger loop and its heads (``u_mw0_head.front_descriptor[4]``
to ``u_eb0_head.next_seq_next[3]``, -0.514 ns), the configuration port's
input queue (``u_cfg_port.in_read[0]`` to ``u_cfg_regs.reg_rdata[12]``,
-0.604 ns), the egress's ready logic (``m_axis_tready`` to
``u_egress.ring_count[2]``, -0.291 ns) and the quality tracker's filters
(``pin_snr1[2]`` to ``filtered_eb1[7]``, -0.266 ns, and the slope, -0.56 ns
at global routing). Every change is cycle-identical at the ports, and the
locked testbench passes at both periods. The RTL is frozen again at cd33b3f,
with the same outline. Synthesis now gives 27,608 cells, and the netlist
entering the floorplan starts the outline at 52.36% (run work-cd33b3f).
Revision B's equivalence refers to this freeze.

For release 1.3 the low byte of ``ID`` comes from eight version bit cells
(``acm_version_bit``), so that a later revision can change it in metal
(section *Spare cells and version cells*). ``ID`` still reads 0x41434D01,
and nothing else changes at the ports. This is the base's one RTL change:
the RTL is frozen again at 674aa6e, the locked testbench, coverage (100% of
lines, 99.5% of branches) and mutants (27 of 30, 20 of 20) pass on it, and
the outline stays. The netlist entering the floorplan starts the outline at
52.40%, and revision B's equivalence refers to this freeze.

Spare cells and version cells
-----------------------------

Once the base layers of a revision are taped out, a change can only be made
in wires and vias. Its logic must then come from cells that are already on
the die, so from release 1.3 the base carries unused gates and flip-flops
spread over the logic, and the version byte of ``ID`` is made of tie cells
that can be swapped in metal. Revision A1 is the first change made this way
(see *Interface of cliffrose-acm*, section *Revision A1*).

The spares are added after global placement by ``flow/spare_cells.tcl``,
ahead of the scan stitch and the clock tree, and detailed placement
legalizes them with every other cell. Nothing in the base uses a spare. The
population is fixed before any change is designed, and a change takes what
is there.

Gate groups
~~~~~~~~~~~

A gate group holds 20 gates and the tie cells for their inputs.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied
   * - ``sg13g2_nand2_1``
     - 4
     - high
   * - ``sg13g2_nor2_1``
     - 4
     - low
   * - ``sg13g2_inv_1``
     - 4
     - low
   * - ``sg13g2_mux2_1``
     - 2
     - low
   * - ``sg13g2_a21oi_1``
     - 2
     - high
   * - ``sg13g2_o21ai_1``
     - 2
     - low
   * - ``sg13g2_xor2_1``
     - 1
     - low
   * - ``sg13g2_buf_4``
     - 1
     - low

Every input is tied and every output is left open. Each group has tie cells
of its own, so a change finds a constant close by. Liberty's fanout limit of
eight binds tie nets as it binds any other net, so one tiehi and one tielo
per group would not do. The 14 inputs tied high (the
nand2 and a21oi inputs) take two tiehi cells with 8 and 6 pins, and the 27
inputs tied low take four tielo cells with 8, 8, 8 and 3 pins. A group is
therefore 26 cells, about 60 um of row or 225 um2.

We place one group in every 300 by 300 um tile of the die that holds at
least 150 logic cells after global placement. The group is anchored on the
logic cell nearest the tile's centroid of logic and laid out in two rows
from there, so it sits among the cells that a change in that tile would
touch. Rows are cut a halo (10 um) away from every macro, so legalization
cannot put a spare in a halo. The die is 9 by 6 tiles, many of them mostly
macro, and we expect about 35 to 45 tiles to qualify. The count of the first
run goes in its run record. At 40 groups that is about 1,000 cells and
9,000 um2, about 2% of the netlist's standard-cell area.

The floorplan check holds every layout to the rule itself rather than to a
count: it recounts the logic cells of each tile and wants exactly one group
in every tile with at least 150 of them, none in any other, and every cell of
a group inside its tile. It counts the cells that existed when the spare step
ran, so it leaves out by name what later stages add (spares, clock tree
buffers and gate copies, scan and SRAM drivers, the resizer's buffers and
hold cells, antenna diodes and fill), and it keeps the placer's own buffers,
which came before. Legalization and the tree step move a few counted cells
across tile borders, so a tile within a few cells of 150 could read the other
way. The check prints the tile nearest the threshold to show the margin
(145 cells for revision A, 154 for the compact derivative).

The gates, their ties and the tie nets are dont_touch, so repair, resizing
and buffer removal leave them alone. The supplies are connected by
``global_connect`` before dont_touch is set, because ``global_connect``
skips dont_touch cells.

Spare flip-flops
~~~~~~~~~~~~~~~~

A change that needs state needs a flip-flop that is already clocked and on a
scan chain. The base has 24 ``sg13g2_sdfrbp_1`` for this, in pairs, each
pair with a tielo on both D inputs. They sit in the control units, where a
change is most likely, and one pair sits in each microwave ingress on
``clk_mw``.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - pairs
     - flip-flops
   * - ``u_cfg_regs``
     - ``clk_core``
     - 2
     - 4
   * - ``u_quality_tracker``
     - ``clk_core``
     - 2
     - 4
   * - ``u_mode_controller``
     - ``clk_core``
     - 2
     - 4
   * - ``u_merger``
     - ``clk_core``
     - 2
     - 4
   * - ``u_egress``
     - ``clk_core``
     - 2
     - 4
   * - ``u_mw0_ingress``
     - ``clk_mw``
     - 1
     - 2
   * - ``u_mw1_ingress``
     - ``clk_mw``
     - 1
     - 2

In a control unit the flip-flops on the ungated clock are split into two
halves along the unit's longer side, and a pair is placed at each half's
centroid. An ingress gets one pair at the centroid of its ungated
``clk_mw`` flip-flops. Each pair takes the clock net and the scan enable of
the unit flop nearest its spot. Its reset is the unit's own reset net that
the reset pin of its clock's domain asserts, found by tracing each candidate
net back through buffers and gates to that domain's reset synchronizer. In
the control units that is the core's synchronized reset (``core_rst_n``).
In a microwave ingress every reset pin is on the core reset's copy in
``clk_mw`` (``mw_xrst_n``), since the microwave reset acts only as a
synchronous clear, and the spares take it too. A used spare that the
microwave reset must clear takes ``mw_rst_n`` through a spare gate, as the
assembly flops do.

The spare flip-flops are not dont_touch. The clock tree takes them as
ordinary sinks, so each ends up on a leaf of free registers near it. That
matters because the tree is frozen in a metal-only change, and a spare that
is not already a sink can never be clocked. The scan stitch puts them in the
chains of their clock like any other flip-flop, so full scan still holds
after a change has used them.

The cost is clock power. An idle ``sdfrbp_1`` on an ungated leaf takes about
3 to 4 uW at 120 MHz (its clock pin and its share of the leaf), so the 24
spares are planned at about 0.08 mW. Release 1.2 drew 38.68 mW against the
goal of 39.4 mW (run work-cd33b3f), which leaves 0.72 mW. The gate groups
add only leakage, because their inputs never switch. In area the 24
flip-flops and their 12 ties take about 1,700 um2.

The step writes ``3_spare_cells.rpt`` with every gate group and the unit
that has most cells in its tile, every spare flip-flop with its unit and
clock, and the count of each cell type. Spares are found by name.

.. list-table::
   :header-rows: 1

   * - spare
     - instance name
   * - gate of group NN
     - ``spare_gNN_<cell>_<i>`` (``spare_g07_nand2_1_3``)
   * - tie of group NN
     - ``spare_gNN_tiehi_<i>``, ``spare_gNN_tielo_<i>``
   * - flip-flop of pair p of a unit
     - ``spare_<unit>_<p>_ff0``, ``spare_<unit>_<p>_ff1``
       (``spare_cfg_regs_1_ff0``)
   * - tie of that pair
     - ``spare_<unit>_<p>_tielo``

Version cells
~~~~~~~~~~~~~

``ID`` reads 0x41434D01 in revision A. Its low byte comes from eight bit
cells in the configuration registers (``acm_version_bit`` in the RTL,
instances ``u_cfg_regs.gen_version[i].u_bit``). Each is a tiehi
(``u_high``) and a tielo (``u_low``) side by side, and the bit's net is on
one of them. Synthesis and equivalence see a constant. A new revision moves
a bit's net to the other cell in metal. For example, going from 0x01 to 0x02
moves bit 0 from its tiehi to its tielo and bit 1 from its tielo to its
tiehi, two nets in all.

The floorplan step's dead-logic removal would delete the unloaded cell of
each pair, and its tie repair would replace the loaded one with a new tie
beside its load. ``flow/version_cells.tcl`` runs first in the floorplan hook
and marks all 16 cells dont_touch before either step. It stops the flow if
it does not find exactly eight complete pairs. After global placement the
pairs are placed in two rows of four, about 20 um west of the centroid of
the read data registers (``u_cfg_regs.reg_rdata``), each tiehi with its
tielo beside it.

Using a spare
~~~~~~~~~~~~~

A metal-only change starts from revision A's closing database (the
``closure`` variant). Revision A1 is made in these steps:

1. Find the spares and the nets by query, on names and connections.
2. Reconnect pins. A spare's inputs leave their tie nets for the logic nets
   they need, and its output is connected to its new loads.
3. Remove the wires of every net that was touched, tie nets included.
4. Route those nets again by incremental global routing and detailed
   routing.
5. Write the result as a flow variant of its own (``a1``) and stream its
   GDS.

No cell is added, removed, resized or moved. The detailed router can still
move wires beside the changed nets, clock wires included, so setup and hold
of both grades and the SRAM clock lead are read again after the change, and
the rerouted nets are listed. A hold or a lead that moves cannot be repaired
with a new cell. The only delay a change can add is a spare gate in the
path.

Frozen items
~~~~~~~~~~~~

Sign-off holds the change to metal with a ``[frozen]`` table, the same in
both of revision A1's configurations (120 MHz and 133.3 MHz). It compares
the final layout of variant ``a1`` with the start.

.. list-table::
   :header-rows: 1

   * - key
     - value in revision A1
     - what must hold
   * - ``start``
     - revision A's closing database (``closure`` variant, ``6_final.odb``)
     - the layout that the final one is compared with
   * - ``base_layers`` (in ``keep``)
     -
     - the same cells in the same places, fill included (a metal-only
       change)
   * - ``pins`` (in ``keep``)
     -
     - pin shapes unchanged
   * - ``pin_order`` (in ``keep``)
     -
     - each pin on the same edge, in the same order
   * - ``outline`` (in ``keep``)
     -
     - die and core unchanged
   * - ``clock_tree`` (in ``keep``)
     -
     - the tree's cells, their places and their sinks unchanged
   * - ``layers``
     - TopVia1, TopMetal1, TopVia2, TopMetal2
     - wires, vias and fill on these layers unchanged, so that only Metal1
       to Metal5 and Via1 to Via4 can differ
   * - ``reason``
     - the fast_fade status bit and version 0x02 in metal alone
     - printed with the check

``logic`` and ``netlist`` are not kept, because a change reconnects cells.
Sign-off reports ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved``, which are zero for a metal-only change, and
``nets_rerouted``. Equivalence compares the final netlist with the patched
RTL's own synthesis (variant ``a1_synth``).

Sign-off raises no finding on the spare cells themselves. On the routed
base of release 1.3 (35 gate groups and 24 spare flip-flops) its structure
and equivalence checks passed with no entry naming a spare, so there is
nothing to accept through entries, and an entry that named them would match
no finding. The floorplan and scan check (``scripts/check_floorplan.tcl``)
holds the spares to their rules. Every spare input must be tied and every
spare output left open, each spare flip-flop must hang on an ungated leaf,
sit in a scan chain and take its own domain's reset, and the version cells
must form eight complete pairs.

Microwave room check
~~~~~~~~~~~~~~~~~~~~

The room check's ``clk_mw`` paths run from the synchronized freed and pop
counts through their Gray decodes and the room compare into the write enable
(``A_MEN``) of each microwave buffer. Their margin follows placement. It was
+0.430 ns in release 1.1, +0.001 ns in run work-d47656b and -1.56 ns in run
work-e90ce8f, where global routing could not buffer the freed count's
decode, and the paths met in run work-cd33b3f. The spares change the
placement around them, so the flow prints the slack of each stream's freed
and pop paths after global routing (lines starting ``Room check``), ``make
room-paths`` reads them on a routed variant with sign-off's slow-corner
extraction, and every run record gives both figures for mw0 and mw1.

The room check stays as it is unless a run shows one of these paths
failing. The fix would then register both decoded counts after their
synchronizers and keep the compare combinational on the segment in progress
and the new length. A registered count lags by one cycle, so a segment that
would just have fitted can be dropped, and that shows at the ports. The
change is therefore made only with the interface specification's drop rule
restated and the locked testbench passing (see *Design review*, section
*Findings on spare cells and revision A1*, T3).

Compact derivative
------------------

A second chip top has less room for the block, so release 1.4 adds a
compact derivative of revision A that gives area back. It is level
``cliffrose_acm_compact``, built as flow variant ``compact``. The RTL
(frozen at 674aa6e), the netlist, the testbench, the clocks and modes, the
port budgets, the pin sides, the layers, the spare cells and the version
pairs are revision A's, and it runs at 120 MHz under revision A's power goal.
``ID`` reads 0x41434D01, as in revision A. Revision B, revision A1 and the
133.3 MHz grade stay on revision A's layout, and the derivative has no grade
or revision of its own. Its locked limits are revision A's, except that the
die must be at most 3,500,000 um2 (12.5% below revision A's 3,999,837 um2)
and 3:2 within 0.1%.

Only the outline and the floorplan differ, and the variant sets them:

.. list-table::
   :header-rows: 1

   * - setting
     - revision A
     - compact
   * - die steps (``ACM_DIE_STEPS``)
     - 243
     - 227
   * - starting utilization target (``ACM_UTILIZATION``)
     - 52%
     - 60.2%
   * - streets of N2 (``ACM_STREET_N2``)
     - 60 um
     - 45 um
   * - streets of S2 (``ACM_STREET_S2``)
     - 60 um
     - 40 um, from the trial (30 um planned)
   * - channel height (``ACM_CHANNEL``)
     - 150 um, snapped to 40 rows
     - 151.2 um, 40 rows
   * - east column kept free of macros (``ACM_EAST_COLUMN``)
     - 180 um
     - 91 um, the strip beside N2
   * - north pins (``ACM_NORTH_PINS``)
     - west half of the east column
     - north edge east of N1
   * - south pins (``ACM_SOUTH_PINS``)
     - east column
     - south edge east of S1
   * - pin order file (``ACM_PIN_ORDER``)
     - revision A's
     - the derivative's, in revision A's order
   * - placement density (``PLACE_DENSITY``)
     - 0.60
     - 0.55
   * - clock tree script (``PRE_CTS_TCL``)
     - ``flow/clock_tree.tcl``
     - ``flow/band_tree.tcl``, by band between the macro rows
   * - rebuffer chains removed after the global route's repair (``ACM_GRT_REMOVE_CHAINS``)
     - no, the layout is released
     - yes
   * - fill opened to a row's end off the tile grid (``ACM_FILL_ROW_ENDS``)
     - no
     - yes
   * - register masters held in the closure rounds (``ACM_ECO_KEEP_REGISTERS``)
     - no
     - yes
   * - closure rounds on sign-off's extraction
     - two
     - three, the last only resizing and swapping

Outline
~~~~~~~

The die stays on revision A's grid of n steps of 10.08 x 6.72 um, so it is
exactly 3:2 and on the routing track grid, and the core keeps the same
margin of three rows on the site grid. The area limit sets n.

.. list-table::
   :header-rows: 1

   * - n
     - die (um)
     - die area (um2)
     - core (um)
     - starting utilization
   * - 225
     - 2268.00 x 1512.00
     - 3,429,216
     - 2244.96 x 1485.54
     - 61.2%
   * - 227
     - 2288.16 x 1525.44
     - 3,490,451
     - 2265.12 x 1496.88
     - 60.2%
   * - 228
     - 2298.24 x 1532.16
     - 3,521,271 (over the limit)
     - 2275.20 x 1504.44
     - 59.7%
   * - 243 (revision A)
     - 2449.44 x 1632.96
     - 3,999,837
     - 2426.40 x 1606.50
     - 52.4%

n = 227 is the largest outline under the limit, 12.7% below revision A, and
the plan takes it. The starting utilization counts 452,290 um2 of standard
cells and 1,590,268 um2 of SRAMs over the core's 3,390,613 um2. The cell
area is the one that gives revision A its 52.40% start at freeze 674aa6e,
and the spares come later, after global placement. The smaller n = 225 is
tried only if the trial at n = 227 shows room (see *Risk and the trial*).
The outline is fixed at the trial placement and then taken as numbers, as
revision A's is.

Widths
~~~~~~

Each macro row is revision A's. It holds buffer A, buffer B and the
descriptor SRAM from the core's west edge, 2073.81 um of macros in all. N1
and S1 keep only their 10 um halos and end 2103.81 um from the core's west
edge, which leaves 161.31 um east of them.

N2 and S2 need streets so that the channels reach the spine, and we size
them from the nets that cross each row. The flow's derating leaves about 3.3
usable vertical tracks per um on Metal2 and Metal4. About 245 nets cross N2.
Each E-band head's bypass carries about 50 of them, and the rest are
descriptor read data and addresses, buffer read addresses and enables, write
and pop counts and status. The microwave streams have no bypass, so we
expected only about 150 nets over S2. The first trial placement counted 267
over N2 and 206 over S2, because the read side of both microwave rows sits in the
microwave channel and all of its read data goes north to the heads and the
egress (see *The trial* below). N2 keeps its 45 um streets and S2 gets 40 um.

.. list-table::
   :header-rows: 1

   * - row
     - nets crossing, planned and at the trial
     - streets (um)
     - usable tracks
     - full, by the trial's count
   * - N2
     - about 245, 267
     - 2 x 45
     - about 297
     - about 90%
   * - S2
     - about 150, 206
     - 2 x 40
     - about 264
     - about 78%
   * - N2 in revision A
     - 227 (placement of the baseline run)
     - 2 x 60
     - about 396
     - about 57%

The strips east of the rows carry the traffic that goes round the rows,
mainly the microwave read data on its way north to the egress, and they hold
the configuration port. Row ends below include the east halo, and the
floorplan log prints both figures for every row. The strip beside N2 is the
narrowest, and we estimate it at about 69% of its derated capacity.

.. list-table::
   :header-rows: 1

   * - row
     - row end from the core's west edge (um)
     - strip east of it (um)
     - strip in revision A (um)
   * - N1, S1
     - 2103.81
     - 161.31
     - 322.59
   * - N2
     - 2173.81
     - 91.31
     - 222.59
   * - S2
     - 2163.81
     - 101.31
     - 222.59

Heights
~~~~~~~

Bands snap to the 3.78 um rows. The 219.77 um SRAMs give macro bands of 59
rows, and the four take 892.08 um, as in revision A. That leaves 604.80 um
at n = 227. Each channel keeps revision A's 40 rows and the spine takes the
rest.

.. list-table::
   :header-rows: 1

   * - band, north to south
     - rows
     - height (um)
     - revision A (um)
   * - N1
     - 59
     - 223.02
     - 223.02
   * - E-band channel
     - 40
     - 151.20
     - 151.20
   * - N2
     - 59
     - 223.02
     - 223.02
   * - spine
     - 80
     - 302.40
     - 412.02
   * - S2
     - 59
     - 223.02
     - 223.02
   * - microwave channel
     - 40
     - 151.20
     - 151.20
   * - S1
     - 59
     - 223.02
     - 223.02
   * - core
     - 396
     - 1496.88
     - 1606.50

A channel is cut only if the trial shows it under half full, and never
below 27 rows (102.06 um). The 110 E-band stream pins at the mouth of the
E-band channel need 109 x 0.84 + 10 = 101.6 um of the west edge, at two
tracks apart and 5 um in from either end, and the macro step stops on a
shorter channel. The egress queue and registers stay in the north-east
corner beside N1, the configuration port below the north edge, and the
microwave pin registers in the south-east corner beside S1.

Pins
~~~~

An east column narrow enough to leave the streets would put the north and
south pins closer than the pin step's floor of two tracks (0.96 um across).
The derivative keeps no room for revision B's egress, so the configuration
pins spread over the north edge east of N1 and the microwave pins over the
south edge east of S1, each stretch running from the row's end to the die's
corner. The derivative's pin order file names these stretches, the floorplan
check uses the same ones, and the pin step prints every stretch's pitch.
Every other interface keeps revision A's stretch.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge, stretch
     - length (um)
     - pitch (um)
   * - E-band streams
     - 110
     - west, E-band channel
     - 151.20
     - 1.30
   * - E-band reports and commands
     - 36
     - west, spine
     - 302.40
     - 8.35
   * - egress
     - 69
     - east, N2 to the north edge
     - 597.24
     - 8.64
   * - test
     - 18
     - east, S2 to the south edge
     - 597.24
     - 34.54
   * - configuration, ``clk_core``, ``rst_core_n``
     - 72
     - north, east of N1
     - 172.83
     - 2.29
   * - microwave streams, reports and commands, ``clk_mw``, ``rst_mw_n``
     - 138
     - south, east of S1
     - 172.83
     - 1.19

The pitch is the stretch's length less 10 um, divided by the number of gaps
between its pins. The floor is 0.96 um on the north and south edges and
0.84 um on the east and west ones.

Grid, trees, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything else comes from revision A's scripts, run on the variant. The
power grid keeps its strap pitch (TopMetal1 every 75.6 um, Metal5 over the
SRAMs every 30 um). Sign-off's supply sources sit on the derivative's own
TopMetal1 straps in revision A's pattern, every other strap of a net and
every 151.2 um along it. The clock trees are built by the same script to the
same aims, and the port registers are held at their pins as in revision A.
The read registers of the eight 512x32 buffer macros are held at their
macros' pins too, in the first row past the halo, for the flow's global
placement (``flow/capture_registers.tcl``). Without that, global placement
put one of them, ``u_mw0_buffer.read_data[42]``, across its macro from its
pin, beside the registers that read it, and its wire ran round the macro
through a street behind three buffers: -0.03 ns at 7.5 ns in the third
closure round of the layout of 99e7339, where every other buffer macro's
read path kept 0.46 ns or more and the descriptor macros' 1.48 ns or more.
The spare step places gate groups by tile and the same 24 spare flip-flops.
We expected about 30 groups on the smaller die of 8 by 6 tiles, but the
denser spine and strips put 150 logic cells into more tiles, and the trial
placements got 37 and 38. The eight version pairs stand
beside the configuration registers, and scan keeps its eight chains.

Risk and the trial
~~~~~~~~~~~~~~~~~~

Wires get shorter in the spine and east of the rows, so we expect setup,
clock insertion and power at or better than revision A's. The risk is
density. The spine has about 31% less area for the same logic (302.40 x
2265.12 um against 412.02 x 2426.40 um), and the strips east of the rows are
half as wide as revision A's or less, while they still carry the microwave
pins and pin registers, the egress and the configuration port.

The trial settles it before any detailed routing. We count the nets that
cross each row in the netlist and read congestion by band at the trial's
global routing, N2 first, and the streets and channel heights are set from
those figures. n = 225 is tried only if the N2 streets and the strip beside
N2 come out under 60% of their derated capacity. At n = 225 that strip
would be 71.15 um and the spine 291.06 um.

The trial
~~~~~~~~~

Two trials ran through placement and global routing at n = 227 before any
detailed routing (runs compact-trial-1 and compact-trial-2 in the run record
of the derivative). The band report (``make compact-band-report``) counts the
nets that cross each row from the placed pins, and reads the global router's
grid as demand over derated capacity, vertically across the middle of each
row and in both directions over the channels and the spine.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1 (S2 streets 30 um)
     - trial 2 (S2 streets 40 um)
     - revision A (release 1.3)
   * - nets crossing N2, S2 at placement
     - 267, 206
     - 262, 196
     - 227, 200
   * - N2 streets (west, east), strip
     - 91%, 86%, 62%
     - 94%, 83%, 60%
     - 53%, 86%, 35%
   * - S2 streets (west, east), strip
     - 96%, 100%, 33%
     - 89%, 100%, 26%
     - 36%, 91%, 19%
   * - E-band channel, horizontal and vertical
     - 47%, 19%
     - 47%, 19%
     - 39%, 16%
   * - spine, horizontal and vertical
     - 28%, 23%
     - 28%, 23%
     - 21%, 19%
   * - microwave channel, horizontal and vertical
     - 32%, 19%
     - 32%, 19%
     - 28%, 17%
   * - overflow at global routing
     - none
     - none
     - none
   * - cell density at global routing, spine and strip beside N2
     - 23%, 64%
     - 24%, 61%
     - 14%, 54%
   * - setup at 7.5 ns after placement, after global routing
     - -0.041, -0.277 ns
     - -0.057, +0.096 ns
     - -0.134, +0.116 ns

Trial 1 filled S2's 30 um streets to the limit, so S2 got 40 um for trial 2.
The eastern street of S2 still reads 100% there, as the router fills the
street nearest the egress first and sends the rest west or round the row,
and revision A's eastern S2 street read 91% with its worst gcells at 100%
and routed clean. N2's streets stay at 45 um, because wider ones would
narrow the strip beside N2, which holds the densest logic of the block.

The N2 streets and the strip beside N2 are far above 60% of their derated
capacity, so n = 225 was not tried and n = 227 is the outline. Both channels
are under half full on average, but their pin mouths and capture registers
reach 100% in single gcells, and the spine that a cut would widen is neither
dense nor crowded, so the channels keep 151.20 um.

Trial 1's worst path after global routing ran through 40 ``buf_1`` in 30 um
that the flow's setup repair had strung on a side path of the status
counters. The derivative's variant therefore takes rebuffer chains out after
the global route's repair, as the clock tree step does in both variants.
Trial 2 had none, and met 7.5 ns at global routing.

The closing layout came from the second attempt at closure. The first
attempt, with revision A's two rounds, missed setup by 0.005 ns at
8.333 ns, the clock-pin slew by 4.7 ps and pSD.k in five places, and the
last three settings above answer those causes (run record of the
derivative). The derivative signs off at 120 MHz with +0.615 ns of setup and
38.35 mW, and its figures against revision A's stand in the README.


The derivative at 133.3 MHz
---------------------------

The second chip top takes the fast bin too, so the compact derivative is
signed off at 133.3 MHz as well as at 120 MHz, on one closing database, as
revision A is. Its 7.5 ns grade has its own sign-off configuration
(``signoff/cliffrose_acm_compact_133.toml``), with the fast grade's limits,
the derivative's outline and revision A's 133.3 MHz design file, so its
bench, power workload and IR drop run at 7.5 ns. Revisions A, B and A1 and
revision A's fast grade do not change, because revision A's base layers are
those that revision A1 was made on in metal.

Clock trees by band
~~~~~~~~~~~~~~~~~~~

The derivative's trees are built by ``flow/band_tree.tcl``, a file that
revision A's stages do not read. Release 1.4's tree grouped each upper level
by halving the sinks' box without regard to the macro rows, and one
fifth-level net of ``clk_core`` had its driver north of row S2 and four
sinks south of it. The router took it round S2's east end, 1.2 to 2.0 mm of
wire to sinks 0.3 to 0.75 mm away, which gave 0.28 to 0.30 ns of wire delay
and a skew of 0.817 ns.

The inner macro rows (N2 and S2) split the core into three bands that a wire
can leave only through a street or past a row's east end: the E-band
channel, the spine and the microwave channel. A sink joins the band on its
side of the nearest row's centre line, so a sink in a strip east of the rows
or above a descriptor SRAM joins the band it faces. Leaves and level 2 are
built as in revision A's tree, with a clock gate copy serving leaves of one
band only. Above level 2 each band is clustered on its own up to one band
root, so no net below a band root crosses a row. Every band's subtree gets
the depth of the deepest one: the deepest band clusters eight at a time, and
a smaller band takes at each level the smallest cluster size that still
reaches one root at that depth. A top buffer in the band with the most sinks
(the spine for ``clk_core``, the microwave channel for ``clk_mw``) drives the
band roots. The root of every other band stands at the mouth of the street
nearest the top buffer's band root, on its own side of the row, so the one
net that crosses a row runs straight up that street. Both clocks pick the
streets at x = 1443 and 1450 um, which line up across S2 and N2.

.. list-table::
   :header-rows: 1

   * - clock
     - level-2 sinks in the microwave channel, spine and E-band channel
     - band roots at level
     - top buffer in
   * - ``clk_core``
     - 107, 371 and 214 (5,182 registers, 119 clock gates, 12 SRAMs)
     - 6
     - the spine
   * - ``clk_mw``
     - 44, 1 and none (402 registers, 2 clock gates, 6 SRAMs)
     - 5
     - the microwave channel

Twelve ``clk_mw`` registers, the freed and pop count synchronizers of mw0,
stand in the spine above mw0's descriptor SRAM. Their band reaches its root
through stages of one load each, which are fast, and they arrive about
0.35 ns before the other ``clk_mw`` registers. We leave them early. Their
outputs start the microwave room check into the buffer's ``A_MEN``, the one
``clk_mw`` path the project watches in every run, and three buf_1 stages
that would bring them to the mean would take those 0.35 ns off that path
(+0.332 ns at the working build's global routing). The ``clk_mw`` skew
figure carries them.

SRAM lead
~~~~~~~~~

Each SRAM buffer still hangs on the level above the band's level-4 buffers.
After the tree is sized, the script reads each macro's lead against the
mean clock arrival of the registers that launch into its inputs on the same
clock, on the flow's placement parasitics. Where the lead is above 0.7 ns, a
trim buffer goes in front of the SRAM buffer, in the size whose lead comes
nearest 0.65 ns. On the working build two ``clk_mw`` macros (mw0's and mw1's
odd buffers) were trimmed, from 0.744 and 0.719 ns to 0.632 and 0.606 ns,
and every other lead was already within 0.593 to 0.698 ns of its launching
registers.

Repeatable builds
~~~~~~~~~~~~~~~~~

A release must rebuild its databases exactly at a fixed thread count. In
release 1.4 the derivative's fill database of the working build differed from
the release run's. That working build had kept a fill database from before
the fill script's row-end change, because the flow redoes a stage when its
input databases are newer, not when its script changes. Two fill runs of the
same routed database with the current script gave the release run's
database both times. The global-route database also differed between builds
(revision A's in every build, with the same log). The field is the pin
access table that the stage stores: it redoes pin access piecemeal for
moved cells and new antenna diodes, and the diode's two access patterns swap
numbers and access points repeat pins a varying number of times. Detailed
routing builds its own table, so every routed database was equal. The
derivative's global routing therefore ends with one full pin access pass,
which stores the same table every time (``ACM_GRT_PIN_ACCESS``). The pass
also stores a second set of access points for the ports, which stays in the
routed database, so it stays off in revision A, whose routed and fill
databases it would change. Revision A's global-route database still varies,
and the release list of hashes says so.

``make hashes`` compares every result file of revisions A, B and A1 with
release 1.4's list (``runs/hashes-1.4.txt``, written by
``scripts/db_hashes.py``). GDS and SPEF files carry their writing time and
are left out. ``make base-xor`` compares revision A's GDS below Metal1's
routing with another build's by XOR, layer by layer.

Long-haul derivative
--------------------

A long-haul product pairs the E-band link with a microwave hop several times
longer than today's, so the delay between the two links can exceed what
revision A absorbs. The long-haul derivative (level ``cliffrose_acm_deep``,
flow variant ``deep``, sign-off configuration
``signoff/cliffrose_acm_deep.toml``) doubles both memories of each stream.
Its buffer is a pair of ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (685.49 by
385.37 um) and its descriptor queue one ``RM_IHPSG13_2P_512x32_c2_bm_bist``
(685.49 by 219.77 um), so it still has twelve macros. It runs at 120 MHz
only. Revisions A, B and A1, revision A's 133.3 MHz grade and the compact
derivative at both grades do not change.

Function
~~~~~~~~

The deskew ranges double. At full rate one-pair segments fill the
descriptors after 512 + ``HEAD_DEPTH`` segments, which takes 8.7 us on an
E-band stream and 10.5 us on a microwave one (4.5 and 5.4 us in revision A).
Long segments fill the buffer after 1024 pairs, 17.1 and 20.5 us (8.5 and
10.2 us). Ports, registers, throughput and the 8-cycle E-band latency are
revision A's. Only ``ID`` changes, so that software can tell the two ranges
apart: it reads 0x41434D81, bit 7 of its low byte marking the deeper
memories, and the version pairs carry that byte as in revision A.

RTL
~~~

The top has two parameters, ``BUFFER_PAIRS`` (512 or 1024) and
``DESCRIPTORS`` (256 or 512), and every width follows from them: the room
checks and used counts, one bit wider; the descriptor's first-pair field,
bits 30:21 in the derivative, which takes bit 30 from the zero field; the
head's ring entries, the read pointers, and the write, pop and freed counts;
and the Gray-coded pointers and counts that cross between ``clk_mw`` and
``clk_core``, one bit wider with the same bounds in ns. The sign-off
benches cannot override parameters, so the define ``ACM_DEEP`` chooses the
derivative's values, in the RTL and in the bench alike. A wrapper
``acm_sram_2p_1024x32`` joins the others, and the 512x32 wrapper also serves
as the derivative's descriptor queue. The define chooses each wrapper around
its instance, so no instance of revision A moves into a generate block or
changes its name.

This is a change to the frozen RTL for a new product, and revision A's
layout must not move, because revision A1 was made in metal on its base
layers. So revision A's databases from ``1_synth.odb`` on must equal release
1.5's bit for bit, names and order included, and so must those of revisions
B and A1. Yosys writes each cell's RTL file and line into the text netlists,
so those files change wherever the RTL text moves. ``make hashes`` compares
them with every source attribute blanked instead. Revision A's synthesis
reads an explicit list of its files, so the new wrapper does not enter it.
A formal equivalence run of the new RTL without the define against the RTL
of the freeze commit (674aa6e) shows the function unchanged, and revision
A1's patch still applies without fuzz, because the derivative's lines stay
outside its hunks.

Bench
~~~~~

The bench takes the same two sizes by the same define and derives every
capacity test from them. Without the define it runs the released checks
with the released values. The extra late-pop bench, which fills mw1 with
four-pair segments until the next one drops, takes its counts from the sizes
too and runs in both configurations, because it is the only full-buffer
check on the freed count, which widens. Our four-state run and counter-wrap
check take the derivative's define and macro models.

The design already has twelve bench runs, sign-off's most, so the
derivative's checks go into the existing ``deskew`` and ``resets`` runs: the
buffer fills at 1024 pairs and not before, the descriptors at
512 + ``HEAD_DEPTH``, a deskew run goes beyond revision A's limits on an
E-band and a microwave stream, the pointers and Gray-coded counts pass
through their wrap, and each clock domain's reset is asserted alone in
mid-traffic with a buffer more than half full, with an access in the first
cycle after it ends. The deskew run prints two figures. ``buffer_pairs`` is
the most pairs that one stream's buffer held at once: 512 in revision A,
where the probe's 127 four-pair and one three-pair segments leave room for
one more one-pair segment. ``descriptor_segments`` is the count of one-pair
segments held before the first drop, 256 + 12 in revision A. The
derivative's limits ask for at least 1024 and 524, since the block is built
with ``HEAD_DEPTH`` 12.

Timing
~~~~~~

The 1024x32 reads in 7.41 to 7.55 ns at the slow corner (the 512x32 in 6.56
to 6.70 ns), with the 512x32's input setup and hold. At 8.333 ns its read
path needs 7.93 ns (access at the largest load, with the 5% derate), 0.37 ns
of capture register setup, 0.25 ns of uncertainty and 0.05 ns of OCV, 8.60
ns in all, less the macro's clock lead. A lead L therefore leaves L - 0.27 ns
for the wire to the capture register and the lead's own spread, which is
0.33 to 0.43 ns in the 0.6 to 0.7 ns window, against 1.23 to 1.33 ns for a
512x32 buffer in revision A. The capture registers stand at the pins, so
this is enough, and every SRAM clock pin keeps the window. Only if the
trial's read paths fail does the derivative get a larger lead on ``B_CLK``,
as a setting of the deep variant. The 512x32 descriptor queue now reads as
revision A's buffers do, with 1.23 ns or more to spare, into a capture
register at its pins. At 7.5 ns the buffer read path would need a lead of
about 1.1 ns plus the wire, so no 133.3 MHz grade is planned.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The long-haul chip top keeps revision A's column width for the block and
gives it more height, so the derivative keeps revision A's die width (243
steps, 2449.44 um), its bands, streets, channels and east column, and only
the macro bands grow. A 385.37 um macro takes 102 rows (385.56 um), so the
core is 4 x 102 + 2 x 40 + 109 = 597 rows, 2256.66 um, and the die is 340
steps of 6.72 um, 2284.80 um tall.

.. list-table::
   :header-rows: 1

   * - figure
     - long-haul derivative
     - revision A
   * - die
     - 2449.44 x 2284.80 um, 5,596,481 um2, aspect 1.072
     - 2449.44 x 1632.96 um, 3,999,837 um2, 3:2
   * - core rows
     - 597 (macro bands of 102, channels of 40, spine of 109)
     - 425
   * - macro area
     - 2,715,939 um2
     - 1,590,268 um2
   * - starting utilization
     - about 58%
     - 52.40%

About 455,000 um2 of cells sit with 2,715,939 um2 of macros in a core of
5,475,560 um2. The rise in utilization is all macro area, and the cell area
between the rows is revision A's, so the logic sees revision A's density. A
3:2 die at this height would be about 3,430 um wide and 41% used, and one at
52% would not hold four macro rows of this height with the channels and
spine. The limits allow at most 5,600,000 um2 at an aspect of 1.066 to
1.078, so rows may move between the channels and the spine after the trial,
but the die cannot grow.

Each row holds buffer A, buffer B and the descriptor SRAM from the west edge,
2056.47 um of macros, in revision A's orientations, so the pins of N1 and N2
face the E-band channel and those of S2 and S1 the microwave channel. The
descriptor SRAM is 165.6 um shorter than its band and keeps revision A's
place in it. In N1 and S1 it lies against the core edge, so the pocket
between it and the channel joins the channel's band. In N2 and S2 it lies
against the channel, so its pocket opens to the spine. Those two pockets
are blocked to cells: the placer reads the channel's logic as near them,
through the SRAM, while every wire runs round the SRAM, and in the first
trial an eb1 bypass path crossed N2 three times for -2.2 ns. Pins keep revision
A's edges and order, with stretches taken from the new band positions. The
power grid keeps revision A's pitch, and sign-off's supply sources are
written from the derivative's own straps. Port registers, spare gate groups
by the tile rule, the 24 spare flip-flops, the version pairs and the eight
scan chains all come from revision A's scripts. Power is reported, with no
goal.

Where it will be fought
~~~~~~~~~~~~~~~~~~~~~~~

Rows N2 and S2 are 165.6 um taller, so every net that crosses them (about
230 to 270 a row: the E-band bypass, descriptor read data, read addresses,
counts and status) runs 165.6 um further through its street, and so does
every clock net that joins a channel to the spine. The buffer read path
keeps 0.33 to 0.43 ns for wire and lead spread instead of 1.23 to 1.33 ns.
The trial runs through placement and global routing before any detailed
routing and reads the crossings per row, the global-route fill by band, the
read paths of all eight buffers at the planned lead and the E-band bypass.

Clock trees
~~~~~~~~~~~

The derivative uses the compact's band tree. That tree made the compact's
``clk_mw`` worse than release 1.4's (skew 0.511 against 0.271 ns, insertion
1.535 against 1.356 ns), through an extra top level and twelve mw0
synchronizer registers in the spine that arrive 0.35 ns early and also
launch the microwave room check. The fix comes first, at its cause, as a
band-tree setting whose default rebuilds release 1.5's compact tree, with a
trace of the compact's 0.21 ns loss on the room check at 120 MHz. The
compact takes the setting only if both its grades still pass with better
``clk_mw`` figures, and is then signed off again; otherwise its databases
equal release 1.5's. Every stage of every variant is redone when a script it
reads changes, so a tree change is never first seen in a release run. The
aims are revision A's: ``clk_core`` 1.6 ns and 0.30 ns, ``clk_mw`` 1.0 ns
and 0.25 ns, SRAM lead 0.6 to 0.7 ns, and no net above the leaves with more
than 0.13 ns of wire delay.

If the derivative misses a target after three different, well-founded
attempts at its cause, it stays listed with its best figure and cause, the
level is not signed off, and the other levels keep their own verdicts.
