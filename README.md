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

Routed layout of revision A of release 1.7 (run release-1.7), drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` from the closure
variant's final database): SRAM macros grey, standard cells blue, wire
density orange, spare gate groups red and spare flip-flops magenta. Bands
from north to south: eb0 and eb1 macros around the E-band channel, the
spine with heads, merger and control, mw0 and mw1 macros around the
microwave channel. The port registers stand at their pins: the E-band ones
on the west edge, the egress and configuration registers in the east
column, the microwave ones in the south-east corner.

**Status of release 1.7.** Release 1.7 carries one more RTL mend than
release 1.6. A switch's microwave command that reached the microwave side in
the cycle before a microwave reset took effect was acknowledged without
being driven, so the switch could complete while the radio had not been told
of it. The command is now held for the replay after the reset, and the
switch stays busy until it comes out (case `resets_command_crossing`, run
record mw-command). Every level was laid out again. Revision A now places at
a target density of 0.60, which keeps the gated registers together and its
clock tree smaller (1649 buffers and 452 gate copies, against 1909 and 558
at 0.50 on the same RTL). The compact derivative holds the read registers of
its buffer macros at their macros' pins, revision B's ECO puts each new
diode on its gate pin's track and checks its placement before the fill, and
revision A1's change takes the STATUS term into the read value's last gate.

Its release run (run release-1.7) was `make signoff SIGNOFF_FLAGS=--record`
on ffd4237, from 10:06 to 13:05 UTC, in the clone and build of run rc-9.
Stages whose inputs were unchanged in content were kept from rc-9, which
were revision A's and the long-haul derivative's flows to their routed
databases. Every closure round, ECO and change ran again, the compact
derivative's flow ran from synthesis, and every configuration was signed off
again. Seven configurations gave SIGNOFF PASS. Revision A1's change stopped
(FLW-1224), because the tielo that version bit 0 moves to has its pin under
a held clock wire. Its script was mended twice, for the version bit
(08ca8f4) and for the STATUS read, which then missed 7.5 ns by 0.122 ns
(0b4617c). The change, its two sign-offs, its new paths and the hash list
were then made again in the same build on 0b4617c, and the commits between
change only revision A1's script and documents. make's exit status was 2,
from the first revision A1 change.

| level | verdict | setup (slow corner) | hold | power (clock network) | static IR drop |
|---|---|---|---|---|---|
| revision A, 120 MHz | SIGNOFF PASS | +0.915 ns | +0.025 ns | 38.33 mW (8.70) | 0.241% |
| revision A, 133.3 MHz | SIGNOFF PASS | +0.082 ns | +0.025 ns | 42.07 mW (9.57) | 0.241% |
| revision B, 120 MHz | SIGNOFF PASS | +0.551 ns | +0.050 ns | 38.60 mW (8.79) | 0.241% |
| revision A1, 120 MHz | SIGNOFF PASS | +0.915 ns | +0.025 ns | 38.33 mW (8.70) | 0.241% |
| revision A1, 133.3 MHz | SIGNOFF PASS | +0.082 ns | +0.025 ns | 42.07 mW (9.57) | 0.241% |
| compact derivative, 120 MHz | SIGNOFF PASS | +0.736 ns | +0.023 ns | 38.24 mW (8.51) | 0.213% |
| compact derivative, 133.3 MHz | SIGNOFF PASS | +0.016 ns | +0.023 ns | 41.96 mW (9.36) | 0.226% |
| long-haul derivative, 120 MHz | SIGNOFF PASS | +0.077 ns | +0.048 ns | 42.45 mW (9.03) | 0.160% |

On the same build, `signoff run --release` passed for each of the eight
configurations (revision A1's two after its sign-offs had recorded the final
change's figures), and `make views` built the hand-off views of revisions A,
B and A1 and of both derivatives, each passing check_views.
`runs/hashes-1.7.txt` lists every result file of the build for `make hashes`
to compare a later build with, and `signoff/pending` is empty.

The RTL of revision A is frozen at commit 2c0b5fe, after the commits that
mended the switch completion, the tracker's step decisions, the slope's
first load and the microwave reset (run record mends) and the microwave
command in a microwave reset (run record mw-command). Release 1.7's
layouts are of this RTL, and release 1.6's of 325c7d7's, the one before
the last mend. Revision A1's
RTL is revision A's with `eco/a1/rtl.patch`. The top takes the buffer pairs and descriptor entries
as parameters, which the define `ACM_DEEP` sets for the long-haul
derivative. Without the define, `make freeze-equivalence` proves the RTL
equivalent to 2c0b5fe's. Every level is laid out again from its synthesis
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
| 1.6 | bc6a9d7 | b44a019 | five RTL mends and every level laid out again, revision A1's change in four spare groups, the long-haul derivative signed off with its views |
| 1.7 | e977a65 | ffd4237, 0b4617c | the microwave command held through a microwave reset and every level laid out again, revision A at placement density 0.60, the compact derivative's read registers at their pins, revision A1's STATUS term inside the read value's last gate |

Each release is rebuilt from its commit with `make signoff`.

## Targets and results, revision A at 120 MHz

Figures from run release-1.7 (above), the first release run on the RTL
with the microwave command mend and placement density 0.60. Release 1.6's
figures (run release-1.6, density 0.50) are in brackets.

| target | specification | measured | run, commit |
|---|---|---|---|
| power, sustained workload, typical corner | at most 39.4 mW | 38.33 mW, of which the clock network 8.70 mW and the spare flip-flops' clock about 0.09 mW (38.92 and 9.22 mW) | release-1.7 |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.915 ns, TNS 0, from `u_eb1_ingress.pin_len[1]` to `u_eb1_buffer.u_even.u_macro/A_MEN` (+0.779 ns) | release-1.7 |
| hold, every corner and mode | >= 0 | +0.025 ns (+0.014 ns) | release-1.7 |
| slew, load and fanout | Liberty's and the SDC's limits, fanout 8 | no miss at any corner | release-1.7 |
| clock-pin slew | <= 150 ps at the typical corner | 120.4 ps (115.4 ps) | release-1.7 |
| port registers against the mean clock arrival | 2% of the period or 300 ps (500 with macros) | passes, 0.212 ns worst at `u_eb0_ingress.buffer_write_data[1]` (0.487 ns) | release-1.7 |
| port registers at their pins | within 150 um | met: medians 47, 52, 27 and 81 um and farthest 98, 102, 137 and 146 um for E-band, microwave, egress and configuration. The farthest is `u_cfg_port.cfg_out_data[1]` at `cfg_out_ready`, 146 um from pin centre to register centre (release 1.6: 149.7 um) | release-1.7 |
| DRC, LVS, antenna, routing | no item | pass, no DRC item in any deck | release-1.7 |
| static IR drop | 3% per rail | 0.241%, 2.90 mV (0.174%) | release-1.7 |
| final utilization | reported | 58.24% (52.45% at the start; 58.34% and 52.41%) | release-1.7 |
| merger loop in one cycle | slack >= 0 | met, inside the setup figure above | release-1.7 |
| sustained throughput at the capped load | >= 99.9% | 100% | bench `workload` |
| E-band latency without contention | <= 8 cycles | 6 cycles | bench `latency` |
| outline | 3:2, 3,995,000 to 4,000,000 um2 | 2449.44 x 1632.96 um (3,999,837 um2), unchanged | release-1.7 |
| clock insertion and skew, slow corner (project clock report) | aims: `clk_core` 1.6 ns and 0.30 ns, `clk_mw` 1.0 ns and 0.25 ns | `clk_core` 1.856 ns mean, 0.580 ns skew; `clk_mw` 1.352 ns, 0.350 ns (1.928, 0.729; 1.372, 0.241). All four aims missed, see open items | release-1.7 |
| SRAM clock lead, slow corner | 0.6 to 0.7 ns | `clk_core` 0.611 to 0.739 ns, `clk_mw` 0.590 to 0.685 ns (0.555 to 0.743, 0.579 to 0.697). Window missed at both clocks | release-1.7 |
| cells | about 31,000 (estimate) | 27,811 after synthesis at `HEAD_DEPTH` 12 (27,803); 40,781 placed with scan, tree, repair and 972 spares (41,282 and 998) | release-1.7 |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal1 or TopMetal2 | release-1.7 |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches (99.5%) | sign-off `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 by the released bench, 28 of 30 with the extra bench `acm_late_pop_tb` (mutant 32); 20 of 20. Mutants 15 (an SRAM write clock inverted) and 28 (bit 24 of a statistics counter) survive | sign-off `mutants` |

## Spare cells

The base carries 36 gate groups, one in every 300 by 300 um tile with at
least 150 logic cells, each of four `nand2_1`, four `nor2_1`, four `inv_1`,
two `mux2_1`, two `a21oi_1`, two `o21ai_1`, one `xor2_1` and one `buf_4`
with two tiehi and four tielo of its own, and 24 spare flip-flops in pairs
(two pairs in each of the configuration registers, tracker, mode controller,
merger and egress, one in each microwave ingress). Together they are 972
cells, 2.38% of the placed cells and 1.45% of their area (9,841 um2). The
flip-flops' clock takes 0.093 mW at 120 MHz (`make spare-report`, run
release-1.7). Release 1.6's base had 37 groups and 998 cells, one tile
more past the threshold. The plan's section on spare cells gives the rules,
and `make check-floorplan` holds every spare to them.

## Targets and results, revision A at 133.3 MHz

The same closing database, signed off by `signoff/cliffrose_acm_133.toml`
with `clk_core` at 7.5 ns in its design file and its functional mode.
Figures from run release-1.7, with release 1.6's in brackets.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.082 ns, TNS 0, from `u_eb1_ingress.pin_len[1]` to `u_eb1_buffer.u_even.u_macro/A_MEN` (+0.137 ns) | release-1.7 |
| hold, every corner and mode | >= 0 | +0.025 ns (+0.014 ns) | release-1.7 |
| every other check (slew, clocks, ports, DRC, LVS, IR drop, bench, gate-level simulation) | as at 120 MHz | pass | release-1.7 |
| power at 7.5 ns, sustained workload | reported, no goal | 42.07 mW (42.74 mW) | release-1.7 |
| sustained throughput, E-band latency | >= 99.9%, <= 8 cycles | 100%, 6 cycles (bench at 7.5 ns) | bench `workload`, `latency` |
| microwave room paths (freed and pop counts into `A_MEN`), `clk_mw` | slack >= 0 | +0.480 ns at global routing, +0.962 ns on sign-off's extraction, the mw0 pop count both times (+0.280 and +0.838 ns, mw0 freed count) | release-1.7 |

## Targets and results, revision B

Revision B is an ECO on revision A's closure database: the egress pins on
the north edge, microwave budgets of 5.5 ns and egress budgets of 4.2 ns,
the clock tree frozen, at 120 MHz. Figures from run release-1.7 (the ECO on
that run's revision A), with release 1.6's in brackets. Its antenna rounds
put each new diode on its gate pin's track, and its placement is checked
before the fill (run record mw-command).

| target | specification | measured | run, commit |
|---|---|---|---|
| power, sustained workload, typical corner | at most 39.4 mW | 38.60 mW, of which the clock network 8.79 mW (39.22 mW) | release-1.7 |
| disturbance (added, resized and moved cells over the start's) | at most 4% | 0.366% (0.506%): 3 added, 6 resized and 141 moved, none removed, 458 nets rerouted, by sign-off's count | release-1.7 |
| frozen clock tree, logic, ports, outline, pins, pin order | unchanged except the egress pins | pass, no change in any | release-1.7 |
| moved egress registers on their clock leaves and scan positions | all | 68 of 68 (`make revb-checks`) | release-1.7 |
| equivalence with the frozen RTL and its netlist | pass | pass (freeze 2c0b5fe) | release-1.7 |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.551 ns, TNS 0, from `m_axis_tready` to `u_egress.m_axis_tuser[0]` (+0.504 ns) | release-1.7 |
| hold, every corner and mode | >= 0 | +0.050 ns (+0.013 ns) | release-1.7 |
| DRC, LVS, antenna, routing, static IR drop | as revision A | pass; IR drop 0.241% (0.174%) | release-1.7 |
| sustained throughput, E-band latency | >= 99.9%, <= 8 cycles | 100%, 6 cycles | bench |

## Targets and results, revision A1

Revision A1 is one change request made in metal alone on revision A's
closing database: `STATUS[24]` becomes the sticky `fast_fade` bit and `ID`
reads 0x41434D02 (*Interface of cliffrose-acm*, section *Revision A1*). It
is signed off at both grades by `signoff/cliffrose_acm_a1.toml` and
`signoff/cliffrose_acm_a1_133.toml`, which include revision A's locked
limits. Figures from run release-1.7, with release 1.6's in brackets. On
this base the STATUS term enters the read value's last NAND through a spare
`mux2_1` on that NAND's input with the most slack, since the nearest free
spares stand 210 um from it, and version bit 0 takes the tielo that bit 1
leaves, since its own tielo's pin lies under a held clock wire (run record
mw-command, section *Run release-1.7*). The slope comparison is a ripple chain of spare
`nand2_1`, `nor2_1`, `mux2_1` and `a21oi_1` gates, four bits to a spare
group. The chain first tried on the mended RTL took the one `xor2_1` of each
of eight groups, and its long nets between them broke the antenna rule. The
change still holds every clock net's wires and keeps the released ties on
open nets of their own. Its held route ended with no antenna violation in
the first round, as in run a1-chain.

| target | specification | measured | run, commit |
|---|---|---|---|
| base layers | every cell, master and place, fill included, unchanged | pass; sign-off's frozen figures 0 cells added, removed, resized or moved, 39 nets rerouted (91) | release-1.7 |
| clock nets' wires | unchanged | 0 of 2224 clock nets moved (`make a1-clock-wires`; 0 of 2418) | release-1.7 |
| layers above Metal5, pins, pin order, outline, clock tree | unchanged | pass | release-1.7 |
| equivalence with the patched RTL's synthesis | pass | pass | release-1.7 |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.915 ns at 120 MHz, +0.082 ns at 133.3 MHz, TNS 0. The new paths keep +0.124 ns or more at 7.5 ns, the worst from the STATUS term into `u_cfg_regs.reg_rdata[24]`, and +0.550 ns into the `fast_fade` flip-flop (`make a1-paths`; +0.267 ns and more in release 1.6) | release-1.7 |
| hold, every corner and mode | >= 0 | +0.025 ns (+0.014 ns) | release-1.7 |
| power at 120 MHz, sustained workload | at most 39.4 mW | 38.33 mW, of which the clock network 8.70 mW; 42.07 mW at 133.3 MHz (38.92, 9.22 and 42.74 mW) | release-1.7 |
| every other check of revision A (DRC, LVS, IR drop, slew, clocks, ports, bench and gate-level simulation of the patched bench) | as revision A | pass; IR drop 0.241% | release-1.7 |
| coverage and mutants of the patched RTL | as revision A | 100% of lines, 99.2% of branches; 27 of 30, 20 of 20 (the extra bench is revision A's only) | sign-off `coverage`, `mutants` |
| spares used | reported | 13 spare gates in two groups (12 in g22, the `mux2_1` in g24) and one spare flip-flop; the version cells of pairs 0 and 1 (33 gates in four groups and one flip-flop) | release-1.7 |

## Targets and results, compact derivative

The compact derivative is revision A's netlist (synthesis gives the same
netlist to the bit) in the largest 3:2 die on revision A's grid under
3,500,000 um2, with streets of 45 um in N2 and 40 um in S2 and channels of
151.20 um (*cliffrose-acm plan*, section *Compact derivative*). Its clock
trees are built band by band between the macro rows (section *The
derivative at 133.3 MHz*). One closing database is signed off at 120 MHz by
`signoff/cliffrose_acm_compact.toml` and at 133.3 MHz by
`signoff/cliffrose_acm_compact_133.toml`, which include their locked limits.
Figures from run release-1.7, beside release 1.6's derivative (run
release-1.6) and revision A of run release-1.7. The read registers of the
eight buffer macros are now held at their macros' pins for global placement,
and rebuffer chains are taken out in passes of buffers that are not
neighbours (run record mw-command). The tree branch figures come from
`make compact-clock-branches` and `make clock-branches`, run on the release
run's closing databases after it ended.

Its layout picture is in *Integration notes* (doc/layout_compact_6_final.png).

| target | specification | compact derivative | release 1.5's derivative | revision A |
|---|---|---|---|---|
| outline | 3:2, at most 3,500,000 um2 (revision A: 3,995,000 to 4,000,000) | 2288.16 x 1525.44 um (3,490,451 um2), core 2265.12 x 1496.88 um | the same | 2449.44 x 1632.96 um (3,999,837 um2) |
| power at 120 MHz, sustained workload, typical corner | at most 39.4 mW | 38.24 mW, of which the clock network 8.51 mW | 38.12 mW (8.57) | 38.33 mW (8.70) |
| setup at 120 MHz, slow corner with OCV, both modes | WNS >= 0 | +0.736 ns, TNS 0 (the microwave room check) | +0.651 ns | +0.915 ns |
| setup at 133.3 MHz | WNS >= 0 | +0.016 ns, TNS 0 (`u_egress.captured_stream[0]` to `u_egress.m_axis_tdata[58]`) | +0.013 ns (an SRAM read, `u_mw0_buffer.u_odd.u_macro/B_DOUT[8]` to `u_mw0_buffer.read_data[40]`) | +0.082 ns |
| hold, every corner and mode | >= 0 | +0.023 ns | +0.052 ns | +0.025 ns |
| slew, load and fanout | Liberty's and the SDC's limits, fanout 8 | no miss at any corner | no miss | no miss |
| clock-pin slew | <= 150 ps at the typical corner | 117.7 ps | 118.2 ps | 120.4 ps |
| port registers against the mean clock arrival | 2% of the period or 300 ps (500 with macros) | passes, 0.291 ns worst | 0.254 ns | 0.212 ns |
| port registers at their pins | within 150 um | farthest 121, 112, 137 and 121 um for E-band, microwave, egress and configuration | 96, 112, 141 and 123 um | 146 um, met |
| DRC, LVS, antenna, routing | no item | pass, no DRC item in any deck | pass | pass |
| static IR drop | 3% per rail | 0.213% (2.56 mV); 0.226% at 133.3 MHz with 41.96 mW | 0.207%; 0.217% with 41.84 mW | 0.241% |
| starting and final utilization | reported | 60.29% and 67.03% | 60.25% and 66.94% | 52.45% and 58.24% |
| clock insertion and skew, slow corner (project clock report) | aims as revision A: 1.6 and 0.30 ns, 1.0 and 0.25 ns | `clk_core` 1.726 ns mean, 0.512 ns skew; `clk_mw` 1.510 ns, 0.265 ns. All four aims missed, see open items | 1.718, 0.493; 1.508, 0.241 | 1.856, 0.580; 1.352, 0.350 |
| SRAM clock lead, slow corner | 0.6 to 0.7 ns | `clk_core` 0.562 to 0.641 ns, `clk_mw` 0.532 to 0.630 ns. Window missed: 10 of 18 `clk_core` pins and 4 of 6 `clk_mw` pins lead by less than 0.6 ns | 0.525 to 0.659, 0.559 to 0.655 | 0.611 to 0.739, 0.590 to 0.685, missed |
| tree nets above the leaves, wire delay to a sink (clock branch report) | aim 0.13 ns | 0.122 ns at most (the `clk_mw` band root to an SRAM buffer 935 um away), `clk_core` 0.092 ns. Aim met | 0.137 ns at most, `clk_core` 0.085 ns | 0.165 ns at most (a `clk_core` level 5 net to an SRAM buffer 496 um away), `clk_mw` 0.110 ns. Aim missed by `clk_core` |
| microwave room paths (freed and pop counts into `A_MEN`), `clk_mw` | slack >= 0 | +0.736 ns on sign-off's extraction (mw1 pop count) | +0.651 ns (mw1 pop count) | +0.962 ns |
| wire length | reported | 2.990 m | 2.946 m | 2.866 m |
| cells | reported | 41,189 placed with scan, tree, repair and 998 spares (37 gate groups, 24 spare flip-flops) | 41,141, 998 spares | 40,961 placed, 972 spares |
| bench, coverage, mutants | as revision A | the same bench and RTL at both grades: 100% and 6 cycles; 100% of lines, 99.2% of branches; 28 of 30 with the extra bench, 27 of 30 without | the same | the same as the derivative |

The spare flip-flops' clock takes 0.093 mW (`make compact-project-checks`).
Scan shift passes through every chain, and the four-state run of the
derivative's routed netlist leaves no control output unknown.

The hand-off views of the three revisions and the derivative are built by
`make views` (one openroad session a corner for the timing models), with
revision A's functional constraints for each grade. *Integration notes* give
their figures.

The planned size of about 31,000 cells was an estimate. With every unit of
the plan at full size, synthesis gives 27,803 cells at `HEAD_DEPTH` 12, the
largest value allowed. Nothing was added to reach the estimate.

## Targets and results, long-haul derivative

The long-haul derivative doubles both memories of each stream (a pair of
1024x32 SRAMs for the deskew buffer and a 512x32 SRAM for the descriptors)
in revision A's die width with taller macro rows, at 120 MHz only (*cliffrose-acm
plan*, section *Long-haul derivative*). It is chosen by the define
`ACM_DEEP` (`design_deep.json`), built as flow variant `deep` with
`flow/deep.mk`, and signed off by `signoff/cliffrose_acm_deep.toml`. The
closing figures are from run release-1.7, its sign-off `cliffrose_acm_deep`
and `make deep-project-checks` in its make log, and revision A's beside them
from the same run. The derivative keeps placement density 0.50. The derivative's tree-stage clock figures come from
`make deep-clock-report` on that run's tree database (rc-9's, kept by the
release run), run after it ended.
The trial figures, and revision A's at the tree stage, are from run
deep-trial on the RTL before the mends, with revision A read on release
1.5's databases.

| target | specification | long-haul derivative | revision A |
|---|---|---|---|
| outline | at most 5,600,000 um2, width over height 1.066 to 1.078 | 2449.44 x 2284.80 um (5,596,481 um2, 1.0721), 597 rows | 2449.44 x 1632.96 um, 425 rows |
| starting utilization | reported | 58.03% | 52.45% |
| deskew capacity (bench `deskew`) | at least 1024 pairs and 524 one-pair segments | 1024 and 524 | 512 and 268 |
| sustained throughput, E-band latency | >= 99.9%, <= 8 cycles | 100%, 6 cycles | 100%, 6 cycles |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100%, 99.2%; 29 of 30 (28 without the extra bench), 20 of 20 | 100%, 99.2%; 28 (27) of 30, 20 of 20 |
| cells after synthesis | reported | 28,380 (480,228 um2) | 27,811 (471,722 um2) |
| eight buffer reads at global routing after the tree | slack >= 0 | +0.409 to +0.712 ns (run deep-trial) | +1.02 to +1.55 ns (run deep-trial) |
| setup at global routing after the tree, 8.333 ns | WNS >= 0 | +0.148 ns (run deep-trial) | +0.176 ns (run deep-trial) |
| clock insertion and skew at the tree stage | aims 1.6 and 0.30 ns, 1.0 and 0.25 ns | `clk_core` 1.954, 0.527 ns; `clk_mw` 1.599, 0.222 ns. Both insertion aims and the `clk_core` skew aim missed | 1.886, 0.524; 1.502, 0.295 (run deep-trial) |
| SRAM clock lead at the tree stage | 0.6 to 0.7 ns | 0.631 to 0.662 ns (`clk_core`), 0.650 to 0.698 ns (`clk_mw`) | 0.572 to 0.748, 0.678 to 0.729 (run deep-trial) |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.077 ns, TNS 0 (`u_eb1_head.capture_valid` to `u_merger.lower[4]`) | +0.915 ns |
| hold, every corner and mode | >= 0 | +0.048 ns | +0.025 ns |
| power, sustained workload, typical corner | reported, no goal | 42.45 mW, of which the clock network 9.03 mW | 38.33 mW (8.70) |
| static IR drop | 3% per rail | 0.160% (1.92 mV) | 0.241% |
| clock insertion and skew, closing database (project clock report) | aims as revision A | `clk_core` 1.855, 0.733 ns; `clk_mw` 1.429, 0.251 ns. All four aims missed | 1.856, 0.580; 1.352, 0.350 |
| SRAM clock lead, closing database | 0.6 to 0.7 ns | 0.559 to 0.635 ns (`clk_core`), 0.554 to 0.656 ns (`clk_mw`). Window missed on 8 of 18 `clk_core` pins (the E-band buffers' eight, below 0.6 ns) and 2 of 6 `clk_mw` pins (the even microwave buffers) | 0.611 to 0.739, 0.590 to 0.685, missed |
| port registers at their pins | within 150 um | met: farthest 107, 105, 139 and 149 um for E-band, microwave, egress and configuration | 146 um, met |
| wire length, cells | reported | 3.086 m, 692,878 um2 of cells | 2.866 m |
| scan shift, four-state run of the routed netlist, floorplan check | pass | pass | pass (its four-state run is of the RTL) |
| everything sign-off checks | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |

![routed layout of the long-haul derivative](doc/layout_deep_6_final.png)

Closing layout of run release-1.7 (`make picture` of variant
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

`signoff/pending` is empty. Weaknesses and what was not done:

- Revision A's power margin at density 0.50 proved smaller than the change
  that one gate of RTL makes to the placement (39.675 mW against 39.4 in
  run rc-8). At 0.60 it reads 38.33 mW, 1.07 mW under the goal.
- Revision A misses every clock aim. Its closing `clk_core` tree reads
  1.856 ns mean insertion and 0.580 ns skew (aims 1.6 and 0.30 ns), and
  its `clk_core` SRAM leads 0.611 to 0.739 ns against the 0.6 to 0.7 ns
  window (`make project-checks`, run release-1.7). `clk_mw` reads 1.352
  and 0.350 ns (aims 1.0 and 0.25 ns; 0.241 ns of skew in release 1.6).
  Sign-off's clock checks pass at both grades. A balancing step met
  neither aim after legalization and read worse at global routing
  (runs/clock-balance.rst).
- The compact derivative's 133.3 MHz grade passes with +0.016 ns, the
  smallest margin of any configuration (run release-1.7). Its three closure
  rounds read -0.150, -0.038 and +0.016 ns on sign-off's extraction, where
  their own readings had ended at +0.001, +0.019 and +0.059 ns.
- Revision A1's change runs long new wires between spare groups (the
  STATUS term 664 um from the tracker's region to the read mux, found nets
  `_21384_` 309 um and `_19140_` 269 um), and it may add no antenna diode,
  so a later metal change on this base starts with little antenna margin
  on those nets. The STATUS term ended at 210.45 against 200 on Metal3 on
  the first spare tried (run release-1.7). The check after its held route
  (FLW-1216) stops the change on any violation.
- In revision A1, version bit 0 is driven by version pair 1's tielo, since
  its own pair's tielo pin lies under a held clock wire on Metal2; pair 0's
  cells are both left open.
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

- The compact derivative misses every clock aim too: `clk_core` 1.726 ns
  mean insertion and 0.512 ns skew, `clk_mw` 1.510 ns and 0.265 ns (aims
  1.0 ns and 0.25 ns), and its SRAM leads read 0.562 to 0.641 ns
  (`clk_core`) and 0.532 to 0.630 ns (`clk_mw`), below the 0.6 ns end of
  the window on 10 of 18 and 4 of 6 pins (`make compact-project-checks`,
  run release-1.7). Twelve `clk_mw` registers, mw0's freed and pop count
  synchronizers above mw0's descriptor SRAM, form a band of their own whose
  single-load stages arrive early. Stages that would bring them to the mean
  were left out, because they launch the microwave room check (run record
  compact-133). The tree step reads each lead against the registers that
  launch into that macro, on placement parasitics, and the routed layout
  reads them lower.
- In revision A one `clk_core` level 5 net reaches an SRAM buffer 496 um
  away with 0.165 ns of wire delay (`make clock-branches` on run
  release-1.7's closing database), over the 0.13 ns that is the aim for
  tree nets above the leaves. The compact derivative's worst is 0.122 ns
  (`make compact-clock-branches`).
- The floorplan check holds the spare groups to the tile counts that the
  spare step stored at global placement, and prints the tiles whose
  recount after legalization lies on the other side of 150.
- The compact derivative's sign-off wire length (2.990 m) is 4.3% longer
  than revision A's (2.866 m at density 0.60, run release-1.7), against
  the plan's expectation of shorter wires. In release 1.5's build S2's eastern street
  read 100% of its derated capacity at global routing (routed clean).
- The compact variant carries four settings that revision A's flow does
  not use (the buffer macros' read registers held at their pins for global
  placement, rebuffer chains removed after global routing, fill opened to
  row ends, register masters held in the closure rounds) and a third
  closure round. They were not tried on revision A.
- Revision A's 133.3 MHz grade closed with +0.082 ns of setup (+0.137 ns
  in release 1.6), and the hold margins are +0.023 to +0.050 ns at the
  fast corner (run release-1.7), so little margin is left.
- STATUS bit 24 was chosen for `fast_fade` from the read-data slack on the
  first routed spare base, where it led (1.250 ns against 1.248 ns for bit
  17). On release 1.7's closing database bit 19 leads with 1.162 ns at
  7.5 ns and bit 24 keeps 0.690 ns, and the nearest free spares stand
  210 um from its last gate. The STATUS term therefore enters that gate on
  its input with the most slack (1.325 ns), and the new paths keep
  +0.124 ns at 7.5 ns (`make a1-paths`). The bit is fixed by the interface
  specification, so it was not moved (earlier table in runs/spares-a1.rst).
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
