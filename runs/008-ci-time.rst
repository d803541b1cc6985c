Time of continuous integration
==============================

``make test`` ran its steps one after the other and took 48 minutes on a
clean clone of commit 129521c. Almost all of that is the sign-off command's
mutants (31 minutes) and early runs (11 minutes), and none of the steps needs
another's results except along the layout chain. The steps now run side by
side, and the same clone took 28.5 minutes with the change on five
processors. On the whole machine (15 processors, nothing else running),
``.ci/run`` on a clean clone of commit 1466be7 passed in 973 seconds
(16.2 minutes).

How it was measured
-------------------

Both runs started from a fresh clone of 129521c with no ``build/`` folder, an
empty ``HOME``, ``JOBS=4`` and the default thread counts. Before the change,
each prerequisite of ``test`` was run by its own ``make`` call, in the order
that ``test`` lists them, and timed. The MBIST guide check (``mbist-guide``)
was not in 129521c, so it was timed alone on the same commit with its files
added, as later committed in 9722a5f. After the change, the clone was given
the changed ``Makefile`` and the same MBIST guide files, and ``make test
JOBS=4`` was timed as one call. The second
run was held to five processors (``taskset -c 10-14``), the share this
machine had for it. The first run was not held, but it ran at four cores or
fewer except for about a minute at six to seven.

The after column gives each step's span within the side-by-side run, from the
first to the last file that it wrote, so a start can be a few seconds late.

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
     - Before (s)
     - After (s, from start)
   * - check-model
     - reference model tests and metric spread
     - 2
     - under 5
   * - bench
     - sign-off ``lock,design,bench`` of the top, then of the partition
     - 169 (85 and 84)
     - 11 to 143 and 186 to 358
   * - mutants
     - sign-off ``mutants`` of the partition, then of the top
     - 1868 (716 and 1150)
     - 11 to 1375 and 11 to 1711
   * - x-check
     - unknowns after reset on the RTL of both levels
     - 1
     - 174 to 176
   * - mbist-guide
     - the MBIST guide's step tables on the RTL
     - 12 (alone)
     - 176 to 195
   * - ci-flow
     - partition synthesis, floorplan and placement, then check-placed-part
       (four modes and the layout) and check-floorplan
     - 84
     - 17 to 170
   * - equiv-part
     - equivalence of the placed partition with its RTL
     - 43
     - 364 to 488
   * - slvt-check
     - SLVT share of the synthesized and the placed partition
     - 2
     - under 5, before 495
   * - scan-check
     - scan shift of the placed partition
     - 4
     - 495 to 503
   * - synth-top
     - the placed partition's early views (three corners), then top synthesis
     - 46
     - 196 to 286
   * - early
     - sign-off ``--early`` of the placed partition, then of the top's netlist
       (taps, sdc, constrained, exceptions)
     - 678 (488 and 188)
     - 506 to 1316 and 289 to 756
   * - Total
     -
     - 2897 (2909 with mbist-guide)
     - 1713

The processes used 8,620 processor-seconds before, with mbist-guide, and
8,390 after. On five processors the side-by-side run kept them 98% busy, so
the work itself bounds it at about 28 minutes there. Every sign-off report
gave the same verdict and the same items in both runs, and the figures agree
(decode cycles 18,296, mutants 86.7% and 70.0% for the partition and 86.7%
and 90.0% for the top, 79,920 timed endpoints in the partition's early run).

What was changed
----------------

Only the ``Makefile``:

- ``bench``, ``mutants`` and ``early`` are split into a target for each level
  (``bench-top``, ``mutants-part`` and so on). The old names remain and run
  the same commands in the same order.
- ``test`` calls a make with ``-j CI_JOBS`` (4) over the steps, the top's
  mutants first. Those spend their first ten minutes in two single-threaded
  proofs and end with the mutant runs, when little else is left, so they get
  ``-j CI_MUTANTS_JOBS`` (8). All other thread counts stay as they were
  (``JOBS``, ``FLOW_THREADS`` and the checks' own).
- ``mbist-guide`` joins the steps, since it needs nothing built.
- The layout chain is ordered by three targets. ``ci-place`` runs ``ci-flow``,
  ``ci-top`` then runs ``synth-top`` and ``early-top``, and ``ci-placed`` runs
  ``equiv-part``, ``slvt-check``, ``scan-check`` and ``early-part`` beside it.

This is safe for the following reasons:

- Every step writes into a folder of its own (``build/signoff/NAME``,
  ``build/checks/NAME``, ``build/equiv``, and ``build/flow`` for the chain).
- The flow's own make is given its stages in order on one command line, so
  it must never see a jobserver. ``ci-place`` and ``ci-top`` call it through
  a serial make (``-j1``, which makes make print a warning that it reset the
  jobserver).
- The stage hashes are rewritten by any make that has a stage as
  prerequisite, so two such makes at once would clash. Only ``ci-place``, and
  after it ``ci-top``, reach the flow's stamps. The targets of ``ci-placed``
  have no prerequisites and read the placed partition only.
- A failing step fails ``make test``. Steps still running are finished first,
  and none is started after the failure. This was seen once, with
  ``slvt-check`` pointed at a missing DEF.
- Both levels drew the same mutants in both runs, the top's at ``-j 8`` in
  the second, and the same ones survived. One control mutant of the
  partition and two of the top were counted as hung in one run and as
  failing in the other, and both count as caught. The bench run that caught
  a mutant first can differ as well.

We found no repeated work in the project's own steps. Each stage of the
partition ran once, the top was synthesized once, and the design group runs
once for each level, on its own design file. The repeated
work lies inside the sign-off command. The partition is tested through the
top, so its bench run builds and runs the same bench as the top's (about 85
seconds), and each mutants run builds and runs the bench again without a
mutant. Both belong to checks of their own level and were kept.

What was not checked
--------------------

- The five-processor run did not show the 20-minute goal; the later run of
  ``.ci/run`` on the free machine (commit 1466be7, empty ``HOME``) met it in
  973 seconds. Its steps were not timed one by one. In the five-processor
  run, 8 to 14 threads were runnable for most of the time, with bursts to 26
  while benches were being built.
- The mutants pass at their bars with nothing to spare (26 of 30 at both
  levels, and 14 of 20 control mutants in the partition). A proof still
  undecided after about a minute leaves a survivor, so heavy contention could
  turn one replaced mutant into a failure. Both runs gave the same result.
- With output synchronized by target, the log shows each sign-off run only
  when it ends, the top's mutants last. The flow's serial make prints as it
  goes.
- Load is not capped: the steps ask for about 12 threads, more in bursts.
