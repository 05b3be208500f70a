mw-command: a switch's microwave command in a microwave reset
=============================================================

A switch could complete during a microwave reset before its microwave
command had come out. The mend and its case below were committed after
release 1.6 (2c0b5fe), taken out of main again when CI failed (769f541),
and put back with every placement storing the spare step's tile counts. The interface specification makes a switch complete
only once the microwave side has driven its new command, and makes a switch
in progress wait for the command sent again when the microwave side leaves
reset.

Cause and mend
--------------

In ``rtl/acm_mw_link.sv`` the command is driven and acknowledged from
``running``, which the synchronized microwave reset clears at the edge at
which it takes effect. ``mw_rst_n`` is already low in the cycle before that
edge. A command that arrived in that cycle was acknowledged through the
command handshake, which only the core reset clears, while ``mw_cmd_valid``
took the clear instead of the drive. The mode controller then ended the
switch, and the command came out only as the replay after the reset.

``command_drive`` now also needs ``mw_rst_n`` (2c0b5fe). In that cycle the
command is neither driven nor acknowledged and stays fresh, so the replay
after the reset drives and acknowledges it, and ``STATUS.busy`` stays set
until then. The other flops that the microwave reset does not clear and
that sample logic of flops it does clear (the segment commit, the event
counts and the report slot) already take words of the first two edges as
the specification says, and were left as they were.

Case
----

``resets_command_crossing``, part of the resets run, switches between rows 0
and 1 (ROW_LINK 1 = 0x3CB9, eb0 and eb1, ``CONTROL.auto`` 0) with traffic
on both E-band streams. In each of 16 steps ``rst_mw_n`` falls 0.5 ns plus
half a ``clk_mw`` cycle per step after the first ``clk_mw`` edge that
follows the SWITCH write, and stays low for 60 ``clk_mw`` cycles while
STATUS is read. The case fails if busy reads 0 before ``mw_cmd_valid`` has
strobed the new row's bandwidth, modulation and epoch. The bench's own
model of the mode controller also fails ``wait_switch_done`` on any switch
that ends before that strobe.

.. list-table::
   :header-rows: 1

   * - RTL
     - sign-off's bench (``--only lock,design,bench``)
   * - 325c7d7 (release 1.6)
     - 15 of 16; resets fails at steps 10 and 11: ``command crossing step
       10: STATUS 00001381 in a microwave reset, switch done before
       mw_cmd_valid strobed bw 1 mod 6 epoch 0``
   * - 2c0b5fe
     - 16 of 16, also at 7.5 ns, for the long-haul derivative and with
       revision A1's patched bench

The same two steps fail with seeds 1 to 4 and 6 to 9, because the phase of
the two clocks at the SWITCH write comes out the same. The resets run
simulates 331 us instead of 304 us. ``make mw-edges``, ``make
mw-edges-case`` and ``make xstate`` pass on the mended RTL. The reference
model needed no change, since it already expects the command again after a
microwave reset. No level has been laid out on the mended RTL.

CI and the spare tile count
---------------------------

CI on 3afdff8 (the mend, the case and the freeze moved to 2c0b5fe) failed
in the compact derivative's floorplan check on its placement::

    FAIL: tile 6,0 holds 150 logic cells and no spare gate group
    Spare tiles: 48 tiles of 300 um, 36 with at least 150 logic cells
    (legalized recount), 35 gate groups, nearest to the threshold tile 6,0
    with 150

The one gate of the mend moved the derivative's placement so that a tile
that the spare step had counted below 150 logic cells after global
placement holds exactly 150 in the check's recount after legalization. This
is the weakness of the tile count that the README lists among its open
items. The bench, ``make mw-edges``, ``make xstate``, the freeze
equivalence and every other part of that CI run passed.

Keeping the case without the mend was tried. It fails the resets run, so
sign-off's coverage and mutant runs cannot run either, and ``make
mw-edges``, which needs the resets run to pass, fails CI. So the mend and
the case were taken out together (769f541).

The long-haul derivative already had the cure: its spare step stores the
tile counts it placed the groups by (``ACM_SPARE_TILE_RECORD``), and the
floorplan check holds the groups to those counts and prints any tile whose
recount lies on the other side of the threshold. The setting now applies to
every variant (``flow/config.mk``), and the mend and its case are back in
main. CI on 3799fe0 passed (1177 s), and its compact placement shows the
case::

    Spare tiles: tile 6,0 held 148 logic cells at the spare step and holds
    150 after legalization

The settings change means the next ``make signoff`` redoes every stage.

First layout of the mended RTL (run rc-8)
-----------------------------------------

Run rc-8 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
376f7a3 (02:39 to 05:46 UTC, make's exit status 1). The mend changed one gate, but flat
synthesis mapped the whole netlist differently (27,811 cells against
27,803, with about 170 fewer nor2_1 and 60 more nor3_2), so every layout
came out new. Only the long-haul derivative was signed off.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - what failed
   * - revision A, 120 MHz
     - SIGNOFF FAIL
     - goals: power 39.675 mW (at most 39.4); setup +0.699 ns, hold +0.049 ns
   * - revision A, 133.3 MHz
     - SIGNOFF FAIL
     - slack: -0.095 ns from ``u_egress.captured_stream[0]`` to
       ``u_egress.m_axis_tdata[56]``, 2 endpoints
   * - revision B
     - SIGNOFF FAIL
     - the ECO stopped (FLW-1109, one antenna violation after five rounds),
       so no database was judged
   * - revision A1, both grades
     - SIGNOFF FAIL
     - revision A's power (39.677 mW) and slack (-0.093 ns); the change
       itself was made and passed its checks
   * - compact derivative, both grades
     - not judged
     - the global route stage crashed (signal 11)
   * - long-haul derivative
     - SIGNOFF PASS
     - setup +0.077 ns, hold +0.048 ns, 42.45 mW

Power
~~~~~

The clock tree grew. The same 5,199 ``clk_core`` registers, 3,857 of them
behind 119 gates, were placed further apart, so the tree built more leaves
and gate copies over them (``eb1_head``'s capture gate went from 2 copies to
8, ``mw1_head``'s ring entries gained 3 to 6 each)::

    release-1.6  Clock tree: 1794 buffers (...), 501 clock gate copies, 18 SRAM buffers
    rc-8         Clock tree: 1909 buffers (...), 558 clock gate copies, 18 SRAM buffers

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.6
     - rc-8
     - trial at density 0.60
   * - detailed placement HPWL (um)
     - 2,372,771
     - 2,431,239
     - 2,325,832
   * - tree buffers and gate copies
     - 1,794 and 501
     - 1,909 and 558
     - 1,649 and 452
   * - global route wire (um)
     - 3,670,617
     - 3,815,395
     - 3,607,977
   * - routed wire (um)
     - 2,922,153
     - 3,061,105
     - not routed
   * - power, clock network (mW)
     - 38.92, 9.22
     - 39.675, 9.63
     - not reached

The placement's target density was 0.50, about twice the fill of the rows
that the SRAMs leave. The global route used 18.7% of the resources and had
no overflow, so there was room to pack the cells closer. The trial
repeated rc-8's placement at 0.60 and was stopped in detailed routing to
free the machine for the next full run. At 0.60 the global route used 17.5%,
again with no overflow. Revision A now places at 0.60 (99e7339), and the
compact derivative keeps its own 0.55. The long-haul derivative, which has
no power goal and met timing at 0.50, keeps 0.50.

Egress path at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~

The worst path at 133.3 MHz runs from the egress stream select across the
64 data bits to the egress column on long nets with small drivers: an inv_2
on 336 fF (1.06 ns slew), a buf_1 on 161 fF and an a22oi_1 on 95 fF. The
first closure round read +0.021 ns at the end, but after its routing the
second round started from -0.198 ns. That round (one repair and a fresh
read of the extraction) ended at -0.124 ns, and sign-off read -0.095 ns.
A second repair in that round was tried on a copy of the build (``make
eco-round ... ECO_ROUNDS=2`` with the round's ``repair_design`` left to the
first repair, since the second one stops with RSZ-0074 as noted in the
open items). It read -0.062 ns itself, but sign-off read -0.149 ns on the
same path after routing, so it was not kept. The path depends on the
placement, and it is judged again on the denser one.

Revision B's antennas
~~~~~~~~~~~~~~~~~~~~~

The ECO moved ``u_egress.m_axis_tdata[41]`` north, and the scan hop from its
Q to the SCD pin of ``u_egress.g_ring[0].entry[40]`` became one Metal2 run
of about 345 um (ratio 307.84 against 200). For a Metal2 violation
repair_antennas stacks the diode above or below the gate's cell at the
cell's left edge, which on the scan flop shares no Metal2 track with SCD.
The router then joined each diode through Metal3, where it does not count
for the Metal2 ratio, so rounds 3 to 5 found the same 307.88 with one to
five diodes on the net. Each new diode is now moved, where sites are free
within three rows, so that its access point lies on the gate pin's track
(4089d71). Tried on a copy of rc-8's revision A, the ECO ended after
rounds of 8, 1 and 0 violations. Its later steps and sign-off were not run
on that copy.

Compact derivative's global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step that takes rebuffer chains out after the global route's repair
found one chain of 41 buf_1 (release 1.6 found 5), and one
``remove_buffers`` call on all of them crashed the router::

    Timing repair: 41 buffers in rebuffer chains
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     4# odb::dbNet::mergeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

The crash came from removing a buffer and the buffer it drives in one
incremental session. Removed one at a time the chain did not crash, but the
merged nets kept every old route (``_05936_`` went from 50 to 5,882 um, and
worst slack fell to -1.84 ns). The buffers are now removed in passes of
non-adjacent buffers, each in its own session, and the design is routed
again in full after them (99e7339). On a copy of rc-8's tree database the
stage took 6 passes (21, 10, 5, 3, 1 and 1 buffers), had no overflow, and
ended at +0.010 ns with TNS 0. Nothing after the global route was run on
that copy.

Run rc-9
--------

Run rc-9 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
99e7339, started at 05:37 UTC with the three changes above. Revision A's
flow at density 0.60 built the tree of the trial (1649 buffers, 452 gate
copies). Its closure rounds read -0.559 ns at 7.5 ns before the first
round and +0.069 ns after the second (rc-8: -0.124 ns). Sign-off of
revision A gave SIGNOFF PASS at both grades (28 checks passed each, ended
at 07:57 UTC)::

    SIGNOFF PASS cliffrose_acm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cliffrose_acm_133: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - rc-8 (density 0.50)
     - rc-9 (density 0.60)
   * - power, sustained workload (mW)
     - 39.675
     - 38.328
   * - tree buffers and clock gates (mW, from sign-off's instance table)
     - 9.627
     - 8.703
   * - power at 7.5 ns (mW)
     - 43.566
     - 42.071
   * - setup, 8.333 ns (ns)
     - +0.699
     - +0.915
   * - setup, 7.5 ns (ns)
     - -0.095
     - +0.082
   * - hold (ns)
     - +0.049
     - +0.025
   * - routed wire (um)
     - 3,061,105
     - 2,866,100

The run was stopped with the session at about 08:00 UTC, before revision
B's, revision A1's and the derivatives' sign-offs, so the run as a whole
has no verdict. Its build was kept, and two of its stages were read after it:

- **Revision B's ECO** stopped at 07:58 UTC. Its antenna rounds ended clean
  (6 violations in the first, four of the six new diodes moved onto their
  gate pins' tracks, none in the second), but the placement check after the
  fill failed with five overlaps (``DPL-0033``). The same ECO, run again on
  the same database with a placement check before the fill and a database
  written at each step, passed both checks (``make revb-eco``, about 09:45
  to 10:00 UTC). The moved diodes are placed in the database, outside the
  detailed placer, whose own grid comes from ``repair_antennas``'
  legalization; the check builds its grid from the database.
  ``eco/revb.tcl`` now checks the placement before its fill (ffd4237).
- **The compact derivative's third closure round** had not ended at the
  stop and was run on its own from the second round's database (the
  flow's ``eco-round`` with the later rounds' settings). Its closure
  rounds read -0.456 ns at 7.5 ns before the first round, -0.356, -0.166
  and -0.033 ns on sign-off's extraction after the first and second rounds
  and in the third round's own reading. Sign-off's extraction of the third
  round's database, read with OpenSTA at 7.5 ns with the project's
  constraints, left one endpoint below zero::

      u_mw0_buffer.read_data[42]$_DFF_P_/D   required 8.60  arrival 8.64  slack -0.03
      u_mw0_buffer.read_data[43]$_DFF_P_/D   required 8.61  arrival 8.59  slack  0.02
      u_merger.lower[13]$_DFF_P_/D           required 8.59  arrival 8.52  slack  0.07

  The macro read ``B_DOUT[10]`` in 6.99 ns, with the macro's clock 0.42 ns
  ahead of the register's. Global placement had put the register north
  of its macro, beside the logic that reads it, while the macro's output
  pins face south, so the wire ran through the street west of the macro
  behind three buffers (0.43 ns). The register's own output paths had
  3.7 ns to spare. Every other buffer macro's read kept 0.46 to 0.59 ns
  and the descriptor macros' 1.48 ns or more. The compact derivative now
  holds the read registers of its eight buffer macros at their pins for
  global placement (``flow/capture_registers.tcl``, ffd4237), as the plan
  has them. Revision A and the long-haul derivative place as before.

Run release-1.7
---------------

Run release-1.7 is ``make signoff SIGNOFF_FLAGS=--record`` on ffd4237 in
rc-9's clone and build, from 10:06 to 13:05 UTC. Revision A's and the
long-haul derivative's flows to their routed databases were kept from rc-9,
since their stage digests were unchanged. Every closure round, ECO, change
and sign-off ran again, and the compact derivative's flow ran from
synthesis because its settings file had changed.

Revision A's closure rounds read as in rc-9 (+0.069 ns in the second
round's own reading), and sign-off passed at both grades with rc-9's
figures. Revision B's ECO moved four of its six new diodes onto their gate
pins' tracks, both placement checks passed, and sign-off passed with
+0.551 ns and a disturbance of 0.366%.

After placement the compact derivative's read registers stood 13.6 to
21.4 um from their pins on average, by macro, and ``u_mw0_buffer.u_odd``'s
32 within 14.2 um. The SRAM reads left the worst paths, and the egress
select tree from ``u_egress.captured_stream[0]`` became the worst path at
7.5 ns:

.. list-table::
   :header-rows: 1

   * - compact derivative at 7.5 ns, slow corner (ns)
     - rc-9
     - release-1.7
   * - before the first closure round
     - -0.456
     - -0.704
   * - sign-off's extraction after rounds 1 and 2
     - -0.356, -0.166
     - -0.150, -0.038
   * - third round's own reading
     - -0.033
     - +0.059
   * - sign-off at 133.3 MHz
     - -0.03 (OpenSTA, not signed off)
     - +0.016, SIGNOFF PASS

Revision A1's change stopped with FLW-1224. Its held route ended with two
Metal2 shorts between version bit 0's net and
``clock_clk_core_level3_1494_net``, which covers the pin of the tielo that
the bit moves to::

    violation type: Short
        srcs: net:clock_clk_core_level3_1494_net net:u_cfg_regs.gen_version\[0\].u_bit.value
        bbox = (2211.2600, 993.1550) - (2211.4600, 993.4450) on Layer Metal2

A bit whose new tie has its pin under a held wire now takes the nearest
open tie of its value with a clear pin, here the tielo that bit 1 leaves
(08ca8f4). With that, the change passed its checks, but its 133.3 MHz
grade failed on the STATUS read at -0.122 ns. Bit 24's read value kept
0.690 ns at 7.5 ns in the start, and the nearest free spares stand 210 um
from its last gate (``_43171_``, a ``nand4_1``), so an inverter and an
``o21ai_1`` after that gate cost 0.81 ns with their wires. Two more tries
were made on the same start, each with the change, sign-off's extraction
and ``make a1-paths``:

.. list-table::
   :header-rows: 1

   * - STATUS read
     - new paths at 7.5 ns (ns)
     - held route
   * - inverter and ``o21ai_1`` after the NAND (08ca8f4)
     - -0.122
     - clean
   * - one ``mux2_1`` after the NAND
     - -0.164
     - clean
   * - ``mux2_1`` on the NAND's input C (1.325 ns), the spare nearest the NAND
     - not routed
     - Metal3 210.45 against 200 on the mux's select pin (term wire 827 um)
   * - the same with the spare near the NAND that is nearest the term's gate (0b4617c)
     - +0.124
     - clean

The change, ``make a1-checks``, both sign-offs, ``make a1-paths`` and
``make hashes-write`` were then run again in the same build on 0b4617c.
Both revision A1 sign-offs then passed::

    SIGNOFF PASS cliffrose_acm_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS cliffrose_acm_a1_133: 29 passed; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup (ns)
     - hold (ns)
     - power (mW)
   * - revision A, 120 and 133.3 MHz
     - SIGNOFF PASS
     - +0.915, +0.082
     - +0.025
     - 38.33, 42.07
   * - revision B
     - SIGNOFF PASS
     - +0.551
     - +0.050
     - 38.60
   * - revision A1, 120 and 133.3 MHz
     - SIGNOFF PASS
     - +0.915, +0.082
     - +0.025
     - 38.33, 42.07
   * - compact derivative, 120 and 133.3 MHz
     - SIGNOFF PASS
     - +0.736, +0.016
     - +0.023
     - 38.24, 41.96
   * - long-haul derivative
     - SIGNOFF PASS
     - +0.077
     - +0.048
     - 42.45

``signoff run --release`` passed for revision A at both grades, revision
B, both grades of the compact derivative and the long-haul derivative on
the same build. Revision A1's two release checks first failed their record
check, because runs/signoff.csv still held the figures of 08ca8f4's
change (setup 0.711 ns recorded, 0.915 ns read). They were run again after
revision A1's sign-offs had recorded the final change's figures. ``make
views`` built every level's hand-off views, each passing check_views.

Not done: the release run was not a clean clone, and its kept stages were
not compared with a build from scratch, so no database of this release is
known to equal another build's. make's exit status was 2, from the first
revision A1 change.
