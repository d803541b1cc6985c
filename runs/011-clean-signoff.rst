011: make signoff on a clean clone, to its end
==============================================

A fresh clone of commit 751f7db, with no ``build/`` folder and an empty ``HOME``, ran::

    make signoff JOBS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--record

The target rebuilt both levels from the frozen RTL (synthesis, layout with the ECO stage, timing
views and hand-off views), ran the partition's sign-off beside the project checks of the layouts,
then the top's sign-off, then ``make ir-top``. It ran to its end in 9,898 s (2 h 45 min) and
exited with status 0: the sign-off command ends an open run with exit 0. ``runs/signoff.csv`` is this run's record.

Verdicts
--------

::

    SIGNOFF PASS pdcch_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pdcch_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in the clone because the locked limits are compared only in the
project's own checkout; the limits files in the clone are the locked ones of 3b3564b.

The top's one open item is ``ir``::

    fail drop/VDD: 3.8911 % (at most 1.9), 27.2 mV at u_part7 (633.327, 63.773)
    fail drop/VSS: 4.5933 % (at most 1.9), 32.2 mV at u_part4 (92.655, 64.157)

Its cause and the check that stands in for it are in record 009; in this run::

    PASS ir-top VDD: 0.75 % (at most 1.9), 5.3 mV at u_part5 (272.8470, 63.7730)
    PASS ir-top VSS: 1.30 % (at most 1.9), 9.1 mV at u_part5 (272.8470, 64.1570)

Layouts
-------

Both levels came out as in the working build: the final DEFs of both levels were identical byte for
byte to those of the build folder (which also made the pictures). The ECO stage found nothing to fix
at either level::

    eco: routed: setup 14.9 ps, hold 7.4 ps, 0 slew and 0 capacitance violations      (pdcch_part)
    eco: routed: setup 81.9 ps, hold 8.3 ps, 0 slew and 0 capacitance violations      (pdcch_top)

=============  ========  =====  =====  ======  =====  ========  ==========
Stage (s)      place     cts    grt    route   eco    final     sign-off
=============  ========  =====  =====  ======  =====  ========  ==========
pdcch_part     40        38     20     19      12     28        2,350
pdcch_top      26        29     15     21      11     45        6,230
=============  ========  =====  =====  ======  =====  ========  ==========

The hand-off (``make handoff``) wrote both levels' stand-alone constraints (3,756 constraints kept
and 1,008 port delays with a reference pin in each partition mode), read every level and mode back
in a plain session, and passed the keep-out check, in about 9 minutes.

Project checks
--------------

All passed, beside the partition's sign-off run.

::

    PASS bump_sources: 45 VDD and 45 VSS bumps match the layout
    PASS xcheck pdcch_part: 400 clk samples, no unknown control output (netlist, 1 s)
    PASS xcheck pdcch_top: 1569 clk samples, 48 tck samples in Shift, no unknown control output, scan_out low (netlist, 5 s)
    PASS slvt-share pdcch_part.v: SLVT 6.1% of 45571 cells (limit 25%)
    PASS slvt-share placed.def: SLVT 9.5% of 48906 cells (limit 25%)
    PASS scan-check: 12 chains, 9575 flops, lengths 797 to 798, 1408 shift cycles, 2 s
    PASS scan-check-top: 104 chains, 84258 flops, top 8 of 957 to 958, partitions 96 of 797 to 798, 1568 shift cycles, 6 s
    PASS mbist-netlist: clean run done within 9101 clk cycles (limit 15000), 64 macros pass; fault at partition 6 macro 7 address 77 reported exactly
    PASS mbist-guide: the guide's sequences pass clean, and find partition 3 macro 1 address 42 (default) and partition 5 macro 4 address 100 (loaded program) (netlists)
    PASS mbist-power: MBIST 178.1 mW against workload 286.6 mW for the die (0.62), 21.4 against 34.6 mW a partition (0.62)
    PASS flat-timing, four modes at SS and FF (below)
    PASS clock-report pdcch_part: latency 170.2 to 218.4 ps, registers within 10.0 ps of the mean
    PASS clock-report pdcch_top: latency 351.2 to 448.8 ps, registers within 30.0 ps of the mean

The top's clock window is now used to its edge: the partitions' clock pins arrive up to 30.0 ps after
the mean of all register arrivals (418.8 ps), where the layout of record 007 left 22.5 ps. The tree
was built again for the gated scan outputs.

Flat timing and the thinnest margins
------------------------------------

Both netlists and SPEFs, the eight partition copies linked under the top, one session for each mode
and corner. The worst path of each:

=======  ======  =========  ==========================================================================
Mode     Corner  Slack      Worst path
=======  ======  =========  ==========================================================================
func     SS      +14.9 ps   ``u_part5/…u_best_state.level_one[175]`` to ``…index_two[12]`` (setup)
func     SS      +28.3 ps   ``u_part5/…u_engine.line_long[5]`` to ``…line[5][4][16]`` (hold)
func     FF      +264.9 ps  ``rst_n`` to ``dci_valid`` (setup)
func     FF      +8.3 ps    ``u_table.g_entry[0].entry_ymod4[2]`` to ``u_table.g_entry[6].entry_ymod4[2]`` (hold)
shift    SS      +288.6 ps  ``u_part7/scan_lockup_9_exit`` to ``scan_out[101]`` (setup)
shift    FF      +8.3 ps    the same hold path as func
capture  SS, FF  as func    the same paths as func
mbist    SS, FF  as func    the same paths as func
=======  ======  =========  ==========================================================================

The margins named in the review (R23) stay non-negative after the ECO stage: hold at FF is +7.9 ps
in the partition's run and +8.0 ps in the top's, and the flat search path +14.9 ps. The top's
setup is +111.1 ps (``dci_ready`` to ``u_dci.out_count[0]`` at SS), against +55.1 ps in record 007.

Figures
-------

=====================  ===============  ===============
Figure                 ``pdcch_part``   ``pdcch_top``
=====================  ===============  ===============
setup, hold (ps)       +26.8, +7.9      +111.1, +8.0
power, TT (mW)         74.46            604.73
drop VDD, VSS          0.458%, 0.488%   3.89%, 4.59% (open)
cells, synthesis       45,571           18,905
cells, routed          51,551           30,663
cell area (um2)        7,843.6          4,900.4
die area (um2)         20,581           224,419
wire length (um)       340,000          619,333
=====================  ===============  ===============

``runs/signoff.csv`` changed for the top only: setup, hold, cell area, wire length and timed
endpoints moved with the new layout, and power is recorded for the first time.

Not run or not met
------------------

- ``signoff run signoff/pdcch_part.toml --release -j 4`` in the same clone, after the partition's
  run: ``SIGNOFF PASS pdcch_part: 28 passed`` (record compared, 16 of 16), in 5,404 s
  (``runs/excerpts/pdcch_part_release.txt``).
- ``--release`` was not run on the top: an open item fails the release bars, and the top's ``ir``
  is open.
- The top's drop is open in sign-off (tool item); ``make ir-top`` stands in.
- The commits after 751f7db up to the tag v1.0 change documents, run records, pictures and the
  picture script's width, the CI target, ``runs/signoff.csv`` (written by this run) and the wording
  of reasons in ``signoff/pending`` and in one ``[[crossing]]`` and one ``[[allow]]`` entry. No input
  of the layouts or of the sign-off runs changed. Commits cc695b5 and 7d44f96 reword the hand-off
  scripts and gather code that the project checks repeated; each check they touch was run again on
  the same layouts with the same result. This run was not repeated on them.
