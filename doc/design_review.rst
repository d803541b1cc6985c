Design review
=============

Each row is a fault in the plan shown by a concrete failing case, with its fix
and the run that covers it. R1 to R14 come from the review of the plan before
design work, and R15 to R19 were found later and settled in
``interface.rst``. R20 to R23 come from the review of the routed design.
R24 to R26 were found in release 1.0 and are closed in release 1.1. R27 to
R34 come from the review of release 1.2's plan for spare cells and sensor
access (``spec.rst``, Spare cells and Sensor access), read against the
requirements alone. R35 was found by the first sign-off run of release 1.2's
top. R36 to R43 come from the review of release 1.3's plan for the register
files' port clock gates (``spec.rst``, Register file clocks), read against
the requirements alone. No requirement was relaxed for any of them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - A CCE taken as 144 LLRs instead of 72. A UE L1 candidate at CCE 5
       starts at beat 22 lane 8, and the engine would capture CCE 10.
     - high
     - Beat map of 4.5 beats a CCE, odd CCEs at lane 8, lane masks in the
       engines, input budget recomputed.
     - ``+test=basic`` (odd CCEs at every L), ``+test=workload``
   * - R2
     - Common L8 at K = 80 and K = 72 placed in halves 0A and 0B unload
       through one write port, and both arrays read buffer 0.
     - high
     - One writer and one reader a macro. Decodes spread over buffers.
     - one-writer assertion in ``pdcch_part`` (fires on a broken copy), all
       bench runs, ``+test=workload``
   * - R3
     - ``rst_n`` falls at beat 200, a registered ``tready`` takes beat 201,
       and beat 202 is then framed as a first beat.
     - high
     - ``tready`` and ``dci_valid`` gated by the synchronized reset. Unserved
       decodes cancelled, completion with error flag and ``irq``.
     - ``+test=resets``, ``+test=malformed``
   * - R4
     - N_CCE = 3 gives floor(3/4) = 0 and a modulo by zero. N_CCE = 8
       repeats common L4 at CCEs 0, 4, 0, 4.
     - high
     - Level not monitored when floor(N_CCE/L) = 0, repeats decoded once,
       N_CCE of 0 or above 88 refused.
     - ``+test=nedge``
   * - R5
     - A completion record overtakes its carrier's last DCI, which waits
       behind ``dci_ready`` low while its half is already free.
     - medium
     - Every decode retires through the result queue. Completion follows the
       last retirement.
     - ``+test=stalls``
   * - R6
     - ``trst_n`` low with ``tck`` stopped leaves a start bit set, and MBIST
       takes the macros in mission mode.
     - high
     - ``trst_n`` resets the TAP and the ``tck`` side asynchronously. The
       ``clk`` side acts only while an MBIST instruction is loaded.
     - ``+test=resets``, ``+test=mbist`` (abort on ``trst_n``)
   * - R7
     - Eight 130-bit result buses alone exceed the 850 wires of a 40 um
       spine.
     - high
     - One collection chain, one shared descriptor bus, narrow RNTI writes.
       About 700 wires and a 50 um spine (``spec.rst``).
     - global route congestion map
   * - R8
     - 2,060 um2 of macros and 1,800 um2 of flops leave 0.049 um2 a cell in
       125 x 83 um at 48%.
     - high
     - First estimate 140 x 93 um, die 610 x 256 um, outline set from the
       first placed run.
     - partition floorplan check (``scripts/check_floorplan``)
   * - R9
     - 10-bit metrics, L8 at K = 80 with saturated inputs. A merge differs by
       945, and (-945) mod 1024 = 79 selects the wrong path.
     - high
     - 12-bit metrics with modulo compare. Compare operands differ by at most
       1890 (``spec.rst``).
     - ``+test=highsnr``
   * - R10
     - At about 2 W/mm2 with 50 um bumps the top alone reads 1.6 to 3.7%,
       beyond its share.
     - medium
     - 1.9% top and 0.5% partition, several source points a bump, VDD and
       VSS alternating.
     - signoff ir at both levels
   * - R11
     - The wrap length T taken as at most 48. K = 43 needs T = 85, and a
       counter sized for 48 truncates it.
     - medium
     - T = 128 - K, at least 48, may pass step 0 more than once.
     - ``+test=basic`` (K = 31, 43, 80)
   * - R12
     - ``tready`` high after ``tlast`` lets beat 0 of the next carrier pass
       before its CCE-0 decodes have engines.
     - medium
     - ``tready`` low after each ``tlast`` until beat 0 is held and its CCE-0
       decodes have engines. Hashing done at table write.
     - ``+test=stalls`` (back-to-back carriers)
   * - R13
     - Free flags returned through the spine pipeline are stale. Two
       descriptors in consecutive cycles both see engine 0 free.
     - medium
     - The dispatcher owns the busy bits. Partitions return release pulses.
     - bench assertion on busy engines and halves, ``+test=workload``
   * - R14
     - Y mod 8 = 1 puts UE L8 at CCE 8 with common L8, same size, reported
       twice.
     - low
     - Decoded once and reported as common.
     - ``+test=nedge`` (forced overlap)
   * - R15
     - Two engines unload at once into the two halves of one buffer, through
       its one write port.
     - high
     - One writer per macro from descriptor issue to that engine's release.
     - one-writer assertion in ``pdcch_part`` (fires on a broken copy), all
       bench runs, ``+test=workload``
   * - R16
     - An early ``tlast`` leaves decodes partly fed, which never finish, so
       the carrier's completion never comes.
     - high
     - ``sb_abort`` cancels every decode not fully fed, release pulses free
       its engine and half, and cancel records count as retired.
     - ``+test=malformed``
   * - R17
     - MBIST put a read and a write of one address in one cycle, relying on
       a read-during-write rule that the macro does not state.
     - medium
     - Reads and writes in separate cycles, 8,960 cycles plus overhead,
       within 15,000.
     - ``+test=mbist`` (cycle count), read-during-write assertion in
       ``mbist_collar`` (fires on a broken copy), ``make mbist-netlist`` and
       ``make mbist-guide-netlist`` on the final netlists
   * - R18
     - Discarding up to the next ``tlast`` after a reset or an early
       ``tlast`` throws away the next good carrier.
     - medium
     - Start-of-carrier bit ``s_axis_tuser[5]``. Beats are discarded only
       until it is seen.
     - ``+test=resets``, ``+test=malformed``
   * - R19
     - After a short ``rst_n`` pulse, old results from the far partitions
       reach the restarted top.
     - high
     - Internal reset stretched to 32 cycles, with ``tready`` and
       ``dci_valid`` held low. The 1 ns pulse first failed the bench (a stale
       record left at the first edge) and the ports are now also held by the
       synchronizer's output.
     - ``+test=resets`` (short pulses)
   * - R20
     - The top's own eight chains drove ``scan_out[7:0]`` in functional
       mode, unlike the partitions' 96, which are gated with ``scan_en``.
       On the final netlists the unknowns bench saw those bits unknown in
       all 1,569 functional samples.
     - low
     - The top's scan stitch puts an AND2 on ``scan_en`` after each chain's
       exit latch (``SCAN_OUT_GATE``). The RTL is unchanged.
     - ``make x-check-netlist`` (every ``scan_out`` bit low with
       ``scan_en`` low), ``make scan-check-top`` (all 104 chains shift),
       runs/009
   * - R21
     - ``make signoff`` had never run to its end on a clean checkout.
     - medium
     - Run once to its end on a clean clone, with its verdicts and duration
       recorded.
     - runs/011
   * - R22
     - CI took 38 to 46 minutes against an aim of 20.
     - low
     - Independent steps run side by side with pinned thread counts; no
       check was dropped.
     - runs/008
   * - R23
     - The thinnest margins were hold at FF (+7.5 ps top, +7.9 ps
       partition) and the flat setup path in the best-state search
       (+14.9 ps), and the flow had no ECO stage to mend a miss after
       routing.
     - medium
     - ECO stage on each level's routed database (``flow/common/eco.tcl``):
       setup, hold, slew and capacitance repaired by sizing and buffering
       with incremental routing, every change listed. It found nothing to
       fix on either level; flat timing rerun on the final layouts.
     - ``make eco-part eco-top``, ``make flat-timing``, runs/010, runs/011
   * - R24
     - A start with the program bit (``MBIST_CTRL`` 0x5) and no program
       loaded since ``rst_n`` ran twelve empty elements in 84 cycles and
       read as a pass (``MBIST_STATUS`` 0x000001), so a tester that left out
       the load passed a part whose macros were never tested. The program
       registers reset to zero, and nothing recorded whether a word had been
       taken.
     - high
     - A program-loaded flag in ``mbist_ctrl``, set by the first
       ``MBIST_PROG`` word taken after ``rst_n`` and cleared only by
       ``rst_n``. A start with the program bit and no program loaded is
       refused. The controller stays idle and reports done, fail and the new
       status bit ``no_program`` (``MBIST_STATUS`` [17]), so the refusal
       reads 0x020003.
     - ``+test=mbist_refused``, the refused start of ``make mbist-guide``
       (``mbist.rst``, Refused start), ``make mbist-netlist``.
       The guide's bench read 0x000001 on release 1.0's RTL (``make
       mbist-guide``) and netlists (``make mbist-guide-netlist``), and
       0x020003 on 1.1's RTL and patched netlists, runs/012.
   * - R25
     - ``rst_n`` during a run could leave ``MBIST_STATUS`` reading the lost
       run's status, running included, until the next run or ``trst_n``.
       On ``rst_n`` the ``clk`` side of the status crossing cleared its
       request and held word to 0, while the ``tck`` side's acknowledge and
       held status reset only on ``trst_n``. The idle status then equalled
       the held 0, so nothing was handed over. With request and acknowledge
       both 0 (an even number of status changes since the last ``rst_n``)
       the ``tck`` side kept the old status. With an odd number it saw a
       request and took 0, which is why a plain run followed by ``rst_n``
       read idle.
     - medium
     - In reset the held word reads 0x000008 (aborted), which no status
       after reset equals, so the first cycle after the decode reset hands
       over the idle status whatever the handshake's phase.
       ``MBIST_STATUS`` reads 0x000000 no later than 10 ``tck`` cycles after
       ``rst_n`` rises.
     - ``+test=mbist_rst_n`` (both phases), the decode reset run of ``make
       mbist-guide`` with and without a fault found before the reset (one
       phase each), ``make mbist-netlist``. With the fault the guide's bench
       read 0x00A8B6 (running and fail) on release 1.0's RTL and netlists,
       and 0x000000 on 1.1's RTL and patched netlists, runs/012.
   * - R26
     - The documents called the TAP an IEEE 1149.1 TAP. The standard also
       requires a boundary register and EXTEST, SAMPLE and PRELOAD, which
       this TAP does not have, because boundary scan belongs to the chip's
       pads.
     - low
     - ``interface.rst``, ``spec.rst``, ``mbist.rst`` and the first line of
       ``tap_ctrl`` now state that the TAP follows the standard's 16-state
       controller and instruction register, with IDCODE, BYPASS and the
       three MBIST registers, and is not 1149.1-compliant. The logic is
       unchanged.
     - ``+test=mbist`` (IDCODE, BYPASS on 0xF and an unused code,
       instruction capture), ``make mbist-guide`` (IDCODE and the
       instruction capture in every step table)
   * - R27
     - Spares put in after global placement push placed cells aside. At a
       14 um pitch the partition's setup margin after the ECO stage fell to
       9.4 ps (34.6 ps at 18 um), on the path-metric to best-state paths of
       the ACS arrays.
     - medium
     - The clusters are fixed before global placement, so the placer
       spreads the logic around them, on a grid that starts half a pitch
       inside the core.
     - The partition's stage reports and sign-off slack, run 013.
   * - R28
     - A cluster could land in a macro's pin-edge channel, which must stay
       free for the hold buffers of about 80 inputs a macro. The plan did not
       say what keeps spares out of it.
     - medium
     - The spare search treats every placement blockage as taken, soft ones
       too, which covers the 3 um hold-buffer strips along the partition
       macros' pin edges, and keeps 3 um clear around every macro.
     - Hold repair and hold slack of the partition, run 013.
   * - R29
     - The reach derivation pooled three modules and assumed they fill a
       330 x 64 um band, and the partition's pitch followed no demand. At
       an 18 um pitch only 479 of the partition's spares lay within 25 um of
       its control logic, short of the 1.1-sized demand in inverters (78
       of 146), ANDs and ORs (100 of 229) and AOI and OAI gates (49 of 73).
     - high
     - Reach is measured from each module's own cells, per kind, against
       release 1.1's change mapped onto the spare kinds. The cluster mix
       follows that demand (6 ANDs and ORs, 4 inverters, 2 AOI and OAI in
       18 cells). At 14 um in the partition and 16 um at the top each
       level still fell 5 to 10% short in reach (210 and 208 ANDs and ORs),
       so the pitches are 13 um and 15 um.
     - ``make spare-report`` in ``make signoff``, which fails where a kind
       falls short, run 013.
   * - R30
     - A spare flop's clock pin is a clock pin, not a signal input, so the
       first spare stage left it unconnected. Sign-off's structure check
       failed on 57 undriven clock pins (``spare_000_sdfhx1_1.CLK`` and
       more), and unclocked or unmatched spare registers could fail
       equivalence.
     - medium
     - Every input of a spare, clock included, is tied low.
     - Sign-off ``structure``, ``equiv`` and ``rtl`` on the layouts with
       spares, run 013.
   * - R31
     - A fix that uses a spare flop can break a crossing or a chain: the
       nearest leaf in the MBIST crossing may be ``clk`` for a ``tck``
       register, a chain crossing trees needs a lockup latch that no cluster
       holds, and no spare has an asynchronous reset.
     - medium
     - Rules for a fix in ``spec.rst`` (Spare cells): the leaf of the same
       clock and gate, chains joined only between flops of one leaf,
       registers with an asynchronous reset not made from spares. Release
       1.1's four registers had no reset.
     - None yet. No metal-only fix has been made on release 1.2.
   * - R32
     - The sensor has no supply. Its box has no supply shapes, and a supply
       wire through up to 720 um of corridor at minimum width would drop
       0.13 to 3 V at 100 uA.
     - high
     - Not fixed in this release. Feeding the box from the partition's M5
       straps over it adds supply pin shapes to both abstracts, which this
       release keeps as released. The integration notes say the chip must
       bring the sensor's supply, and the item stays open.
     - None.
   * - R33
     - What the chip must do was not written down: placing a cell inside the
       top's outline, the sensor's layer limit, the usable tracks (about 15
       M4 and 20 M2 once spacing to both corridor edges is kept) and keeping
       other chip nets out of the corridors. Top ports in a corridor, or
       followpins and taps in the box, would close the path.
     - medium
     - ``integration.rst`` (Keep-outs and sensor access) lists the chip's
       steps and limits. The top's ports stop 1 um short of each corridor,
       rows are removed in the box and corridors, so no followpin or tap is
       drawn there.
     - ``make check-keepout`` (pins, cells and shapes in every clear
       region and corridor, open paths in both abstracts). No chip-level
       trial route was made.
   * - R34
     - A metal fix spreads a wide gate over several spares up to 25 um
       apart. Each added level costs its gate delay and tens of picoseconds
       of wire at SS, so a five-input AND on a 1 GHz path can cost 100 ps or
       more.
     - medium
     - ``spec.rst`` states the cost and that a fix's paths need the slack.
       The MBIST state paths had +57 ps in release 1.1.
     - None yet. The 1.1 change was not replayed as a metal fix on this
       layout.
   * - R35
     - The denser top mesh planned for the flat drop, 1.6 um M8 and M9
       straps 0.9 um apart every 5 um, breaks the deck's M8.S.8 and M9.S.8:
       a strap of 1 um or wider needs 1 um to its neighbour. The router's
       check did not report it; sign-off's DRC of the top found it in every
       window it had checked.
     - high
     - Straps of 1.96 um, 1.04 um apart, a pair every 6 um: the most metal a
       net gets under the 2 um width limit and the 1 um spacing, and every
       16 um pad still lands on two or three straps of its net.
     - Sign-off ``drc`` and ``ir`` of the top, ``make ir-flat``, run 013.
   * - R36
     - The survivor read launches at the gated ``rclk``. If the tree builder
       balanced the gate's clock pin with the flops, the macro pin would be
       clocked a gate delay after the traceback's state register, and the
       one-cycle loop from the read through the 64:1 bit select to the state
       would lose that delay.
     - high
     - The gate's clock pin comes off the net before the tree is built and
       goes where the macro's clock buffer stood, on the net above the
       nearest register leaf, at the drive of ICGx2 (LVT), so the gate takes
       the buffer's delay and not a stage more.
     - ``make buffer-paths`` (survivor read to the traceback state) on both
       releases' routed partitions, run 014.
   * - R37
     - With the gate stages the clock report's window may grow past 30 ps,
       and the report may count the gates' latches as registers.
     - medium
     - The window counts the flops' clock pins (and at the top each
       partition's registers through its view), as before. The macro pins
       behind the gates are reported beside it, since their paths are timed
       on their own, and the gates' clock pins are clock-gating checks that
       sign-off times in every mode.
     - ``make clock-report`` at both levels, run 014.
   * - R38
     - If ``test_mode`` were 1 during MBIST, every gate would be open, the
       macros would draw 43 mW a partition, and MBIST would not exercise the
       gates' enables.
     - medium
     - The mode table holds ``test_mode`` at 0 in ``mbist`` (its SDC sets it
       by case analysis), and the bench runs MBIST with it at 0.
     - ``make port-activity`` counts the edges at every macro clock pin in
       the MBIST run against its accesses.
   * - R39
     - Decode and MBIST come within a few milliwatts of each other per
       partition, and MBIST loads the survivor macros harder. Sign-off judges
       the drop on one run only, so the other case could be the higher one
       somewhere.
     - medium
     - Both cases are counted by sign-off's own power check at the partition
       over their active windows. Decode is the higher (47.55 against
       39.28 mW), so its window is the ``[power] workload`` of both levels,
       and MBIST's power and drop are recorded beside it
       (``signoff/pdcch_part_mbist.toml``). ``make mbist-power`` counts both
       cases on the final netlists the same way and fails unless the
       configurations name the higher one.
     - Sign-off ``power`` and ``ir`` of the partition on both runs,
       ``make mbist-power``, run 014.
   * - R40
     - With a gate on each port, ``rclk`` and ``wclk`` of one macro are no
       longer one net, so a read and a write of one word in one cycle would
       depend on the skew between the two gates.
     - low
     - No function does that. The collar's assertion forbids it in every
       mode, and both gates of a macro are fed from one net and placed side
       by side.
     - Collar assertion in every bench run, ``make port-gates``.
   * - R41
     - At power-up a gate's enable is unknown until reset has acted, and a
       four-state simulation takes an edge from 0 to X on the gated clock as
       a rising edge.
     - low
     - Every register behind ``mem_ren`` and ``mem_wen`` is reset by
       ``rst_n`` (engines, traceback, arrays and the MBIST broadcast), so the
       enables are known from the first edge after reset. The macro contents
       are undefined before a write in any case.
     - ``make x-check`` and ``make x-check-netlist``.
   * - R42
     - A gate stuck open changes no function, so neither the bench, the
       mutants nor scan can see it, and scan cannot reach a gate's enable
       since ``test_mode`` opens it.
     - medium
     - A bench of its own watches each port's clock pin against its accesses.
       A gate stuck closed fails MBIST at every address of its macro. A gate
       stuck open costs only power, and scan does not test the gates.
     - ``make port-gates`` and ``make port-gates-bad`` (four miswired copies,
       each failing).
   * - R43
     - In a simulation without delays the gated clock reaches the macro a
       few evaluation steps after ``clk``, so the macro could sample an
       address or enable that the same edge has already changed.
     - medium
     - None needed in the design. Every run of the bench passes on the RTL
       and on both netlists with the kit's gate models, and the MBIST run on
       the final netlists finds its injected faults at their addresses.
     - Sign-off ``gatesim``, ``make mbist-netlist``, run 014.
