Integration notes
=================

``pdcch_top`` is handed to chip integration as one hard block, about
610 x 256 um, with eight placed copies of the hardened partition
``pdcch_part`` inside it. It has one supply domain, three asynchronous clocks
and one IEEE 1149.1 TAP of its own. Its ports, registers and reset behaviour
are specified in ``interface.rst`` and its floorplan in ``spec.rst``.

Hand-off views
--------------

==================  ======================================  ==========================
View                ``pdcch_top``                           ``pdcch_part``
==================  ======================================  ==========================
GDS                 merged layout with the eight            partition layout
                    partitions
LEF                 abstract for the chip floorplan         abstract used by the top
Liberty             SS 0.63 V 100 C and FF, from the        same corners
                    ``func`` constraints
Netlist             Verilog, scan stitched, macros and      Verilog, scan stitched
                    partitions as cells
SPEF                one per corner                          one per corner
SDC                 ``func``, ``shift``, ``capture``,       same four modes
                    ``mbist``
==================  ======================================  ==========================

The top's netlist and SPEF stop at the partition pins, so flat timing needs
the partition's netlist and SPEF as well. The SDC of each mode holds the port
budgets below and the case analysis on ``test_mode`` and ``scan_en``.

Clocks and resets
-----------------

=============  ========  ==============================  ====================
Port           Rate      Use                             Budget at the port
=============  ========  ==============================  ====================
``clk``        1.0 GHz   decoding, MBIST                 soft bits 450 ps,
                                                         DCI 500 ps
``pclk``       100 MHz   APB3                            4.5 ns (APB, ``irq``)
``tck``        50 MHz    TAP                             9 ns
``rst_n``      async     ``clk`` domain, active low
``presetn``    async     ``pclk`` domain, active low
``trst_n``     async     TAP, active low
=============  ========  ==============================  ====================

The three clocks are asynchronous to each other and need no phase relation.
Each reset may be asserted at any time, with or without its clock.
``rst_n`` and ``presetn`` are released inside the block through their own
synchronizers, so the release takes effect only once their clock runs.
``trst_n`` acts on the TAP directly and needs no ``tck``. ``rst_n`` resets the
``clk`` logic of both levels, and the block holds its internal reset 32
``clk`` cycles after ``rst_n`` rises.

Reset and bring-up
------------------

1. Hold ``rst_n``, ``presetn`` and ``trst_n`` low while the supplies and
   clocks come up, then release them. ``s_axis_tready`` and ``dci_valid``
   stay low until the stretched reset ends.
2. Poll ``STATUS`` (0x008) until it completes without PSLVERR, which shows
   that the ``clk`` domain is out of reset.
3. Write ``RNTI[0]`` to ``RNTI[7]`` (0x020 to 0x03C) and then ``RNTI_EN``
   (0x010).
4. For each carrier *c*, write ``CARRIER[c].SIZE`` (0x104 + 16\ *c*) and then
   ``CARRIER[c].CFG`` (0x100 + 16\ *c*). The ``CFG`` write makes the entry
   valid and starts hashing, so the sizes must already be in place.
5. Read ``CARRIER[c].HASH`` until bit 18 (busy) is 0 and bit 17 (valid) is 1.
   Hashing takes at most 120 ``clk`` cycles.
6. Set ``CTRL.irq_enable`` and start the stream, with ``s_axis_tuser[5]`` set
   on the first beat of every carrier.

RNTIs must change only between carriers. A PSLVERR on a ``CFG`` or ``SIZE``
write means that the value was refused and the entry is unchanged.

Test
----

``test_mode`` and ``scan_en`` must be tied or driven to 0 in mission mode.
Scan shifts at 100 MHz (``shift`` mode, 4 ns port budget) and captures at
1.0 GHz (``capture`` mode). The chains are muxed-D with lockup latches at
every clock-tree and partition crossing, balanced within 2% of each level's
mean, and invert along their length (QN outputs), so the chip's pattern
generator must use the netlist's chain order.

===========================  ==============================
Ports                        Chains
===========================  ==============================
``scan_in[7:0]``             top chains 0 to 7
``scan_in[12p+19:12p+8]``    partition *p*, chains 0 to 11
===========================  ==============================

``scan_out`` has the same layout. The block has no boundary-scan cells, so a
chip-level boundary-scan chain passes it by. Its own TAP (``tms``, ``tdi``,
``tdo``, ``tck``, ``trst_n``) runs MBIST and can be chained with others or
given its own pins. Hold ``trst_n`` low when the TAP is unused, and MBIST then
never starts. Running MBIST is described in ``mbist.rst``.

Power
-----

- Supplies are VDD and VSS only, with no switched or retained domain. Timing
  is signed off at 0.63 V.
- Power comes in on M8 and M9 from bumps at 50 um pitch, VDD and VSS
  alternating, about 12 x 5 sites over the block. The chip must put bumps on
  those sites. M7 is used for signals inside the block.
- The block's static IR budget is 2.4% per rail at the sustained decode
  power, measured from the bumps (3% at 1.25 times that power). It is shared
  as 1.9% in the top mesh and 0.5% inside each partition. Drop in the package
  and above the bumps is not included.
- All 64 macros running MBIST at once take about 112 mW (1.5 mW for each
  64x64 and 2.0 mW for each 128x64), before any logic.

Memory macros
-------------

The macros are the kit's fakeregfile_64x64 and fakeregfile_128x64. The kit
provides LEF, a typical-only Liberty and a Verilog model for them, and no
layout. We derate their timing by 10% at every corner and write our own
simulation models with the LEF's pins. What follows for integration:

- Timing at the macro pins, the hold buffers in front of them and the power
  figures above are estimates, and so is any block Liberty arc that passes
  through a macro.
- The block's GDS cannot contain the macros' layout, so chip DRC and LVS must
  treat them as black boxes.
- Nothing in the design relies on a read and a write of one address in the
  same cycle.

Status
------

Both levels are routed to GDS from the frozen RTL (commit 84ade32). The
partition passes its whole sign-off run, and its views (LEF, and Liberty for
the slow, fast and typical corners, each written in a session of its own)
come from that routed database. ``make handoff`` collects the GDS, abstract
LEF, Liberty of each corner, netlist, SPEF and the constraints of every mode
for both levels in ``build/handoff``, with a SHA-256 manifest. The top's
views come from its routed database in the same way, with the partition's
views of the same corner read for its eight blocks.

The top's bump array is given to sign-off as power sources: 90 bumps on the
50 um grid, VDD and VSS alternating, with points every 4 um on the M9 straps
under each 16 um pad (``scripts/bump_sources.py``; the pad size is our
assumption). The top's whole sign-off run passes every check but power and
IR, which stop on the locked limits, as the README lists, so the top is not
signed off. The outlines at RTL freeze are a
partition die of 175.23 x 117.45 um and a top die of 725.92 x 309.15 um.
