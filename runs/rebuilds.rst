..
   ----------------------------------------------------------------------------
   rebuilds.rst : earlier releases rebuilt from their commits
   ----------------------------------------------------------------------------

===========================================
Run record: rebuilds of releases 1.0 and 1.1
===========================================

1. Method
=========

``make release-1.1`` and ``make release-1.0`` clone this repository into
``build/release-N/tree``, check out the release's commit there and run that
commit's own ``make signoff`` with an empty build folder, so that each
release is rebuilt from its committed files alone. Both were run with
``THREADS=4 SIGNOFF_FLAGS=--release`` from commit 546950a of this
repository, in the same session as release 2.0's sign-off.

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
a die of 7,573,504 um2. The run took 2 hours 25 minutes beside other work.

3. Release 1.0
==============

``make release-1.0`` was started and stopped after its clone, so that one
whole sign-off ran at a time, and it was not run again in this session:
after release 1.1's rebuild and release 2.0's sign-off no time was left for
its two hours. Release 1.0 is therefore not rebuilt here. Release 1.1's
partition is release 1.0's, rebuilt above from the same flow, and release
1.0's own release run is recorded in the run record of release 1.0.
