Run record: clock-balance
=========================

Release 1.1's trees (``flow/clock_tree.tcl``) have a fixed depth and nothing
that evens out their branches, so ``clk_core`` read 0.617 ns of skew at the
tree stage against an aim of 0.30 ns, and ``clk_mw`` 0.258 ns against 0.25.
At the 7.5 ns grade the skew is lost from every setup path.

Both runs below start from the same placement, ``3_place.odb`` of the base
run built with release 1.1's flow (8.333 ns placement), and take the tree
step and global routing with the working tree's 7.5 ns ``constraints/flow.sdc``.
Run before-2 used the script as released, run balance-2 the new one. The
figures are the project's clock report (``scripts/clock_report.tcl``, one
corner a session, placement parasitics) unless stated otherwise.

Cause
-----

The timer's late arrivals, read per branch on the released tree, put most of
the spread at levels 3 and 2. Inside one level-3 branch (up to 128 registers)
the arrivals spread by 0.18 ns at the median and 0.35 ns at worst, while a
level-2 branch (a gate copy or buf_1 with its two leaves) spreads by 0.10 ns
at most. One level-4 net of ``clk_core`` spans 1.9 mm with 0.24 ns of slew and
ends 0.19 ns after its cousins, and it holds the latest registers. Free
registers run about 40 ps early against gated ones, because the buf_1 that
stands for the gate is faster than the gate.

Fix
---

After sizing, each register's chain of tree cells is read back from the
netlist, and every cell gets the latest register arrival below it. Each
branch is then brought up to the latest register, from the top down, so that
one change serves as many registers as it can. In order of preference an
upper-level buffer goes down a size (to buf_2 at most, within 0.25 ns of
slew), the buf_1 over free leaves becomes a delay cell of the same drive
(``dlygate4sd1_1`` to ``sd3_1``), and only where neither serves a delay stage
goes in front of the branch. Leaves keep their size, because the clock pins'
slew sets it. Each depth is changed as a batch from the Liberty delays and
then timed, and a change that overshoots goes back one step. Last, each SRAM
buffer whose lead is too long gets a delay stage in front.

Two things were found on the way. A new size or cell drops the estimated
parasitics of its nets, so the timer read each trial without wire and let
the first version overshoot the latest register by 0.2 ns, and a full
estimate after every trial took over half an hour for ``clk_core``. Splitting
the wide level-4 and level-5 nets in two was tried and dropped, since the
latest register moved from 2.289 to 2.310 ns instead of earlier.

The sizing loop stopped after six passes whether or not it had settled, and
on this placement it still resized a buffer in the sixth. It now runs up to
ten passes (it settles in seven) and stops the step with ``FLW-0984`` if a
buffer below buf_16 is still over its slew aim.

The tree step's log of run balance-2 (late arrivals, worst corner)::

    Clock tree before balancing: clk_core late arrival 1.624 min, 1.902 mean, 2.289 max ns, skew 0.665 ns, SRAM lead 0.538 to 0.732 ns
    Clock tree before balancing: clk_mw late arrival 1.398 min, 1.574 mean, 1.676 max ns, skew 0.278 ns, SRAM lead 0.712 to 0.765 ns
    Clock tree after balancing: clk_core late arrival 1.983 min, 2.217 mean, 2.297 max ns, skew 0.314 ns, SRAM lead 0.554 to 0.722 ns
    Clock tree after balancing: clk_mw late arrival 1.483 min, 1.634 mean, 1.684 max ns, skew 0.202 ns, SRAM lead 0.620 to 0.823 ns
    Clock tree: balancing took 143 s, 601 delay stages
    Took 168 seconds: source /work/main/flow/clock_tree.tcl

Figures
-------

Tree stage, slow corner unless stated. Clock-net capacitance is pins and
wire at the typical corner, from the tree step's log before and after
balancing (before detailed placement).

.. list-table::
   :header-rows: 1

   * - figure
     - before-2
     - balance-2
   * - ``clk_core`` insertion min / mean / max (ns)
     - 1.559 / 1.815 / 2.176
     - 1.892 / 2.121 / 2.274
   * - ``clk_core`` skew (ns)
     - 0.617
     - 0.383
   * - ``clk_mw`` insertion min / mean / max (ns)
     - 1.324 / 1.508 / 1.582
     - 1.408 / 1.564 / 1.638
   * - ``clk_mw`` skew (ns)
     - 0.258
     - 0.230
   * - SRAM lead ``clk_core`` / ``clk_mw`` (ns)
     - 0.516 to 0.701 / 0.688 to 0.738
     - 0.526 to 0.690 / 0.596 to 0.792
   * - clock-pin slew, typical corner (ps)
     - 106.3
     - 106.4
   * - skew at the fast corner, ``clk_core`` / ``clk_mw`` (ns)
     - 0.229 / 0.098
     - 0.148 / 0.096
   * - clock-net capacitance, ``clk_core`` + ``clk_mw`` (pF)
     - 57.21 + 4.02
     - 57.78 + 4.01
   * - ``clk_core`` cells
     - 787 buf_1, 690 buf_2, 80 buf_4, 94 buf_8, 42 buf_16
     - 733 buf_1, 700 buf_2, 150 buf_4, 35 buf_8, 21 buf_16, 256 sd1, 382 sd2, 13 sd3
   * - ``clk_mw`` cells
     - 70 buf_1, 46 buf_2, 2 buf_4, 4 buf_8, 10 buf_16
     - 51 buf_1, 46 buf_2, 2 buf_4, 5 buf_8, 9 buf_16, 19 sd1, 4 sd2
   * - clock cell area with gates (um2)
     - 37,850
     - 45,868
   * - tree step (s)
     - 27
     - 168
   * - setup WNS / TNS after the tree step's repair (ns)
     - -0.281 / -1.17
     - -0.304 / -33.08

The clock nets gain 0.56 pF, about 0.1 mW at 133 MHz and 1.2 V. The 601 delay
stages and swapped stage cells add their internal power on top, which was
not estimated here.

At global routing the clock report, on the same placement parasitics,
reads what it read at the tree stage, because the clock cells are dont_touch
and only detailed placement moved them: 0.383 ns on ``clk_core`` and 0.234 ns
on ``clk_mw`` (1.408 / 1.565 / 1.642 ns), with the same SRAM leads to within
1 ps and 106.4 ps of clock-pin slew at the typical corner.

The same databases read with global-routing parasitics (a copy of the report
that runs ``estimate_parasitics -global_routing`` on ``route.guide``, slow
corner) tell a different story:

.. list-table::
   :header-rows: 1

   * - figure, global-routing parasitics
     - before-2
     - balance-2
   * - ``clk_core`` insertion min / mean / max (ns)
     - 0.921 / 1.252 / 1.473
     - 1.423 / 1.813 / 2.074
   * - ``clk_core`` skew (ns)
     - 0.552
     - 0.651
   * - ``clk_mw`` skew (ns)
     - 0.246
     - 0.210
   * - SRAM lead ``clk_core`` / ``clk_mw`` (ns)
     - 0.530 to 0.726 / 0.642 to 0.666
     - 0.303 to 0.856 / 0.515 to 0.759

The balancing matches branch delays as the placement estimate gives them. The
global routes weigh wire differently, so the delay stages no longer fit
their branches, and ``clk_core`` ends worse than before.

What failed or went unchecked
-----------------------------

``clk_core`` misses its aim at 0.383 ns, and with global-routing parasitics
it reads 0.651 ns, worse than the released tree's 0.552 ns. The log's own figure after
balancing was 0.314 ns of late arrival, and the rest came with detailed
placement of the 601 new cells. The SRAM lead is outside 0.6 to 0.7 ns at
both ends: 12 of the 18 ``clk_core`` pins lead by less than 0.6 ns (0.526 at least) and the ``clk_mw``
pins by up to 0.792 ns, because the smallest delay stage in front of a
buf_16 SRAM buffer (about 0.2 ns expected) is larger than the excess, so
none was placed. The mean insertion delay of ``clk_core`` rose by 0.31 ns,
and setup TNS after the tree step's repair went from -1.17 to -33.08 ns,
which was not traced. Power was not run, nor hold, routing or sign-off.

Decision
--------

The step was not taken into the flow. It met the skew aim of neither clock
after placement legalization, it read worse than the released tree once the
global route's wire was estimated (0.651 against 0.552 ns on ``clk_core``),
it moved the SRAM lead outside 0.6 to 0.7 ns at both ends, and it added 601
delay cells and 8,000 um2 of clock cells with a power cost that was not
measured, where the 120 MHz grade has 1.35 mW of room. The diagnosis of
release 1.1's layout at 7.5 ns (run record speed-grade) also shows that
skew costs the failing register paths only 0.04 to 0.28 ns, so the misses
were taken at their cause in the RTL instead. The balancing code
was not kept in the repository; its method and figures are above. Only the sizing loop's cap went
into ``flow/clock_tree.tcl``: up to ten passes, and the step stops with
FLW 984 when the cap is reached with a buffer below buf_16 still over its
aim.
