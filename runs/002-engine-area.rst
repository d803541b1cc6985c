Area of the de-matching engine
==============================

The engine synthesizes to 8,436 cells (1,925 flops) against about 3,500 in the
plan, and is the largest part of the partition's excess over 27,000 cells. We
costed variants of it, each synthesized alone at the slow corner with the 1.0
ns clock, to see where the cells go. None was adopted; ``rtl/`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Flops
     - Timing estimate
   * - Engine as built
     - 8,436
     - 1,925
     - met, 5 ps spare
   * - Flops of each line in alternate polarity
     - 8,457
     - 1,925
     - met, 1 ps
   * - Without the rotation by K mod 16 (not functional)
     - 7,162
     - 1,925
     - met, 18 ps
   * - Line taps fixed (not functional)
     - 7,878
     - 1,925
     - met, 2 ps
   * - Neither rotation nor taps (not functional)
     - 6,902
     - 1,925
     - met, 9 ps
   * - Storage alone, 16 banks of 15 rows, one clock gate a row
     - 2,719
     - 1,680
     - met

Findings:

- The rotation costs about 1,270 cells, the variable taps about 560 and the
  lane adders about 670. The flops alone, at 1,925, are over half of the
  planned 3,500.
- Banking the circular buffer by entry index modulo 16 does not give one
  write a bank: when 3K is not a multiple of 16, a beat that wraps puts two
  lanes in one bank on different rows (3K = 72, beat from entry 64: entries
  64 and 0 share bank 0). Its unload also reads entries q, q + K and q + 2K,
  which share a bank whenever K is a multiple of 16.
- A circular buffer of beats combines cheaply, but the unload then needs three
  read windows K apart, estimated at 1,300 to 2,000 cells, which keeps the
  engine above 6,000.

The realistic floor with flop storage, 16 lanes a cycle and a one-word-a-cycle
unload is about 6,500 to 7,500 cells. The engine stays as built, and the
partition's cell count (45,579 at first synthesis) stands as the estimate.
