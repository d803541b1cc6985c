016: release 1.4, make signoff on a clean clone, both levels compared with their recorded figures
=================================================================================================

This is the sign-off run of record of release 1.4: ``make signoff`` on a clean checkout, both levels
rebuilt from the RTL to GDS, the sign-off command and the project's own checks run at both levels,
and each level's sign-off run made with ``--release``, so that its main figures were compared with
``runs/signoff.csv``. Nothing in the RTL, the constraints, the flow or the bench changed for it.

What was checked out
--------------------

The clone is of commit d7f452d. Its design is that of release 1.4's commit 688fd93:
``git diff 688fd93 d7f452d`` touches only ``README.md``, ``doc/interface.rst``, ``doc/spec.rst``,
the run records and excerpts of record 015, two pictures, ``runs/signoff.csv`` and the bench
``tb/pdcch_tb.sv`` (one shared setup task, the same checks). d7f452d was taken because it carries
release 1.4's recorded figures (``runs/signoff.csv``, written by the runs of record 015 after the
release commit): at 688fd93 the file still holds release 1.3's top figures, whose setup margin lies
44.8 ps (4.5% of the period) from release 1.4's, so the comparison that ``--release`` makes would
fail there for that reason alone. The sign-off bench of this run is therefore the bench after the
refactor.

Run
---

A fresh clone of d7f452d, with no ``build/`` folder and an empty ``HOME``, beside the project's own
checkout so that the locked limits were compared, ran::

    make signoff JOBS=10 FLOW_THREADS=8 SIGNOFF_FLAGS=--release

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC, 2026-12-23)
     - Result
   * - both layouts from the RTL to GDS, views and hand-off, ``make check-keepout``, hand-off read-back
     - 03:15 to 03:30
     - pass
   * - ``signoff run signoff/pdcch_part.toml -j 10 --release``
     - 03:30 to 04:09 (about 2,350 s)
     - SIGNOFF PASS, 29 passed; ``record`` 16 of 16
   * - project checks of the layouts (``make signoff-checks``), beside the sign-off runs
     - 03:30 to 04:22
     - every check PASS
   * - ``signoff run signoff/pdcch_top.toml -j 10 --release``
     - 04:09 to 05:34 (DRC ends at 5,048 s)
     - SIGNOFF PASS, 30 passed; ``record`` 17 of 17, ``levels`` read the partition's run
   * - ``make ir-top`` and ``make ir-flat``
     - 05:34 to 06:00
     - PASS: ``ir-top`` 0.19% and 0.19%, ``ir-flat`` 1.24% VDD and 1.28% VSS at 1.25 times the power
   * - ``make signoff``
     - 03:15 to 06:00 (9,892 s)
     - exit status 0

Nothing else ran on the machine beside it. The least free memory, sampled every 20 s, was 5 GB of 47,
13 to 17 minutes into the top's run, which the project checks had shared up to its 13th minute.

Verdicts
--------

::

    SIGNOFF PASS pdcch_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdcch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` is empty, so ``--release`` had no open item to refuse. Excerpts:
``runs/excerpts/016_pdcch_part_release.txt``, ``016_pdcch_top_release.txt`` and
``016_project_checks.txt``.

Same layouts as record 015
--------------------------

The clone's final DEFs equal the working build's of record 015 byte for byte (SHA-256
``3a9b6914...`` for the partition, ``7bbeca0b...`` for the top). Of the 25 files of the hand-off
(``build/handoff/MANIFEST.sha256``), 23 are byte-identical; the two GDS files differ only in the
dates of their library and structure headers (compared record by record with those dates left
out). Every figure that ``runs/signoff.csv`` records came out equal to the recorded one at both
levels, so the file is unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pdcch_part``
     - ``pdcch_top``
   * - setup, worst of four modes at SS (ps)
     - +28.3
     - +58.0
   * - hold, worst of four modes at FF (ps)
     - +7.5
     - +9.6
   * - power, decode window at TT (mW)
     - 47.55
     - 389.97
   * - static drop, sign-off (VDD, VSS)
     - 0.209%, 0.223%
     - 1.29%, 1.17%
   * - decode cycles, MBIST cycles
     - 18,296, 9,101
     - 18,296, 9,101
   * - cells, synthesis and routed
     - 46,142 and 54,395
     - 19,120 and 36,135
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 19 of 20

Project checks (``make signoff-checks``, then ``make ir-top`` and ``make ir-flat``): flat timing
setup +20.8 ps and hold +8.0 ps over four modes at SS and FF; clock windows 13.1 ps (partition) and
13.4 ps (top) against 30 ps; ``make mbist-power`` MBIST 317.4 mW against decode 400.3 mW for the
die (0.79); ``make ir-top`` 0.19% and 0.19% against 1.9%, ``make ir-flat`` 1.24% VDD and 1.28% VSS at 1.25 times the power against 3%. The mutant survivors are record 015's at both levels.

Not run
-------

- ``.ci/run`` is not part of ``make signoff``. It passed on a clean clone of 3ace629, the README
  commit that follows this record (``make test`` 1,340 s).
- The MBIST case's drop was not run again at either level (decode is the higher case, ``make
  mbist-power``).
