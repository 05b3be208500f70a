closure-3: the regression's cause, the freed count in RTL, and repair before routing
======================================================================================

The first full pass (0588a49) read -0.179 ns of setup at sign-off and the
closure base read -1.546 ns on the same RTL. This record finds the cause,
fixes it and the freed-count loop at their source, and changes what the
flow repairs before detailed routing. Placements were compared with
``scripts/crossing_places.tcl`` (centre and box of each crossing's source
registers, the logic feeding them, the synchronizer flops and their
readers), run on 3_place.odb of 0588a49 and of the closure flow, both
rebuilt on this machine from an empty build folder.

Cause of the regression
-----------------------

``flow/place_syncs.tcl`` held every synchronizer at the centre of its
readers after the flow's global placement without pins. That placement is
skipped when every pin is placed, and ours are placed with the floorplan::

   All pins are placed. Skipping global placement without IOs

so the hook read an unplaced design. Every reader stood at the origin, the
synchronizers were fixed at the die's south-west corner through the whole
global placement, and they drew the microwave crossings and the core logic
on either side of them into the west end of the microwave channel. Its log
said as much, in distances of 0 to 126 um between cells that had not been
placed. The mw1 freed count as placed:

.. list-table::
   :header-rows: 1

   * - cells (x, y of the centre, um)
     - first full pass, 0588a49
     - closure base, 6323045
     - this run, 38fdda8
   * - ``freed_gray`` registers (core side)
     - 1904, 256
     - 49, 308
     - 1849, 264
   * - registers feeding them (``freed_count`` and the count itself)
     - 1831, 262
     - 137, 319
     - 1880, 296
   * - their 70 to 72 gates
     - 1893, 259
     - 69, 314
     - 1876, 282
   * - synchronizer flops (microwave side)
     - 1940, 248
     - 49, 319
     - 1366, 336
   * - ``u_mw1_head.pop_count``
     - 1788, 240
     - 102, 283
     - 1763, 259
   * - gates feeding ``pop_count`` (the merger's pop, in the spine)
     - 1498, 829
     - 1474, 694
     - 1449, 833

The pop count sat 1,400 um from the merger logic that drives it, and the
freed count's gates filled the pocket at x = 12 um where the closure rounds
found no free site. The hook now places the design itself first (a plain
global placement, about a minute), then holds each synchronizer at its
readers and each register that drives a first stage at the centre of the
registers of its own domain that feed it (79 registers). The flow's global
placement then places everything else again from the centre.

Freed count in RTL
------------------

The core end of each microwave ingress decoded its own Gray register every
cycle (a serial chain of nine ``xnor2_1``, the only size the kit has),
compared, incremented and encoded again. Commit 81fe173 keeps the lower
nine bits of the published count in binary beside the Gray register, both
loaded from the same next value, so the step is a compare and an increment.
The top bit of a Gray code equals the binary one, so it is held once, which
also keeps synthesis from merging two equal registers across the crossing.
The Gray register still steps by one. The bench passed (16 of 16 items).

The 3-bit event counters on the microwave side decode their own Gray form
too (``gray_step``), which is two gates and was left as it is.

Logic depth and mapping
-----------------------

``scripts/logic_depth.tcl`` times every register-to-register path of the
synthesized netlist at the slow corner with ideal clocks, no wire load and
no uncertainty. Over 60% of the period (5.0 ns on clk_core), after the
change, apart from the merger's loop (``expected_seq`` and the fronts into
the heads, up to 5.55 ns):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - ns
   * - ``u_quality_tracker.q``
     - ``u_quality_tracker.slope``
     - 5.52
   * - ``u_cfg_regs.g_word`` (filter shift)
     - ``u_quality_tracker.filtered_eb1``
     - 5.26
   * - ``u_mode_controller.switch_pulse``
     - ``u_cfg_regs.g_global[2].count``
     - 5.18
   * - ``u_merger.lost_add``
     - ``u_cfg_regs.g_global[0].count``
     - 5.15

None of them failed in any routed run, and pipelining them would move when
a slope or a counter is seen, so they were left. The freed count does not
appear: its chain failed from wire load in the packed pocket, not from its
gates.

``ABC_AREA = 1`` selects ORFS's script that maps with ``map -D`` at the clock
period and then buffers and sizes for delay. The other script, at the same
commit and through placement: 21,164 cells against 25,381, -0.36 ns and
-3.76 ns of TNS after placement against +0.09 ns and 0, and 6.4 ns of logic
on the tracker's slope path. The setting stays, with its reason in
``flow/config.mk``.

Flow against sign-off on the closure base
-----------------------------------------

``make correlation`` reads the 20 worst endpoints of sign-off's extraction
and their slack at each stage at the slow corner with the functional
constraints (placement with ideal clocks; the tree with its estimate; the
global route's estimate; the flow's own extraction of the routed database).
On the closure base (6323045), sign-off read -1.546 ns:

.. list-table::
   :header-rows: 1

   * - endpoint
     - placement
     - clock tree
     - global route
     - flow's extraction
     - sign-off's extraction
   * - worst slack
     - -0.271
     - -0.714
     - -0.651
     - -0.917
     - -1.546
   * - ``u_mw1_ingress.freed_gray[8]``
     - +0.839
     - -0.714
     - -0.651
     - -0.917
     - -1.546
   * - ``u_egress.m_axis_tdata[1]``
     - +1.643
     - +1.423
     - +0.086
     - +0.332
     - -0.313
   * - ``u_mw1_head.pop_count[8]``
     - -0.161
     - +0.233
     - -0.527
     - +0.079
     - -0.163
   * - ``u_eb0_head.front_descriptor[20]``
     - +0.039
     - +0.149
     - -0.375
     - +0.203
     - -0.042

Three causes of gaps over 0.15 ns, each read off the paths:

* The flow's own extraction has no corner scaling, while sign-off scales
  capacitance by 1.12 at the slow corner: on the freed-count path every net
  read 9 to 12% more at sign-off, 0.63 ns over 17 stages.
* The global route's estimate reads long nets short where the detailed
  route detours. Over 35,000 nets, sign-off's capacitance against the
  estimate: median 1.03 for nets of 100 fF and more, 1.4 at the 90th
  percentile, up to 1.75. ``place18163`` on the egress path read 400 fF
  in the estimate and 603 fF extracted.
* The estimate reads short nets high (median 0.81 for nets under 10 fF), so
  the merger's paths, made of short nets in the spine, read 0.3 to 0.35 ns
  worse at global route than at sign-off.

Repair before routing
---------------------

* The typical corner is loaded in the flow (``CORNERS = slow typ fast``),
  where the SRAM input pins' slew limit binds (0.476 ns).
* Each SRAM input net whose driver stands more than 100 um from the macro
  gets a ``buf_4`` at that macro's pins after global placement
  (``flow/sram_drivers.tcl``), set dont_touch so that later repair cannot
  take it out again.
* At global routing, slew and load are repaired against 60% of their limits
  and setup with 0.2 ns in hand (``flow/pre_grt.tcl``), sized from the gap
  above. After antenna repair the nets are repaired again, because diodes
  count as loads (``place18982`` had a fanout of 17 at sign-off).

Clock trunk
-----------

A trunk of ``buf_16`` from each clock pin to a centre buffer and four hubs
along the spine, with the stock builder below its taps
(``-clk_nets``), was built and measured at the clock-tree stage on the
closure base (a scratch branch, not kept). With the flow's wire figures at
the slow corner:

.. list-table::
   :header-rows: 1

   * -
     - stock tree
     - trunk
   * - clk_core insertion min/mean/max, ns
     - 2.326/2.512/2.706
     - 1.513/1.826/2.384
   * - clk_core skew, ns
     - 0.380
     - 0.871
   * - clk_mw SRAM lead, ns
     - 0.653 to 0.668
     - 0.815 to 0.883
   * - worst setup after the tree's repair, ns
     - -0.714
     - -1.755

The mean came down but the skew doubled: the clock gates hang on long
branches, and the wide capture gates (64 registers over about 1.3 mm)
arrive last. It was not kept, and the tree stays the stock one.

Run closure-3
-------------

The flow of commit 59c87fc, run stage by stage on this machine from
synthesis at 8 threads, then one closure round (``make eco``). Figures
are setup at the slow corner with the functional constraints.

.. list-table::
   :header-rows: 1

   * - stage
     - closure base (6323045)
     - this run
   * - placement, ideal clocks
     - -0.45 ns, TNS -5.69
     - -0.41 ns, TNS -8.38 (merger loop)
   * - after the tree and its repair
     - -0.714 ns
     - +0.055 ns, hold +0.050 ns
   * - global route, after repair
     - -0.651 ns
     - +0.118 ns, no overflow
   * - sign-off's extraction of the base
     - -1.546 ns, 18 slew, 11 load and 3 fanout misses
     - +0.104 ns, TNS 0, hold +0.017 ns (fast), no slew or load miss, 2
       fanout misses (``place17903`` drives 14 with its diodes)

Global routing found 140 slew and 76 load violations against 60% of the
limits and buffered 150 nets, and 459 SRAM input nets got a driver at the
macro's pins. With the margins, sign-off's extraction of the base found no
slew or load miss. The two fanout misses come from antenna diodes added
after the repair. A repair of those nets inside the global-route hook, right
after antenna repair, stopped with EST-0104 in either order of the commands
and was taken out; the closure round mends them.

The 20 worst endpoints of the base, by stage (``make correlation``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - placement
     - clock tree
     - global route
     - flow's extraction
     - sign-off's extraction
   * - worst slack
     - -0.437
     - +0.055
     - +0.118
     - +0.559
     - +0.104
   * - total negative slack
     - -7.433
     - +0.000
     - +0.000
     - +0.000
     - +0.000
   * - ``u_mw0_buffer.u_even.u_macro/A_MEN``
     - +0.392
     - +0.483
     - +0.263
     - +0.579
     - +0.104
   * - ``u_mw0_buffer.u_even.u_macro/A_WEN``
     - +0.400
     - +0.492
     - +0.271
     - +0.588
     - +0.112
   * - ``u_egress.m_axis_tdata[6]$_DFF_P_/D``
     - +1.291
     - +1.194
     - +0.760
     - +0.715
     - +0.171
   * - ``u_egress.m_axis_tdata[19]$_DFF_P_/D``
     - +1.031
     - +0.927
     - +0.432
     - +0.785
     - +0.192
   * - ``u_egress.m_axis_tdata[2]$_DFF_P_/D``
     - +1.279
     - +1.170
     - +0.631
     - +0.870
     - +0.350
   * - ``u_egress.m_axis_tdata[8]$_DFF_P_/D``
     - +1.460
     - +1.358
     - +0.832
     - +0.906
     - +0.368
   * - ``u_mw1_head.front_descriptor[12]$_DFFE_PP_/D``
     - -0.092
     - +0.216
     - +0.178
     - +0.559
     - +0.377
   * - ``u_mw1_head.front_descriptor[13]$_DFFE_PP_/D``
     - -0.038
     - +0.240
     - +0.172
     - +0.583
     - +0.404
   * - ``u_merger.lost_add[7]$_DFF_PN0_/D``
     - +0.864
     - +0.703
     - +0.205
     - +0.717
     - +0.407
   * - ``u_cfg_regs.reg_rdata[25]$_DFF_PN0_/D``
     - +0.866
     - +0.647
     - +0.381
     - +0.856
     - +0.408
   * - ``u_mw1_head.front_descriptor[14]$_DFFE_PP_/D``
     - -0.043
     - +0.237
     - +0.187
     - +0.587
     - +0.408
   * - ``u_mw1_head.front_seq_next[10]$_DFFE_PP_/D``
     - -0.028
     - +0.261
     - +0.230
     - +0.597
     - +0.418
   * - ``u_merger.lost_add[10]$_DFF_PN0_/D``
     - +0.958
     - +0.794
     - +0.286
     - +0.721
     - +0.419
   * - ``u_mw1_head.pop_count[7]$_DFFE_PN0P_/D``
     - +0.102
     - +0.384
     - +0.207
     - +0.615
     - +0.436
   * - ``u_mw1_head.front_seq_next[11]$_DFFE_PP_/D``
     - -0.029
     - +0.278
     - +0.259
     - +0.616
     - +0.441
   * - ``u_mw1_head.next_descriptor[20]$_DFFE_PP_/D``
     - +0.165
     - +0.362
     - +0.251
     - +0.609
     - +0.443
   * - ``u_mw1_head.front_descriptor[10]$_DFFE_PP_/D``
     - -0.002
     - +0.280
     - +0.240
     - +0.623
     - +0.446
   * - ``u_cfg_regs.reg_rdata[12]$_DFF_PN0_/D``
     - +0.219
     - +0.307
     - +0.203
     - +0.810
     - +0.447
   * - ``u_mw1_head.front_seq_next[9]$_DFFE_PP_/D``
     - -0.005
     - +0.284
     - +0.254
     - +0.618
     - +0.447
   * - ``u_mw1_head.ring_count[3]$_DFF_PN0_/D``
     - +0.097
     - +0.310
     - +0.167
     - +0.614
     - +0.453

The worst path at sign-off is the write enable of the mw0 even buffer, which
every stage reads within 0.16 ns of sign-off except the flow's own
extraction (0.48 ns optimistic, the missing 1.12 scaling). The egress
registers read 0.4 to 0.6 ns better at global route than at sign-off, the
largest gap left. Their data comes from the SRAM capture registers over
long nets into the east column, which is the detour case above; its cause
was not traced further in this run, since sign-off reads them with 0.17 ns
or more in hand.

Closure round and sign-off
--------------------------

The round (``make eco``, one round from the base) read sign-off's
extraction of the base at +0.104 ns of setup and +0.017 ns of hold at the
fast corner, buffered the two fanout misses (3 buffers), added 54 hold
buffers to reach the flow's 0.05 ns hold margin, and changed 57 cells and
113 nets in all. ``signoff run signoff/cliffrose_acm.toml -j 8`` on the
result::

   FAIL  electrical   19 of 20 items passed, 114 s
           fail pending/*: nothing fails under the pending row cliffrose_acm:electrical: remove the row
   FAIL  slack        39 of 40 items passed, 114 s
           fail pending/setup/*: nothing fails under the pending row cliffrose_acm:slack:setup/*: remove the row
   PASS  drc          3 of 3 items passed, 1256 s
   SIGNOFF FAIL cliffrose_acm (not signed off): 27 passed; failed: slack, electrical; open: record

with the figures setup_slack_ns=0.10385, hold_slack_ns=0.041294,
power_mw=46.42, cell_area_um2=7.0201e+05 and synth_cells=25369. The only
failures were the pending rows of the old misses, which were then removed.
``make project-checks`` on the same database passed every check (scan
shift, four-state run, floorplan and scan chains, clock report, the drops
run in 178 s). Clock report, slow corner, extracted: clk_core 2.126 / 2.388
/ 2.595 ns, skew 0.469 ns, SRAM lead 0.565 to 0.713 ns; clk_mw 1.194 /
1.357 / 1.658 ns, skew 0.464 ns, lead 0.598 to 0.715 ns; clock-pin slew
134.1 ps at most; every clock net within a fanout of 8.

With those rows removed, ``signoff run signoff/cliffrose_acm.toml -j 8
--record`` on the same database::

   PASS  drc          3 of 3 items passed, 1335 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cliffrose_acm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not done in this run: a partial blockage or a lower density for the channel
ends (once the crossings were held correctly, the microwave channel's west
end was no longer the pocket it was), the clock trunk (above), and
``make signoff`` as one command from a clean checkout.
