010: ECO stage on the routed databases
======================================

Commit a1db84e adds a stage between detailed routing and the final report at both levels
(``flow/common/eco.tcl``, ``make eco-part`` and ``make eco-top``). It starts from a copy of the
routed database, times it on extracted wires at SS and FF with the flow's constraints, and repairs
only where setup or hold slack is under ``ECO_SETUP_MARGIN`` or ``ECO_HOLD_MARGIN`` or a slew or
capacitance limit is broken. Repair is sizing and buffering (``repair_design``, ``repair_timing``
with cell moves and logic rebuilding off), legalization of the new and resized cells only,
``global_route -start_incremental`` / ``-end_incremental`` around the edits, removal of the wires of
every touched net, ``detailed_route`` and new fillers. Every added, resized, moved or removed cell
goes to ``5_4_eco.changes.txt``, and a routing violation after the ECO stops the stage.

The margins are 0 ps at the top, and 0 ps setup and 5 ps hold in the partition, since hold inside a
block reads 4 to 6 ps worse when the top is timed flat.

Results
-------

=============  ==================================================  ============
Level          Routed, extracted, the flow's constraints           Changes
=============  ==================================================  ============
pdcch_part     setup +14.9 ps, hold +7.4 ps, no slew or cap miss   none
pdcch_top      setup +81.9 ps, hold +8.3 ps, no slew or cap miss   none
=============  ==================================================  ============

Neither level needed a fix, so both change lists are empty and the databases are those of
detailed routing. The same figures came from the clean clone of run 011, and the partition's
final DEF there was identical to this one.

Trial with raised margins
-------------------------

To see the repair path work, the partition's routed database was run through the stage in a
separate folder with ``ECO_SETUP_MARGIN=25`` and ``ECO_HOLD_MARGIN=12``::

    eco: routed: setup 14.9 ps, hold 7.4 ps, 0 slew and 0 capacitance violations
    [INFO RSZ-0051] Resized 18 instances: 1 up, 0 up match, 0 down, 17 VT
    [INFO RSZ-0032] Inserted 1048 hold buffers.
    eco: 1101 cells changed, 137 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    eco: after the ECO: setup 24.8 ps, hold 13.8 ps, 0 slew and 0 capacitance violations

The stage took 35 s. Its change list then also counted the fillers that it removes and places
again as removed cells; fillers are now left out of the list. The trial's database was not carried
further, and sign-off was not run on it.

Not checked
-----------

- The stage's timing is the router's extraction, not sign-off's; on the partition it reads setup
  12 ps worse and hold 0.5 ps worse than the sign-off run of record.
