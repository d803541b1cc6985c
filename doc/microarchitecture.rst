Micro-architecture
==================

Module boundaries and the timing contracts between them. Ports not listed are
free to the module's owner. Every module is one file under ``rtl/``, named
after the module. All logic uses synchronous reset (``rst_n``, active low) on
``clk``, because ASAP7's scan flops have no reset pin; the only asynchronous
resets are in ``reset_sync`` and the TAP.

Common wrappers (``rtl/common``)
--------------------------------

``clock_gate``
  ``clk``, ``enable``, ``test_enable``, ``gated_clk``. Latch-based integrated
  clock gate. In the logic ``test_enable`` is tied to ``scan_en`` so that shift
  clocks every register, and the register files' port gates take
  ``test_mode``.

``sync_2ff``
  Parameter ``WIDTH``. ``clk``, ``d``, ``q``. Two-flop synchronizer for
  levels and toggles.

``reset_sync``
  ``clk``, ``rst_async_n``, ``test_mode``, ``rst_sync_n``. Asserted at once,
  released after two clock edges. In test mode the output is
  ``rst_async_n`` itself. The decode reset's copy in ``reset_ctrl`` has
  ``test_mode`` tied to 0, since its output only feeds synchronous resets
  (a bypass there was mapped with a consensus term that carried ``rst_n``
  into the stretch counter in func mode).

``mbist_collar``
  Parameters ``DEPTH`` (64 or 128) and ``ADDR_W``. Muxes a macro's write and
  read ports between mission and MBIST (``bist_en``), generates the
  background data, compares read data one cycle after the read, and keeps a
  sticky fail flag with the first failing address. Outputs ``bist_fail``,
  ``bist_fail_addr[6:0]`` and ``bist_fail_new`` (one cycle, in the cycle that
  sets the flag).

``cand_buf_ram`` (fakeregfile_64x64 + collar)
  ``clk``; write port ``wr_en``, ``wr_addr[5:0]``, ``wr_data[63:0]``; read
  port ``rd_en``, ``rd_addr[5:0]``, ``rd_data[63:0]``. ``rd_data`` is valid in
  the cycle after ``rd_en`` (straight from the macro). Address bit 5 is the
  half. The ``bist_*`` inputs and outputs of the collar, and ``test_mode``.
  The macro's ``rclk`` and ``wclk`` each come through a ``clock_gate``
  enabled by the collar's read or write enable of that cycle and opened by
  ``test_mode`` (``spec.rst``, Register file clocks).

``surv_ram`` (fakeregfile_128x64 + collar)
  As ``cand_buf_ram`` with 7-bit addresses.

``rtl/models/fakeregfile_64x64.sv``, ``fakeregfile_128x64.sv``
  Simulation models, each a wrapper of ``regfile_model.sv`` (depth and
  address width as parameters, with the fault hook), with the LEF's pins (``rclk``, ``ren_in``,
  ``raddr_in``, ``rdata_out``, ``wclk``, ``wen_in``, ``waddr_in``,
  ``wdata_in``, ``wmask_in``). A write with ``wen_in`` high writes the bits
  whose ``wmask_in`` bit is 1. A read with ``ren_in`` high returns the word
  as it was before the same edge's write. ``rdata_out`` holds its value when
  ``ren_in`` is low. Both clocks are tied to ``clk``.

Partition (``rtl/part``)
------------------------

``pdcch_part`` registers every port, holds the RNTI registers, the beat
counter of the current carrier, and instantiates the units below.

``dematch_engine`` (two)
  Takes a descriptor (K, L, first CCE, target buffer and half) and, from the
  beat counter and ``sb_data``, the lanes of its candidate. It combines
  them into a 3K-entry array in circular-buffer order (16 lanes a cycle,
  never two lanes on one entry in one cycle, since 3K >= 72), and after its
  last lane unloads the array, sub-block de-interleaved, one buffer word a
  cycle for 32 cycles. Unloading follows the column read-out order, so that
  each word is three consecutive entries of each stream: column ``P[m]`` holds
  times t with (t + N_D) mod 32 = P[m], which is word (P[m] - N_D) mod 32.
  It then pulses its engine release and tells the context that the half is
  full. ``sb_abort`` while it still takes lanes drops the decode: engine
  release at once, half freed, and a cancel record.

``context_scheduler``
  Descriptor metadata and state (empty, filling, full, reading) of all eight
  halves, and the one-reader rule. It gives a full half to a free
  ``viterbi_unit``, oldest first, never a buffer that the other array is
  reading, and pulses ``ds_half_release`` on the unit's ``read_done``.

``crossbar``
  Registers each array's read address (buffer, half, word) onto the chosen
  macro, and registers the macro's read data back to that array. From the
  ``viterbi_unit``'s address register to its ``rd_data`` input is three clock
  edges (address register, macro read, data register), and the branch
  metric is registered at the fourth.

``viterbi_unit`` (``ARRAYS``)
  ``start``, ``start_buffer[1:0]``, ``start_half``, ``start_k[6:0]``,
  ``start_meta`` ({slot, carrier, first CCE, level, space} in bits [17:0];
  bit 18 is unused),
  ``ready`` (can take a start). ``rd_en``, ``rd_buffer[1:0]``,
  ``rd_addr[5:0]`` (half and word), ``rd_data[62:0]`` three edges later.
  ``read_done`` pulses with the buffer and half when the last read of the
  candidate is issued. ``res_valid``, ``res_data[127:0]``, ``res_ready``.
  ``rnti[127:0]`` (RNTI *i* in bits [16i+15:16i]), ``rnti_en[7:0]``, and
  the MBIST ports of its two survivor collars. Holds ``branch_metric``,
  ``acs_array``, two ``surv_ram`` and ``traceback``, and ``crc_check``.
  The ACS of the next candidate overlaps the traceback of the last one, on
  the other survivor memory.

``acs_array``
  64 add-compare-select units with 12-bit modulo metrics, one step a cycle.

``traceback``
  One step a cycle: read address from a counter, state register, and a
  64-to-1 select of the decision word.

``crc_check``
  CRC-16 of the payload, xor with the received parity, compare with the eight
  enabled RNTIs; builds the hit or no-hit record.

``result_queue``
  A FIFO of records from the arrays and the engines' cancel records, and the
  chain stop that merges it with ``res_in`` onto ``res_out``, taking the two
  in turn when both wait.

``part_bist``
  Registers the MBIST broadcast, fans it out to the eight collars and
  keeps the partition's first failing macro and address.

Top (``rtl/top``)
-----------------

``apb_slave`` (pclk) and ``apb_crossing``
  APB3 slave with wait states; request and acknowledge toggles across to
  ``clk``, with address and data held stable while the request is
  outstanding. After a ``clk`` reset the ``clk`` side takes a request only
  once it has seen the request low, because a request that stood across the
  reset is ended by the ``pclk`` side with PSLVERR.

``carrier_table``
  32 entries and the hashing engine (Y\ :sub:`k` by repeated multiply and
  modulo, then Y\ :sub:`k` mod Q for each level, computed at write time).
  Y\ :sub:`k` is kept in 17 bits for ``HASH``, since it reaches 65536.

``dispatcher``
  Input register and framing, the copy of a carrier's entry taken when its
  first beat is accepted, candidate expansion with the unmonitored and
  repeat rules, busy masks for the 16 engines and 64 halves, the one-writer
  rule per buffer, descriptor issue and ``s_axis_tready``. The port closes in
  the cycle an MBIST start is accepted, unless a carrier is open at it, and
  the decoder reads as idle to MBIST only with the port closed, no beat held
  and no carrier open, so the March never begins inside a carrier.

``spine_pipe``
  Register stages for the broadcast and descriptor buses and for the release
  pulses; ``res_slice`` register slices (valid/ready, full throughput) for
  the collection chain between partitions.

``dci_queue``
  Takes records off the collection chain, drops no-hit and cancel records,
  counts each slot's retirements and sends the completion record after the
  last.

``mbist_ctrl``
  Runs the March program over the backgrounds and collects the partitions'
  fail reports.

``tap_ctrl``
  IEEE 1149.1 state machine, instruction register, IDCODE, BYPASS and the
  MBIST data registers, with asynchronous ``trst_n``; ``tdo`` on the falling
  edge of ``tck``.
