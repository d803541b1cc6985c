First synthesis of both levels and the choice of ARRAYS
=======================================================

Both levels were synthesized at the slow corner (SS, RVT first, LVT and SLVT
allowed) with the 1.0 ns clock, at commit 32a3774, by ``make synth-part
synth-top``. The partition was also synthesized once with ``ARRAYS = 1`` in a
scratch copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - ARRAYS
     - Cells
     - Registers
     - Area (um2)
     - SLVT
   * - ``pdcch_part``
     - 2
     - 45,579
     - 9,575
     - 8,690
     - 6.1%
   * - ``pdcch_part``
     - 1
     - 33,394
     - 7,702
     - 6,453
     - 6.3%
   * - ``pdcch_top`` (partitions as boxes)
     - 2
     - 18,061
     - 7,285
     -
     - 1.3%

The partition's share by module at ``ARRAYS = 2``, from its own synthesis:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
   * - ``viterbi_unit`` (x2)
     - 11,101 each
   * - ``dematch_engine`` (x2)
     - 8,436 each
   * - ``cand_buf_ram`` with collar (x4)
     - 430 each
   * - ``result_queue``
     - 1,488
   * - ``context_scheduler``
     - 1,194
   * - ``crossbar``
     - 624
   * - ports, beat and RNTI registers, MBIST fan-out
     - about 1,470

Choice
------

``ARRAYS = 1`` comes nearer the planned 27,000 cells, but it keeps only six
macros a partition (48 in all, against the 64 required) and halves the
decode rate: 1408 decodes over 8 arrays at about 211 cycles is about 37,000
cycles, against the goal of 23,000. ``ARRAYS = 3`` moves further from the
plan. We keep ``ARRAYS = 2``, which gives the 64 macros and 18,292 decode
cycles in the workload run.

The partition is 69% over the plan. Most of the excess is in the de-matching
engine (8,436 cells against about 3,500 planned), whose ring of 21-bit
three-stream columns needs a 16-lane rotator and variable-length taps on every
column. A smaller engine is being tried; until then the count stands, since
the size is neither padded nor cut. The sign-off bar is 1.5 times the locked
54,000 cells.
