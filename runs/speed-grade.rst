Run record: speed-grade
=======================

Release 1.2 signs off one layout at two grades of ``clk_core``: 120 MHz
(8.333 ns, ``signoff/cliffrose_acm.toml``) and 133.3 MHz (7.5 ns,
``signoff/cliffrose_acm_133.toml``). This record starts from release 1.1's
closing database timed at 7.5 ns, lists what misses and why, and follows
each change to the runs that tested it.

Diagnosis on release 1.1's layout (run diag-75bc142)
----------------------------------------------------

Release 1.1's closure database (the clean rebuild of 81050ed) was timed by
``signoff run signoff/cliffrose_acm_133.toml --only
parasitics,slack,clocks,sdc,constrained,exceptions,corners`` with its own
``--out``, so with sign-off's own extraction::

    FAIL  slack        38 of 39 items passed, 96 s
            fail setup/func/slow_1p08V_125C: -0.60401 ns (at least 0), u_cfg_port.in_read[0]$_DFF_PN0_/Q to u_cfg_regs.reg_rdata[12]$_DFF_PN0_/D; 555 of 12176 endpoints miss, by 87.23 ns in all

The same run of the 120 MHz configuration with the new constraints (every
crossing, reset and scan-control bound at 7.5 ns) kept release 1.1's
figures: setup +0.229 ns, hold +0.050 ns, and every timing check passed.
Hold at 7.5 ns is the same as at 8.333 ns, and no other group failed.

Failing ``clk_core`` endpoints by unit at 7.5 ns (``make worst-paths`` on
that database, slow corner):

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - WNS (ns)
     - TNS (ns)
     - what misses
   * - ``u_cfg_regs``
     - 193
     - -0.604
     - -29.29
     - the configuration input queue's read index through the head
       multiplexer into the read-data multiplexer, ``reg_status`` and the
       write decodes at the clock gates' enables
   * - ``u_eb0_head``, ``u_eb1_head``, ``u_mw0_head``, ``u_mw1_head``
     - 319
     - -0.514
     - -50.95
     - the merger loop into the next and front registers of another head,
       and the bypass through the head's ``seq + 1`` adder
   * - ``u_merger``
     - 30
     - -0.339
     - -4.99
     - the loop into ``expected_seq``
   * - ``u_egress``
     - 6
     - -0.291
     - -0.97
     - ``m_axis_tready`` through two gates into ``take`` and the adder of
       ``ring_count``
   * - ``u_quality_tracker``
     - 5
     - -0.266
     - -0.78
     - the SNR filter: three arithmetic steps in series
   * - ``u_mw0_buffer``
     - 2
     - -0.182
     - -0.25
     - the 512x32 read data into its capture registers (``B_DOUT[18]``
       to ``read_data[50]``), the SRAM's 6.56 ns access and the wire
   * - total
     - 555
     - -0.604
     - -87.23
     -

The 20 worst distinct paths (distinct by the buses at their ends), with the
cells on the data path, the logic among them (buffers and inverters left
out), and the arrival of each register's clock pin from sign-off's own
facts of the slow corner. The skew cost is the launch arrival less the
capture arrival. A clock gate's enable is checked against the gate's own
clock pin, one level above the leaves, so those rows have no capture figure
and lose about 0.5 ns more:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - cells (logic)
     - launch, capture (ns)
     - skew cost (ns)
     - path
   * - -0.604
     - 26 (11)
     - 1.808, 1.743
     - 0.065
     - ``u_cfg_port.in_read[0]`` to ``u_cfg_regs.reg_rdata[12]``
   * - -0.547
     - 25 (9)
     - 1.730, gate
     - 
     - ``u_cfg_port.in_read[1]`` to ``u_cfg_regs.g_word[3].u_gate`` copy 1
   * - -0.541
     - 25 (9)
     - 1.730, gate
     - 
     - ``u_cfg_port.in_read[1]`` to ``u_cfg_regs.g_word[3].u_gate`` copy 2
   * - -0.514
     - 47 (26)
     - 1.721, 1.628
     - 0.094
     - ``u_mw0_head.front_descriptor[4]`` to ``u_eb0_head.next_seq_next[3]``
   * - -0.496
     - 48 (27)
     - 1.721, 1.607
     - 0.114
     - ``u_mw0_head.front_descriptor[4]`` to ``u_eb0_head.next_descriptor[2]``
   * - -0.495
     - 32 (18)
     - 1.969, 1.789
     - 0.180
     - ``u_eb1_ingress.segment_seq[4]`` to ``u_eb1_head.next_seq_next[15]``
   * - -0.477
     - 31 (17)
     - 1.969, 1.687
     - 0.282
     - ``u_eb1_ingress.segment_seq[4]`` to ``u_eb1_head.front_seq_next[15]``
   * - -0.471
     - 25 (9)
     - 1.730, gate
     - 
     - ``u_cfg_port.in_read[1]`` to ``u_cfg_regs.g_word[3].u_gate``
   * - -0.468
     - 28 (8)
     - 1.808, gate
     - 
     - ``u_cfg_port.in_read[0]`` to ``u_cfg_regs.g_row[5].u_link_gate`` copy 1
   * - -0.467
     - 28 (8)
     - 1.808, gate
     - 
     - ``u_cfg_port.in_read[0]`` to ``u_cfg_regs.g_row[5].u_link_gate`` copy 2
   * - -0.431
     - 27 (9)
     - 1.808, gate
     - 
     - ``u_cfg_port.in_read[0]`` to ``u_cfg_regs.g_row[6].u_link_gate`` copy 3
   * - -0.421
     - 27 (9)
     - 1.808, gate
     - 
     - ``u_cfg_port.in_read[0]`` to ``u_cfg_regs.g_row[6].u_link_gate``
   * - -0.416
     - 52 (25)
     - 1.721, 1.855
     - -0.134
     - ``u_mw0_head.front_descriptor[4]`` to ``u_mw1_head.front_valid``
   * - -0.399
     - 29 (13)
     - 1.808, 1.656
     - 0.152
     - ``u_cfg_port.in_read[0]`` to ``u_cfg_regs.reg_status[0]``
   * - -0.369
     - 20 (8)
     - 1.857, gate
     - 
     - ``u_eb1_ingress.pin_valid`` to ``u_eb1_head.g_ring[7].u_entry_gate`` copy 4
   * - -0.367
     - 24 (9)
     - 1.730, gate
     - 
     - ``u_cfg_port.in_read[1]`` to ``u_cfg_regs.g_word[3].u_gate`` copy 3
   * - -0.363
     - 20 (8)
     - 1.857, gate
     - 
     - ``u_eb1_ingress.pin_valid`` to ``u_eb1_head.g_ring[7].u_entry_gate`` copy 2
   * - -0.354
     - 29 (19)
     - 1.987, 1.949
     - 0.038
     - ``u_mw0_ingress.u_queue_write_sync.sync_out[7]`` to ``u_mw0_head.queue_read_pointer[8]``
   * - -0.354
     - 53 (30)
     - 1.721, 1.656
     - 0.066
     - ``u_mw0_head.front_descriptor[4]`` to ``u_mw1_head.next_seq_next[2]``
   * - -0.348
     - 48 (28)
     - 1.721, 1.658
     - 0.064
     - ``u_mw0_head.front_descriptor[4]`` to ``u_eb0_head.ring_write[0]``

Skew explains little of the register-to-register misses: 0.04 to 0.28 ns of
paths that miss by 0.35 to 0.60 ns, and one path gains from it. The misses
are logic depth (the loop's 26 to 30 logic cells, 2.78 ns of them in the
16-bit subtract and compare chain), and the configuration decode, which
runs from the queue's read index through a 4:1 multiplexer and reaches 119
clock gates' enables a tree level early.

Port slack of every interface at its budget (``make port-slack-grades``,
worst bit of each bus, slow corner):

.. list-table::
   :header-rows: 1

   * - interface
     - at 8.333 ns
     - at 7.5 ns
   * - E-band streams (``eb0_``, ``eb1_``)
     - +1.195
     - +0.362 (``eb1_seq[14]``)
   * - E-band reports (``eb_rpt_``)
     - +1.411
     - +0.578
   * - E-band commands (``eb_cmd_``)
     - +1.507
     - +0.674
   * - egress outputs
     - +4.085
     - +3.252
   * - ``m_axis_tready``
     - +0.542
     - -0.291 (to ``u_egress.ring_count[2]``)
   * - configuration inputs and outputs
     - +1.122 (``cfg_out_ready``)
     - +0.289
   * - microwave (``clk_mw``, unchanged)
     - +3.475
     - +3.475

The E-band ports keep +0.36 ns or more at 7.5 ns, more than the 0.1 ns the
review expected, because their registers stand at the pins.

Changes by class
----------------

Each change has the report line above as its reason.

- RTL, configuration port: the input queue gets a front register and the
  register address its own flop, so the read decode and the write decodes
  start at flops (``u_cfg_regs``, 193 endpoints).
- RTL, egress: ``m_axis_tready`` passes one AND-OR gate into ``take``, with
  the other terms from registers, and ``take`` only selects between next
  values formed without it (``u_egress``, 6 endpoints).
- RTL, quality tracker: the filter rounds by a carry into its final sum in
  place of an add before the shift (5 endpoints).
- RTL, merger and heads: the loop is restructured inside its cycle (plan
  section *The loop at 7.5 ns*), and the E-band ingress holds ``seq + 1``
  of the bypassed descriptor in a register (319 and 30 endpoints).
- Clock: the tree gets a balancing step (skew 0.597 ns against 0.30).
- Repair: rebuffer chains are removed after the flow's repair at global
  routing as they were after the tree.

Runs
----

Each run is ``make signoff`` in a fresh clone of the commit it is named
after, with build/ linked to an empty folder, 8 threads a stage.

**work-d47656b** (the flow at 7.5 ns, RTL of release 1.1). The flow alone
repaired most of the diagnosis: -0.208 ns after the tree, -1.20 ns at global
routing, where repair had strung 27 ``rebuffer`` cells on a statistics
counter's carry (``u_cfg_regs.g_global[2].count[0]`` to ``count[1]``), and
-0.39 ns after routing. An earlier commit message calls this run
work-937e056, the constraints commit it carried. Sign-off of the closure
database::

    FAIL  slack (cliffrose_acm_133)  setup/func/slow_1p08V_125C: -0.29183 ns, u_merger.expected_seq[1]$_DFFE_PN0P_/Q to u_eb0_head.front_seq_next[14]$_DFFE_PP_/D; 155 of 12192 endpoints miss, by 15.71 ns in all
    FAIL  slack (both grades)        hold/func/fast_1p32V_m40C: -0.055634 ns, scan_in[6] to u_core_reset.released$_DFF_PN0_/SCD

The 120 MHz grade kept +0.001 ns of setup, on the ``clk_mw`` path from the
core's pop count through its Gray decode and the room check into the mw0
buffer's ``A_MEN`` (+0.430 ns in release 1.1), and drew 38.15 mW. The loop
path that remained is the one the restructure removes.

**work-e90ce8f** (the new RTL of the merger, heads, configuration port,
egress and SNR filters). After the tree the worst path was -0.290 ns, into
the eb0 head's ring entry gates from the E-band ingress's ``pin_valid``; the
loop itself met. The first global route gave -0.26 ns and TNS -0.96 ns, and
the chain removal added after global routing then crashed the router::

    Timing repair: 52 buffers in rebuffer chains
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

A retry of the removal inside ``global_route -start_incremental`` on run
work-d47656b's global route ran out of memory, so the removal after global
routing was dropped. The run was resumed at global routing (commit 1be4d85)
with the flow's setup repair there limited to sizing, swaps, cloning and
splitting. That read -1.25 ns at global routing and left the Gray decode of
the microwave freed count driven by ``xnor2_1`` cells into 133 fF (1.42 ns a
stage), so sign-off gave -1.560 ns on ``u_mw0_buffer.u_even.u_macro/A_MEN``
at both grades and two slew misses on the eb1 queue SRAM's read enables.
Everything else met at 7.5 ns: 10 endpoints missed in all, and the worst
``clk_core`` endpoint was ``u_cfg_regs.reg_rdata[10]`` at -0.047 ns. The
buffering at global routing was restored (commit 9d0b7b1 onward). Power at
120 MHz with the new RTL was 38.63 mW, against 38.15 mW for release 1.1's RTL
in run work-d47656b, and 42.41 mW at 133.3 MHz. The slope filter read
-0.56 ns at global routing (``u_quality_tracker.q[0]`` to ``slope[8]``,
about 40 cells), so it got the SNR filters' rounding (commit cd33b3f).

**work-cd33b3f** (the RTL frozen at cd33b3f, with the slope filter, and the
flow's buffering at global routing). Global routing read -0.25 ns and TNS
-0.49 ns, the closure round +0.066 ns in its own reading, and sign-off::

    PASS  slack (cliffrose_acm)       39 of 39 items passed
    FAIL  slack (cliffrose_acm_133)   setup/func/slow_1p08V_125C: -0.078527 ns, u_egress.captured_stream[0]$_DFF_PN0_/Q to u_egress.m_axis_tdata[60]$_DFF_P_/D; 1 of 12258 endpoints miss, by 0.07853 ns in all
    SIGNOFF PASS cliffrose_acm_revb: 30 passed

The last path leaves the capture register's select (``captured_stream``,
232 fF), goes through three buffers, and then a ``nand2_1`` and an
``a22oi_1`` drive 121 and 79 fF from the capture registers at the SRAM pins
across the spine (1.15 and 1.39 ns). The platform holds every resize to the
cell's footprint, so repair could only buffer. A timing session of our own
with one corner loaded reads the path at -0.079 ns with either constraint
file, the same as sign-off, but the closure round, with three corners loaded
and the same extraction, reads the design's worst at +0.066 ns and leaves
the path alone. A second closure round from the closure database, with
resizes allowed to change footprint, read the same +0.066 ns in its first
pass and was stopped; it is not in the flow (the patch was kept out of the
repository). The cause of the closure round's reading was not traced.

The loop at 7.5 ns on this database (sign-off, slow corner): the worst path
into a head's registers is +0.575 ns (``u_eb0_head.front_valid`` to
``u_mw0_head.next_descriptor[25]``), into a read pointer +0.341 ns
(``u_eb0_head.front_valid`` to ``u_merger.g_read[0].pointer[8]``), and the
stored bits' side path +0.118 ns (``u_eb0_head.front_valid`` to
``u_merger.at_expected[2]``). The configuration read data keeps +0.153 ns,
``m_axis_tready`` +0.674 ns at its 3.3 ns budget, and the worst E-band port
+0.193 ns (``eb1_data[3]``).

Revision B at 7.5 ns (``make revb-worst-paths``, its own constraints with
only the core period changed, a figure and not a target): -0.601 ns on 14
egress endpoints, the same capture select into ``m_axis_tdata[60]`` and
``m_axis_tready`` at 4.2 ns into ``m_axis_tuser[0]`` (-0.400 ns), because its
egress registers sit at the north edge.

Before and after
----------------

Release 1.1 is its clean rebuild of 81050ed (and diag-75bc142 for 7.5 ns);
release 1.2 is run work-cd33b3f. Sign-off's figures, slow corner for setup,
fast for hold, unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - ``clk_core`` WNS, TNS at 7.5 ns
     - -0.604, -87.23 ns (555 endpoints)
     - -0.079, -0.079 ns (1 endpoint)
   * - ``clk_core`` WNS at 8.333 ns
     - +0.229 ns
     - +0.754 ns
   * - ``clk_mw`` worst setup
     - +0.430 ns
     - met (worst path of the design is on ``clk_core``)
   * - hold, every corner and mode
     - +0.050 ns
     - +0.041 ns
   * - ``clk_core`` insertion mean, skew (project clock report)
     - 1.733, 0.597 ns
     - 1.882, 0.671 ns
   * - ``clk_mw`` insertion mean, skew
     - 1.520, 0.272 ns
     - 1.424, 0.263 ns
   * - clock-pin slew, typical corner
     - 124.9 ps
     - 115.9 ps
   * - power at 120 MHz (clock network)
     - 38.05 mW (9.09)
     - 38.68 mW (8.95)
   * - power at 133.3 MHz
     - about 42 mW (estimate)
     - 42.46 mW
   * - cells after synthesis, placed cells
     - 25,369, 37,976
     - 27,608, 40,380
   * - standard-cell area
     - 0.649 mm2
     - 0.675 mm2
   * - utilization at start, final
     - 51.88%, 57.45%
     - 52.36%, 58.10%

Tried and dropped: the removal of rebuffer chains after global routing
(router crash), setup repair without buffering at global routing (-1.25 ns
and a ``clk_mw`` path at -1.56 ns), the branch balancing of the clock trees
(run record clock-balance), and a second closure round (above).
