MBIST and TAP programming
=========================

One controller at the top (``u_mbist``, module ``mbist_ctrl``, on ``clk``)
broadcasts March operations along the spine to the eight partitions, and a
collar on each of the 64 macros applies them. A collar maps the broadcast
index to an address in its own range, writes the background or its inverse,
and compares read data one cycle after the read. Reads go through the macro's
read port and writes through its write port, one operation a cycle, on all 64
macros at once. The controller is reached only through the TAP (``u_tap``,
module ``tap_ctrl``, on ``tck``), whose commands and status cross to ``clk``
in ``u_mbist_crossing``. ``STATUS`` over APB shows running, done and fail as
well. The port-level behaviour is specified in ``interface.rst`` (TAP, MBIST).

Macros
------

Each partition has eight macros, numbered as MBIST reports them. The candidate
buffers are 64 words by 64 bits (``fakeregfile_64x64``) and the survivor
memories 128 by 64 (``fakeregfile_128x64``).

.. list-table::
   :name: mbist-macros
   :header-rows: 1

   * - Index
     - Macro
     - Words
     - Instance in pdcch_part
   * - 0
     - Candidate buffer 0
     - 64
     - ``g_buffer[0].u_buffer.u_macro``
   * - 1
     - Candidate buffer 1
     - 64
     - ``g_buffer[1].u_buffer.u_macro``
   * - 2
     - Candidate buffer 2
     - 64
     - ``g_buffer[2].u_buffer.u_macro``
   * - 3
     - Candidate buffer 3
     - 64
     - ``g_buffer[3].u_buffer.u_macro``
   * - 4
     - Survivor memory 0 of ACS array 0
     - 128
     - ``g_array[0].u_array.g_surv[0].u_surv_ram.u_macro``
   * - 5
     - Survivor memory 1 of ACS array 0
     - 128
     - ``g_array[0].u_array.g_surv[1].u_surv_ram.u_macro``
   * - 6
     - Survivor memory 0 of ACS array 1
     - 128
     - ``g_array[1].u_array.g_surv[0].u_surv_ram.u_macro``
   * - 7
     - Survivor memory 1 of ACS array 1
     - 128
     - ``g_array[1].u_array.g_surv[1].u_surv_ram.u_macro``

In general, macro 4 + 2\ *a* + *m* is survivor memory *m* of array *a*. At
the top, partition *p* is instance ``u_part``\ *p* (``u_part0`` to
``u_part7``), so macro 1 of partition 3 is ``pdcch_top.u_part3.g_buffer[1].u_buffer.u_macro``
in the RTL. The final partition netlist keeps the generate scopes in one
escaped name per macro (``\g_buffer[1].u_buffer.u_macro``), and the final top
netlist instantiates ``pdcch_part`` as ``u_part0`` to ``u_part7``, so the same
macro is ``u_part3/\g_buffer[1].u_buffer.u_macro`` there. Both were read off
``6_final.v`` of each level.

TAP
---

The TAP follows the state machine and instruction register of IEEE 1149.1:
the 16-state controller on TMS, an asynchronous ``trst_n`` to
Test-Logic-Reset, and a 4-bit instruction register that captures ``0001`` at
Capture-IR. Its data registers are IDCODE, BYPASS and the three MBIST
registers below. It has no boundary register and no EXTEST, SAMPLE or PRELOAD,
because boundary scan belongs to the chip's pads, so it is not a compliant
1149.1 TAP. ``tck`` runs at 50 MHz. Bits shift in on ``tdi`` and out on
``tdo``, least significant bit first. ``tdo`` changes on the falling edge of
``tck`` and is taken on the rising edge. ``trst_n`` low, or five ``tck`` with
TMS 1, puts the state machine in Test-Logic-Reset and selects ``IDCODE``.

.. list-table::
   :name: mbist-instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32
     - Captures 0x0D0CC0C1 (bit 0 is 1, as the standard requires)
   * - 0x8
     - ``MBIST_CTRL``
     - 3
     - Command, taken at Update-DR, captures 0
   * - 0x9
     - ``MBIST_PROG``
     - 18
     - One March element, taken at Update-DR, captures 0
   * - 0xA
     - ``MBIST_STATUS``
     - 24
     - Result, captured at Capture-DR
   * - 0x0, 0x2 to 0x7, 0xB to 0xF
     - ``BYPASS``
     - 1
     - Captures 0

From Run-Test/Idle, an instruction scan is TMS 1, 1, 0, 0 (to Shift-IR), the
four bits with TMS 1 on the last, then TMS 1 (Update-IR) and 0. A data scan
is TMS 1, 0, 0 (to Shift-DR), the *n* bits with TMS 1 on the last, then TMS 1
(Update-DR) and 0. Both end in Run-Test/Idle. The MBIST registers are loaded
on the falling edge of ``tck`` in Update-DR.

Data registers
~~~~~~~~~~~~~~

.. list-table:: ``MBIST_CTRL`` (3 bits)
   :name: mbist-ctrl
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - start
     - Start a run, taken only while the controller is idle and the abort bit is 0
   * - [1]
     - abort
     - Stop a run at the next operation. During the wait for an idle decoder,
       cancel the start and release the input. Both report aborted. No effect
       while idle
   * - [2]
     - program
     - 1 runs the loaded program, 0 the built-in default algorithm

So 0x1 starts the default algorithm, 0x5 the loaded program and 0x2 aborts.

.. list-table:: ``MBIST_PROG`` (18 bits), one March element
   :name: mbist-prog
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [17:14]
     - element
     - Element index 0 to 11; 12 to 15 are ignored
   * - [13]
     - last
     - 1 on the last element; element 11 is always the last
   * - [12]
     - order
     - Address order, 0 up and 1 down
   * - [11:9], [8:6], [5:3], [2:0]
     - operations
     - Operations 3, 2, 1 and 0, each coded as below

An element runs its valid operations in the order 0 to 3 on one address
before it moves to the next address. An operation is three bits:

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
   * - 0xx
     - None, skipped
   * - 100
     - r0, read and compare with the background
   * - 101
     - r1, read and compare with the inverse background
   * - 110
     - w0, write the background
   * - 111
     - w1, write the inverse background

The program registers are cleared by ``rst_n`` (not by ``trst_n``), and words
are taken only while the controller is idle. The first word taken after
``rst_n`` with an element index of 0 to 11 marks the program as loaded, and
only ``rst_n`` clears the mark. A start with [2] set and no program loaded is
refused (Refused start, below), so the program is loaded after every
``rst_n``. In release 1.0 such a start ran twelve empty elements in 84 cycles
and read as a pass (``design_review.rst``, R24).

.. list-table:: ``MBIST_STATUS`` (24 bits)
   :name: mbist-status
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - done
     - The last run ended (not set by an abort), or a start was refused
   * - [1]
     - fail
     - A compare of the last run failed, or a start was refused
   * - [2]
     - running
     - A run is in progress, from the accepted start, the wait for an idle
       decoder included
   * - [3]
     - aborted
     - The last run was aborted
   * - [6:4]
     - partition
     - Partition of the first failing macro
   * - [9:7]
     - macro
     - Index of the first failing macro (table in Macros)
   * - [16:10]
     - address
     - First failing address in that macro
   * - [17]
     - no program
     - The last start had [2] set and no program loaded, and was refused
   * - [23:18]
     - reserved
     - Read as 0

The status is taken across to ``tck`` each time its value changes, and
Capture-DR loads the last value taken. After ``trst_n`` it reads 0 until the
status next changes, or the current status at once where the handshake stood
in the other phase. So a ``trst_n`` must come before a start and never
between a run and its read.

``rst_n`` ends a run and clears the status, and the idle status then crosses
to ``tck`` once the decode reset is released. This takes at most 10 ``tck``
cycles after ``rst_n`` rises (90 ``clk`` cycles in the RTL run of ``make
mbist-guide``). Until then ``MBIST_STATUS`` reads either the last status
taken, which may show the lost run as running, or 0x000008 (aborted). From
then on it reads 0x000000. In release 1.0 it could keep the lost run's status
until the next run or ``trst_n`` (``design_review.rst``, R25).

Default algorithm
-----------------

The default algorithm is March C- applied over seven data backgrounds:

  {⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}

Here 0 is the background, 1 its inverse, and ⇕ runs up. It is built into the
controller as constants and runs when ``MBIST_CTRL`` [2] is 0. Nothing is
loaded at reset, since the program registers reset to zero. The same elements
as ``MBIST_PROG`` words are the following, and loading them gives the same
run.

.. list-table::
   :name: mbist-elements
   :header-rows: 1

   * - Element
     - March
     - Order
     - Operations
     - Last
     - Word
   * - 0
     - ⇕(w0)
     - up
     - w0
     - no
     - 0x00006
   * - 1
     - ⇑(r0,w1)
     - up
     - r0, w1
     - no
     - 0x0403C
   * - 2
     - ⇑(r1,w0)
     - up
     - r1, w0
     - no
     - 0x08035
   * - 3
     - ⇓(r0,w1)
     - down
     - r0, w1
     - no
     - 0x0D03C
   * - 4
     - ⇓(r1,w0)
     - down
     - r1, w0
     - no
     - 0x11035
   * - 5
     - ⇕(r0)
     - up
     - r0
     - yes
     - 0x16004

The whole March runs once for each background in turn, and a loaded program
runs over the same seven backgrounds.

.. list-table::
   :header-rows: 1

   * - Background
     - Word
   * - 0
     - 0x0000_0000_0000_0000
   * - 1
     - 0x5555_5555_5555_5555
   * - 2
     - 0x3333_3333_3333_3333
   * - 3
     - 0x0F0F_0F0F_0F0F_0F0F
   * - 4
     - 0x00FF_00FF_00FF_00FF
   * - 5
     - 0x0000_FFFF_0000_FFFF
   * - 6
     - 0x0000_0000_FFFF_FFFF

Every macro runs the same 128 indices. A collar maps index *i* to address *i*
up and depth - 1 - *i* down, and skips indices at or above its depth, so the
64-word buffers idle for the second half of each element.

Faults
~~~~~~

We derive the algorithm from the following faults, where a word is taken as a
cell. In the coupling faults, *a* is the aggressor word and *v* the victim,
and <S;F> means that operation or state S of *a* forces *v* to F.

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
background *k* (k = 1 to 6) is the inverse of bit k - 1 of *i*, and background
0 is all zeros. Two different bit positions differ in at least one bit of
their index, so some background gives them opposite values, and background 0
gives them equal ones. With the background and its inverse both written,
every pair sees 00, 01, 10 and 11, and rises and falls together and against
each other. This needs log2(64) + 1 = 7 backgrounds.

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

Running MBIST
-------------

Before the sequence, ``clk`` must run, ``rst_n`` must have been released for
at least 32 ``clk`` cycles, and the soft-bit stream should be stopped. A start
waits until the decoder is idle, and from then on ``s_axis_tready`` stays low
until the run ends. ``pclk`` is not needed. The default algorithm is run and
read by the following steps, where TDI and TDO are the words shifted in and
out, least significant bit first. A TDO value is what a good device returns,
and a step whose TDO differs has failed.

.. list-table::
   :name: mbist-run-default
   :header-rows: 1

   * - Step
     - Operation
     - Length
     - TDI
     - TDO
     - Purpose
   * - 1
     - TAP reset
     - 1 tck
     - 0
     - not read
     - ``trst_n`` low for one ``tck`` period, then one ``tck`` with TMS 0
       into Run-Test/Idle
   * - 2
     - DR scan
     - 32
     - 0x00000000
     - 0x0D0CC0C1
     - Read ``IDCODE``, which the reset selected
   * - 3
     - IR scan
     - 4
     - 0x8
     - 0x1
     - Select ``MBIST_CTRL``
   * - 4
     - DR scan
     - 3
     - 0x1
     - 0x0
     - Start the default algorithm at Update-DR
   * - 5
     - Run-Test/Idle
     - 500 tck
     - 0
     - not read
     - Wait for the run to end and its status to reach the TAP
   * - 6
     - IR scan
     - 4
     - 0xA
     - 0x1
     - Select ``MBIST_STATUS``
   * - 7
     - DR scan
     - 24
     - 0x000000
     - 0x000001
     - Read the result. 0x000001 is done without a fail, a pass

Any other value of step 7 is a fail. Done and fail both set ([3:0] = 0x3)
give the first failing macro in the other fields: partition [6:4], macro
index [9:7] and address [16:10]. The macro index is looked up in the table in
Macros, and partition *p* is ``u_part``\ *p*. For example 0x00A8B3 is
partition 3, macro 1 (``u_part3.g_buffer[1].u_buffer.u_macro``), address 42
(0x2A). The address is the macro's own word address, 0 to 63 or 0 to 127,
whichever order the failing element ran in.

The first failing macro is the one whose compare failed earliest, with the
lowest partition and then the lowest macro index on a tie. A collar keeps only
its own first failing address, and only the first failing macro is reported,
so further faults are found by repair and rerun, not in one run.

Note that the wait of step 5 must let the run end before the instruction scan
of step 6, because a new instruction aborts a run in progress, and step 7
then reads running or aborted instead of done. ``STATUS`` over APB ([8]
running, [9] done, [10] fail) can be polled meanwhile without effect on the
run, and is the only way to watch a run without stopping it.

Loaded program
~~~~~~~~~~~~~~

A program is one ``MBIST_PROG`` scan per element, followed by a start with
[2] set. The following sequence loads March C- from the element table, which
runs exactly as the default algorithm.

.. list-table::
   :name: mbist-run-program
   :header-rows: 1

   * - Step
     - Operation
     - Length
     - TDI
     - TDO
     - Purpose
   * - 1
     - TAP reset
     - 1 tck
     - 0
     - not read
     - As in the default run
   * - 2
     - IR scan
     - 4
     - 0x9
     - 0x1
     - Select ``MBIST_PROG``
   * - 3
     - DR scan
     - 18
     - 0x00006
     - 0x00000
     - Element 0
   * - 4
     - DR scan
     - 18
     - 0x0403C
     - 0x00000
     - Element 1
   * - 5
     - DR scan
     - 18
     - 0x08035
     - 0x00000
     - Element 2
   * - 6
     - DR scan
     - 18
     - 0x0D03C
     - 0x00000
     - Element 3
   * - 7
     - DR scan
     - 18
     - 0x11035
     - 0x00000
     - Element 4
   * - 8
     - DR scan
     - 18
     - 0x16004
     - 0x00000
     - Element 5, the last
   * - 9
     - IR scan
     - 4
     - 0x8
     - 0x1
     - Select ``MBIST_CTRL``
   * - 10
     - DR scan
     - 3
     - 0x5
     - 0x0
     - Start the loaded program
   * - 11
     - Run-Test/Idle
     - 500 tck
     - 0
     - not read
     - Wait as in the default run
   * - 12
     - IR scan
     - 4
     - 0xA
     - 0x1
     - Select ``MBIST_STATUS``
   * - 13
     - DR scan
     - 24
     - 0x000000
     - 0x000001
     - Read the result as in the default run

A program with fewer valid operations needs a shorter wait (below).

Refused start
~~~~~~~~~~~~~

A start with [2] set while no program has been loaded since ``rst_n`` does
not run. The controller stays idle, the decoder is not held and nothing is
broadcast. ``MBIST_STATUS`` reads 0x020003 (done, fail and no program, the
other fields 0), and ``STATUS`` over APB shows done and fail. The next start
that runs, of the default algorithm or of a loaded program, clears [17], and
so does ``rst_n``. An abort leaves it. The following sequence confirms the
refusal on a part. Any other value in step 8 is a fail, and 0x000001 is the
pass that release 1.0 gave.

.. list-table::
   :name: mbist-run-refused
   :header-rows: 1

   * - Step
     - Operation
     - Length
     - TDI
     - TDO
     - Purpose
   * - 1
     - TAP reset
     - 1 tck
     - 0
     - not read
     - As in the default run
   * - 2
     - Decode reset
     - 1 tck
     - 0
     - not read
     - ``rst_n`` low for one ``tck`` period with TMS 0, which clears
       the program
   * - 3
     - Run-Test/Idle
     - 10 tck
     - 0
     - not read
     - Wait for the decode reset to end
   * - 4
     - IR scan
     - 4
     - 0x8
     - 0x1
     - Select ``MBIST_CTRL``
   * - 5
     - DR scan
     - 3
     - 0x5
     - 0x0
     - Start the loaded program, of which there is none
   * - 6
     - Run-Test/Idle
     - 10 tck
     - 0
     - not read
     - Wait for the status to reach the TAP
   * - 7
     - IR scan
     - 4
     - 0xA
     - 0x1
     - Select ``MBIST_STATUS``
   * - 8
     - DR scan
     - 24
     - 0x000000
     - 0x020003
     - Read the refusal: done, fail and no program

Abort
~~~~~

With ``MBIST_CTRL`` selected, a data scan of 0x2 stops a run at the next
operation, and ``MBIST_STATUS`` then reads [3] set and [2] clear. A new
instruction, ``trst_n`` or Test-Logic-Reset has the same effect on a run,
since the ``clk`` side takes commands only while it sees ``MBIST_CTRL``
selected. A scan of ``MBIST_CTRL`` again does not abort. Candidate buffer and
survivor contents are lost in every case.

``rst_n`` also ends a run, after which ``STATUS`` over APB reads idle and
``MBIST_STATUS`` reads 0x000000 as given in Data registers. The following
sequence confirms it.

.. list-table::
   :name: mbist-run-reset
   :header-rows: 1

   * - Step
     - Operation
     - Length
     - TDI
     - TDO
     - Purpose
   * - 1
     - TAP reset
     - 1 tck
     - 0
     - not read
     - As in the default run
   * - 2
     - IR scan
     - 4
     - 0x8
     - 0x1
     - Select ``MBIST_CTRL``
   * - 3
     - DR scan
     - 3
     - 0x1
     - 0x0
     - Start the default algorithm
   * - 4
     - Run-Test/Idle
     - 200 tck
     - 0
     - not read
     - Let the run go on for about 4,000 ``clk`` cycles
   * - 5
     - Decode reset
     - 1 tck
     - 0
     - not read
     - ``rst_n`` low for one ``tck`` period, which ends the run
   * - 6
     - Run-Test/Idle
     - 10 tck
     - 0
     - not read
     - Wait for the idle status to reach the TAP
   * - 7
     - IR scan
     - 4
     - 0xA
     - 0x1
     - Select ``MBIST_STATUS``
   * - 8
     - DR scan
     - 24
     - 0x000000
     - 0x000000
     - Read idle

Run time
--------

The controller's cycles from the Update-DR of the start (step 4) to done are
the following, for an idle decoder.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``clk`` cycles
   * - Command crossing (two synchronizer stages, two more stages, the command register)
     - 5
   * - Start taken, wait for an idle decoder
     - 2
   * - Settle (``SETTLE`` = 24, counted down to 0)
     - 25
   * - March: 10 operations x 128 indices x 7 backgrounds
     - 8,960
   * - Drain, last compares and the partitions' reports (``DRAIN`` = 48)
     - 49
   * - Total
     - 9,041

That is 9.04 us at 1 GHz, against 15,000 cycles allowed. The 128 indices are
the depth of the survivor memories, which every element steps through whatever
the macro's own depth. The RTL run of ``make mbist-guide`` measured 9,041
cycles from the Update-DR to the controller's done, and the done reached the
``tck`` side 49 cycles later.

The sign-off testbench (``+test=mbist +case=basic``, on the RTL) reports
``mbist_cycles`` 9,101, and ``make mbist-netlist`` on the final netlists
printed "done between 9031 and 9101 clk cycles" for its clean run. Both poll
``STATUS`` over APB, one read in about 70 ``clk`` cycles, and count from the
Update-DR to the first read that returns done. So 9,101 is the controller's
9,041 plus the APB crossing, rounded up to the next poll, and the previous
poll at 9,031 had not seen done yet.

A loaded program takes its number of valid operations x 896 cycles, one
cycle per background for each empty element up to the last, and the same 81
cycles of overhead. Up to 16 operations keep it within 15,000.

The wait of step 5 must cover the run and the status crossing to ``tck``.
The crossing takes up to three ``tck`` cycles, or six when a fail found at the
end of the run is still crossing ahead of the done. So the wait is at least
9,041 ``clk`` cycles plus six ``tck`` cycles, 459 ``tck`` at 1 GHz and 50 MHz.
We wait 500 ``tck`` (10 us). With a slower ``clk`` the wait grows in
proportion, for example to 911 ``tck`` at 500 MHz.

Checks
------

``tests/mbist/mbist_guide_tb.sv`` runs the four step tables above through the
TAP of ``pdcch_top``. ``scripts/mbist_guide.py`` reads the tables named
``mbist-run-default``, ``mbist-run-program``, ``mbist-run-refused``,
``mbist-run-reset``, ``mbist-instructions``, ``mbist-ctrl``, ``mbist-status``,
``mbist-elements`` and ``mbist-macros`` from this file and writes the
testbench's step files from them, so the testbench follows this guide as
written. The script fails if a table is missing or not understood, if an
element word differs from its operations, if the program run does not load
the element table's words, or if a data scan's length differs from its
instruction's. It also fails if a status read of a table is not the word that
the ``MBIST_STATUS`` table gives for it (done for a pass, done, fail and no
program for the refusal, 0 for idle), if the refused start loads a program
word after its decode reset, or if the decode reset run has no decode reset
between its start and its status read. It then runs six sequences in one
simulation, each in a window of 20 us:

- the default run with no fault, which must read the pass word,
- the default run with one stuck bit injected through the register-file
  model's fault hook (by default partition 3, macro 1, address 42, bit 9
  stuck at 1), which must report exactly that partition, macro and address,
- the loaded program with another stuck bit (partition 5, macro 4, address
  100, bit 50 stuck at 0), with the same requirement,
- the refused start, which must read 0x020003, with done and fail in
  ``STATUS`` over APB,
- the decode reset run, once without a fault and once with the default run's
  stuck bit, which the run finds before the reset. Both must read 0x000000.

The testbench applies a decode reset of its own before each decode reset run,
so that the status handshake starts from the same phase, and the fault adds a
status change, which puts the handshake in the other phase at the reset.
Ahead of each decode reset step it reads ``STATUS`` over APB, which must show
the run in progress, with a fail in the second case, and at the end of every
run it reads ``STATUS`` again, which must be idle after a decode reset.

The fault paths come from the macro table, so a wrong index or path there
fails too. The result is decoded with the field positions of the
``MBIST_STATUS`` table. On the RTL a probe adds the controller's cycle count
and the ``tck`` side's status around each decode reset. The runs for release
1.1 gave the following (times are the wall time of each target, with two
simulator threads). Release 1.0's RTL was run from a copy of the tree with the
four files of ``rtl/v1_0``.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Result
   * - ``make mbist-guide``
     - RTL of both levels
     - Pass, both faults found at their partition, macro and address,
       9,041 cycles, refusal read as 0x020003, idle read after both decode
       resets (0x000000 at the ``tck`` side 90 ``clk`` cycles after ``rst_n``
       rose), 13 s
   * - ``make mbist-guide``
     - Release 1.0's RTL
     - Fail as expected: the refused start reads 0x000001 (a pass, and
       ``STATUS`` over APB done without fail), and the decode reset run with
       the fault reads 0x00A8B6 (running and fail), 15 s. Without the
       fault it reads 0x000000, because its phase lets the idle status
       through.
   * - ``make mbist-guide-netlist``
     - Netlists written from each level's latest database, which were of
       release 1.0's logic when this was run (the top's ``3_place.odb`` and
       the partition's ``6_final.odb``)
     - Fail on the same two reads as release 1.0's RTL, all else passes,
       42 s. It has not yet been run on a layout of release 1.1.
   * - ``make mbist-guide-bad``
     - RTL, once expecting macro 2 where macro 1 fails, and once with a copy
       of this guide whose wait is cut to 400 ``tck``
     - Both fail as they must, the first on the macro and the second on a
       status read of 0x000004 (running), 40 s

The script's table checks were also seen to refuse two copies of this guide
by hand, one whose refusal read is 0x000001 and one whose refused start loads
element 0 first. They are not part of ``make mbist-guide-bad``.

The checks cover one stuck bit at a time in two of the 64 macros, and the
loaded program only as March C-. Abort and the other ``MBIST_CTRL`` words are
covered by the sign-off testbench (``+test=mbist``), not here.
