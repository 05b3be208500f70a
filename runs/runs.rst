Runs
====

One row per run that decided something. Slack is the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty, in ns;
hold is the fast corner unless marked. Area is the standard-cell area in
mm2 without fill. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - record
   * - trial-place
     - 3dd1d9a
     - global and detailed placement, ideal clocks, no scan
     - 0.26 (clk_core), 2.41 (clk_mw)
     - 0
     - not judged before the tree
     - -
     - -
     - 0.50
     - `trial-place <trial-place.rst>`_
   * - loop-fix
     - 9fc4c0a
     - clock tree, scan inserted
     - +0.004
     - 0
     - +0.051
     - -
     - -
     - -
     - `loop-fix <loop-fix.rst>`_
   * - first-full-pass
     - 0588a49
     - GDS and the whole sign-off
     - -0.179 (sign-off), +0.24 (flow)
     - -0.44 (sign-off)
     - -0.033
     - 0
     - 0 (router)
     - 0.70
     - `first-full-pass <first-full-pass.rst>`_
   * - repair-margins
     - not committed
     - global routing, stopped
     - +0.093 after the tree
     - 0 after the tree
     - -0.537 at global routing
     - -
     - -
     - -
     - `repair-margins <repair-margins.rst>`_
   * - closure-sync-cones
     - 26683a8
     - global routing, stopped
     - -3.398 at global routing (clk_mw)
     - -
     - -
     - -
     - -
     - -
     - `closure <closure.rst>`_
   * - closure-base
     - aad4f45
     - GDS, before the ECO rounds
     - -1.546 (sign-off's extraction), -0.92 (flow)
     - -5.69
     - +0.012
     - 0
     - 0 (router)
     - not measured
     - `closure <closure.rst>`_
   * - closure-1
     - aad4f45
     - first ECO round, whole sign-off
     - -0.843
     - -3.22
     - +0.039
     - 0
     - 0 (every deck)
     - 0.69
     - `closure <closure.rst>`_
   * - closure
     - 763a945
     - second ECO round, whole sign-off
     - -0.614
     - -2.36
     - +0.050
     - 0
     - 0 (every deck)
     - 0.69
     - `closure <closure.rst>`_
   * - eco3
     - not committed
     - third ECO round with gates moved, timing only
     - -1.480
     - -81.6
     - +0.050
     - -
     - -
     - -
     - `closure <closure.rst>`_
   * - base-rebuild
     - cee4f93
     - GDS, before the ECO rounds, on an empty build folder
     - -1.546 (sign-off's extraction), -0.92 (flow)
     - -5.69
     - +0.012
     - 0
     - 0 (router)
     - not measured
     - `closure-2 <closure-2.rst>`_
   * - closure-2-swaps
     - not committed (cee4f93 with pin swaps and without the weak-driver buffers)
     - first ECO round, sign-off's extraction
     - -1.058 (the round read +0.102)
     - -
     - +0.038
     - 0
     - -
     - -
     - `closure-2 <closure-2.rst>`_
   * - closure-2-weak
     - cee4f93
     - first ECO round, sign-off's extraction
     - -1.748 (the round read -0.246)
     - -
     - +0.039
     - 0
     - -
     - -
     - `closure-2 <closure-2.rst>`_
   * - closure-2-mends
     - not committed (1d372f7's rounds with the electrical mends)
     - first ECO round, sign-off's extraction
     - -0.599
     - -2.79
     - +0.038
     - 0
     - -
     - -
     - `closure-2 <closure-2.rst>`_
   * - closure-rerun
     - 6323045
     - second ECO round on the rebuilt base, whole sign-off
     - -0.614
     - -2.36
     - +0.050
     - 0
     - 0 (every deck)
     - 0.69
     - `closure-2 <closure-2.rst>`_
   * - revb
     - fd7c271
     - revision B ECO, sign-off cut off in DRC by a machine restart
     - -0.739
     - -
     - met
     - 0
     - no verdict
     - -
     - `revb <revb.rst>`_
   * - revb-rerun
     - 6323045
     - revision B ECO on closure-rerun, sign-off stopped in DRC
     - -0.739
     - -1.50
     - met
     - 0
     - no verdict (decks 0 and 4 not ended after 40 minutes)
     - -
     - `revb <revb.rst>`_
   * - crossing-place
     - 38fdda8
     - placement, ideal clocks
     - +0.09 (closure base's placement -0.45)
     - 0 (-5.69)
     - not judged before the tree
     - -
     - -
     - -
     - `closure-3 <closure-3.rst>`_
   * - abc-speed
     - not committed (38fdda8 with ABC_AREA = 0, 4 threads)
     - placement, ideal clocks
     - -0.36
     - -3.76
     - not judged before the tree
     - -
     - -
     - -
     - `closure-3 <closure-3.rst>`_
   * - trunk
     - not committed (a scratch branch on the closure base)
     - clock tree and its repair
     - -1.755 (stock tree -0.714)
     - -8.24
     - +0.050
     - -
     - -
     - -
     - `closure-3 <closure-3.rst>`_
   * - closure-3-base
     - 59c87fc
     - GDS, before the closure round
     - +0.104 (sign-off's extraction), +0.118 at global route
     - 0
     - +0.017
     - 0
     - 0 (router)
     - -
     - `closure-3 <closure-3.rst>`_
   * - closure-3
     - 59c87fc
     - one closure round, whole sign-off
     - +0.104
     - 0
     - +0.041
     - 0
     - 0 (every deck)
     - 0.70
     - `closure-3 <closure-3.rst>`_
   * - revb-closure3
     - d412bbc
     - revision B ECO on closure-3, whole sign-off
     - -0.417 (``m_axis_tready`` to ``u_egress.m_axis_tuser[1]``, 1 endpoint)
     - -0.417
     - +0.045
     - 0
     - 0 (every deck, 3,319 s of deck time)
     - 0.70
     - `revb <revb.rst>`_
   * - revb-diode
     - bf47f83
     - revision B ECO with diodes off the moved nets and scaled estimates, whole sign-off
     - +0.104 (port paths +0.213 or more)
     - 0
     - +0.046
     - 0
     - 0 (every deck)
     - 0.70
     - `revb <revb.rst>`_
   * - revb-record
     - 4c5f009
     - sign-off of revb-diode's database with --record: SIGNOFF PASS
     - +0.104
     - 0
     - +0.046
     - 0
     - 0 (every deck)
     - 0.70
     - `revb <revb.rst>`_
   * - clean-4c5f009
     - 4c5f009
     - make signoff from a clean checkout (114 min), then --release on each revision: SIGNOFF PASS four times; superseded by release-1.0, since that revision B put hold delay cells on revision A paths
     - +0.104 (both revisions)
     - 0
     - +0.041 (A), +0.046 (B)
     - 0
     - 0 (every deck)
     - 0.70
     - `release-1.0 <release-1.0.rst>`_
   * - revb-keep-1
     - db5c9df
     - make signoff from a clean checkout: revision A SIGNOFF PASS as closure-3; revision B's ECO with hold repair kept off unchanged nets stopped with one antenna violation after three rounds
     - +0.104 (A)
     - 0
     - +0.041 (A)
     - 0
     - 0 (A, every deck)
     - 0.70
     - `revb <revb.rst>`_
   * - revb-keep
     - 2249d25
     - revision B ECO with five antenna rounds on revb-keep-1's revision A, sign-off with --record (f883f0f): SIGNOFF PASS
     - +0.104 (port paths +0.213 or more)
     - 0
     - +0.041
     - 0
     - 0 (every deck, 1,179 s)
     - 0.70
     - `revb <revb.rst>`_
   * - release-1.0
     - f883f0f
     - make signoff from a clean checkout (110 min), then --release on each revision: SIGNOFF PASS four times
     - +0.104 (both revisions)
     - 0
     - +0.041 (both)
     - 0
     - 0 (every deck; 1,420 s and 1,249 s)
     - 0.70
     - `release-1.0 <release-1.0.rst>`_
   * - tree-2 to tree-span800
     - not committed
     - clock tree only, on release 1.0's placement and on the new one (builds of ``flow/clock_tree.tcl`` while it was written)
     - -
     - -
     - -
     - -
     - -
     - -
     - `clock-tree <clock-tree.rst>`_
   * - rc1
     - 165cae4
     - make signoff from a clean checkout, stopped at global routing (RSZ-3006 on a gate's enable net)
     - +0.053 after the tree
     - 0
     - +0.045 after the tree
     - 0
     - -
     - -
     - `clock-tree <clock-tree.rst>`_
   * - work-2f70ff5
     - 2f70ff5
     - make signoff with ``--record`` in the working build: revision A to sign-off (only the pending power row failed, its goal met at 38.05 mW); revision B's ECO stopped in repair (RSZ-0074)
     - +0.229 (sign-off)
     - 0
     - +0.050
     - 0
     - 0 (every deck, 1,078 s)
     - 0.65
     - `clock-tree <clock-tree.rst>`_
   * - work-01fcb65
     - 01fcb65
     - revision B's ECO, GDS, checks and sign-off with ``--record`` on work-2f70ff5's revision A: only the pending power row failed, its goal met at 38.35 mW
     - +0.160 (the ``m_axis_tready`` port path; +0.239 inside)
     - 0
     - +0.050
     - 0
     - 0 (every deck, 1,064 s)
     - 0.65
     - `revb <revb.rst>`_
   * - release-1.1
     - 81050ed
     - make signoff from a clean checkout (72 min), then views and --release on each revision: SIGNOFF PASS four times
     - +0.229 (A), +0.160 (B)
     - 0
     - +0.050 (both)
     - 0
     - 0 (every deck; 980 s and 992 s)
     - 0.65
     - `release-1.1 <release-1.1.rst>`_
   * - diag-75bc142
     - 937e056
     - sign-off's timing of release 1.1's closure database at 7.5 ns (``--only`` timing groups, own ``--out``)
     - -0.604 (7.5 ns)
     - -87.23
     - +0.050
     - -
     - -
     - 0.65
     - `speed-grade <speed-grade.rst>`_
   * - before-2, balance-2
     - 937e056
     - tree stage and global routing of one placement, with and without branch balancing
     - -0.281, -0.304 (flow, after the tree)
     - -1.17, -33.08
     - not judged
     - -
     - -
     - -
     - `clock-balance <clock-balance.rst>`_
   * - work-d47656b
     - d47656b
     - make signoff, the flow at 7.5 ns with release 1.1's RTL: every check but slack
     - -0.292 (7.5 ns), +0.001 (8.333 ns)
     - -15.71 (7.5 ns)
     - -0.056 (``scan_in[6]``)
     - 0
     - 0
     - 0.66
     - `speed-grade <speed-grade.rst>`_
   * - work-e90ce8f
     - e90ce8f, 1be4d85
     - make signoff with the new RTL; crash of the chain removal after global routing, resumed without buffering there
     - -1.560 (``clk_mw``, both grades)
     - -7.54
     - +0.050
     - 0
     - 0
     - 0.67
     - `speed-grade <speed-grade.rst>`_
   * - work-cd33b3f
     - cd33b3f
     - make signoff, then --record on each configuration: 120 MHz and revision B SIGNOFF PASS, 133.3 MHz one endpoint short
     - +0.754 (8.333 ns), -0.079 (7.5 ns), +0.232 (B)
     - -0.079 (7.5 ns)
     - +0.041
     - 0
     - 0 (every deck)
     - 0.67
     - `speed-grade <speed-grade.rst>`_
   * - release-1.2
     - cb86923
     - make signoff from a clean checkout, views and --release on each configuration: 120 MHz and revision B SIGNOFF PASS, 133.3 MHz open on one endpoint
     - +0.754 (A, 8.333 ns), -0.079 (A, 7.5 ns), +0.232 (B)
     - -0.079 (7.5 ns)
     - +0.041
     - 0
     - 0 (every deck in revision A; revision B's release-mode decks)
     - 0.67
     - `release-1.2 <release-1.2.rst>`_
   * - base-d3f96f8
     - d3f96f8
     - make signoff from a clean checkout, before the spares: 120 MHz and revision B SIGNOFF PASS, 133.3 MHz met setup and failed only on its stale pending row and record
     - +0.859 (A, 8.333 ns), +0.118 (A, 7.5 ns), +0.362 (B)
     - 0
     - +0.035
     - 0
     - 0 (every deck)
     - 0.67
     - `spares-a1 <spares-a1.rst>`_
   * - work-spares
     - 7be4472 to fc7b1f5
     - the spare base to its closing database in a working build, with sign-off of the 133.3 MHz grade and of revision A1 at 7.5 ns; the first pass stopped on unpowered version cells, split version pairs and tie nets named as their cells
     - +0.016 (A, 7.5 ns), +0.016 (A1, 7.5 ns)
     - 0
     - +0.051
     - 0
     - 0 (every deck)
     - 0.68
     - `spares-a1 <spares-a1.rst>`_
   * - release-1.3
     - fc7b1f5
     - make signoff --record from a clean checkout: every configuration SIGNOFF PASS (A at both grades, B, A1 at both grades), --release PASS for A at both grades and B; make exited 2 on the crash of a1-paths
     - +0.693 (A, 8.333 ns), +0.016 (A, 7.5 ns), +0.318 (B), +0.693 and +0.016 (A1)
     - 0
     - +0.051
     - 0
     - 0 (every deck)
     - 0.68
     - `spares-a1 <spares-a1.rst>`_
   * - base-51bf556
     - 51bf556
     - make signoff from a clean checkout of release 1.3's records: A at both grades, B and A1 at 120 MHz SIGNOFF PASS, equal to release 1.3's figures; A1 at 133.3 MHz killed by the kernel for memory (other runs beside it), SIGNOFF PASS when run again alone; make exited 2
     - +0.693 (A, 8.333 ns), +0.016 (A, 7.5 ns), +0.318 (B), +0.693 and +0.016 (A1)
     - 0
     - +0.051
     - 0
     - 0 (every deck)
     - 0.68
     - `compact <compact.rst>`_
   * - a1-held
     - a96640c
     - revision A1's change again on release 1.3's build, clock nets held and released ties kept on open nets: both grades SIGNOFF PASS, frozen figures 0, 0, 0, 0, 48 nets rerouted, no clock net moved
     - +0.693 (8.333 ns), +0.016 (7.5 ns)
     - 0
     - +0.052
     - 0
     - 0 (every deck)
     - 0.68
     - `spares-a1 <spares-a1.rst>`_
   * - compact-trial-1
     - e5e2c03
     - compact derivative at n = 227, streets of 45 um (N2) and 30 um (S2), to global routing
     - -0.277 (7.5 ns, global routing)
     - -0.311
     - not judged
     - 0
     - -
     - 0.68
     - `compact <compact.rst>`_
   * - compact-trial-2
     - 18c39ea
     - the same with S2 streets of 40 um and rebuffer chains removed after the global route's repair, to global routing
     - +0.096 (7.5 ns, global routing)
     - 0
     - not judged
     - 0
     - -
     - 0.68
     - `compact <compact.rst>`_
   * - work-compact-a
     - 944b44d
     - compact derivative to GDS and revision A's two closure rounds in a working build; sign-off failed on setup (-0.005 ns at 8.333 ns, 3 endpoints), clock-pin slew (154.7 ps at typical) and pSD.k (5 items)
     - -0.005 (8.333 ns)
     - -0.012
     - +0.037
     - 0
     - 5 (pSD.k)
     - 0.68
     - `compact <compact.rst>`_
   * - work-compact
     - 122f951
     - the same routed database with three closure rounds, register masters held and fill opened to row ends: SIGNOFF PASS and --release PASS at 120 MHz, project checks and views pass
     - +0.615 (8.333 ns)
     - 0
     - +0.037
     - 0
     - 0 (every deck)
     - 0.68
     - `compact <compact.rst>`_
   * - release-1.4
     - 9e1e84c
     - make signoff --record from a clean checkout, 141 min, make exit status 0: all six configurations SIGNOFF PASS (A at both grades, B, A1 at both grades, the compact derivative); --release PASS for all six; views of A, B, A1 and the derivative pass check_views
     - +0.693 (A, 8.333 ns), +0.016 (A, 7.5 ns), +0.318 (B), +0.693 and +0.016 (A1), +0.615 (compact)
     - 0
     - +0.052 (A, B, A1), +0.037 (compact)
     - 0
     - 0 (every deck)
     - 0.68
     - `compact <compact.rst>`_
   * - base-1.5
     - b2e83b6
     - revisions A, B and A1 to their closing databases from a clean checkout, 126 min: 75 of 79 result files equal to release 1.4's, the other four the varying global-route database and revision A1's synthesis files with the build folder's path
     - -
     - -
     - -
     - 0
     - -
     - 0.68
     - `compact-133 <compact-133.rst>`_
   * - work-band
     - ec93806
     - the derivative's band tree, routing and three closure rounds from release 1.4's placement; both grades signed off with every check passing but record
     - +0.407 (8.333 ns), +0.093 (7.5 ns)
     - 0
     - +0.039
     - 0
     - 0 (every deck)
     - 0.68
     - `compact-133 <compact-133.rst>`_
   * - release-1.5
     - a14d798
     - make signoff --record from a clean checkout, 126 min, make exit status 0: all seven configurations SIGNOFF PASS (A at both grades, B, A1 at both grades, the compact derivative at both grades); --release PASS for all seven; views of A, B, A1 and the derivative pass check_views; A, B and A1 equal to release 1.4's hashes and base layers
     - +0.693 (A, 8.333 ns), +0.016 (A, 7.5 ns), +0.318 (B), +0.693 and +0.016 (A1), +0.407 and +0.093 (compact)
     - 0
     - +0.052 (A, B, A1), +0.039 (compact)
     - 0
     - 0 (every deck)
     - 0.68
     - `compact-133 <compact-133.rst>`_
   * - cmp-1.5
     - a14d798
     - second clean build of the compact derivative to its closing database: every result file equal to run release-1.5's, GDS and SPEF aside
     - -
     - -
     - -
     - 0
     - -
     - 0.68
     - `compact-133 <compact-133.rst>`_
   * - deep-trial-1
     - 4c19d94 (working tree)
     - long-haul derivative, placement and trial global route without repair, every pocket open
     - -2.216 (trial route; eb1 bypass across N2's filled pocket)
     - 114 endpoints failing
     - not judged before the tree
     - 0
     - -
     - 0.46
     - `deep <deep.rst>`_
   * - deep-trial
     - 4c19d94
     - long-haul derivative, N2 and S2 pockets blocked: placement, trial route, band tree, global routing
     - -0.903 (trial route, no repair); +0.148 at global routing after the tree
     - 0 after the tree
     - not read
     - 0
     - -
     - 0.46
     - `deep <deep.rst>`_
   * - deep-route-1
     - 4c19d94
     - long-haul derivative routed; first closure round, second stopped (RSZ-0074)
     - -0.367 (sign-off's extraction of the routed layout); -0.884 after the first round (flow's test_mode bound)
     - -
     - +0.030 (slow), -0.052 (fast) before the round
     - 0
     - -
     - 0.46
     - `deep <deep.rst>`_
   * - deep-route-2
     - ca95c30
     - long-haul derivative: fanout repaired at global routing, routed, three closure rounds; signoff run --record SIGNOFF PASS (29 passed)
     - +0.096
     - 0
     - +0.042
     - 0
     - 0 (every deck)
     - 0.69
     - `deep <deep.rst>`_
   * - eco-grt
     - scratch copy
     - long-haul derivative: closure rounds with global-route estimates from deep-route-2's routed layout; second round's start read +0.122 ns on sign-off's extraction (-1.041 without); not finished
     - +0.122 (before round 2)
     - -
     - +0.142 (slow)
     - 0
     - -
     - 0.69
     - `deep <deep.rst>`_
   * - rc-1
     - 76556f3
     - release candidate, make signoff of every level on the mended RTL; stopped in the compact derivative's global route (6 gcells over at the microwave report and command pins)
     - -
     - -
     - -
     - 6 (compact)
     - -
     - -
     - `mends <mends.rst>`_
   * - rc-2
     - f2e7abb
     - release candidate with the report data's clear removed; stopped in revision A's placement (FLW-0966, spare reset search six cells deep)
     - -
     - -
     - -
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - rc-3
     - d16a15b
     - release candidate, make signoff of every level; compact global route over by 4 gcells; revision A failed sign-off on setup (second closure round on wire-load estimates), gate-level runs and one crossing entry; revision B's ECO stopped (GRT-0703); revision A1's held route left 4 shorts; long-haul derivative passed every check but crossings and gate-level runs
     - -0.276 (A, 8.333 ns), -1.109 (7.5 ns)
     - -1.504 (8.333 ns)
     - -
     - 4 (compact)
     - 4 (A1)
     - -
     - `mends <mends.rst>`_
   * - eco-est
     - scratch copy of rc-3's base
     - revision A's closure rounds with global-route estimates; first round +0.064 ns at 7.5 ns on sign-off's extraction, second round stopped with RSZ-0074
     - +0.064 (7.5 ns, round 1)
     - -
     - +0.040 (fast, round 1)
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - eco-place
     - scratch copy of rc-3's base
     - revision A's closure rounds with placement estimates; first round -0.047 ns at 7.5 ns on sign-off's extraction; sign-off's slack check of the second round passes at 8.333 ns and misses 7.5 ns
     - +0.177 (8.333 ns), -0.656 (7.5 ns)
     - -
     - +0.045 (fast, round 1)
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - rc-4
     - d5335dd
     - release candidate, stopped after ten minutes in revision A's floorplan, since the closure and global-route settings were about to change and every stage reads the settings file
     - -
     - -
     - -
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - revb-skip
     - scratch copy of eco-place's base
     - revision B's ECO with buffer removal skipped; its repair ran through where it had stopped with GRT-0703
     - -
     - -
     - -
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - close-grt
     - scratch copy of rc-3's base, 41fee19's closure rounds
     - revision A's first round on global-route estimates without buffer removal read +0.065 ns at 7.5 ns on sign-off's extraction; the second round stopped with RSZ-0074 on global-route estimates, and on placement estimates with resizing alone it read -0.085 ns at 7.5 ns (a fanout split of the first round's buffer)
     - -0.085 (7.5 ns)
     - -
     - -
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - a1-spares
     - scratch copy of eco-place's base
     - revision A1's change with spares under held Metal2 passed over; held route clean at its third iteration, clock wires unchanged
     - -
     - -
     - -
     - -
     - 0
     - -
     - `mends <mends.rst>`_
   * - rc-5
     - 41fee19
     - release candidate; every flow to GDS; revision A's second closure round ran the recipe read at the start and stopped with RSZ-0074; its first round buffered 13 nets for fanout that only their antenna diodes put over the limit
     - -0.483 (A base, 7.5 ns, sign-off's extraction)
     - -
     - -0.062 (A base, fast)
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - diode-a
     - scratch copy of rc-5's base, 792432a's closure rounds
     - revision A's two closure rounds with the diodes off their nets; sign-off's timing passed at both grades, its electrical check failed on one port register's load (308.3 fF against 300)
     - +0.737 (8.333 ns), +0.133 (7.5 ns)
     - 0
     - +0.012 (fast)
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - rc-6
     - 6d7bb96, in rc-5's build
     - release candidate, make signoff with rc-5's flow stages kept; revision A signed off at both grades and the long-haul derivative at 120 MHz; compact derivative failed one slew at both grades; revision B's ECO stopped (RSZ-3006); revision A1's change stopped on three antenna violations
     - +0.779 (A, 8.333 ns), +0.137 (A, 7.5 ns), +0.651 and +0.013 (compact), +0.106 (deep)
     - 0
     - +0.014 (A), +0.052 (compact), +0.039 (deep)
     - -
     - 0 (A, compact, deep)
     - -
     - `mends <mends.rst>`_
   * - revb-rc6
     - c6fecab, on rc-6's closing database
     - revision B's ECO with the diodes off after its first global-route refresh; ran through, revision B checks passed, SIGNOFF PASS
     - +0.504
     - 0
     - +0.013
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - a1-antenna
     - scratch copy of rc-6's closing database
     - revision A1's change step alone, five runs: jumpers, guides moved off Metal5, the term gate moved and the read-data gate's inputs doubled; the three violations cleared and one more net (a1_differ_6, Metal3, 225.06) failed; not in main
     - -
     - -
     - -
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - compact-slew
     - 0549254, in rc-5's build on rc-6's compact base
     - the compact derivative's three closure rounds with the slew step; sign-off's parasitics, slack, electrical and clocks passed at both grades (other checks not run)
     - +0.651 (8.333 ns), +0.013 (7.5 ns)
     - 0
     - +0.052
     - -
     - -
     - -
     - `mends <mends.rst>`_
   * - a1-chain
     - scratch copy of rc-6's closing database, 155184e's change scripts
     - revision A1's change with the slope comparison as a ripple chain in four spare groups; no antenna violation; sign-off at 7.5 ns passed every design check (its record check failed on the old csv); clock wires unchanged, scan shift passed
     - +0.137 (7.5 ns)
     - 0
     - +0.014 (fast)
     - -
     - 0
     - -
     - `mends <mends.rst>`_
   * - release-1.6
     - b44a019 (clone started at c1f4f43)
     - make signoff --record from a clean checkout, 156 min, make exit status 0: all eight configurations SIGNOFF PASS (A, A1 and the compact derivative at both grades, B, the long-haul derivative); --release PASS for all eight; views of A, B, A1 and both derivatives pass check_views; flow and closing databases equal to runs rc-5, rc-6, revb-rc6 and compact-slew
     - +0.779 (A, 8.333 ns), +0.137 (A, 7.5 ns), +0.504 (B), +0.779 and +0.137 (A1), +0.651 and +0.013 (compact), +0.106 (deep)
     - 0
     - +0.014 (A, A1), +0.013 (B), +0.052 (compact), +0.039 (deep)
     - 0
     - 0 (every deck)
     - 0.68
     - `mends <mends.rst>`_
   * - mw-command
     - e11c06b's RTL (325c7d7's) and 2c0b5fe
     - sign-off's bench with case resets_command_crossing: on release 1.6's RTL 15 of 16 runs (resets fails at steps 10 and 11, a switch done before mw_cmd_valid strobed); with the mend 16 of 16, also at 7.5 ns, for the long-haul derivative and revision A1; no layout; CI with the mend failed the compact derivative's floorplan check (tile 6,0 at 150 logic cells without a spare group); with the spare step's tile counts stored for every variant CI passed (3799fe0, tile 6,0 held 148 at the spare step)
     - -
     - -
     - -
     - -
     - -
     - -
     - `mw-command <mw-command.rst>`_
   * - rc-8
     - 376f7a3
     - make signoff --record from a clean checkout, the first layout of the mended RTL: revision A SIGNOFF FAIL on power (39.675 mW, tree of 1909 buffers and 558 gate copies), 133.3 MHz grade and A1's 133.3 MHz grade FAIL on slack at the egress, revision B's ECO stopped on one antenna violation (FLW-1109), the compact derivative's global route crashed (signal 11), the long-haul derivative SIGNOFF PASS
     - +0.699 (A, 8.333 ns), -0.095 (A, 7.5 ns), +0.077 (deep)
     - -0.096 (A, 7.5 ns)
     - +0.049 (A), +0.048 (deep)
     - 0
     - 0 (A, deep)
     - 0.69
     - `mw-command <mw-command.rst>`_
   * - closure-two-repairs
     - rc-8's first closure round, 376f7a3 with a second repair in the second round
     - second closure round with two repairs: -0.062 in its own reading after the extraction, -0.149 in sign-off at 7.5 ns on the same egress path; not kept
     - -0.149 (7.5 ns)
     - -
     - -
     - -
     - -
     - -
     - `mw-command <mw-command.rst>`_
   * - density-0.60
     - 376f7a3 with PLACE_DENSITY 0.60
     - revision A's flow to the global route: HPWL 2,325,832 um, tree of 1649 buffers and 452 gate copies, global route 3,607,977 um at 17.5% use; stopped in detailed routing
     - -0.278 (GRT estimate)
     - -
     - +0.050 (GRT estimate)
     - 0
     - -
     - 0.68
     - `mw-command <mw-command.rst>`_
   * - revb-diodes
     - rc-8's revision A, 376f7a3 with 4089d71's antenna rounds
     - revision B's ECO to its fill: antenna rounds of 8, 1 and 0 violations, router 0 DRC; later steps and sign-off not run
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - `mw-command <mw-command.rst>`_
   * - compact-chains
     - rc-8's compact tree database, 99e7339's chain removal
     - compact derivative's global route: 41 chained buffers removed in 6 passes, full route again with no overflow, setup repair to +0.010 and TNS 0 (estimates); nothing after the global route
     - +0.010 (GRT estimate)
     - 0
     - +0.052 (GRT estimate)
     - 0
     - -
     - -
     - `mw-command <mw-command.rst>`_
   * - rc-9
     - 99e7339
     - make signoff --record from a clean checkout with density 0.60, revision B's diode placement and the chain removal in passes: revision A SIGNOFF PASS at both grades, power 38.328 mW and a tree of 1649 buffers and 452 gate copies; revision B's ECO stopped on five overlaps after its fill (DPL-0033); revision A1 and both derivatives' sign-offs not run, the run stopped with the session
     - +0.915 (A, 8.333 ns), +0.082 (A, 7.5 ns)
     - 0
     - +0.025 (A)
     - 0
     - 0 (A)
     - 0.68
     - `mw-command <mw-command.rst>`_
   * - revb-check-first
     - rc-9's revision A, 99e7339's ECO with a placement check before the fill
     - revision B's ECO to its fill: antenna rounds of 6 and 0 violations, four diodes moved, placement checks before and after the fill pass; later steps and sign-off not run
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - `mw-command <mw-command.rst>`_
   * - compact-round-3
     - rc-9's second compact closure round, 99e7339
     - the compact derivative's third closure round on its own: -0.033 in its own reading, -0.03 on sign-off's extraction read with OpenSTA at 7.5 ns (`u_mw0_buffer.read_data[42]`, placed across its macro from the pin); sign-off not run
     - -0.03 (7.5 ns)
     - -
     - +0.050 (round's reading)
     - 0
     - -
     - -
     - `mw-command <mw-command.rst>`_
   * - release-1.7
     - ffd4237 in rc-9's clone and build, revision A1 again on 0b4617c
     - make signoff --record, 179 min, make exit status 2 (revision A1's first change, FLW-1224 on version bit 0): seven configurations SIGNOFF PASS; revision A1 at both grades SIGNOFF PASS after its change was made again on 0b4617c; --release PASS for all eight; views of A, B, A1 and both derivatives pass check_views
     - +0.915 and +0.082 (A, A1), +0.551 (B), +0.736 and +0.016 (compact), +0.077 (deep)
     - 0
     - +0.025 (A, A1), +0.050 (B), +0.023 (compact), +0.048 (deep)
     - 0
     - 0 (every deck)
     - 0.68
     - `mw-command <mw-command.rst>`_
   * - a1-status-read
     - release-1.7's revision A, 08ca8f4 and two trial scripts
     - revision A1's STATUS read at 7.5 ns: inverter and o21ai_1 after the NAND -0.122, one mux2_1 after it -0.164, mux2_1 on the NAND's input C from the nearest spare stopped on Metal3 210.45 against 200, from the spare nearest the term +0.124 (kept, 0b4617c)
     - +0.124 (new paths, 7.5 ns)
     - -
     - +0.300 (new paths)
     - -
     - 0 (held route)
     - -
     - `mw-command <mw-command.rst>`_
