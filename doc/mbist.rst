MBIST and TAP programming
=========================

One controller at the top (``mbist_ctrl``, on ``clk``) broadcasts March
operations along the spine, and a collar on each of the 64 macros applies them.
A collar maps the broadcast index to an address in its own range, writes the
background or its inverse, and compares read data one cycle after the read.
Reads go through the macro's read port and writes through its write port, one
operation a cycle, on all 64 macros at once. What is seen at the TAP and in
the status is specified in ``interface.rst`` (TAP, MBIST).

Default algorithm
-----------------

The default algorithm is March C- applied over seven data backgrounds:

  {⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}

Here 0 is the background, 1 its inverse, and ⇕ runs up.

Faults
~~~~~~

We derive it from the following faults, where a word is taken as a cell. In
the coupling faults, *a* is the aggressor word and *v* the victim, and <S;F>
means that operation or state S of *a* forces *v* to F.

- Stuck-at faults: <∀/0> and <∀/1>.
- Transition faults: <↑/0> and <↓/1>.
- Address decoder faults: an address that reaches no word, a word that no
  address reaches, an address that reaches several words, and a word reached
  by several addresses.
- Inversion coupling faults: <↑;↕> and <↓;↕>.
- Idempotent coupling faults: <↑;0>, <↑;1>, <↓;0> and <↓;1>.
- State coupling faults: <0;0>, <0;1>, <1;0> and <1;1>.
- The same coupling faults between two bits of one word.

Each coupling fault counts twice, with *a* below and above *v*, so the list
has 20 inter-word coupling primitives besides the single-word ones.

Derivation
~~~~~~~~~~

We follow "Automatic generation and compaction of March tests for memory
arrays", whose Appendix A defines these faults. Every fault above is a
primitive memory fault, excited by one write or held state (Section II,
"Primitive memory faults"). For each we take the basic transition, add the
forcing transitions that a March order needs, and keep the irredundant
complete primitive sequences from an all-0 or all-1 start, up and down
(Sections IV and V, "Overview of the proposed methodology" and "Computing
CPSs"). Each sequence becomes a primitive March test (Section VI.B,
"Generation of primitive March tests"). Where *a* is operated on before *v*,
the read of *v* goes into the same element ahead of its write. Where *v* is
operated on first, the excitation runs over the whole memory and the read of
*v* opens the next element.

.. list-table::
   :header-rows: 1

   * - Fault
     - *a* < *v*
     - *a* > *v*
   * - <↑;1>
     - ⇑(r0,w1)
     - ⇓(r0,w1)
   * - <↓;0>
     - ⇑(r1,w0)
     - ⇓(r1,w0)
   * - <↑;0>
     - ⇓(w1); ⇕(r1)
     - ⇑(w1); ⇕(r1)
   * - <↓;1>
     - ⇓(w0); ⇕(r0)
     - ⇑(w0); ⇕(r0)
   * - <0;0>, <1;1>
     - ⇑(r1,w0), ⇑(r0,w1)
     - ⇓(r1,w0), ⇓(r0,w1)
   * - <0;1>, <1;0>
     - ⇓(r0,w1), ⇓(r1,w0)
     - ⇑(r0,w1), ⇑(r1,w0)

The inversion faults need no test of their own. Each acts as one of the
idempotent faults on the same transition, so a test for either detects it,
which is an OR of primitives (Section VI, "Computing complete MAF sequences").
The state faults need *v* read while *a* holds the state, which the elements
in the table provide. Stuck-at faults need each value written and read back,
and transition faults need w0, w1, r1 and w1, w0, r0 on one word. The address
decoder faults need an element ⇑(rx, ..., w¬x) and an element
⇓(r¬x, ..., wx), the usual condition.

Compaction (Section VI.C, "March test compaction") then merges compatible
primitive tests, those with an operation of the same type and value in a
compatible order. Chained from an all-0 start, each ⇑ or ⇓ (rx,w¬x) element is
the excitation of one primitive and its read is the observation of the one
before. The four elements share every read, ⇕(w0) is the initialization, and
the final ⇕(r0) observes <↓;1> with *a* < *v*, which no other read sees.
Nothing can be left out, and the result is March C-, 10 operations a word.
Section VIII ("Experimental results") of the same paper reports a 10-operation
test of the form of March C- for a list of stuck-at and two-cell coupling
faults.

Data backgrounds
~~~~~~~~~~~~~~~~

Within a word every bit is written at once, so a coupling fault between two
bits is seen only if the pair takes both equal and opposite values. Bit *i* of
background *k* (k = 1 to 6) is the inverse of bit k - 1 of *i* (0x5555... to
0x0000_0000_FFFF_FFFF), and background 0 is all zeros. Two different bit
positions differ in at least one bit of their index, so some background gives
them opposite values, and background 0 gives them equal ones. With the
background and its inverse both written, every pair sees 00, 01, 10 and 11,
and rises and falls together and against each other. This needs
log2(64) + 1 = 7 backgrounds, and we run the whole March over each.

Read and write in separate cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros are 1R1W, so (r0,w1) on one address could go into one cycle, with
the read and the write on the same edge. The result would then rest on what
the read port returns while the same word is written, which the kit does not
specify. Our simulation model returns the old word, but that is only a model
choice, and a test that passes on it proves nothing about the silicon.
Overlapping the write of one address with the read of the next is no better,
because a victim just above its aggressor would be read in the cycle of the
aggressor's write, and the derivation above needs the write first. So every
operation has its own cycle.

Run time
~~~~~~~~

Every macro runs the same 128 indices, and a collar skips indices at or above
its depth, so the 64-word buffers idle for the second half of each element.

  10 operations x 128 indices x 7 backgrounds = 8,960 cycles

Start (the command crossing from ``tck`` and the broadcast pipeline) and drain
(last compare and the status return) add fewer than 100 cycles, so a run takes
less than 9,060 cycles, about 9.1 us, against 15,000 allowed. A loaded program
takes the number of valid operations x 896 cycles plus the same overhead, so
it stays within 15,000 with up to 16 operations.

Programming through the TAP
---------------------------

The instruction register is 4 bits and captures ``0001``. Bits shift in on
``tdi`` and out on ``tdo``, least significant bit first.

============  ==================  ==========================================
Code          Instruction         Data register
============  ==================  ==========================================
0x1           ``IDCODE``          32 bits, 0x0D0C_C0C1
0x8           ``MBIST_CTRL``      3 bits: [0] start, [1] abort,
                                  [2] use the loaded program
0x9           ``MBIST_PROG``      18 bits, one March element
0xA           ``MBIST_STATUS``    24 bits, captured at Capture-DR
0xF, others   ``BYPASS``          1 bit
============  ==================  ==========================================

From Run-Test/Idle, an instruction scan is TMS 1, 1, 0, 0, then the four bits
with TMS 0, 0, 0, 1, then TMS 1, 0. A data scan is TMS 1, 0, 0, then the *n*
bits with TMS 1 on the last, then TMS 1 (Update-DR), 0.

Running the default algorithm:

1. Hold ``trst_n`` low and release it, or clock five ``tck`` with TMS 1, then
   TMS 0 to reach Run-Test/Idle.
2. Instruction scan 0x8 (``tdi`` 0, 0, 0, 1). ``tdo`` gives 1, 0, 0, 0.
3. Data scan 3'b001 (``tdi`` 1, 0, 0). The start takes effect at Update-DR.
4. Stay in Run-Test/Idle for at least 500 ``tck`` cycles (10 us). The start
   waits until the decoder is idle, so stop the stream before step 3.
5. Instruction scan 0xA, then a 24-bit data scan with ``tdi`` at 0.
   A pass reads 0x000001 (done, no fail).

Note that changing the instruction while MBIST runs aborts the run, so step 5
must not come early. ``STATUS`` over APB ([8] running, [9] done, [10] fail)
can be polled meanwhile without effect on the run.

To load a program, we make an instruction scan of 0x9 and one 18-bit data
scan for each element, and then an instruction scan of 0x8 and a data scan of
3'b101. An element word is [17:14] index, [13] last, [12] order (0 up,
1 down) and [11:0] four operations, operation *j* in [3j+2:3j] as valid,
write, inverse. March C- as a program is the following.

=======  ==============  =========
Element  Operations      Word
=======  ==============  =========
0        ⇕(w0)           0x00006
1        ⇑(r0,w1)        0x0403C
2        ⇑(r1,w0)        0x08035
3        ⇓(r0,w1)        0x0D03C
4        ⇓(r1,w0)        0x11035
5        ⇕(r0), last     0x16004
=======  ==============  =========

The status word holds [0] done, [1] fail, [2] running, [3] aborted, [6:4]
failing partition, [9:7] failing macro and [16:10] first failing address. For
example 0x008753 is done and failed in partition 5, macro 6 (survivor memory 0
of array 1), at address 0x21. Macros 0 to 3 are the candidate buffers and
4 + 2\ *a* + *m* is survivor memory *m* of array *a*. An abort is a data scan
of 3'b010 under ``MBIST_CTRL``, and the status then shows [3] set.
