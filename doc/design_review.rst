Design review
=============

The plan was read by reviewers who had no part in it, each working concrete
cases through it to break it. The table keeps every fault that was shown with
a failing case, what the plan does about it, and the test or run that shows
the fix. Testbench runs are named by their ``+test=`` argument. A second
reading of the plan later added the cases S1 to S5 below the first table.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At the capped load of one-beat segments, ``m_axis_tready`` falls for
       three cycles or more. Three to five beats are already past the merger,
       and a two-entry skid buffer overwrites them. Obeying the skid's
       registered ready instead caps throughput at about a third. The same
       holds for ``cfg_out``.
     - serious
     - A credit-counted egress queue, deeper than the release pipeline plus
       the registered credit return, whose head is the egress register. The
       merger releases only while it holds a credit. ``cfg_out`` uses the same
       scheme.
     - ``stalls`` (random gaps and stalls of 8 to 10,000 cycles, scoreboard
       and stability checks on both outputs); ``workload`` at 100%
   * - R2
     - A head is full and a descriptor spills to the SRAM queue. A pop issues
       its refill read, the SRAM queue then reads empty, and a segment that
       completes within three cycles is bypassed into the head ahead of the
       refill. The earlier segment is counted lost and later leaves out of
       order.
     - serious
     - The bypass is taken only when no descriptor of the stream is outside
       the flop entries: the SRAM queue is empty and no refill read or
       capture is in flight.
     - ``refill`` (directed case with order and loss counts); the pipeline
       model
   * - R3
     - A switch from E-band plus microwave to E-band alone, with the
       microwave link slower. Old-epoch segments still on the microwave link
       are counted lost by the "every active stream holds a front" rule and
       arrive later out of order. A joining stream loses its first segments
       the same way.
     - serious
     - During a switch the active set is the union of both modes' streams.
       An old-mode stream leaves once a new-epoch segment is released, a
       new-mode stream joins empty at the switch, and the switch timeout
       replaces the skip timeout until the switch completes.
     - ``switch`` (capped load, unequal delays, streams leaving and joining,
       zero loss); the message model
   * - R4
     - A segment arrives after its skip timeout, or is repeated. Measured from
       the expected number it looks like the highest front and blocks its
       stream until the numbers wrap. Taken as a plain modular minimum it
       leaves out of order and pulls the expected number back.
     - serious
     - A front whose distance from the expected number is in the upper half
       is removed without release and counted as late.
     - ``late`` (delayed and repeated segments); the message model
   * - R5
     - A fade silences both E-band streams before the mode changes. Each
       missing number costs a full skip timeout, so microwave segments back
       up and drop. With the timeout held during a switch the stall never
       ends.
     - serious
     - The empty stream that timed out leaves the active set until it shows
       a front again.
     - ``fade`` (both E-band streams silenced with the mode held, microwave
       forwarded without drops)
   * - R6
     - ``rst_mw_n`` alone in mid-traffic. The Gray write pointer jumps to 0
       asynchronously, the core-side synchronizer can capture a mix of bits,
       and even a clean 0 looks far ahead of the read pointer. A toggle
       receiver takes the reset's toggle as a report of SNR 0. ``rst_core_n``
       alone does the same in reverse, and the microwave port keeps taking
       words.
     - serious
     - Each crossing's both ends, held data included, are reset by the core
       reset through a synchronizer of their own clock. ``rst_mw_n`` resets
       only the microwave ingress and never reaches a core flop or a crossing
       end. A microwave stream takes nothing until both sides are out of
       reset, and a handshake receiver leaving reset takes no toggle as a
       report.
     - ``resets`` (each reset alone, several phases, an access in the first
       cycle after each reset); the crossings check of sign-off
   * - R7
     - The mode controller holds the merger during a switch. An in-order
       E-band segment then misses its eight cycles, and at the capped load
       the backlog never drains.
     - minor
     - Only the timeout changes during a switch. The merger never stops.
     - ``latency`` (with a switch inside the measured window); ``switch``
       (repeated switches, drop counters checked)
   * - R8
     - One-beat segments fill the descriptor queue at 256 plus
       ``HEAD_DEPTH`` segments (about 4.4 us of one E-band stream) while the
       buffer still has room.
     - minor
     - A segment needs room in both buffer and descriptor queue. The plan
       and the integration notes quote both deskew ranges.
     - ``deskew`` (skew just beyond the descriptor capacity, counted drops)
   * - R9
     - At ``HEAD_DEPTH`` 4 a slot turns over every five cycles, giving 0.8
       descriptors a cycle.
     - minor
     - Superseded by S3: the head must refill one descriptor a cycle, and a
       depth that cannot is excluded.
     - the pipeline model at depths 4 and 5; ``refill``
   * - R10
     - A configuration write lands on the active mode-table row between the
       E-band and the microwave command of one switch, so the links run
       different modes.
     - minor
     - The active row is copied at the start of a switch. The interface
       specification gives the outcome.
     - ``config`` (write to the active row during a switch)
   * - R11
     - The north edge had under 80 um left for about 90 pins once the macro
       row and the east column were placed.
     - minor
     - The north edge above the east column carries the configuration pins
       and ``clk_core``, with room kept for revision B's egress. Test pins
       move to the lower east edge, and pins use two layers.
     - the floorplan check in CI; pin placement at the floorplan
   * - R12
     - "Utilization" meant both the 52% at the floorplan and sign-off's figure
       on the final layout.
     - minor
     - 52% is the starting figure at the floorplan. The final figure is
       reported on its own.
     - the floorplan check in CI; README reports both
   * - R13
     - The bands summed to the core height off the 3.78 um row grid, and the
       plan did not say whether 3:2 was the die or the core.
     - minor
     - The die is 3:2. Bands snap to rows and the spine takes the slack.
     - the floorplan check in CI (outline ratio, macro legality)
   * - R14
     - The block takes the whole 3% IR drop, though the drops of block and
       chip top add.
     - minor
     - No change. 3% per rail is this block's own budget. The integration
       notes state the assumed feed at the TopMetal2 crossings, so the chip
       top budgets its own share.
     - sign-off ``ir`` with sources at the stated crossings

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - S1
     - ``rst_mw_n`` cleared the microwave heads and read side asynchronously
       in the core domain, while the merger's one-cycle choice and the
       E-band read pointers sampled them. An E-band descriptor could be
       popped without its data, and the microwave segment on the egress lost
       its tail and ``tlast``.
     - serious
     - Fixed in the plan before the RTL: see R6. The microwave reset never
       reaches a core-domain flop, and complete microwave segments are still
       forwarded.
     - ``resets`` (microwave reset during a four-beat microwave segment with
       E-band traffic behind it)
   * - S2
     - After a core reset, or a gap of more than 32,768 numbers, every front
       looks late against the expected number, and late removals never move
       it. Up to 32,768 good segments per stream are discarded.
     - serious
     - Fixed in the specification: after reset the merger is not synced and
       takes the modular minimum of the fronts as its start, and a run of
       ``RESYNC_RUN`` late removals clears the synced state again.
     - ``resets`` (transmitter numbering not reset); ``late``
   * - S3
     - With numbers sent in runs of 64 per stream, in-order release drains one
       stream at one segment a cycle, and a refill of 0.8 descriptors a cycle
       falls behind until segments drop.
     - serious
     - Fixed in the specification: the head refills one descriptor a cycle
       at the chosen depth, and depths that cannot are excluded.
     - ``refill`` (runs of 64 per stream at full rate); the pipeline model
   * - S4
     - The end of a switch was undefined. Ending it at the first new-epoch
       release brings back the short skip timeout while a slower joining
       stream is still in flight, and its segments are then skipped and
       discarded as late.
     - serious
     - Fixed in the specification: a switch completes when every stream of
       the new mode has shown a new-epoch front or has timed out of the
       active set, and the switch timeout holds until then.
     - ``switch`` (joining stream 300 cycles slower); the message model
   * - S5
     - A microwave reset alone lost a microwave command in flight and reset
       ``mw_cmd_``, while the mode controller took the command as sent.
     - serious
     - Fixed in the specification: the held command survives a microwave
       reset and is driven again when the microwave side leaves reset, and a
       switch completes only after the microwave side has taken its command.
     - ``resets`` (command checked on ``mw_cmd_`` after each microwave reset)

Changes after the first RTL and synthesis
-----------------------------------------

These were found while writing and running the design, each with its
failing case, and were put through the same table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - C1
     - At the measured cell area (0.42 mm2) and 52%, the core is about 2,415 um
       wide. The macro row N1 then ends at 2,115 um, inside a 300 um east
       column, and the floorplan step stops (FLW-0913).
     - minor
     - Changed in the plan: the east column is at least 180 um (about
       210 um at this area), which is six times what its contents take.
       Streets, bands and utilization are unchanged.
     - the floorplan check in CI
   * - C2
     - The tracker's filters truncate their step, so a filtered value stops
       up to ``2^k - 1`` short of a steady input. The slope settles at -15
       with ``slope_shift`` 4, below the reset ``slope_limit`` of -8, and the
       tracker keeps stepping down on a steady channel after a fade.
     - minor
     - Changed in the specification: the step is rounded away from zero.
     - ``tracker``
   * - C3
     - A switch can change which E-band streams make up ``q`` (row 2 to 3,
       ``q`` jumps to 255). The slope takes the jump as a fade or a rise and
       the tracker can swing between rows.
     - minor
     - Changed in the specification: the first E-band report after a switch
       only sets the slope's reference.
     - ``tracker``
   * - C4
     - The pipeline model showed that counting descriptor room as written
       less popped, decided in the cycle a segment completes, lets a new
       descriptor be written into an SRAM slot at the edge that samples the
       slot's refill read. The two-port SRAM resolves no such conflict.
     - serious (for that rule)
     - Already handled by the RTL: room is decided at the segment's first
       word, at least one edge before the write, and a full SRAM with a free
       flop entry issues the refill read in the same cycle. The buffer's
       freed count moves at the edge that samples the read, so the same holds
       for pairs. A comment at each room check says what must not change.
     - assertions in ``acm_stream_head`` and ``acm_stream_buffer`` (same
       address written and read at one edge), live in every bench run and
       seen to fire on a copy with the room counted as in the model
   * - C5
     - A mutant that starts a microwave report's crossing up to two
       microwave cycles late survived every bench run, because the
       specification did not say when a waiting report starts to cross or
       when a newer one replaces it.
     - minor
     - Changed in the specification: a report starts to cross at the fourth
       ``clk_mw`` edge after it is sampled, or when the handshake is free
       again, and a newer report sampled before then replaces it. The
       reference model follows the same rule.
     - ``tracker`` (reports at edges 0, 5 and 11)

Review of the clock trees
-------------------------

For release 1.1 the clock section of the plan was rewritten for trees of our
own, and one reviewer with no part in it got the requirements and the revised
plan and worked cases through it before the tree went into the flow. The
reviewer's cases that held include the fanout at every level (the root of
``clk_core`` drives 4, of ``clk_mw`` 7), the level counts, the insertion sums
and the leaf slew at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The macro's data inputs need 1.01 ns of hold at the slow corner. With
       a lead of 0.6 to 0.7 ns and the fastest clock-to-output of 0.31 ns the
       hold fails by 0.04 to 0.14 ns, and by up to 0.4 ns with OCV and a
       launching register on an early branch. At the fast corner the lead
       is 0.30 to 0.35 ns, not 0.4.
     - serious
     - The plan no longer claims that the lead covers the hold. It covers
       most of it, and the flow's hold repair puts delay in front of the
       macro inputs for the rest, where the setup has about 0.9 ns to
       spare. The fast-corner scaling is corrected to about half.
     - sign-off ``timing`` (hold, every mode at the fast and slow corners)
       and the clock report's SRAM lead
   * - K2
     - The 120 ps slew aim above the leaves cannot be met by a gate copy
       (slgcp_1 comes in one size) on two leaves within 150 um (160 to
       180 ps), nor by buf_16 at the root and level 5 (over 135 ps).
     - minor
     - The plan says which cells are not sized and what slew they reach.
       The aim binds only the buffers that can grow. The limit that
       sign-off holds is the clock pins' 150 ps at the typical corner.
     - sign-off ``timing`` (clock-pin slew); the tree step's log of sizes
   * - K3
     - The gate copy and the buf_1 above free leaves match in output slew
       but not in delay: the gate is about 40 ps slower at the slow corner
       and 17 ps at the fast one, so free registers run early.
     - minor
     - Stated in the plan and counted in the expected skew. A gate with its
       enable tied high would match, but adds always-on gates for 40 ps.
     - the clock report's skew at the slow corner
   * - K4
     - The read-path table used 0.10 ns for the capture register's setup.
       The scan flop needs 0.35 to 0.37 ns, so 1.37 ns is left for the
       wire, not 1.7.
     - minor
     - Table corrected, with the OCV of the unshared clock paths.
     - sign-off ``timing`` (setup at the slow corner)
   * - K5
     - The lead takes 0.6 to 0.7 ns of setup from every path into a macro.
       A refill read enable driven in the cycle of the pop would put that
       loss inside the merger loop.
     - minor
     - The plan counts the loss. The paths into the macros are timed by
       sign-off like any other; in release 1.0 the worst of them (the
       microwave queue write enable into ``A_MEN``) set the block's setup
       figure, and the merger loop's worst path ends at a front register.
     - sign-off ``timing``; the three named paths in the run record
   * - K6
     - A direct path between registers whose clocks split at the root fails
       hold at the slow corner as well as the fast one (-0.08 and -0.09 ns
       with the expected skew). A scan hop between leaves has no logic, so
       shift hold is worse than functional hold.
     - minor
     - The plan says so. The flow repairs hold at all three corners with
       ``scan_en`` free, so shift paths are repaired too.
     - sign-off ``timing`` (hold in ``func`` and ``shift``)
   * - K7
     - Revision B moves the egress registers about 400 to 650 um and keeps
       their leaves, which it may not resize. A buf_2 leaf then reaches
       176 ps of clock-pin slew at the typical corner.
     - serious
     - The tree script finds the egress registers by their ports and starts
       their leaves at buf_8, which holds such a net at about 80 ps.
     - revision B's sign-off (clock-pin slew, port registers against the
       mean)

Review of the 133.3 MHz grade
-----------------------------

For release 1.2 the plan gained a faster grade of ``clk_core`` (7.5 ns) on
the same layout. One reviewer with no part in it read the requirements, the
plan's section on the grade and the locked limits, with the interface
specification and the README for the design as built, and hunted faults
against the budgets, at limits and at mode changes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - G1
     - ``m_axis_tready`` at its 3.3 ns budget keeps +0.542 ns at 8.333 ns on
       release 1.1's layout, so about -0.29 ns at 7.5 ns. It passes two
       gates into the enables of the egress output registers, which "a
       register at the pin" does not cover.
     - serious
     - Named among the paths that miss. The ready reaches the egress
       registers through at most one gate, whose other inputs come from
       registers, fixed in RTL with the setup report as reason.
     - ``make port-slack-grades`` at 3.3 ns and 7.5 ns; sign-off of
       ``cliffrose_acm_133``
   * - G2
     - The crossing, reset and scan-control bounds were written as 8.333.
       At 7.5 ns a Gray pointer launched on ``clk_core`` steps every 7.5 ns,
       and a bit skew of 7.9 ns meets 8.333 but lets the ``clk_mw`` side
       read a count one step ahead and overwrite an unread pair. Sign-off
       does not judge the code.
     - serious
     - Every such bound is 7.5 ns in both grades, and the functional scan
       port budgets follow the grade's period.
     - sign-off of both grades (crossings, constraints); ``check_placed``
       in CI holds every bound to the grade's period and rejects
       ``tests/cases/long_crossing_bound.sdc``
   * - G3
     - A 7.5 ns configuration that reads ``design.json`` runs the bench and
       the power workload at 8.333 ns. Sign-off's power check wants the
       workload at the SDC's period within 1%, so the grade fails even with
       no power goal, and its bench figures are those of 120 MHz.
     - serious
     - The grade has its own design file with ``clk_core`` at 7.5 ns. Its
       power (about 42 mW) is reported without a goal, and its IR drop is
       judged at that power.
     - sign-off of ``cliffrose_acm_133`` (bench and power at 7.5 ns); CI
       runs its bench
   * - G4
     - The E-band port paths use about 1.73 ns inside the block, so at
       7.5 ns they keep about 0.1 ns before the port registers' offset.
     - minor
     - Stated as thin, and the port slack of every E-band path measured
       first. On release 1.1's layout they keep +0.36 ns or more at 7.5 ns.
     - ``make port-slack-grades`` in the diagnosis (run record speed-grade)
   * - G5
     - Macro input paths that carry hold delay cells have about 0.9 ns of
       setup at 8.333 ns and 0.07 ns at 7.5 ns, and the 512x32 read path is
       6.96 ns with a 0.60 ns lead. A tree change that moves the lead fails
       one side.
     - minor
     - Balancing holds the lead at 0.6 to 0.7 ns, and both paths are
       checked after every tree change.
     - the clock report's lead at the tree stage; sign-off timing at 7.5 ns
   * - G6
     - Power at 120 MHz has 1.35 mW of room under 39.4 mW, about 7.8 pF
       switched at 1.2 V. A buf_1 and its net on half of the leaves takes
       about 1.25 mW.
     - minor
     - Power at 120 MHz is measured in every closure run.
     - sign-off power of ``cliffrose_acm`` in each run record
   * - G7
     - Timeouts count core cycles: 64 cycles are 533 ns at 120 MHz and
       480 ns at 133.3 MHz, so a link skew between the two loses a segment
       only in the fast grade.
     - minor
     - *Integration notes* give every timeout in ns for each grade.
     - *Integration notes*
   * - G8
     - The plan's list of where the 0.833 ns comes from named no path, and
       the skew balancing promised no gain on any named path.
     - minor
     - The plan lists the paths that miss, by unit, with their figures and
       fixes.
     - the diagnosis tables of the run record speed-grade

Review of the merger loop at 7.5 ns
-----------------------------------

The restructured loop (plan section *The loop at 7.5 ns*) was read before
it was built by one reviewer with no part in it, who had only the
requirements and that section. The reviewer worked back-to-back one-beat
segments from alternating streams, a late front, a mode switch with a stream
leaving and one joining, a stalled egress, sequence wrap, fronts 32768 apart,
equal numbers and a head reset through it, and checked the stored bits
against same-cycle comparisons over 20,000 random sequences in a scratch
model of the section. No fault was found in the scheme of stored bits. The
findings concern what the section left open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - M1
     - A head reset on its own, asserted asynchronously in mid-cycle, drops
       a front valid bit after the choice has started, so some flops take
       the old outcome and some the new (the expected number half updated).
     - serious as read
     - No change to the design. The heads, the merger and the egress share
       the core reset, and a microwave reset alone never clears a head. The
       section now says so.
     - ``resets`` (each reset alone in mid-traffic)
   * - M2
     - The lost count of a skip adds a 16-bit distance into a counter after
       the release choice, about 8.1 ns in all.
     - minor
     - The distance goes into the event flop ``lost_add`` as before, and
       the counter adds it in the next cycle. The section says so.
     - sign-off setup at 7.5 ns; ``switch`` and ``fade`` (loss counts)
   * - M3
     - The section did not say that the outcome which picks the stored bits
       is the one after the credit check. Picked before it, a release that
       does not happen moves the bits, 12 leaves ahead of 11 and 11 is then
       dropped as late.
     - serious as read
     - The bits, pops and expected number are picked by the vectors after
       the credit check, which reads only the credit counter flop.
     - ``stalls``; merger assertions that each bit equals the same-cycle
       comparison; the pipeline model's fault with the bits picked before
       the credit check
   * - M4
     - One one-hot vector for release and late pop either loads the expected
       number on a late pop (a lost count of 4 for 1) or never pops a late
       front (the merger stops).
     - serious as read
     - Two vectors, ``release`` and ``late_pop``. A pop is their OR, and the
       expected number, read pointers, beat tag and lost count follow
       ``release`` alone.
     - ``late``; merger assertions; the pipeline model's fault with a late
       pop loading the expected number
   * - M5
     - The section did not say what else may write the expected number. A
       load from the first arriving segment would leave the stored bits
       formed against 0 and drop that segment as late.
     - minor
     - Reset to 0 and written only by a release, as in release 1.1.
     - merger assertions; ``late``
   * - M6
     - What a head reset clears was not given: a surviving next register or
       refill in flight would break order behind an empty front.
     - minor
     - Heads are cleared only by the core reset, which clears every entry,
       read in flight and pointer. An empty front always has an empty next
       register behind it, as the section now states.
     - ``resets``; ``refill``
   * - M7
     - "Beside the front registers" left the bit flops in the heads, which
       keeps 0.92 ns of wire in the loop.
     - minor
     - Comparators and bit flops are placed in the merger.
     - sign-off setup at 7.5 ns
   * - M8
     - The side path starts at flops only if the arriving descriptor comes
       from clk_core flops.
     - minor
     - It does: the capture register at the descriptor SRAM and the E-band
       ingress's segment register behind the bypass. The longest side path,
       from the bypass, is budgeted at 6.3 ns.
     - sign-off setup at 7.5 ns
   * - M9
     - The side path was given as 4.2 ns, leaving out skew and the two
       multiplexers.
     - minor
     - Recomputed in the section with both multiplexers and the bypass.
     - sign-off setup at 7.5 ns
   * - M10
     - The section counted 32 more subtractors for about 1,500 cells; the
       lost count's four distances stay, so about 1,750.
     - minor
     - Corrected in the section.
     - synthesis cell count in the run record speed-grade

Findings on spare cells and revision A1
---------------------------------------

For release 1.3 the plan gained its section on spare cells and version
cells, the base for changes made in metal alone. One reviewer with no part
in the plan read the requirements and the whole plan, with the README, the
interface specification, the RTL and the flow as built, and hunted faults in
that section and in revision A1. No run record of the release 1.3 base or of
revision A1 exists yet, so the last column names the checks and runs that
are to show each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - One gate group in every 150 um tile with logic gives about 140 to 150
       groups, about 3,500 cells and 290 spare flip-flops. An idle
       ``sdfrbp_1`` on an ungated leaf takes about 3 to 4 uW at 120 MHz, so
       the flip-flops alone take 0.85 to 1.1 mW, against 0.72 mW of room
       under 39.4 mW (run work-cd33b3f).
     - serious
     - Gate groups in 300 um tiles (about 35 to 45). Spare flip-flops only
       in the regions of the control units and the two microwave
       ingresses, 24 in all, planned at about 0.08 mW.
     - the spare report by type and region; sign-off power of
       ``cliffrose_acm`` and revision A1 at 120 MHz
   * - T2
     - STATUS[13] reaches ``u_cfg_regs.reg_rdata[13]`` through one spare
       gate. The read data keeps +0.153 ns at 7.5 ns (run work-cd33b3f),
       and the only non-inverting OR in a group, a mux2_1, costs about
       0.23 ns at the slow corner, so revision A1 misses its 133.3 MHz
       sign-off by about 0.1 ns.
     - serious
     - The bit's place among the free STATUS bits is chosen from the
       read-data slack at 7.5 ns, with the term formed from registers.
       Where no bit has room, a spare flip-flop holds the term for the
       read, and the RTL patch describes that register.
     - read-data slack of each free STATUS bit at 7.5 ns before the
       change; sign-off of revision A1 at both grades
   * - T3
     - The plan's fix for the microwave room check named only the pop
       count, but the -1.56 ns path of run work-e90ce8f came from the
       freed count's decode (10 bits), and both counts feed the accept.
       Registering the compare itself misses a segment that commits in the
       same cycle and the new segment's length. With 506 pairs unread,
       segment A of 4 pairs is accepted (510), and segment B of 4 pairs,
       starting in the next cycle, is accepted by a compare made a cycle
       early and overwrites two unread pairs. A registered decode makes the
       room look smaller for one cycle, so a segment that would just have
       fitted is dropped, and the ports show it.
     - serious
     - The paths are read at global routing and at sign-off in every run.
       If one fails, both decoded counts are registered after their
       synchronizers, and the compare stays combinational on the segment
       in progress and the new length. That change is made only with the
       interface specification's drop rule restated and the locked
       testbench passing.
     - slack of the mw0 and mw1 ``A_MEN`` paths in every run record; the
       locked testbench; a testbench case with a nearly full microwave
       buffer if the RTL changes
   * - T4
     - Spare flip-flops on ``clk_mw`` that take the core's synchronized
       reset keep their state through a microwave reset, unlike the
       ingress logic around them that ``rst_mw_n`` resets.
     - minor
     - Each spare flip-flop takes the reset of its unit that its own
       domain's reset pin asserts: the core's synchronized reset on
       ``clk_core``. On ``clk_mw`` the microwave reset is a synchronous
       clear and drives no reset pin, so the spares take the core reset's
       copy there, and a used spare that the microwave reset must clear
       takes ``mw_rst_n`` through a spare gate, as the assembly flops do.
     - the floorplan and scan check of the spares' resets; the testbench
       of revision A1 with the core reset alone
   * - T5
     - dont_touch on the spare flip-flops stops the tree builder and the
       scan stitch from connecting them, and ``global_connect`` skips
       dont_touch cells, which leaves spares unpowered.
     - minor
     - Repair leaves the spare gates and their ties alone. The spare
       flip-flops are not dont_touch, so the tree and the stitch take
       them. Supplies are connected before dont_touch is set, so every
       spare is on the supply nets.
     - sign-off's grid and LVS checks; the floorplan and scan check of the
       spares
   * - T6
     - The flow's dead-logic removal deletes the unloaded tie of each
       version pair, and tie repair replaces the loaded one with a tie
       beside its load, so revision A1 finds no pair to switch.
     - minor
     - The flow keeps both cells of every pair through both steps (they
       are dont_touch from the start of the floorplan step).
     - the floorplan check, which counts eight complete version pairs
       beside the configuration registers
   * - T7
     - If the sticky fast-fade bit followed the counters' rule (an event
       in a ``CLEAR`` cycle is lost), a fast-fade request that meets a
       ``CLEAR`` write would be lost, and the next request could not come
       for ``TRACKER.dwell`` cycles, or ever in row 7.
     - minor
     - A set wins over a clear in the same cycle, and the interface
       specification says so for revision A1.
     - a testbench case of revision A1 with a set and a clear in one cycle
   * - T8
     - Incremental detailed routing can move wires beside the changed
       nets, clock wires included, and no cell can be added in metal to
       repair a hold or a lead that moves.
     - minor
     - Setup and hold of both grades and the SRAM clock lead are read
       again after the change, and the rerouted nets are listed. The claim
       on layers rests on sign-off's frozen check.
     - sign-off of revision A1 at both grades; the clock report on
       revision A1

Findings on the compact derivative
----------------------------------

For release 1.4 the plan gained its section on the compact derivative. One
reviewer with no part in the plan read that section against the
requirements, the rest of the plan, the derivative's locked limits and the
flow's floorplan, pin and routing scripts as built, and hunted faults
against the derivative's budgets. Two serious and four minor faults were
shown, each worked in numbers. No case was found against the static IR drop,
the clock trees, the merger loop or the power goal. The last column names
the runs that show each fix, and the run record of the derivative has their
figures.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - C1
     - With the north and south pins kept in a 100 um east column, the 138
       microwave pins over its south stretch are (100 - 10) / 137 = 0.66 um
       apart and the 72 configuration pins over its west half 0.56 um. Both
       are under the pin step's floor of two tracks (0.96 um), so the pin
       step stops (FLW 925). Holding 0.96 um would take 141.5 um for the
       microwave pins and a column of 156.3 um, which leaves streets of at
       most 2.4 um at n = 225.
     - serious
     - The microwave pins spread over the south edge east of S1 (172.83 um
       at n = 227, 1.19 um apart) and the configuration pins over the north
       edge east of N1 (2.29 um apart), because the derivative keeps no
       room for revision B. The floorplan check uses the same stretches.
     - the derivative's pin step and floorplan check at its trial
       placement, with the pitch of each stretch printed
   * - C2
     - About 245 nets cross N2, not 150. Each E-band head's bypass carries
       about 50 of them, and descriptor read data and addresses, buffer read
       addresses and enables, write and pop counts and status make up the
       rest. Two 30 um streets give about 198 usable tracks after the flow's
       derating of Metal2 and Metal4, so they would be 124% full, against
       62% in revision A.
     - serious
     - Each row's streets are sized from its crossing count at about 3.3
       usable tracks per um. N2 gets two of 45 um (about 82% full) and S2
       two of 30 um (about 76%). At n = 227 that leaves 91.31 um beside N2
       for the traffic east of the rows. The first trial counted 267 nets
       over N2 and 206 over S2 and filled S2's 30 um streets to the limit,
       so S2 now has 40 um streets.
     - crossing count per row from the netlist, and congestion by band at
       the derivative's trial global routing, N2 first
   * - C3
     - The starting utilization was counted from 429,592 um2 of cells, the
       area at freeze 9fc4c0a, before the later RTL changes. Revision A's
       52.40% start at freeze 674aa6e gives 452,290 um2, so the derivative
       starts higher than the section said.
     - minor
     - The utilization is counted from 452,290 um2 (about 60.2% at
       n = 227), and the variant's target is set from the fixed outline.
     - the derivative's floorplan log and floorplan check (starting
       utilization)
   * - C4
     - The E-band channel has a floor. Its 110 west-edge pins need at least
       109 x 0.84 + 10 = 101.6 um, so a channel cut to half its height
       stops the pin step. The band script also fixed both channels at
       150 um.
     - minor
     - The channels stay at least 27 rows (102.06 um) tall, and the channel
       height is a setting of the variant.
     - the derivative's pin step (the channel's floor)
   * - C5
     - The section took n = 225 with a larger outline to fall back on, but
       n = 228 gives 3,521,271 um2, over the 3,500,000 um2 limit. n = 227 is
       therefore the largest outline allowed, and nothing beyond it is left
       to fall back on.
     - minor
     - The plan takes n = 227 and tries n = 225 only if the trial shows
       room.
     - the outline against the locked die-area goal, in sign-off of
       ``cliffrose_acm_compact``
   * - C6
     - The section quoted an east column of 100 um against revision A's
       180 um, while the free width beside N2, halo included, falls from
       222.59 um in revision A to 101.15 um at n = 225 with 30 um streets.
     - minor
     - The plan quotes the strip east of each row (91.31 to 161.31 um at
       n = 227, against 222.59 to 322.59 um in revision A).
     - the derivative's floorplan log (strip widths)

Derivative at 133.3 MHz (release 1.5)
-------------------------------------

Release 1.5 signs the compact derivative off at 133.3 MHz as well, on the
same layout, after its clock tree is rebuilt band by band. One reviewer with
no part in the plan read the requirements and the whole plan and hunted
faults in that section against the budgets, at limits and at mode changes.
It showed one serious and two minor faults. No case was found against the
insertion delay through the street-mouth drivers, skew between bands, slew,
clock power, fast-corner hold, scan shift, the ``clk_mw`` domain or the port
budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - F1
     - The section claimed that revisions A, B and A1 keep release 1.4's
       hashes, while it also reported the derivative's databases differing
       between builds from fill on (and once at global routing), and the
       derivative runs revision A's routing and fill scripts. Either
       revision A can drift the same way, or fixing the cause changes
       revision A's stages too. Revision A1's frozen check compares with the
       rebuilt revision A, so a change of revision A's fill would pass
       unnoticed, and a change to the shared tree script can make make redo
       revision A from the tree on.
     - serious
     - The cause is found before the new tree is built. Two clean builds of
       revisions A, B and A1 must give release 1.4's hashes, the baseline and
       release runs compare every result file of A, B and A1 with release
       1.4's (``make hashes``), and revision A's base layers are compared by
       an XOR of its GDS with release 1.4's (``make base-xor``). The band
       tree lives in a file that revision A's stages do not read
       (``flow/band_tree.tcl``).
     - hash table of A, B and A1 in the baseline and release runs, the
       base-layer XOR, and two builds of the derivative with equal hashes
   * - F2
     - With the SRAM buffers kept at today's hang point, the detour's end
       raises the three shortest ``clk_core`` leads (0.460 to 0.489 ns) to
       about 0.75 ns, and the longest (0.791 ns) is on a macro that the
       detour does not reach, so nearly every macro ends above the 0.6 to
       0.7 ns aim and the macro input paths lose setup at 7.5 ns.
     - minor
     - Each macro's lead is set after the band tree is built, by a trim
       stage on its own branch where the lead measured against the
       registers that launch into it is above the window, and the macro's
       input and read paths are read at 7.5 ns in the same run.
     - project clock report (lead per macro) and the tree step's lead per
       macro against its launching registers
   * - F3
     - One layout: a new tree or a repair for 7.5 ns lands in the database
       that the 120 MHz grade signs off on, whose 1.05 mW of power room and
       0.037 ns of hold were measured on the old tree. A miss at 7.5 ns
       cannot leave the 120 MHz grade untouched, and a listed miss at the
       new level leaves the design not signed off there.
     - minor
     - Both grades are signed off on every closing database of the
       derivative, a change is kept only where the 120 MHz grade still
       passes with its power goal and hold, and a listed miss at
       ``cliffrose_acm_compact_133`` is stated at the top of the README as
       that level not signed off.
     - sign-off of ``cliffrose_acm_compact`` and
       ``cliffrose_acm_compact_133`` on each closing database

Long-haul derivative (release 1.6)
----------------------------------

Release 1.6 adds the long-haul derivative with deeper memories. One reviewer
with no part in the plan read the requirements, the whole plan and the
project as it stood, and hunted faults in the derivative's section across
the RTL sizes against revision A's released layout, the bench's capacity
tests, the SRAM read and write budgets, the outline and rows, and the clock
tree shared with the compact derivative. It showed four serious and six
minor faults, and confirmed the macro sizes and timing against the kit's
views, the row and die arithmetic (597 rows, 5,596,481 um2, aspect 1.072,
2,715,939 um2 of macros) and the deskew times.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - D1
     - The plan asked for revision A's synthesized netlist to stay equal to
       the bit, but the flow writes the netlist with each cell's RTL file,
       line and column, so any edit of the RTL text moves those attributes
       and changes the hashes of revision A's netlist and of its closure
       and A1 copies, and ``make hashes`` then fails every level. Revision
       A's synthesis also read every file in ``rtl/``, so a new wrapper
       would enter it, and a generate block can rename instances.
     - serious
     - Revision A's databases from ``1_synth.odb`` on must equal release
       1.5's bit for bit; text netlists are compared with their source
       attributes blanked; revision A reads an explicit file list; no
       instance or net of revision A is renamed; a formal equivalence run
       against the freeze commit's RTL; after three failed attempts the
       derivative's RTL becomes a patch on a copy and revision A's text
       stays as released.
     - ``make hashes`` against release 1.5's list, with the blanked
       comparison of the text netlists (``make hashes-case``); the
       equivalence run in the run record deep
   * - D2
     - A larger lead on the 1024x32 read clock pins means editing the band
       tree, which gives both clock pins of an E-band buffer one branch and
       trims any lead above 0.7 ns, and which the compact also runs. Make
       did not redo the tree when only its script changed, so the compact's
       tree would change unseen and first in a release run. The plan also
       said both that the compact does not change and that it takes the
       ``clk_mw`` fix, and the larger lead is not needed, since a lead in
       the window leaves 0.33 to 0.43 ns for a capture register at the
       pins.
     - serious
     - Every SRAM clock pin keeps the 0.6 to 0.7 ns window, and a larger
       ``B_CLK`` lead comes only if the trial's read paths fail, as a
       setting of the deep variant. The ``clk_mw`` fix is a band-tree
       setting whose default rebuilds release 1.5's compact tree. The
       compact's variants join the release hash list, and every stage is
       redone when a script it reads changes.
     - the trial's read paths of all eight buffers; the hash list with the
       compact's variants; the compact's sign-off at both grades if it
       takes the setting
   * - D3
     - The extra late-pop bench fills mw1 with 128 four-pair segments and
       expects the 129th to drop. At the derivative's sizes it fits, so the
       run fails, and leaving the bench out of the derivative drops the only
       full-buffer check on the freed count, the count that widens.
     - serious
     - The late-pop bench derives its counts from the sizes and runs in both
       configurations.
     - bench and mutants of ``cliffrose_acm`` and ``cliffrose_acm_deep``
       with the extra bench
   * - D4
     - The released deskew probe holds 127 x 4 + 3 = 511 pairs at its first
       drop, so a figure of pairs held before the first drop, derived from
       the sizes, reads 255 x 4 + 3 = 1023 in the derivative and fails the
       goal of at least 1024.
     - serious
     - ``buffer_pairs`` is the most pairs that one stream's buffer held at
       once (512 in revision A, after the one-pair segment that still fits),
       and the probe is kept.
     - the bench figure ``bench_buffer_pairs`` against the derivative's
       limit
   * - D5
     - A goal of at least 516 descriptor segments would pass with up to
       eight head entries lost, since the block is built with
       ``HEAD_DEPTH`` 12.
     - minor
     - The goal is 524 (512 + 12).
     - the bench figure ``bench_descriptor_segments``
   * - D6
     - The design already has twelve bench runs, sign-off's most, so new
       runs for the derivative would be refused.
     - minor
     - The derivative's checks go into the existing ``deskew`` and
       ``resets`` runs.
     - ``signoff run --only design,bench`` of both configurations
   * - D7
     - Revision A1's patches apply with no fuzz and rewrite
       ``BLOCK_VERSION``, ``ID_VALUE`` and the resets test, the lines that
       the derivative's ``ID`` and mid-traffic resets would touch.
     - minor
     - The derivative's changes stay outside those hunks' context, and
       revision A1's patches apply unchanged.
     - ``make a1-sources`` and ``make a1-bench``; revision A1's hashes
       against release 1.5's
   * - D8
     - The four-state run and the counter-wrap check refused any define in
       the design and loaded only the 512x32 and 256x32 models, so a
       derivative chosen by a define breaks its four-state run.
     - minor
     - Both scripts take the derivative's design file, with its define and
       its macros' models.
     - the four-state run on the derivative's routed netlist
   * - D9
     - The plan put the descriptor SRAMs of N1 and S1 against the channel,
       with their pockets toward the east strip, but the macro script
       places them against the core edge, so their pockets open to the
       channels, and the band tree as written would put pocket sinks into
       the channel band on the far side of the SRAM.
     - minor
     - The descriptor SRAMs keep revision A's places; the N1 and S1 pockets
       join the channel bands and the N2 and S2 pockets open to the spine.
     - the derivative's floorplan check; the clock branch report
   * - D10
     - The descriptor's spare on its read path is 1.23 ns at the 6.70 ns
       access, not 1.37 ns, and "0.6 instead of 1.4 ns" compared figures on
       two different bases.
     - minor
     - Corrected in the plan.
     - none needed
