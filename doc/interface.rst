Interface of cliffrose-acm
==========================

cliffrose-acm takes segments from four radio streams, two E-band MIMO streams
on the core clock and two microwave carriers on their own clock, and releases
them in sequence-number order on one 64-bit AXI4-Stream egress. A quality
tracker and a mode controller command the radios, and a packet port on the
core clock carries configuration and status. This page is what a user of the
block sees at its ports and registers, and it is the reference for the
testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 120 MHz (8.333 ns)
   * - ``rst_core_n``
     - in
     - core reset, active low, asserted asynchronously
   * - ``clk_mw``
     - in
     - microwave clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_mw_n``
     - in
     - microwave reset, active low, taken at ``clk_mw`` edges

Every port below belongs to one of the two clocks and is sampled or driven on
its rising edge.

Streams
-------

The four stream ports share one format. ``eb0_`` and ``eb1_`` are on
``clk_core`` and ``mw0_`` and ``mw1_`` on ``clk_mw``.

.. list-table::
   :header-rows: 1

   * - port (``eb0_`` shown)
     - width
     - description
   * - ``eb0_valid``
     - 1
     - ``eb0_data`` holds a word
   * - ``eb0_data``
     - 32
     - word
   * - ``eb0_start``
     - 1
     - first word of a segment (with ``eb0_valid``)
   * - ``eb0_seq``
     - 16
     - sequence number, read with ``eb0_start``
   * - ``eb0_len``
     - 2
     - segment length minus one, in word pairs (1 to 4 pairs)
   * - ``eb0_epoch``
     - 3
     - mode epoch of the segment, read with ``eb0_start``

A segment is ``2 * (len + 1)`` words. The header fields are read only in the
cycle that carries ``start``. Idle cycles (``valid`` low) may fall anywhere,
also inside a segment. A stream cannot be stalled, so the block takes or
drops every word.

Words are paired in arrival order: the first word of a pair leaves on
``m_axis_tdata[31:0]`` and the second on ``m_axis_tdata[63:32]``, so a segment
of ``len + 1`` pairs leaves as ``len + 1`` beats.

The block checks room at the first word. A segment needs ``len + 1`` free
pairs in the stream's deskew buffer (512 pairs, 1024 in the long-haul
derivative) and one free descriptor slot (256 in the descriptor memory, 512
in the long-haul derivative, plus ``HEAD_DEPTH`` at the stream head). If
either is short, the whole segment is dropped and counted in ``DROPPED``.
A segment is complete when its last word is taken; only then can the merger
see it.

Malformed input is handled as follows.

* A ``start`` before the last word of the open segment ends that segment
  unfinished. It is discarded, counted in ``MALFORMED``, and the new segment
  begins normally. A segment dropped at its first word is not open, so a
  ``start`` within it counts nothing more.
* A word with ``valid`` and without ``start`` while no segment is open is
  discarded and not counted.

Egress
------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``m_axis_tvalid``
     - out
     - 1
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - one word pair
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a segment
   * - ``m_axis_tuser``
     - out
     - 2
     - source stream of the segment (0 ``eb0``, 1 ``eb1``, 2 ``mw0``, 3 ``mw1``)

The egress follows AXI4-Stream: once ``m_axis_tvalid`` is high, it and the
other outputs stay unchanged until the beat is taken. ``m_axis_tready`` may
stay low for any number of cycles and nothing is lost. Each segment leaves as
consecutive beats with ``m_axis_tlast`` on its last one, and segments never
interleave.

Release order
-------------

The merger keeps an expected number ``E``, an active stream set ``A`` and a
flag ``synced``. For the front segment of a stream with number ``s`` the
distance is ``d = (s - E) mod 65536``. A front is *late* when ``d >= 32768``
and *equal* when ``d = 0``.

In every core cycle in which the merger is free (it is not issuing the beats
of a longer segment, and the egress has room), the first rule that applies is
taken.

1. Late. If ``synced`` and a front is late, that front is removed without
   release and counted in ``LATE`` (lowest stream first). After
   ``RESYNC_RUN`` late removals in a row, with no release between, ``synced``
   is cleared and ``RESYNCS`` counts it.
2. Equal. If ``synced`` and a front is equal, it is released.
3. All present. If every stream in ``A`` holds a front, the lowest of all
   fronts, also of streams outside ``A``, is released. When ``synced``,
   lowest means the smallest ``d`` and the numbers skipped (``d``) are added
   to ``LOST``. When not ``synced``, lowest is the modular minimum of the
   fronts (``a`` is below ``b`` when ``(b - a) mod 65536`` lies in 1 to
   32767), nothing is counted, and ``synced`` is set.
4. Timeout. Otherwise, if fronts have waited ``T`` cycles, counted in free
   cycles without a late removal since the last release or the last free
   cycle without a front, the lowest front is released as in rule 3, and
   every stream of ``A`` without a front leaves ``A`` (``SKIPS`` counts the
   event). ``T`` is ``SKIP_TIMEOUT``, or ``SWITCH_TIMEOUT`` while a switch is
   in progress.

A release sets ``E`` to ``s + 1``. A stream outside ``A`` that shows a front
rejoins ``A`` if it belongs to the active link mode. A late or repeated
segment therefore never blocks its stream and never moves ``E`` back. Equal
numbers held by two streams leave in stream order: the first is released and
the second then becomes late.

After a core reset, ``E`` is 0, ``synced`` is clear and ``A`` holds the
streams of the active row. Forwarding therefore resumes with the first
segments that arrive, whatever numbers the transmitter is at. After a long
outage, ``RESYNC_RUN`` late removals in a row bring the merger back to the
same state.

Example. With ``A = {eb0, eb1}`` and ``E = 100``, ``eb0`` holds 101 and
``eb1`` is empty. Nothing is released until ``eb1`` shows a front or ``T``
cycles pass. If ``eb1`` then shows 100, 100 is released (rule 2), then 101.
If ``eb1`` shows 103 instead, 101 is released (rule 3), and 100 is counted
in ``LOST``.

Link modes and switches
-----------------------

A link mode is one row of the mode table (eight rows, ``ROW_LINK`` and
``ROW_LEVELS``). The row gives the E-band rank, bandwidth and modulation, the
microwave bandwidth and modulation, and the streams that carry traffic in
that mode. The block starts in row 0 with epoch 0.

A switch to row ``t`` is requested by the tracker (``CONTROL.auto`` set) or by
a write to ``SWITCH``. The mode controller copies row ``t`` at the start of
the switch, so later writes to that row take effect only at the next switch.
It increments the epoch (modulo 8) and sends the new settings with the new
epoch on ``eb_cmd_`` and ``mw_cmd_``. The transmitters mark every segment sent
under the new mode with the new epoch.

At the start of a switch the new row's streams join ``A``, also those that
had timed out, and ``SWITCH_TIMEOUT`` replaces ``SKIP_TIMEOUT``. Any other
stream that had timed out stays out until it shows a front. Streams that
only the old row uses leave ``A`` at the first release of a new-epoch
segment, which can come after the switch is complete. Until that release
the streams of both rows count as the active link mode for rejoining. A
stream still to leave when the next switch starts leaves at the first release
of that switch's epoch, unless the new row uses it.

The switch is complete when every stream of the new row has shown a
new-epoch front or has timed out of ``A``, or once ``SWITCH_TIMEOUT`` core
cycles have passed since the first new-epoch segment was released, and the
microwave side has driven its new command. A joining stream whose first
new-epoch segments arrive within ``SWITCH_TIMEOUT`` cycles of that first
release loses nothing.
``STATUS.busy`` is set until the switch is complete, and a write to
``SWITCH`` made meanwhile is held (section *Simultaneous requests*). The
merger never stops during a switch. A timeout needs a waiting front, so a
switch made while every link is idle completes with the first traffic of the
new mode.

A request, also a held one, is ignored when its row is the active row at the
time it would start. A tracker step reaches the mode controller at the edge
after the tracker decides it, and a write to ``SWITCH`` that arrives in that
cycle wins and the step is dropped. A step is therefore never taken from a row
that is no longer active. After a core reset the block sends row 0's settings
with epoch 0 once on both links, which is not a switch and does not set
``busy``.

Reports and commands
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - direction
     - description
   * - ``eb_rpt_valid``
     - core
     - in
     - report strobe
   * - ``eb_rpt_snr0``, ``eb_rpt_snr1``
     - core
     - in, 8 each
     - SNR of ``eb0`` and ``eb1`` in 0.25 dB steps
   * - ``eb_rpt_cond``
     - core
     - in, 8
     - E-band channel condition, 255 best
   * - ``eb_cmd_valid``
     - core
     - out
     - command strobe, one cycle
   * - ``eb_cmd_rank``
     - core
     - out, 2
     - MIMO streams in use (0 means the E-band link carries nothing)
   * - ``eb_cmd_bw``, ``eb_cmd_mod``
     - core
     - out, 2 and 3
     - bandwidth and modulation codes
   * - ``eb_cmd_epoch``
     - core
     - out, 3
     - epoch that the new settings take
   * - ``mw_rpt_valid``
     - mw
     - in
     - report strobe
   * - ``mw_rpt_snr0``, ``mw_rpt_snr1``
     - mw
     - in, 8 each
     - SNR of ``mw0`` and ``mw1`` in 0.25 dB steps
   * - ``mw_cmd_valid``
     - mw
     - out
     - command strobe, one cycle
   * - ``mw_cmd_bw``, ``mw_cmd_mod``
     - mw
     - out, 2 and 3
     - bandwidth and modulation codes
   * - ``mw_cmd_epoch``
     - mw
     - out, 3
     - epoch that the new settings take

Command fields hold their value between strobes. Reports are taken at any
rate. A microwave report reaches the tracker through a handshake that takes
about ten core cycles and carries one report at a time. A report sampled at a
rising edge of ``clk_mw`` waits in a slot and starts to cross at the fourth
edge after it. If the previous report is still crossing then, it starts at the
first edge on which the handshake is free again, which is six or seven edges
after the previous one started, depending on the phase of the two clocks. A
newer report sampled before the waiting one has started replaces it, so the
tracker sees the latest report and need not see every one.

For example, reports sampled at edges 0, 5 and 11 all reach the tracker. The
first starts at edge 4 and the second at edge 10 or 11, no later than the
third is sampled. A second report at edge 3 would have replaced the first.

Quality tracker
---------------

Each report updates a filtered value per quantity with
``f = f + (x - f) / 2^k``, where ``k`` is ``TRACKER.shift`` and the step is
rounded away from zero, so that ``f`` reaches a steady input exactly. The
first report after reset loads ``f = x``. The E-band quality ``q`` is the
lower filtered SNR of the E-band streams that the active row uses (255 when
it uses none). At each E-band report the slope ``m`` is filtered the same way
from the change of ``q`` since the previous report, with
``TRACKER.slope_shift``. The first E-band report only sets the reference for
that change, and so does the first one after a switch, because the new row
can use other streams for ``q``. The first change of ``q`` after reset loads
``m``, also when a switch comes between the first E-band reports. ``m`` is
kept from -255 to 255 and compared with ``TRACKER.slope_limit`` at that
width.

An E-band report updates the filtered condition one edge after its pin
register, ``q`` one edge later and ``m`` one edge after ``q``. No step is
decided while a report is part way through, so ``q``, the filtered condition
and ``m`` of one report are always judged together. Reports that come every
cycle or every other cycle therefore hold every decision until they space
out.

The tracker takes no step before the first E-band report after a core reset.
After that, with ``CONTROL.auto`` set and the mode controller idle (no switch
in progress or starting, no microwave command outstanding, and no write to
``SWITCH`` held or arriving in that cycle), in active row ``r``:

* step down to row ``r + 1`` (if ``r < 7``) when ``q < ROW_LEVELS[r].snr_down``,
  or the filtered condition is below ``ROW_LEVELS[r].cond_down``, or ``m`` is
  below ``TRACKER.slope_limit`` (a fast fade);
* step up to row ``r - 1`` (if ``r > 0``) when ``q >= ROW_LEVELS[r].snr_up``
  and the filtered condition is at least ``ROW_LEVELS[r].cond_up`` and
  ``m >= 0``, and all three have held for ``TRACKER.dwell`` cycles.

No step is taken for ``TRACKER.dwell`` cycles after a switch completes (the
value in force at completion), and the step-up conditions are counted only
from then, so a step up comes two dwells after a completion at the earliest.
The gap between ``snr_up`` of a row and ``snr_down`` of the row above it is
the hysteresis, and it is the table's to set.

Configuration packets
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     - 1, 1
     - request word handshake
   * - ``cfg_in_data``
     - in
     - 32
     - request word
   * - ``cfg_in_last``
     - in
     - 1
     - last word of a request packet
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     - 1, 1
     - response word handshake
   * - ``cfg_out_data``
     - out
     - 32
     - response word
   * - ``cfg_out_last``
     - out
     - 1
     - last word of a response packet

A word moves when ``valid`` and ``ready`` are both high. ``cfg_in_ready``
comes from a flop and is high while the input queue has room.
``cfg_out_ready`` may stay low for any number of cycles and nothing is lost.

A request is a header word, followed by one data word for a write.

.. list-table::
   :header-rows: 1

   * - bits
     - request header
     - response header
   * - 31:30
     - operation: 1 write, 2 read
     - operation, as requested
   * - 29:24
     - tag
     - tag, as requested
   * - 23:16
     - zero
     - status: 0 done, 1 no such register, 2 malformed packet, 3 read-only
   * - 15:8
     - zero
     - zero
   * - 7:0
     - register address
     - register address, as requested

Every request packet gets exactly one response packet, in request order. A
read that is done answers with the header and the register value (two words);
every other response is the header alone. A packet is malformed when its
operation is 0 or 3, or it has the wrong number of words (a write ends at the
header, a write or read runs past the words it needs). A malformed packet is
consumed up to its ``last`` word, answers status 2 whatever its address,
changes no register, and counts in ``CFG_ERRORS``, as do answers with status
1 and 3. Reserved bits are ignored.

Registers
---------

Addresses are word addresses. RW registers read back what was written, in the
bits shown, and the other bits read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x41434D01
     - block identifier and version
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000001
     - [0] ``auto``: the tracker requests switches
   * - 0x02
     - ``SWITCH``
     - RW
     - 0x00000000
     - [2:0] target row. A write requests a switch to that row.
   * - 0x03
     - ``SKIP_TIMEOUT``
     - RW
     - 0x00000040
     - [15:0] cycles
   * - 0x04
     - ``SWITCH_TIMEOUT``
     - RW
     - 0x00000400
     - [15:0] cycles
   * - 0x05
     - ``RESYNC_RUN``
     - RW
     - 0x00000040
     - [15:0] late removals in a row that clear ``synced`` (0 never)
   * - 0x06
     - ``TRACKER``
     - RW
     - 0x0400F843
     - [3:0] ``shift``, [7:4] ``slope_shift``, [15:8] ``slope_limit``
       (signed), [31:16] ``dwell`` cycles
   * - 0x07
     - ``STATUS``
     - RO
     -
     - [2:0] active row, [5:3] epoch, [6] ``busy`` (switch in progress),
       [7] microwave side in reset, [11:8] active set ``A``
       (eb0, eb1, mw0, mw1 from bit 8), [12] ``synced``
   * - 0x08
     - ``CLEAR``
     - WO
     -
     - [0] write 1 to clear every counter; reads as 0
   * - 0x09
     - ``QUALITY``
     - RO
     -
     - filtered SNR of eb0 [7:0], eb1 [15:8], mw0 [23:16], mw1 [31:24]
   * - 0x0A
     - ``CHANNEL``
     - RO
     -
     - [7:0] filtered condition, [15:8] slope ``m`` (signed, saturated to
       -128 to 127), [23:16] ``q``
   * - 0x10 + 2r
     - ``ROW_LINK`` r
     - RW
     - see below
     - [1:0] E-band rank, [3:2] E-band bandwidth, [6:4] E-band modulation,
       [8:7] microwave bandwidth, [11:9] microwave modulation,
       [15:12] streams (eb0, eb1, mw0, mw1 from bit 12)
   * - 0x11 + 2r
     - ``ROW_LEVELS`` r
     - RW
     - see below
     - [7:0] ``snr_down``, [15:8] ``snr_up``, [23:16] ``cond_down``,
       [31:24] ``cond_up``
   * - 0x40 + 8s + k
     - stream counters
     - RO
     - 0
     - stream ``s`` (0 eb0, 1 eb1, 2 mw0, 3 mw1); ``k``: 0 ``ACCEPTED``
       (segments completed, their last word taken), 1 ``DROPPED``,
       2 ``MALFORMED`` (a segment cut short counts here only), 3 ``LATE``,
       4 ``RELEASED``
   * - 0x60
     - ``LOST``
     - RO
     - 0
     - sequence numbers skipped
   * - 0x61
     - ``SKIPS``
     - RO
     - 0
     - timeouts that removed streams from ``A``
   * - 0x62
     - ``SWITCHES``
     - RO
     - 0
     - switches started
   * - 0x63
     - ``RESYNCS``
     - RO
     - 0
     - times ``synced`` was cleared by late removals
   * - 0x64
     - ``CFG_ERRORS``
     - RO
     - 0
     - error responses sent

Counters are 32 bits and wrap. Any address not in the table answers status
1, and a write to an RO register answers status 3 and changes nothing.

The reset table is a plain fade ladder.

.. list-table::
   :header-rows: 1

   * - row
     - ``ROW_LINK``
     - ``ROW_LEVELS``
     - streams
   * - 0
     - 0x00003BDE
     - 0xFF50FF30
     - eb0, eb1
   * - 1
     - 0x00005BBD
     - 0x70404020
     - eb0, mw0
   * - 2
     - 0x0000DB99
     - 0x60303010
     - eb0, mw0, mw1
   * - 3 to 7
     - 0x0000C980
     - 0x50002000
     - mw0, mw1

Simultaneous requests
---------------------

These are the cases in which two requests meet on one register or resource,
and what happens.

Configuration write and tracker read of the same threshold
   The tracker reads the active row's levels every cycle. A write that
   completes in cycle ``n`` is seen by the tracker's decision in cycle
   ``n + 1``. The decision in cycle ``n`` uses the old value.

Write to the active row during a switch
   The mode controller copied the row at the start of the switch, and the
   commands of both links carry that copy. The write lands in the table and is
   used at the next switch to that row.

Write to ``SWITCH`` during a switch
   The write is held and starts when the current switch completes. A second
   write before then replaces the held target. Only writes are held.

Counter read while the counter counts
   The read returns the count of all events up to the cycle before the read
   is taken from the queue. An event in the same cycle is counted after it.
   Counters of the microwave ingress (``ACCEPTED``, ``DROPPED`` and
   ``MALFORMED`` of ``mw0`` and ``mw1``) reach the core side through Gray
   coded event counts, so a read lags the events on ``clk_mw`` by at most six
   core cycles.

``CLEAR`` while counters count
   Every counter is zero after the write and counts events from the next
   cycle on. An event in the cycle of the write is lost from the count.

Two streams holding the same sequence number
   The lower stream index is released first. The other copy is then late and
   is removed and counted in ``LATE`` of its stream.

Buffer pair written and read in one cycle
   Cannot happen. A pair is visible to the merger only after its segment is
   complete, and the merger reads it at the earliest one cycle after the write
   edge. A segment whose room is not yet free is dropped at its first word,
   so the write side never reaches a pair that is still to be read.

Reset behaviour
---------------

``rst_core_n`` alone resets every unit on the core clock, and through its own
synchronizer on ``clk_mw`` it resets the microwave write pointers, the ends of
every crossing in the microwave domain and the microwave ingress. Beats in
flight on the egress are lost, and ``m_axis_tvalid``, ``cfg_out_valid`` and
the ``mw_cmd_`` outputs fall at once. The microwave streams take nothing until both sides are out of
reset.

``rst_mw_n`` passes a two-flop synchronizer on ``clk_mw`` that asserts as
well as releases at ``clk_mw`` edges, and the microwave side takes it as a
synchronous clear. The core side, the microwave buffers and the crossings
therefore never see a change from it between ``clk_mw`` edges. It takes
effect at the third rising edge of ``clk_mw`` after ``rst_mw_n`` falls. Words
taken at the first two edges are handled as usual, so a segment whose last
word was taken by the second edge is complete and forwarded. At the third
edge the microwave ports take nothing, the segment being assembled is
discarded (not counted) and the ``mw_cmd_`` outputs clear. ``rst_mw_n`` must
be held low for at least three ``clk_mw`` cycles with ``clk_mw`` running.

``rst_mw_n`` alone resets nothing on the core side. Segments already
complete in the microwave buffers are forwarded, and the merger treats the
microwave streams as empty. When the microwave side leaves reset it sends the
command of the active row again on ``mw_cmd_``, so the radio gets the current
settings, and a switch in progress waits for that command. A switch's
command that has not been driven by the second edge after ``rst_mw_n``
falls is driven only then.

No port takes a transfer while the logic behind it is in reset. An E-band
stream port takes its first word at the third rising edge of ``clk_core``
after ``rst_core_n`` rises, and a microwave stream port at the third rising
edge of ``clk_mw`` after the later of ``rst_mw_n`` and ``rst_core_n`` rises.
A word offered earlier is ignored, and the rest of its segment is discarded
as words without ``start``. Report ports take every report from the third
rising edge of their clock after the resets behind them rise, and a report
offered earlier may be ignored. ``cfg_in_ready`` is low during a core reset.

Revision A1
-----------

Revision A1 is revision A with a new version number and one new status bit.
Everything on this page holds for revision A1 except the two registers below.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x41434D02
     - block identifier and version (version 0x02)
   * - 0x07
     - ``STATUS``
     - RO
     -
     - [12:0] as in revision A, [24] ``fast_fade``

``fast_fade`` is set when the tracker requests a step down while ``m`` is
below ``TRACKER.slope_limit``, whether or not ``q`` or the filtered condition
also called for the step. A step down that ``q`` or the condition asks for
alone does not set it, and neither does a write to ``SWITCH``. The bit is set
at the same edge as the step request, so a read taken in the cycle of the
request still shows the old value. Once set, it stays set across switches
until it is cleared.

A write to ``CLEAR`` with bit 0 set clears ``fast_fade`` along with the
counters.

Set and clear in the same cycle
   The set wins and the bit stays 1. The set comes with the one-cycle
   step-down request, so a clear that won would lose that fast fade.

``rst_core_n`` resets ``fast_fade`` to 0. ``rst_mw_n`` alone leaves it as it
is.

Nothing else changes at the ports: revision A1 has the same ports as
revision A, with the same timing and behaviour. The other registers, their
fields and reset values, and the other bits of ``STATUS`` (bits 31:25 and
23:13 read as 0) are those of revision A. Bit 24 was taken among the free
bits for the setup slack of its read data at 7.5 ns (*cliffrose-acm plan*,
section *Spare cells and version cells*).

Long-haul derivative
--------------------

The long-haul derivative serves a microwave hop whose delay differs from the
E-band link's by more than revision A can absorb. Its deskew buffers and
descriptor memories are twice as deep (section *Streams*), and its stream
heads keep the ``HEAD_DEPTH`` of 12 that revision A is built with. Its
ports, timing and behaviour are revision A's, and so are its registers
except ``ID``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x41434D81
     - block identifier and version, with bit 7 set to mark the long-haul
       derivative

A stream at full rate can run ahead of the slowest stream of its row by the
times below before its segments are dropped. One-pair segments fill the
descriptors first, and long segments fill the buffer.

.. list-table::
   :header-rows: 1

   * - limit
     - revision A
     - long-haul derivative
   * - one-pair segments held before the first drop
     - 268
     - 524
   * - one-pair segments, E-band and microwave stream
     - 4.5 and 5.4 us
     - 8.7 and 10.5 us
   * - long segments, E-band and microwave stream
     - 8.5 and 10.2 us
     - 17.1 and 20.5 us
