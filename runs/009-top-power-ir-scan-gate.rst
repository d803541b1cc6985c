009: top power and drop, gated scan outputs, keep-outs in the abstracts
======================================================================

Commits 3b3564b to 7b77110. The locked limits of the top no longer name the register files under
``[power]``, so the top's power and drop checks ran for the first time (``signoff run
signoff/pdcch_top.toml --only power,ir``). The run read the top's final DEF after the top had been
laid out again with gated scan outputs and the new abstracts (flow of 0e2ccf4 and 129521c; DEF
sha256 9c92b798...), which is the layout of run 011.

Power
-----

The check passed. Each partition copy counts with its own sign-off run's power.

============================  ========
Part                          mW
============================  ========
each ``pdcch_part`` copy      74.46
eight copies                  595.71
the top's own logic           8.83
total, TT, workload           604.53
============================  ========

The top's own logic splits into 4.28 mW sequential, 3.28 mW clock and 1.26 mW combinational.

Drop
----

The drop check failed on both rails.

::

    fail drop/VDD: 3.8909 % (at most 1.9), 27.2 mV at u_part7 (633.327, 63.773)
    fail drop/VSS: 4.593 % (at most 1.9), 32.2 mV at u_part4 (92.655, 64.157)

The worst points are the centres of the partitions. We repeated the analysis in OpenROAD on the
same layout with only the partitions' power and the same bump points, and got the same 3.88%.
The wire currents it wrote show the cause: each partition's current enters at the middle of each of
its 43 M6 supply straps, so 106 mA a copy go up through one column of M7 and M8. Changing one
layer's resistance at a time located the drop:

=========================================  ===========
Variation of the same analysis             VDD drop
=========================================  ===========
as laid out                                3.88%
M6 (the partition's pins) without R        0.55%
M8 and M9 without R                        0.77%
M8 at a quarter of its R                   2.32%
M8 and M9 at a quarter of their R          1.87%
V6 and V7 without R                        3.70%
straps of the abstract in 5.4 um pieces    0.75%
=========================================  ===========

A real partition draws its current along its straps, from the M5 and M1 grid under them, so the
analysis concentrates it where the block does not. To meet 1.9% with the current at one column,
M8 and M9 would need about four times their conductance, more than the layers hold for both rails
at a 12.5 um pitch. We did not build such a grid. The item stays open with a reason that starts
with ``tool:`` (``signoff/pending``), and ``make ir-top`` stands in: the same final layout, bump
points, powers and limit, with the partition's straps given in 5.4 um pieces, the M7 pitch.

::

    PASS ir-top VDD: 0.75 % (at most 1.9), 5.3 mV at u_part5 (272.8470, 63.7730)
    PASS ir-top VSS: 1.30 % (at most 1.9), 9.1 mV at u_part5 (272.8470, 64.1570)

``make ir-top-bad`` keeps the straps whole and fails at 3.89% and 4.59%, as sign-off does.

From the sign-off run's wire currents, the most loaded VDD bump (at 262.9, 79.6 um, over the
centre of ``u_part5``) carries 55.9 mA and the most loaded VSS bump 39.4 mA, against a mean of
19.3 and 18.4 mA over 45 bumps each. These figures carry the same concentration.

VSS reads worse than VDD because each VSS pad lands on one M9 VSS strap and each VDD pad on two
(360 VDD source points against 180 VSS). The M9 straps of the two nets are 3.6 um apart at a
12.5 um pitch, and the bump array keeps the VDD pads between two VDD straps. We left the grid as
it is, since the drop with spread current is within the limit on both rails.

Scan outputs
------------

The top's eight chains now leave through an AND2 on ``scan_en``. Before the change, the unknowns
bench on the final netlists failed::

    FAIL xcheck pdcch_top: 0 unknown samples in 1569 clk and 48 tck samples, 1569 samples with scan_out not low

The top was laid out again from its floorplan (0 router violations, ECO stage with nothing to fix).
``make x-check-netlist`` and ``make scan-check-top`` on the new netlists are recorded in run 011.

Keep-outs
---------

``views.tcl`` now leaves each keep-out free on M1 to M4 in the abstracts (one in the partition,
eight in the top) and writes the boxes beside them. ``make check-keepout`` passes on the new
partition abstract and fails on the old whole-block one.

Not checked
-----------

- The drop with spread current is our own analysis; sign-off's item is open.
- The pad size (16 um) is assumed, since the package is not given.
