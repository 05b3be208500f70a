deep: the long-haul derivative with deeper memories
====================================================

Release 1.6 adds ``cliffrose_acm_deep``, whose deskew buffers are pairs of
1024x32 SRAMs and whose descriptor queues are 512x32 SRAMs, in revision A's
die width with taller macro rows (plan section *Long-haul derivative*). One
RTL serves every level, and the define ``ACM_DEEP`` chooses the derivative's
sizes. This record keeps the reference builds, the proof that revision A's
function and databases did not move, the bench's changes, the trial, the
trees and the closure of the derivative.

Reference
---------

Release 1.5's release build (make signoff of a14d798 in a clean clone,
make's exit status 0) is this job's reference. ``scripts/db_hashes.py
write`` over it gives ``runs/hashes-1.5.txt``, 145 result files of revisions
A, B and A1 and of the compact derivative's four variants, GDS and SPEF
aside. Revision A's global-route database stays listed as varying (the
stored pin access table, record compact-133). Fifteen text files carry
Yosys's source attributes (the synthesized netlist, its RTLIL and
``mem.json`` in each synthesis variant, and the netlist copies in the
closure, A1 and compact variants). They are now listed as ``stripped`` and
compared with every source attribute blanked, so they no longer vary with
the RTL's line numbers or, for revision A1, with the build folder. The
compact derivative's 66 files in run cmp-1.5, its second clean build, equal
the list. ``make hashes-case`` rejects a list with revision A's synthesis
hash changed and a netlist with one inverter's master changed, and passes
the netlist with every source line number moved.

Sizes and unchanged function
----------------------------

The top takes ``BUFFER_PAIRS`` and ``DESCRIPTORS`` as parameters, whose
defaults ``ACM_DEEP`` chooses (512 and 256, or 1024 and 512), and passes them
to the ingresses, buffers, heads and merger. The define also picks each
SRAM wrapper around its instance, so every instance keeps revision A's
name. ``ID``'s low byte takes ``VERSION_MARK`` (0x80 in the derivative) on
the line that instantiates the version pairs, outside revision A1's patch.
Revision A's synthesis now reads its 19 files by name.

The first attempt kept revision A's synthesized database. Synthesis of the
new RTL in a scratch build gave:

.. list-table::
   :header-rows: 1

   * - variant
     - ``1_synth.odb``
     - release 1.5
   * - revision A (``base``)
     - cd8068e847b0...
     - the same
   * - revision A1 (``a1_synth``)
     - b7e721855ee4...
     - the same

``1_2_yosys.v`` of both equals release 1.5's with its source attributes
removed (185,245 and 185,512 lines), as do the RTLIL and ``mem.json``, and
the SDC files are equal. Revision A1's patch applies with offsets alone::

    checking file rtl/acm_cfg_regs.sv
    Hunk #1 succeeded at 48 (offset 2 lines).
    ...
    checking file rtl/cliffrose_acm.sv
    Hunk #1 succeeded at 599 (offset 34 lines).

``make freeze-equivalence`` proves the RTL without the define equivalent to
the RTL of the freeze commit 674aa6e. Both sides are read by Yosys's
``read_slang`` and flattened, with the kit's cells (12 SRAMs, the clock
gates and the version ties) turned into ports, and ``equiv_simple`` and
``equiv_induct`` over two cycles print::

    Found 22754 unproven $equiv cells (2760 groups) in equiv:
      Of those cells 22754 are proven and 0 are unproven.
      Equivalence successfully proven!

``make freeze-equivalence-case`` lets both ingresses take one descriptor
too many, and the proof then leaves 4 cells unproven and fails. It runs in
CI. The derivative synthesizes to 28,111 standard cells (475,027 um2)
against revision A's 27,693 (469,939 um2), with eight 1024x32 buffers and
four 512x32 queues under revision A's instance names.

Bench
-----

The bench takes both sizes from the reference model's package, which reads
the same define, so the numbers exist once. Without the define every check
keeps its released value; the changed checks are:

.. list-table::
   :header-rows: 1

   * - check
     - released
     - now (revision A, derivative)
   * - ``ID`` read
     - ``ID_VALUE``
     - ``ID_VALUE | ID_LONG_HAUL`` (0x41434D01, 0x41434D81)
   * - deskew, segments offered
     - 280
     - descriptor entries + 24 (280, 536)
   * - deskew, four-pair segments of the buffer probe
     - 127
     - pairs / 4 - 1 (127, 255)
   * - deskew, fill wait
     - 1100 cycles
     - 2 x pairs + 76 (1100, 2124)
   * - deskew, eb1 accepted after the drop
     - +129
     - pairs / 4 + 1 (129, 257)
   * - deskew, drain wait and number advance
     - 800 cycles, 131
     - pairs + 288, pairs / 4 + 3 (800 and 131, 1312 and 259)
   * - ``test_drops`` of the counter-wrap check
     - 300
     - descriptor entries + 44 (300, 556)
   * - late-pop bench, fills and dropped number
     - 128, 129
     - pairs / 4, pairs / 4 + 1 (128 and 129, 256 and 257)

The expressions for the mw0 drop count and for "eb1 DROPPED" are unchanged
and follow from those values, and only two messages print a size. With the
new parts cut off, the twelve runs print what the released bench printed,
apart from the new FIGURE lines.

New checks run in both configurations, after each run's released checks.
``deskew`` prints ``FIGURE descriptor_segments`` and ``FIGURE
buffer_pairs`` (the kept probe's pairs, counted at the egress and checked
against the size), then holds eb0 and mw1 far behind the other streams with
no drop allowed (up to 402 segments and 780 pairs on eb0 and 405 and 788 on
mw1 in the derivative), passing twice the memory through, so pointers and
Gray-coded counts wrap with the buffer three quarters full, and fills each
buffer to its exact pair count. ``resets`` asserts the core reset alone
while eb1 and mw0 are more than half full and filling, with a STATUS read
waiting at the port and E-band words at the third edge after the reset,
then the microwave reset alone with mw1 more than half full, resending the
cut segment at the third ``clk_mw`` edge and filling the buffer to exactly
its pair count across the reset.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``descriptor_segments``
     - ``buffer_pairs``
     - coverage, lines and branches
     - mutants (with the extra bench, alone, control)
     - survivors
   * - revision A
     - 268
     - 512
     - 100%, 99.5%
     - 28, 27 of 30; 20 of 20
     - 15, 27 (as released)
   * - long-haul derivative
     - 524
     - 1024
     - 100%, 99.5%
     - 29, 28 of 30; 20 of 20
     - 27 (bit 24 of a statistics counter, which make counter-wrap kills)

The twelve runs take 2.1 s (revision A) and 2.3 s (derivative) of the 40 s
budget. The derivative's bench run against revision A's RTL with the define
fails the ``ID`` read, the probe (512 pairs let out where 1024 were
expected), both long skews (318 and 317 segments dropped), every exact fill
and the late-pop bench; revision A's bench against the derivative's RTL
fails the other way. Drawn mutants (6, 13, 16, 17, 19, 24, 25, 32, 90, 96,
102 and others) are each caught by one of the new checks. The A1 bench
patch applies with offsets alone and its twelve runs pass. The four-state
run (``XSTATE_DESIGN=design_deep.json``) passes on the derivative's RTL and
fails without reset, as revision A's does; ``make counter-wrap`` passes on
both (532 segments past 2^24 in the derivative).
