..
   ----------------------------------------------------------------------------
   rebuilds.rst : earlier releases rebuilt from their commits
   ----------------------------------------------------------------------------

============================================
Run record: rebuilds of releases 1.0 and 1.1
============================================

1. Method
=========

``make release-1.1`` and ``make release-1.0`` clone this repository into
``build/release-N/tree``, check out the release's commit there and run that
commit's own ``make signoff`` with an empty build folder, so that each
release is rebuilt from its committed files alone. Both were run with
``SIGNOFF_FLAGS=--release``: release 1.1 with ``THREADS=4`` from commit
546950a of this repository, release 1.0 with ``THREADS=8`` (the thread
count of its own release run) from commit a34e931.

In the clone the sign-off's lock check has no locked files beside it and
reports itself not applicable. Every other check ran with the release bars.

2. Release 1.1 (run rebuild-1.1)
================================

``make release-1.1 THREADS=4 SIGNOFF_FLAGS=--release`` rebuilt commit
665b5fa and passed all 28 steps of its ``make signoff``. Both sign-off runs
ended in ``SIGNOFF PASS``::

    signoff: layout           passed   1285 s
    signoff: signoff-search   passed   2702 s
    SIGNOFF PASS search: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff: signoff-tukuche-eco1 passed   4270 s
    SIGNOFF PASS tukuche-eco1: 32 passed; not applicable: lock, faults
    ...
    signoff: handoff          passed    109 s
    signoff: unit             passed    193 s
    signoff: breaks           passed     18 s
    signoff: 28 of 28 steps passed

The 25 steps between them (keep-out, ADC supply EM and nets, TM2.bR, IR
split, utilization, the clock report, flat and port timing in both modes at
three corners, scan shift, start-up and pad list) passed as well. The
hand-off names commit 665b5fa in its manifest. The main figures equal
release 1.1's recorded ones: partition setup +0.452 ns, hold +0.074 ns,
22.995 mW, chip setup +0.339 ns, 99.758 mW, 28,311 cells at synthesis and
a die of 7,573,504 um2. The run took 2 hours 25 minutes beside other runs.

3. Release 1.0 (run rebuild-1.0)
================================

``make release-1.0 THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt commit
6ae8f18 from a clone made by commit a34e931 of this repository (the same
Makefile target as at 546950a) and passed all 26 steps of its ``make
signoff``. Both sign-off runs ended in ``SIGNOFF PASS``::

    signoff: layout           passed    594 s
    signoff: signoff-search   passed   1211 s
    SIGNOFF PASS search: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff: signoff-tukuche  passed   3290 s
    SIGNOFF PASS tukuche: 31 passed; not applicable: lock, frozen, faults
    ...
    signoff: pad-list         passed     13 s
    signoff: handoff          passed     33 s
    signoff: 26 of 26 steps passed

The 22 steps between them (keep-out, ADC supply EM and nets, TM2.bR, IR
split, utilization, the clock report, flat and port timing in both modes at
three corners, scan shift, start-up and pad list) passed as well. The
hand-off names commit 6ae8f18 in its manifest. Each level's record check
passed (0 figures missing from, and 0 recorded figures not measured
against, release 1.0's ``runs/signoff.csv``), and the main figures are
release 1.0's: partition setup +0.452 ns, hold +0.074 ns, 22.995 mW; chip
setup +0.645 ns, hold +0.026 ns, 99.43 mW, 28,037 cells at synthesis and a
die of 7,573,504 um2. The run took 88 minutes beside other runs; the
layout step took under ten minutes.
Release 1.0's own release run (run release-1.0) passed 26 of 26 steps with
the same two verdicts (``runs/release-1.0.rst``). The lock check is not
applicable in the clone, as for release 1.1.
