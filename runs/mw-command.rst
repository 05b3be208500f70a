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
