# cliffrose-acm

cliffrose-acm is the receive-side carrier-aggregation and adaptive-modulation
controller of an E-band plus microwave backhaul modem. Two E-band MIMO
streams (on `clk_core`, 120 MHz) and two microwave carriers (on `clk_mw`,
100 MHz) write segments into deskew buffers of their own, and a merger
releases them in sequence-number order onto one 64-bit AXI4-Stream egress,
choosing the next segment in one cycle. A quality tracker and a mode
controller move traffic to the microwave link as rain closes the E-band link.
It is one flat block in IHP SG13G2 with twelve two-port SRAMs.

![routed layout](doc/layout_6_final.png)

Routed layout of revision A of release 1.3 (run release-1.3; release 1.4's
closing database of revision A is the same to the bit), drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` from the closure
variant's final database): SRAM macros grey, standard cells blue, wire
density orange, spare gate groups red and spare flip-flops magenta. Bands
from north to south: eb0 and eb1 macros around the E-band channel, the
spine with heads, merger and control, mw0 and mw1 macros around the
microwave channel. The port registers stand at their pins: the E-band ones
on the west edge, the egress and configuration registers in the east
column, the microwave ones in the south-east corner.

**Main is between releases.** Its RTL carries five mends made after
release 1.5: a switch completes `SWITCH_TIMEOUT` cycles after the first
new-epoch release even when a stream of the new row stays idle, the tracker
decides a step only when the mode controller is idle and a report's updates
are all in, the slope's first load follows the first change of `q`, and the
microwave reset acts at `clk_mw` edges (run record mends). Every level is
laid out again from synthesis, and release 1.6 has not been made. The
latest release candidate, run rc-6 (`make signoff SIGNOFF_FLAGS=--record`
at 6d7bb96 in rc-5's build, whose flow stages rc-5 had built at 41fee19
from the same inputs), gave:

| level | verdict | setup (slow corner) | hold | power |
|---|---|---|---|---|
| revision A, 120 MHz | SIGNOFF PASS | +0.779 ns | +0.014 ns | 38.92 mW (clock network 9.22) |
| revision A, 133.3 MHz | SIGNOFF PASS | +0.137 ns | +0.014 ns | 42.74 mW |
| revision B, 120 MHz (ECO of c6fecab on rc-6's revision A, run revb-rc6) | SIGNOFF PASS | +0.504 ns | +0.013 ns | 39.22 mW (clock network 9.33) |
| revision A1, both grades | not signed off: the metal change left 3 antenna violations (FLW-1216), so no layout was made | - | - | - |
| compact derivative, 120 MHz | SIGNOFF FAIL on one pin's slew (`u_eb1_head.u_queue.u_macro/B_REN`, 0.645 ns against 0.595); the 27 other checks passed | +0.651 ns | +0.052 ns | 38.12 mW |
| compact derivative, 133.3 MHz | SIGNOFF FAIL on the same pin | +0.013 ns | +0.052 ns | 41.84 mW |
| long-haul derivative, 120 MHz | SIGNOFF PASS | +0.107 ns | +0.039 ns | 42.47 mW (clock network 9.13) |

Revision A's static IR drop is 0.174% (2.08 mV), its utilization 58.34%
and its wire length 2.922 m (rc-6). The fixes found on the way, each of
them a closure or ECO script change, are in the run record mends. Those made
after rc-6 (revision B's diodes, the slew step of the closure rounds) and
revision A1's antennas have not been through a run of the whole build. The
compact derivative's closure rounds with the slew step, run again on rc-6's
base (run compact-slew), passed sign-off's extraction, timing, electrical
and clock checks at both grades with the same setup and hold; its other
checks were not run on that database. signoff/pending lists the two open
levels' checks. The figures in the tables below are those of release 1.5 and earlier, for the
RTL before the mends; releases stay buildable from their commits.

**Status of release 1.5.** Release 1.5 signs the compact derivative off at 133.3 MHz as
well (`cliffrose_acm_compact_133`), on the same closing database as its
120 MHz grade, after its clock trees were rebuilt band by band between the
macro rows: `clk_core` skew fell from 0.817 to 0.451 ns and every `clk_core`
SRAM lead now lies in 0.623 to 0.671 ns. Its release run (run release-1.5:
`make signoff SIGNOFF_FLAGS=--record` as one command in a clean clone of
a14d798, build/ linked to an empty folder, 126 minutes, make's exit status
0) gave SIGNOFF PASS for all seven configurations: revision A at 120 and
133.3 MHz, revision B, revision A1 at both grades, and the derivative at
120 MHz (+0.407 ns, 37.95 mW) and at 133.3 MHz (+0.093 ns). `signoff run
--release` passed on each of the seven on the same build, `make views` built
the hand-off views of revisions A, B and A1 and of the derivative, each
passing check_views, and a second clean build of the derivative gave the
same databases. Revisions A, B and A1 rebuild release 1.4's databases (`make hashes`; revision A's
global-route database varies between builds and is listed so, with its
cause), and `make base-xor` found revision A's base layers equal to
release 1.4's GDS. `signoff/pending` is empty. The long-haul derivative has not been through
`make signoff` or its own sign-off yet, so it has no row there; its open
work is listed first.

- `cliffrose_acm_deep`: signed off on the mended RTL in run rc-6 (above),
  which built it with the rest of `make signoff` but in rc-5's build, not a
  clean clone. Its views, its clock latency in the integration notes and
  release 1.6 are still to be done. In run deep-route-2, on the RTL before
  the mends, its SRAM leads read 0.544 to 0.664 ns on extracted wires, below the 0.6 ns
  end of the window on some pins, against 0.612 to 0.700 ns at the tree
  stage, because the tree step reads leads on placement parasitics; its
  `clk_core` skew (0.586 ns) and both insertion delays miss the aims, as
  revision A's do. Clock-pin slew reads 174.5 ps at the slow corner on the
  flow's extraction (sign-off's typical-corner check passes). The
  `clk_mw` aim of 0.25 ns is met (0.245 ns).
- The compact derivative keeps release 1.5's tree. A band-tree setting that
  builds `clk_mw` as one band (`ACM_BAND_TREE_JOINED_CLOCKS`, off by
  default) took its closing `clk_mw` from 1.535 ns mean and 0.511 ns skew
  to 1.431 and 0.324 ns, but that build failed sign-off at both grades:
  extraction dropped a 7.6 um segment of one spare tie net
  (`spare_g11_lo_0`), which the detailed route and LVS show connected, and
  its 133.3 MHz margin fell from +0.093 to +0.064 ns (run record deep). No
  flow step guards against such an extraction island.

The RTL of revision A is frozen at commit 325c7d7, after the commits that mended the switch
completion, the tracker's step decisions, the slope's first load and the
microwave reset (run record mends); revision A1's RTL is that RTL with
`eco/a1/rtl.patch`. The top takes the buffer pairs and descriptor entries
as parameters, which the define `ACM_DEEP` sets for the long-haul
derivative. Without the define, `make freeze-equivalence` proves the RTL
equivalent to 325c7d7's. Every level is laid out again from its synthesis
by `make signoff`, and revision B's ECO and revision A1's metal change are
made again on the new base by the same scripts.

## Releases

| release | commit | release run on | what changed |
|---|---|---|---|
| 1.0 | 8ded208 | f883f0f | both revisions signed off, hand-off views |
| 1.1 | 75bc142 | 81050ed | clock trees of our own, port registers at their pins, power 46.42 to 38.05 mW |
| 1.2 | 6f43906 | cb86923 | 133.3 MHz grade (one endpoint open at -0.079 ns), merger loop restructured inside its cycle, configuration, egress and filter paths at 7.5 ns |
| 1.3 | 4e7d576 | fc7b1f5 | spare cells and version pairs in the base, the 133.3 MHz grade closed, revision A1 in metal alone |
| 1.4 | 8dca989 | 9e1e84c | compact derivative in a 3:2 die of 3,490,451 um2 (12.7% smaller), revision A1's change with every clock net's wires held |
| 1.5 | 36f5405 | a14d798 | the compact derivative at 133.3 MHz too, its clock trees built by band between the macro rows |

Each release is rebuilt from its commit with `make signoff`.

## Targets and results, revision A at 120 MHz

Figures from run release-1.4 (`make signoff SIGNOFF_FLAGS=--record` in a
clean clone of 9e1e84c), which repeat release 1.3's to the digit (its closing
database of revision A is the same to the bit). Run release-1.5 rebuilt the
same databases of revisions A, B and A1 and repeated every figure of their
sign-off, so runs/signoff.csv keeps their rows. Release 1.2's figures are
in brackets.

| target | specification | measured | run, commit |
|---|---|---|---|
| power, sustained workload, typical corner | at most 39.4 mW | 38.82 mW, of which the clock network 9.16 mW and the spare flip-flops' clock about 0.09 mW (38.68 and 8.95 mW) | release-1.4 |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.693 ns, TNS 0 (+0.754 ns) | release-1.4 |
| hold, every corner and mode | >= 0 | +0.052 ns (+0.041 ns) | release-1.4 |
| slew, load and fanout | Liberty's and the SDC's limits, fanout 8 | no miss at any corner | release-1.4 |
| clock-pin slew | <= 150 ps at the typical corner | 116.8 ps (115.9 ps) | release-1.4 |
| port registers against the mean clock arrival | 2% of the period or 300 ps (500 with macros) | passes, 0.246 ns worst (0.285 ns) | release-1.4 |
| port registers at their pins | within 150 um | **missed by 3 um on one register**: medians 45, 55, 28 and 84 um and farthest 112, 99, 150 and 153 um for E-band, microwave, egress and configuration (`u_cfg_port.cfg_out_data[0]` at `cfg_out_ready`) | release-1.4 |
| DRC, LVS, antenna, routing | no item | pass, no DRC item in any deck | release-1.4 |
| static IR drop | 3% per rail | 0.222% (2.66 mV) | release-1.4 |
| final utilization | reported | 58.29% (52.40% at the start; 58.10% and 52.36%) | release-1.4 |
| merger loop in one cycle | slack >= 0 | met, inside the setup figure above | release-1.4 |
| sustained throughput at the capped load | >= 99.9% | 100% | bench `workload` |
| E-band latency without contention | <= 8 cycles | 6 cycles | bench `latency` |
| outline | 3:2, 3,995,000 to 4,000,000 um2 | 2449.44 x 1632.96 um (3,999,837 um2), unchanged | release-1.4 |
| clock insertion and skew, slow corner (project clock report) | aims: `clk_core` 1.6 ns and 0.30 ns, `clk_mw` 1.0 ns and 0.25 ns | `clk_core` 1.843 ns mean, 0.551 ns skew; `clk_mw` 1.445 ns, 0.326 ns (1.882, 0.671; 1.424, 0.263). Aims missed, see open items | release-1.4 |
| SRAM clock lead, slow corner | 0.6 to 0.7 ns | `clk_core` 0.599 to 0.750 ns, `clk_mw` 0.608 to 0.698 ns | release-1.4 |
| cells | about 31,000 (estimate) | 27,693 after synthesis at `HEAD_DEPTH` 12 (27,608); 41,039 placed with scan, tree, repair and 946 spares | release-1.4 |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 | release-1.4 |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 by the released bench, 28 of 30 with the extra bench `acm_late_pop_tb` (mutant 30); 20 of 20; survivors listed in open items | sign-off `mutants` |

## Spare cells

The base carries 35 gate groups, one in every 300 by 300 um tile with at
least 150 logic cells, each of four `nand2_1`, four `nor2_1`, four `inv_1`,
two `mux2_1`, two `a21oi_1`, two `o21ai_1`, one `xor2_1` and one `buf_4` with
two tiehi and four tielo of its own, and 24 spare flip-flops in pairs (two
pairs in each of the configuration registers, tracker, mode controller,
merger and egress, one in each microwave ingress). Together 946 cells,
2.31% of the placed cells and 1.41% of their area (9,620 um2); the
flip-flops' clock takes about 0.093 mW at 120 MHz (`make spare-report`,
run release-1.4). The plan's section on spare cells gives the rules, and
`make check-floorplan` holds every spare to them.

## Targets and results, revision A at 133.3 MHz

The same closing database, signed off by `signoff/cliffrose_acm_133.toml`
with `clk_core` at 7.5 ns in its design file and its functional mode. Figures
from run release-1.4.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.016 ns, TNS 0 (-0.079 ns on one endpoint in release 1.2) | release-1.4 |
| hold, every corner and mode | >= 0 | +0.052 ns | release-1.4 |
| every other check (slew, clocks, ports, DRC, LVS, IR drop, bench, gate-level simulation) | as at 120 MHz | pass | release-1.4 |
| power at 7.5 ns, sustained workload | reported, no goal | 42.60 mW | release-1.4 |
| sustained throughput, E-band latency | >= 99.9%, <= 8 cycles | 100%, 6 cycles (bench at 7.5 ns) | bench `workload`, `latency` |
| microwave room paths (freed and pop counts into `A_MEN`), `clk_mw` | slack >= 0 | +0.176 ns at global routing, +0.693 ns on sign-off's extraction (mw1 freed count both times) | release-1.4 |

## Targets and results, revision B

Revision B is an ECO on revision A's closure database: the egress pins on
the north edge, microwave budgets of 5.5 ns and egress budgets of 4.2 ns,
the clock tree frozen, at 120 MHz. Figures from run release-1.4 (the ECO on
that run's revision A), equal to release 1.3's.

| target | specification | measured | run, commit |
|---|---|---|---|
| power, sustained workload, typical corner | at most 39.4 mW | 39.09 mW, of which the clock network 9.26 mW (39.01 mW) | release-1.4 |
| disturbance (added, resized and moved cells over the start's) | at most 4% | 0.367% (2 added, 9 resized, 140 moved, 1 removed; sign-off's count) | release-1.4 |
| frozen clock tree, logic, ports, outline, pins, pin order | unchanged except the egress pins | pass | release-1.4 |
| moved egress registers on their clock leaves and scan positions | all | 68 of 68 (`make revb-checks`) | release-1.4 |
| equivalence with the frozen RTL and its netlist | pass | pass (freeze 674aa6e) | release-1.4 |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.318 ns, TNS 0 (+0.232 ns) | release-1.4 |
| hold, every corner and mode | >= 0 | +0.052 ns | release-1.4 |
| DRC, LVS, antenna, routing, static IR drop | as revision A | pass; IR drop 0.222% | release-1.4 |
| sustained throughput, E-band latency | >= 99.9%, <= 8 cycles | 100%, 6 cycles | bench |

## Targets and results, revision A1

Revision A1 is one change request made in metal alone on revision A's
closing database: `STATUS[24]` becomes the sticky `fast_fade` bit and `ID`
reads 0x41434D02 (*Interface of cliffrose-acm*, section *Revision A1*). It
is signed off at both grades by `signoff/cliffrose_acm_a1.toml` and
`signoff/cliffrose_acm_a1_133.toml`, which include revision A's locked
limits. Figures from run release-1.4, whose change holds every clock net's
wires and keeps the released ties on open nets of their own; it gives the
same database as run a1-held, which first made the change that way on
release 1.3's build.

| target | specification | measured | run, commit |
|---|---|---|---|
| base layers | every cell, master and place, fill included, unchanged | pass; sign-off's frozen figures 0 cells added, removed, resized or moved, 48 nets rerouted (release 1.3 read 2 removed: the released ties of version bits 0 and 1 were left without pins, so sign-off did not count them) | release-1.4 |
| clock nets' wires | unchanged | 0 of 2414 clock nets moved (`make a1-clock-wires`; release 1.3 moved `clock_stage_1512_net`) | release-1.4 |
| layers above Metal5, pins, pin order, outline, clock tree | unchanged | pass | release-1.4 |
| equivalence with the patched RTL's synthesis | pass | pass | release-1.4 |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.693 ns at 120 MHz, +0.016 ns at 133.3 MHz, TNS 0; the new paths keep +0.316 ns or more at 7.5 ns (`make a1-paths`; +0.220 ns in release 1.3) | release-1.4 |
| hold, every corner and mode | >= 0 | +0.052 ns (+0.051 ns in release 1.3) | release-1.4 |
| power at 120 MHz, sustained workload | at most 39.4 mW | 38.82 mW, of which the clock network 9.16 mW; 42.60 mW at 133.3 MHz | release-1.4 |
| every other check of revision A (DRC, LVS, IR drop, slew, clocks, ports, bench and gate-level simulation of the patched bench) | as revision A | pass; IR drop 0.222% | release-1.4 |
| coverage and mutants of the patched RTL | as revision A | 100% of lines, 99.5% of branches; 27 of 30, 20 of 20 (the extra bench is revision A's only) | sign-off `coverage`, `mutants` |
| spares used | reported | 16 spare gates in three groups and one spare flip-flop; the tie pairs of version bits 0 and 1 | release-1.4 |

## Targets and results, compact derivative

The compact derivative is revision A's netlist (synthesis gives the same
netlist to the bit) in the largest 3:2 die on revision A's grid under
3,500,000 um2, with streets of 45 um in N2 and 40 um in S2 and channels of
151.20 um (*cliffrose-acm plan*, section *Compact derivative*). Its clock
trees are built band by band between the macro rows (section *The
derivative at 133.3 MHz*). One closing database is signed off at 120 MHz by
`signoff/cliffrose_acm_compact.toml` and at 133.3 MHz by
`signoff/cliffrose_acm_compact_133.toml`, which include their locked limits.
Figures from run release-1.5, against release 1.4's derivative and revision
A's of the same run. The closing layout's DEF and netlist are those of the
working run work-band (run record compact-133), and so are its figures.

Its layout picture is in *Integration notes* (doc/layout_compact_6_final.png).

| target | specification | compact derivative | release 1.4's derivative | revision A |
|---|---|---|---|---|
| outline | 3:2, at most 3,500,000 um2 (revision A: 3,995,000 to 4,000,000) | 2288.16 x 1525.44 um (3,490,451 um2), core 2265.12 x 1496.88 um | the same | 2449.44 x 1632.96 um (3,999,837 um2) |
| power at 120 MHz, sustained workload, typical corner | at most 39.4 mW | 37.95 mW, of which the clock network 8.44 mW | 38.35 mW (8.88) | 38.82 mW (9.16) |
| setup at 120 MHz, slow corner with OCV, both modes | WNS >= 0 | +0.407 ns, TNS 0 (the microwave room check) | +0.615 ns | +0.693 ns |
| setup at 133.3 MHz | WNS >= 0 | +0.093 ns, TNS 0 (`u_egress.captured_stream[0]` to `m_axis_tdata[60]`) | not signed off | +0.016 ns |
| hold, every corner and mode | >= 0 | +0.039 ns | +0.037 ns | +0.052 ns |
| slew, load and fanout | Liberty's and the SDC's limits, fanout 8 | no miss at any corner | no miss | no miss |
| clock-pin slew | <= 150 ps at the typical corner | 112.9 ps | 116.2 ps | 116.8 ps |
| port registers against the mean clock arrival | 2% of the period or 300 ps (500 with macros) | passes, 0.233 ns worst | 0.266 ns | 0.246 ns |
| port registers at their pins | within 150 um | farthest 117, 115, 138 and 121 um for E-band, microwave, egress and configuration | the same | 153 um (one register) |
| DRC, LVS, antenna, routing | no item | pass, no DRC item in any deck | pass | pass |
| static IR drop | 3% per rail | 0.207% (2.48 mV); 0.212% at 133.3 MHz with 41.63 mW | 0.201% | 0.222% |
| starting and final utilization | reported | 60.24% and 66.88% | 60.24% and 66.94% | 52.40% and 58.29% |
| clock insertion and skew, slow corner (project clock report) | aims as revision A: 1.6 and 0.30 ns, 1.0 and 0.25 ns | `clk_core` 1.681 ns mean, 0.451 ns skew; `clk_mw` 1.535 ns, 0.511 ns. Aims missed, see open items | 1.839, 0.817; 1.356, 0.271 | 1.843, 0.551; 1.445, 0.326 |
| SRAM clock lead, slow corner | 0.6 to 0.7 ns | `clk_core` 0.623 to 0.671 ns, `clk_mw` 0.560 to 0.631 ns | 0.460 to 0.791, 0.569 to 0.654 | 0.599 to 0.750, 0.608 to 0.698 |
| tree nets above the leaves, wire delay to a sink (clock branch report) | aim 0.13 ns | 0.134 ns at most (the `clk_mw` band root to two SRAM buffers), `clk_core` 0.067 ns | 0.30 ns | 0.13 ns |
| microwave room paths (freed and pop counts into `A_MEN`), `clk_mw` | slack >= 0 | +0.462 ns on sign-off's extraction (mw0 freed count) | +0.615 ns | +0.693 ns |
| wire length | reported | 2.972 m | 2.991 m | 2.954 m |
| cells | reported | 40,948 placed with scan, tree, repair and 1,024 spares (38 gate groups, 24 spare flip-flops) | 41,054 | 41,151 placed, 946 spares |
| bench, coverage, mutants | as revision A | the same bench and RTL at both grades: 100% and 6 cycles; 100% of lines, 99.5% of branches; 28 of 30 with the extra bench, 27 of 30 without | the same | the same |

The spare flip-flops' clock takes 0.092 mW (`make compact-project-checks`).
Scan shift passes through every chain, and the four-state run of the
derivative's routed netlist leaves no control output unknown.

The hand-off views of the three revisions and the derivative are built by
`make views` (one openroad session a corner for the timing models), with
revision A's functional constraints for each grade. *Integration notes* give
their figures.

The planned size of about 31,000 cells was an estimate. With every unit of
the plan at full size, synthesis gives 27,608 cells at `HEAD_DEPTH` 12, the
largest value allowed. Nothing was added to reach the estimate.

## Targets and results, long-haul derivative

The long-haul derivative doubles both memories of each stream (a pair of
1024x32 SRAMs for the deskew buffer and a 512x32 SRAM for the descriptors)
in revision A's die width with taller macro rows, at 120 MHz only (*cliffrose-acm
plan*, section *Long-haul derivative*). It is chosen by the define
`ACM_DEEP` (`design_deep.json`), built as flow variant `deep` with
`flow/deep.mk`, and signed off by `signoff/cliffrose_acm_deep.toml`. The
figures below are from the working runs named; the closing figures are
from run deep-route-2's sign-off, a working build, not yet a clean one.

| target | specification | long-haul derivative | revision A |
|---|---|---|---|
| outline | at most 5,600,000 um2, width over height 1.066 to 1.078 | 2449.44 x 2284.80 um (5,596,481 um2, 1.0721), 597 rows | 2449.44 x 1632.96 um, 425 rows |
| starting utilization | reported | 57.96% (61.32% placed) | 52.40% |
| deskew capacity (bench `deskew`) | at least 1024 pairs and 524 one-pair segments | 1024 and 524 | 512 and 268 |
| sustained throughput, E-band latency | >= 99.9%, <= 8 cycles | 100%, 6 cycles | 100%, 6 cycles |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100%, 99.5%; 29 of 30 (28 without the extra bench), 20 of 20 | 100%, 99.5%; 28 (27) of 30, 20 of 20 |
| cells after synthesis | reported | 28,111 (475,027 um2) | 27,693 (469,939 um2) |
| eight buffer reads at global routing after the tree | slack >= 0 | +0.409 to +0.712 ns | +1.02 to +1.55 ns |
| setup at global routing after the tree, 8.333 ns | WNS >= 0 | +0.148 ns (run deep-trial) | +0.176 ns |
| clock insertion and skew at the tree stage | aims 1.6 and 0.30 ns, 1.0 and 0.25 ns | `clk_core` 1.960, 0.537 ns; `clk_mw` 1.598, 0.218 ns | 1.886, 0.524; 1.502, 0.295 |
| SRAM clock lead at the tree stage | 0.6 to 0.7 ns | 0.612 to 0.700 ns (`clk_core`), 0.648 to 0.697 ns (`clk_mw`) | 0.572 to 0.748, 0.678 to 0.729 |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.096 ns, TNS 0 (run deep-route-2) | +0.693 ns |
| hold, every corner and mode | >= 0 | +0.042 ns | +0.052 ns |
| power, sustained workload, typical corner | reported, no goal | 42.22 mW | 38.82 mW |
| static IR drop | 3% per rail | 0.19% (2.34 mV) | 0.222% |
| clock insertion and skew, closing database (project clock report) | aims as revision A | `clk_core` 1.860, 0.586 ns; `clk_mw` 1.593, 0.245 ns | 1.843, 0.551; 1.445, 0.326 |
| SRAM clock lead, closing database | 0.6 to 0.7 ns | 0.544 to 0.644 ns (`clk_core`), 0.564 to 0.663 ns (`clk_mw`); aim missed on some pins | 0.599 to 0.750, 0.608 to 0.698 |
| port registers at their pins | within 150 um | farthest 104, 99, 143 and 145 um | 153 um (one register) |
| wire length, cells | reported | 3.055 m, 688,010 um2 of cells | 2.954 m |
| scan shift, four-state run of the routed netlist, floorplan check | pass | pass | pass |
| everything sign-off checks | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run deep-route-2) | pass |

![routed layout of the long-haul derivative](doc/layout_deep_6_final.png)

Closing layout of run deep-route-2 (`make picture` of variant
`deep_closure`): the same bands as revision A with 102-row macro rows, the
N2 and S2 pockets beside the spine left empty.

Its hand-off views are built by `make views-deep` (part of `make views`) into
build/views/deep from the closing database. They use revision A's pin order
file and the 120 MHz functional constraints, so there is no
`cliffrose_acm_func_133.sdc`, and the timing models read the Liberty of the
1024x32 and 512x32 SRAMs.

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
the IHP SG13G2 PDK, and rumur for `make model`. `FLOW_HOME` and `PDK_ROOT`
point at the flow and the PDK.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/cliffrose_acm.toml --only lock,design,bench,coverage,mutants`
and the bench of the 133.3 MHz grade (`signoff/cliffrose_acm_133.toml --only
lock,design,bench`), the project's four-state simulation in Icarus (`make xstate`, no control
output unknown after reset, with a case that skips the reset and must fail),
the resets run with an edge check bound into the RTL under Verilator (`make
mw-edges`: the microwave buffer write ports and the inputs of the flops that
the microwave reset does not clear move only at `clk_mw` edges, with `make
mw-edges-case` rejecting the RTL of b5c62ce, whose microwave reset acts
between edges; sign-off's bench may not reach inside the design),
the flow through placement with its post-placement checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply
connections, and every `set_max_delay` bound no longer than the grade's core
period, read for each grade, with `tests/cases/long_crossing_bound.sdc`
rejected), `signoff run --early` of each grade on the placed database, and the
floorplan check (outline, starting utilization, macro bands and orientation,
halos, pin sides, routing layers, and the scan chains: count, clock of each
chain, lengths, no chain ending on a synchronizer's first stage, and the
spare cells and version pairs) with the
broken cases under `tests/cases` that each check must reject. The compact
derivative's placement runs beside these, and then its bench, `signoff run
--early` on its placed database at both grades (with the lock and design
checks of `signoff/cliffrose_acm_compact_133.toml`; that grade's bench is
revision A's at 7.5 ns), its floorplan check with the variant's
streets and stretches (rejecting a street under its setting and egress pins
outside their stretch) and the comparison of its committed supply sources
with its grid (`make compact-sources`, rejecting a moved source). The
long-haul derivative's placement runs beside them too, followed by its
lock, design and bench, `signoff run --early` on its placement, its
floorplan check (outline, bands, pockets and their tree roots, streets, pin
stretches, spares, with six broken cases) and its supply sources. CI also
runs `make freeze-equivalence` (revision A's RTL against the freeze
commit's, formally, with a broken case) and `make stage-inputs-case`: every
flow stage is redone when a script or setting it reads changes in content
(`scripts/stage_inputs.py`), and the case shows a changed tree script
removing the tree stage's results and those after it.

`make signoff` rebuilds every revision and both derivatives from a
clean checkout and signs off each. The long-haul derivative (`make
deep-build`: variant `deep` to GDS, then three closure rounds into
`deep_closure`) builds beside revision A and the compact, and is signed off
beside the compact's two grades. The derivative (`make compact-build`:
flow variant `compact` to GDS with `flow/compact.mk` and its band tree
`flow/band_tree.tcl`, then three closure rounds into variant
`compact_closure`) builds beside revision A, since it needs no database of
revision A, and `make compact-project-checks` and its sign-off at both
grades follow once revision A's sign-offs are done. Before that, make
writes the hashes of every result file of every level to build/hashes.txt
(GDS and SPEF aside, netlists with their source attributes blanked), from
which the release's list in runs/ is made for `make hashes` to compare a
later build with. Revision A: its flow to GDS (variant `base`, with the port registers held
at their pins in placement by `flow/port_registers.tcl`, the spare cells and
version pairs placed by `flow/spare_cells.tcl` after global placement, and
both clock trees built by `flow/clock_tree.tcl`), its two closure rounds,
which repair on sign-off's extraction and route incrementally (`make eco`,
variant `closure`), and `signoff run` of both grades on the closure variant,
which run in the background while make goes on with the project's own
checks of the closure database (`make project-checks`: scan shift through
every chain, the four-state run, the floorplan and scan check with the
spares, starting and final utilization, insertion delay, skew, SRAM lead
and clock fanout of each clock, port-register distances, the spare report,
eb0's DROPPED counter carried past 2^24), then sign-off's extraction of the
closure database and the microwave room paths on it (`make room-paths`),
revision B (the ECO `eco/revb.tcl`, its GDS, `make revb-checks` and its
sign-off) and revision A1 (`make a1`: the patched RTL's synthesis, the
change's terms found by function in the closing netlist by
`scripts/find_nets.py`, the metal-only change `eco/a1.tcl` and its GDS;
`make a1-checks`: scan shift and the clock report on its layout; sign-off of
both grades; `make a1-paths`: its new paths at both grades). `make
signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv from a working run.
The flow closes at 7.5 ns (`constraints/flow.sdc` sets `CORE_PERIOD`); our
own scripts that read `constraints/func.sdc` take `CORE_PERIOD` from make
(7.5 unless given).

Other targets: `make a1-bench` (revision A1's patched bench, coverage and
mutants, and its bench at 7.5 ns), `make find-nets-cases` (the net finder
rejects a register that does not exist and reports a term no net carries),
`make views` (the hand-off views of every revision into its own folder of
build/views, `revA`, `revB`, `revA1`, `compact` and `deep`, checked against
each revision's pin order by `scripts/check_views.py`; `make views-cases`
shows the check fail on broken views), `make revb` (revision B), `make
revb-cases` (each revision B check fails on
its broken copy of the result), `make port-slack` (the slack of every egress
and microwave port path before and after the ECO, with the worst path inside
the block; `make port-slack-case`), `make drc-decks` (each DRC deck's time
and markers from a sign-off run's folder; `make drc-decks-case`), `make model` (the Murphi models
of the release rule, outside CI, about five minutes), `make model-faults`,
`make coverage`, `make picture`, `make clock-report-case` (the clock
report fails on a leaf with nine registers and passes over an antenna diode),
`make named-paths` (the worst path of each group and release 1.0's three
worst paths on a routed variant with sign-off's extraction), `make
worst-paths` (failing `clk_core` endpoints by unit and the 20 worst distinct
paths with depth and clock arrivals, at either grade), `make
revb-worst-paths` (revision B at 7.5 ns, as a figure), `make
port-slack-grades` (every port path at 8.333 and 7.5 ns), `make counter-wrap` (the bench's drops run
alone in Verilator, about three minutes; `make counter-wrap-case` shows it
fail with bit 24 of eb0's DROPPED counter stuck at 0), `make
xstate-netlist` (the four-state bench on a routed netlist, `FINAL_NETLIST`
or `XSTATE_NETLIST`, with 100 ps on every flop output and `scan_out` held at
0 as in the RTL; `make xstate-netlist-case` shows it reject two netlists
with a reset tied off), `make a1-clock-wires` (every clock net's wires of
revision A1 against revision A's; `make clock-wires-case`), `make hashes`
(`make hashes-case` shows it reject a changed hash), `make base-xor
BASE_REFERENCE_GDS=...` (revision A's GDS below Metal1's routing against
another build's, such as release 1.4's rebuilt from its commit, by XOR;
`make base-xor-case` shows it reject a cell moved by one site), and for the
compact derivative `make compact-place`, `compact-grt`, `compact-build`,
`compact-band-report` (nets crossing each macro row, global-route fill by
band and cell density, at `BAND_STAGE`), `compact-project-checks`,
`compact-clock-branches` (every tree net of the band tree above the leaves
with each sink's wire delay and slew, and the routes of the two top nets
through the streets; `make clock-branches` on any closing database) and
`views-compact`.

The block has one level, so flat timing across a hierarchy does not apply.

## Documents

The folder doc holds *cliffrose-acm plan* (the specification's structure,
timing, floorplan and clocking, with the main sizes derived), *Interface of
cliffrose-acm* (ports, packets, registers, release order and what happens
when requests meet), *Design review* (findings, fixes and the tests that
cover them) and *Integration notes*. The folder runs holds the table of runs
and a record of each run that decided something.

## Open items

`signoff/pending` is empty. Its former row `spare-entries` is gone, since
sign-off raises no finding on the spare cells at all, so there is nothing to
accept and no fault of the command. The floorplan and scan check holds the
spares to their rules (*cliffrose-acm plan*, section *Frozen items*).
Weaknesses and what was not done:

- Release 1.6 is not made. In run rc-6 revision A passed sign-off at both
  grades; revision A1's metal change stopped on three antenna violations
  (`_08513_` and `spare_quality_tracker_1_ff1_q` at
  `spare_g26_nand2_1_0`, cumulative ratios 271 and 211 on Metal4, and
  `net19114`, an untouched net that the held route moved, 214 on Metal3,
  against 200), and no diode may be added there; the compact derivative
  failed one slew at an SRAM read enable, for which the closure rounds now
  upsize the driver (b0679a4; run compact-slew passed the timing and
  electrical checks with it, and the rest of sign-off was not run); revision B's ECO stopped twice in rc-6 (RSZ-3006 with the
  diodes on, then pins not visited with the diodes off from the start) and
  was made again with c6fecab on rc-6's closing database, where it passed
  sign-off (2 cells added, 2 resized, 206 moved of 41,479, 0.51%). A whole `make signoff` from a
  clean clone of the current main has not been run.
- The closure rounds after the first only resize and swap pins, on
  placement estimates, because a round on global-route estimates leaves the
  stored guides of the nets it resized as they were (EST-0026, RSZ-0074 in
  the next round). Neither a fresh `global_route` nor reconnecting a pin
  in an incremental session routed such nets again on a routed database, so
  the cause inside the router was not found.
- Antenna diodes are taken off their nets during the closure rounds' repair
  and revision B's, because the resizer counts them in fanout and sign-off
  does not. The long-haul derivative's reason for the design-rule repair at
  global routing (`place18063` at a fanout of 16 in its first routed
  layout) was read on a routed layout, so diodes may have made it too; it
  was not rechecked.
- The microwave reset's edge check (`make mw-edges`) runs outside sign-off,
  whose bench may not reach inside the design, so sign-off's own runs show
  the mend only through the resets run's expectations.
- E-band reports that come every cycle or every other cycle hold every
  tracker decision, since a decision waits until a report's updates are all
  in (interface specification, section *Quality tracker*).
- The join timer completes a switch without loss only if a joining link's
  first new-epoch segment arrives within `SWITCH_TIMEOUT` cycles of the
  first new-epoch release; the message-level model shows a loss without a
  drop when it arrives later (run record mends).
- The compact derivative's global route needs more than the default 30
  rip-up iterations at the microwave report and command pins (62 on rc-3's
  tree database), so the corner has little routing margin left.

- The compact derivative misses the clock aims. Its band tree took
  `clk_core` skew from 0.817 to 0.451 ns (revision A 0.551, aim 0.30) and
  brought every `clk_core` SRAM lead into the window, but `clk_mw` got
  worse: 0.511 ns of skew against 0.271 in release 1.4, and a mean
  insertion of 1.535 ns against 1.356 (aim 1.0). The top level of the band
  tree adds a stage, and twelve `clk_mw` registers, mw0's freed and pop
  count synchronizers above mw0's descriptor SRAM, form a band of their own
  whose single-load stages arrive 0.35 ns early. Three buf_1 stages would
  bring them to the mean in the tree step, but they launch the microwave
  room check, so they were left early (run record compact-133). The four
  microwave buffer macros' `clk_mw` leads (0.560 to 0.580 ns) sit below
  0.6 ns against the registers' mean in the routed layout. The tree step
  reads each lead against the registers that launch into that macro, and
  had them at 0.606 to 0.663 ns on placement parasitics.
- The derivative's `clk_mw` band root reaches two SRAM buffers 890 to
  930 um away with 0.133 to 0.134 ns of wire delay, just over the 0.13 ns
  that no upper net of revision A exceeds.
- The compact derivative's 120 MHz setup fell from +0.615 to +0.407 ns.
  The trace (run record deep) found the clock not at fault: the repair at
  global routing stops at its margin and, on the band tree, left mw0's
  header-accept net unsplit, and the worst leg carries a 0.63 ns hold cell
  that holds the descriptor SRAM's data input, which leads its register by
  only 0.226 ns at the fast corner.
- The floorplan check's spare tile count is a recount by cell name on the
  checked database, so legalization and the tree step can move a few
  counted cells across a tile border. The tile nearest 150 holds 145 cells
  in revision A and 155 in the derivative, so a later layout with a tile
  within a few cells of 150 could fail the check falsely.
- Revision A's global-route stage now ends with the full pin access pass
  that made the derivative's global-route database the same in every
  build. For revision A that was not checked with a second build (rc-5
  built it once).
- The compact derivative's global-route wire length and sign-off wire
  length are about 1% longer than revision A's, against the plan's
  expectation of shorter wires. S2's eastern street reads 100% of its
  derated capacity at global routing (routed clean).
- The compact variant carries three settings that revision A's released
  flow does not use (rebuffer chains removed after global routing, fill
  opened to row ends, register masters held in the closure rounds) and a
  third closure round. They were not tried on revision A.
- One configuration port register, `u_cfg_port.cfg_out_data[0]`, stands
  153 um from `cfg_out_ready`, 3 um beyond the 150 um the project holds port
  registers to (project clock report, run release-1.4). Its path meets the
  port budget at both grades.
- The clock aims are missed: `clk_core` has a mean insertion delay of
  1.843 ns and a skew of 0.551 ns against 1.6 and 0.30, and `clk_mw` 1.445
  and 0.326 ns against 1.0 and 0.25 (project clock report, slow corner, run
  release-1.4). A balancing step met neither aim after legalization and read
  worse at global routing (runs/clock-balance.rst). The `clk_core` SRAM lead
  reaches 0.750 ns against the aim of 0.7 (eb0's descriptor SRAM).
- The 133.3 MHz grade closed with +0.016 ns of setup in release 1.5 and
  +0.137 ns in rc-6, and rc-6's hold margin is +0.014 ns at the fast
  corner, so little margin is left.
- STATUS bit 24 was chosen for `fast_fade` from the read-data slack on the
  first routed spare base, where it led (1.250 ns against 1.248 ns for bit
  17). On the closing database of release 1.3 bit 17 leads with 1.512 ns and
  bit 24 keeps 1.345 ns, far more than its two added gates take, so the bit
  was not moved (table in runs/spares-a1.rst).
- The clock tree's sizing stop (FLW 984 when ten passes leave a buffer short)
  was not seen to fire on a broken input.
- In revision B the egress registers move up to 650 um from their revision A
  pins, and the credit registers that `m_axis_tready` feeds stay behind.
- Mutant survivors in sign-off's list on main's RTL: 15 (the SRAM write
  clock inverted, no port-visible effect) and 28 (bit 24 of a statistics
  counter, killed by `make counter-wrap` outside the bench; 27 in release
  1.5's numbering). The late-pop mutant (`skip_pairs` of a late pop on mw1
  with `front_len + 1` bit 0 stuck at 1, which frees one pair too many
  after a late segment of 2 or 4 pairs) is caught outside the design's own
  bench, by the extra bench `tests/late_pop/acm_late_pop_tb.sv`. It pops
  late mw1 segments of every length with an in-order successor queued
  behind them, then fills mw1's buffer to exactly 512 pairs, so that the
  over-freed pair lets in a segment that must be dropped. Sign-off counts
  28 of 30 with it and 27 of 30 (90%) with the design's own bench alone,
  which is what binds at a release. Revision A1's patched bench leaves 15,
  28 and 32 (the late-pop mutant), since the extra bench is configured for
  revision A and the derivative only.
- The flow's own estimates read long nets across the SRAM bands short of
  sign-off's extraction, which is why the closure round reads sign-off's
  SPEF; the gap was not traced further.
