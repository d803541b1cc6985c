Interface
=========

This is what is seen at the ports and registers of ``pdcch_top`` and of the
hardened partition ``pdcch_part``. Field positions are also given in
``rtl/pdcch_pkg.sv``. Bit 0 is the least significant bit everywhere.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Decode clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - Decode reset, active low
   * - ``pclk``, ``presetn``
     - in
     -
     - APB clock (100 MHz) and its reset, active low
   * - ``tck``, ``trst_n``
     - in
     -
     - TAP clock (50 MHz) and its reset, active low
   * - ``s_axis_tdata[127:0]``
     - in
     - clk
     - Soft bits, 16 LLRs of 8 bits; LLR *i* of the beat in bits [8i+7:8i]
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - clk
     - AXI4-Stream handshake
   * - ``s_axis_tlast``
     - in
     - clk
     - Last beat of a carrier
   * - ``s_axis_tuser[5:0]``
     - in
     - clk
     - [4:0] carrier index, read on the first beat only; [5] start of carrier,
       read on every beat
   * - ``dci_data[127:0]``
     - out
     - clk
     - DCI record or carrier completion record
   * - ``dci_valid``, ``dci_ready``
     - out, in
     - clk
     - Valid/ready handshake
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB3 response
   * - ``irq``
     - out
     - pclk
     - Interrupt, level, active high
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - tck
     - Test access port (below); ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Scan shift enable and test mode; both 0 in mission mode
   * - ``scan_in[103:0]``, ``scan_out[103:0]``
     - in, out
     -
     - Scan chains: [7:0] top, [12p+19:12p+8] partition *p*

Soft-bit stream
---------------

A carrier is sent as one packet in CCE order from CCE 0. A CCE is 72 LLRs, so
CCE *n* starts at LLR 72\ *n*, which is beat floor(4.5\ *n*), lane 0 for an even
*n* and lane 8 for an odd *n*. A carrier of N_CCE CCEs has ceil(4.5 N_CCE) beats.
Lanes past the last CCE of the last beat are ignored.

The first beat has ``s_axis_tuser[5]`` set and the carrier index in
``s_axis_tuser[4:0]``. ``s_axis_tuser[4:0]`` is ignored on other beats. The
last beat has ``s_axis_tlast`` set.

``s_axis_tready`` behaves as follows.

- It is low while ``clk`` is in reset, including the stretched part of the
  reset, and falls without a clock edge when ``rst_n`` falls.
- It is low in the cycle after every accepted ``tlast``. It rises again once the
  next first beat is held in the input register, its carrier entry is not
  being hashed, a carrier slot is free, and every decode that starts at CCE 0
  has an engine and a buffer half. A first beat whose entry was never written
  waits only for a carrier slot, and its carrier is discarded as an error
  (below).
- Within a carrier it is low while the next beat is needed by a decode that has
  not been given an engine and a buffer half.
- It is low while MBIST runs, and from an accepted MBIST start until the
  decoder is idle, except that a carrier already streaming at the start is
  taken to its ``tlast``.

Errors
~~~~~~

A carrier is in error when ``tlast`` comes on another beat than
ceil(4.5 N_CCE), or when the carrier index names an entry that was never
written. On an early ``tlast`` every decode of the carrier that has not
received its last soft bit is cancelled. On a late carrier (no ``tlast`` on the
expected beat) the decodes complete normally, and the beats after the expected
last beat are discarded up to and including the next ``tlast``. An
unwritten entry cancels all decodes of the carrier and discards its beats up to
its ``tlast``.

After a reset of ``clk`` and after an error, beats are discarded until one
arrives with ``s_axis_tuser[5]`` set. A beat with ``s_axis_tuser[5]`` set ends
every discard, including those above, and starts a carrier normally. One that
arrives within a carrier ends that carrier in error, as an early ``tlast``
would, and then starts the new one.

The lanes of the beat that carries an early ``tlast`` count as received, so a
decode whose last LLR is in that beat completes normally. A start bit inside a
carrier ends the old carrier before that beat.

A carrier in error still gets its completion record, with the error flag set,
after the last retirement of its decodes. For an unwritten entry the record
shows 0 decodes and 0 hits. The error also sets ``STATUS.carrier_error`` and
``ERR_CARRIER`` when it is seen on the stream, before the carrier's completion
record leaves.

DCI output
----------

The port carries two kinds of 128-bit record, told apart by bits [127:126].
``dci_valid`` is low while ``clk`` is in reset and falls without a clock edge
when ``rst_n`` falls. A record, once valid, is held with its data stable until
``dci_ready`` is high.

DCI record (``2'b01``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:126]
     - ``2'b01``
   * - [125:123]
     - 0
   * - [122:118]
     - Carrier index
   * - [117:115]
     - Index of the matching RNTI (lowest enabled index on a tie)
   * - [114]
     - Search space: 0 common, 1 UE-specific
   * - [113:112]
     - Aggregation level code, L = 2^code
   * - [111:105]
     - First CCE of the candidate
   * - [104:98]
     - Payload size A in bits (K = A + 16)
   * - [97:64]
     - 0
   * - [63:0]
     - Payload, first bit a\ :sub:`0` in bit 63, a\ :sub:`A-1` in bit 64 - A, the
       rest 0

Completion record (``2'b10``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:126]
     - ``2'b10``
   * - [125:123]
     - 0
   * - [122:118]
     - Carrier index
   * - [117]
     - Error flag
   * - [116:111]
     - Decodes retired for the carrier (the monitored decodes, cancelled ones
       included)
   * - [110:105]
     - DCI records sent for the carrier
   * - [104:0]
     - 0

Order rules:

- A carrier's completion record follows every DCI record of that carrier.
- Completion records leave in the order in which the carriers' first beats
  were accepted.
- DCI records of one carrier, and DCI records of different carriers, may leave
  in any order, except as above.
- A location decoded once for both search spaces is reported once, as common.

APB registers
-------------

The APB slave runs on ``pclk`` and inserts wait states. Registers marked *clk*
live in the decode domain. An access to them crosses by a request and
acknowledge handshake and takes about 10 ``pclk`` cycles. An access to a *clk*
register while ``clk`` is in reset completes with PSLVERR and has no effect,
and reads 0. An access to an undefined address completes with PSLVERR. Writes
to read-only registers complete with PSLVERR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Description
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x5044_4301
   * - 0x004
     - ``CTRL``
     - RW
     - pclk
     - [0] ``irq_enable``
   * - 0x008
     - ``STATUS``
     - RW1C
     - clk
     - [0] ``carrier_error`` (sticky), [1] ``apb_error`` (sticky, set by a
       refused ``CFG`` or ``SIZE`` write, not by a write to a read-only or
       undefined address), [8] ``mbist_running`` (RO), [9] ``mbist_done``
       (RO), [10] ``mbist_fail`` (RO)
   * - 0x00C
     - ``ERR_CARRIER``
     - RO
     - clk
     - [4:0] carrier index of the last carrier in error, [8] valid. Kept when
       ``STATUS.carrier_error`` is cleared, cleared by ``rst_n``
   * - 0x010
     - ``RNTI_EN``
     - RW
     - clk
     - [7:0] enable of RNTI 0 to 7
   * - 0x020 + 4\ *i*
     - ``RNTI[i]``
     - RW
     - clk
     - [15:0] RNTI *i*, *i* = 0 to 7
   * - 0x100 + 16\ *c*
     - ``CARRIER[c].CFG``
     - RW
     - clk
     - [6:0] N_CCE, [11:8] subframe k, [31:16] hashing RNTI
   * - 0x104 + 16\ *c*
     - ``CARRIER[c].SIZE``
     - RW
     - clk
     - [6:0] common size A0, [14:8] common size A1, [22:16] UE size A0, [30:24]
       UE size A1
   * - 0x108 + 16\ *c*
     - ``CARRIER[c].HASH``
     - RO
     - clk
     - [16:0] Y\ :sub:`k` (0 to 65536), [17] entry valid, [18] hashing busy

Bits not listed read as 0 and are ignored on write. Every register except
``ID`` resets to 0, ``CTRL`` with ``presetn`` and the others with ``rst_n``.
An address whose bits [1:0] are not 0 is undefined.

``irq`` is ``CTRL.irq_enable`` and (``STATUS.carrier_error`` or
``STATUS.apb_error``).

A write to ``CARRIER[c].CFG`` with N_CCE of 0 or above 88, or with a subframe
above 9, or with a hashing RNTI of 0, is refused with PSLVERR and has no
effect. A write to ``CARRIER[c].SIZE`` with a size outside 8 to 64 is refused
the same way. A written ``CFG`` makes the entry valid and starts hashing, which
takes at most 120 ``clk`` cycles. ``HASH`` is then Y\ :sub:`k`.

A carrier takes a copy of its entry when its first beat is accepted. A carrier
whose first beat is accepted before a write's PSEL keeps the old entry, one
accepted after its PREADY gets the new one, and one accepted in between gets
either, whole. A first beat whose entry is being hashed waits with
``s_axis_tready`` low.

RNTI writes are copied to every partition. A decode uses the RNTI values that
its partition holds when its CRC is checked, so software changes RNTIs only
between carriers. A decode of an earlier carrier that is still in flight then
uses the old or the new values.

TAP
---

The TAP implements the 16-state controller of IEEE 1149.1 on TMS and a 4-bit
instruction register that captures ``0001``. ``trst_n`` resets the state
machine to Test-Logic-Reset and loads IDCODE, with no ``tck`` edge needed. The
data registers are IDCODE, BYPASS and the three MBIST registers below. There is
no boundary register and there are no EXTEST, SAMPLE and PRELOAD instructions,
because boundary scan belongs to the chip's pads. The TAP is therefore not
1149.1-compliant. It follows the standard's state machine and instruction
register only.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x0D0C_C0C1
   * - 0x8
     - ``MBIST_CTRL``
     - 3 bits, written at Update-DR: [0] start, [1] abort, [2] use the loaded
       program instead of the default algorithm
   * - 0x9
     - ``MBIST_PROG``
     - 18 bits, one March element written at Update-DR (below)
   * - 0xA
     - ``MBIST_STATUS``
     - 24 bits, captured at Capture-DR (below)
   * - 0xF and all others
     - ``BYPASS``
     - 1 bit, captures 0

``MBIST_PROG`` element word: [17:14] element index 0 to 11, [13] last element,
[12] address order (0 up, 1 down), [11:0] four operations. Operation *j* is
in bits [3j+2:3j]: [2] valid, [1] 1 for write and 0 for read, [0] 0 for the
background and 1 for its inverse. Operations of an element run in order on one
address before the next address. Invalid operations are skipped.

``MBIST_STATUS``: [0] done, [1] fail, [2] running, [3] aborted, [6:4] failing
partition, [9:7] failing macro, [16:10] first failing address, [17]
no_program, [23:18] 0.

The ``clk`` side takes a command only while a synchronized level says that
``MBIST_CTRL`` is the current instruction. So with ``trst_n`` held low, MBIST
never starts. If ``trst_n`` falls or the instruction changes while MBIST runs,
the run is aborted.

``trst_n`` also clears the status held on the ``tck`` side. After it,
``MBIST_STATUS`` captures 0 until the ``clk`` side hands over a status again,
which it does each time the status value changes. A start refused after an
earlier refusal leaves the value as it was, so it is not handed over. Where
the handshake stood with a request outstanding against the cleared
acknowledge, the current status is handed over at once, so the first read
after ``trst_n`` may already show it.

``rst_n`` clears the status on the ``clk`` side, which holds 0x000008
(aborted) in reset, so the first cycle after the decode reset hands over the
idle status whatever the handshake's phase. Until that has crossed,
``MBIST_STATUS`` reads either the last status taken or 0x000008. It reads
0x000000 no later than 10 ``tck`` cycles after ``rst_n`` rises.

MBIST
-----

One controller drives every collar at once. Each March operation takes one
``clk`` cycle on one port of every macro. A collar maps the broadcast address
index *i* to address *i* (up) or depth - 1 - *i* (down), and skips indices at
or above its depth (64 or 128). Read data is compared in the collar.

The default algorithm is March C- over seven data backgrounds: all zeros,
0x5555..., 0x3333..., 0x0F0F..., 0x00FF..., 0x0000_FFFF... and
0x0000_0000_FFFF_FFFF. Its elements, in background order, are
{⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}, where 0 is the
background and 1 its inverse; ⇕ runs up. A run is 10 operations x 128 indices
x 7 backgrounds, 8,960 cycles, plus fewer than 100 cycles of start and drain.

A loaded program runs over the same seven backgrounds. Its run time is given
in ``mbist.rst`` (Run time).

The first ``MBIST_PROG`` word taken after ``rst_n`` (element index 0 to 11,
controller idle) marks a program as loaded. Only ``rst_n`` clears the mark,
``trst_n`` does not. A start with [2] set and no program loaded is refused.
The controller stays idle, so the decoder is not held and nothing is
broadcast, and the status reads done, fail and ``no_program`` with running,
aborted and the fail fields 0 (``MBIST_STATUS`` 0x020003). ``STATUS`` over
APB shows done and fail. A start that runs clears ``no_program``, as does
``rst_n``. An abort does not change it.

The result is pass or fail, and on a fail the first failing macro (partition
and macro index; the earliest failing cycle, lowest partition and then lowest
macro on a tie) and its first failing address. Macro indices are 0 to 3 for
candidate buffers 0 to 3, and 4 + 2\ *a* + *m* for survivor memory *m* of
array *a*.

While MBIST runs, the decoder takes no soft bits. A start that arrives during
traffic waits until the decoder is idle (no carrier streaming and no decode
outstanding). The decoder is idle once every carrier's completion record has
entered the DCI port's two-record output stage, so the last two records waiting
for ``dci_ready`` do not delay the start, while records behind them do. The
carrier that is streaming when the start arrives is taken to its ``tlast``,
and from then on no first beat is taken until MBIST has ended, so
``s_axis_tready`` stays low after that ``tlast`` (or from the start command,
between carriers). The March never begins inside a carrier, that is, after its
first beat has been accepted and before its last beat.
``STATUS.mbist_running`` and ``MBIST_STATUS`` [2] are set from the accepted
start, the wait for an idle decoder included.

An abort stops the March at the next operation and reports ``aborted``.
Candidate buffer and survivor contents are lost. An abort during the wait for
an idle decoder cancels the start, releases the input and reports ``aborted``
as well.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - Outcome
   * - ``rst_n``
     - Everything on ``clk``: dispatcher, carrier table, RNTIs, result queues,
       partitions, MBIST controller
     - ``s_axis_tready`` and ``dci_valid`` fall at once. The internal reset is
       held 32 ``clk`` cycles after ``rst_n`` rises, whatever the pulse width.
       Carrier entries become invalid. APB accesses to *clk* registers complete
       with PSLVERR until the reset ends. A running MBIST is lost, and the
       MBIST status and the loaded program are cleared (``MBIST_STATUS``
       reads 0x000000 no later than 10 ``tck`` cycles after ``rst_n``
       rises). The first beat taken afterwards must have ``s_axis_tuser[5]``
       set.
   * - ``presetn``
     - APB slave and its side of the crossing, ``CTRL``
     - A write whose request had crossed before ``presetn`` fell takes effect;
       one that had not does not. No *clk* register is changed by the reset.
   * - ``trst_n``
     - TAP state machine, instruction register, the ``tck`` side of the MBIST
       crossing
     - A running MBIST is aborted. The loaded MBIST program is kept.
       Decoding continues.

Partition ports
---------------

Every input and output of ``pdcch_part`` is registered at the port, and all
are on ``clk``. ``rst_n`` is a synchronous reset, active low, from the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``sb_valid``, ``sb_first``, ``sb_data[127:0]``
     - in
     - Soft-bit beat broadcast; ``sb_first`` marks beat 0 of a carrier
   * - ``sb_abort``
     - in
     - End-of-carrier abort, one cycle, no data: every active decode that has
       not taken its last soft bit is cancelled
   * - ``ds_valid``, ``ds_data[28:0]``
     - in
     - Decode descriptor (fields in ``pdcch_pkg``)
   * - ``ds_engine_release[1:0]``
     - out
     - One-cycle pulse when an engine has written its last word, or has dropped
       a cancelled decode
   * - ``ds_half_release[7:0]``
     - out
     - One-cycle pulse when the buffer half 2\ *b* + *h* is free again
   * - ``res_in_valid``, ``res_in_data[127:0]``, ``res_in_ready``
     - in, in, out
     - Upstream side of the collection chain stop
   * - ``res_out_valid``, ``res_out_data[127:0]``, ``res_out_ready``
     - out, out, in
     - Downstream side of the collection chain stop
   * - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[15:0]``
     - in
     - RNTI write: address 0 to 7 is RNTI *i*, address 8 bits [7:0] are the
       enables
   * - ``bist_en``
     - in
     - Macros are driven by their collars
   * - ``bist_valid``, ``bist_write``, ``bist_down``, ``bist_inv``,
       ``bist_index[6:0]``, ``bist_bg[2:0]``, ``bist_clear``
     - in
     - March operation broadcast; ``bist_clear`` clears the fail state
   * - ``bist_fail``, ``bist_fail_macro[2:0]``, ``bist_fail_addr[6:0]``
     - out
     - Sticky fail flag and the first failing macro and address
   * - ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, in, in, out
     - Scan

A descriptor is applied in the cycle it arrives. Beats that arrive in later
cycles count towards it. The top sends the descriptor of a decode in an
earlier cycle than the beat that holds its first soft bit, on paths of equal
latency.

The top sets a bit in its own busy masks when it issues a descriptor, and
clears it on the release pulse. A candidate buffer has one write port, so the
top gives no engine a half of buffer *b* while another engine still holds a
half of buffer *b* (from the descriptor's issue to that engine's release). An engine is released once its unload has
finished, or in the cycle after ``sb_abort`` if it was still taking soft bits.
A half is released when the ACS array that read it has finished its last read,
or once a cancelled decode's engine has let it go. A cancelled decode also
retires as a cancel record through the collection chain.
