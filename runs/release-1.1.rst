..
   ----------------------------------------------------------------------------
   release-1.1.rst : the release run of ECO 1
   ----------------------------------------------------------------------------

========================
Run record: release 1.1
========================

1. Run
======

Release 1.1 is commit 665b5fa. On a clean checkout of that commit with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` (run
release-1.1) rebuilt both levels of release 1.0 from the sources, applied
ECO 1 to the routed chip, ran ``signoff run signoff/search.toml --release``
and then ``signoff run signoff/tukuche-eco1.toml --release`` whole, and
then the project's own steps on the ECO's layout. It took 48 minutes, and
all 28 steps passed::

    signoff: layout           passed    543 s
    signoff: signoff-search   passed    697 s
    signoff: signoff-tukuche-eco1 passed   1450 s
    signoff: port-func-slow   passed      1 s
    signoff: handoff          passed     44 s
    signoff: unit             passed     81 s
    signoff: breaks           passed      4 s
    signoff: 28 of 28 steps passed

The release bars leave nothing open at either level. The record check
compared each level's main figures with ``runs/signoff.csv`` (16 of 16
items at each level). The last lines of the two reports::

    SIGNOFF PASS search: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS tukuche-eco1: 33 passed; not applicable: faults

A CI run of ``.ci/run`` on a clean clone of the same commit with an empty
HOME gave ``10 passed, 0 failed`` in 20.9 minutes.

A first release run on commit 1a6d0b9 (release-1.1-try1, 49 minutes)
rebuilt the layout from the empty folder in 571 s. Its routed DEFs of
``search``, ``tukuche`` and ``tukuche-eco1`` held the same components and
nets as those that runs search-e1 and eco-w3 had signed off, and its
``tukuche-eco1`` GDS had the same md5 sum, so release 1.0's databases are
rebuilt exactly and ECO 1 on them repeats. On that rebuilt release chip,
``signoff run signoff/tukuche.toml`` with the checks that give the recorded
figures and ``record`` (run rel10-record) passed the record check, 15 of 15
items; its bench is open only on the listed capture_reset miss. It ended ``SIGNOFF PASS`` at
both levels and passed 22 of 28 steps: the six port timing steps failed on
the ECO's 30 registers, which were on no scan chain. They were stitched into
chain 1 (``runs/eco-1.rst``, section 3) before this run.

2. Sign-off figures
===================

The main figures of both levels are given in the following table.

===================================  ===================  ===================
Figure                               search               tukuche-eco1
===================================  ===================  ===================
setup, func, slow (ns)               +0.452               +0.339
hold, func, fast (ns)                +0.074               +0.023
static IR, VDD / VSS (%)             0.034 / 0.024        0.420 / 0.301
power, workload, typical (mW)        23.00                99.76 (pads 36.5)
mutants, all / control               26 of 30 / 18 of 20  27 of 30 / 17 of 20
coverage, lines / branches (%)       98.8 / 97.7          99.2 / 98.8
cells at synthesis                   26,156               28,311
ECO: cells added, nets rerouted      \-                   462, 690
frozen items, goals                  \-                   5 of 5, 7 of 7
===================================  ===================  ===================

The chip's worst setup path ends in the scheduler's window start
``u_despreader.sel_first``, behind ECO 1's mux, and its worst hold path is
release 1.0's scan path of the history port.

3. Project checks
=================

The project's steps on the ECO's layout gave the results in the following
table.

=========================  ================================================================
Step                       Result
=========================  ================================================================
keepout                    0 faults on the DEF and the filled GDS
adc-supply-em              12 mA on every segment and via array, 0 faults
adc-supply-net             AVDD and AVSS apart in the DEF and the LVS extraction (390,025
                           nodes), 0 faults
tm2                        0 places closer than 5 um
ir-split                   VDD 0.420 + 0.034 = 0.454%, VSS 0.301 + 0.024 = 0.325%
utilization                floorplan and scan targets met (release 1.0's placement)
clocks                     insertion delay 2.508 ns, skew 0.363 ns, slow corner
flat timing                func setup +0.339 ns slow, hold +0.023 ns fast; shift setup
                           +1.249 ns slow, hold +0.023 ns fast
port timing                every target met in both modes at three corners; chip registers
                           in no chain 0
scan-shift                 chains of 3,181, 3,210, 3,181 and 3,180 flops, 0 mismatches
startup                    15,000 reads over 3,000 core cycles after reset, 0 unknown
pad-list                   64 pads, 0 disagreements
handoff                    21 files from build/tukuche-eco1, 0 faults, each SPEF from its
                           corner's extraction
unit                       97 of 97 cases on the released and the patched RTL
breaks                     region of 8 tags holds in every case (9,640 break phases)
=========================  ================================================================

4. Not checked
==============

At a release of over 10,000 cells the sign-off's DRC runs the kit's main
rules and density, not its extra rules. After the run,
``signoff run signoff/tukuche-eco1.toml --only drc`` without the release
bars on the same layout (run drc-eco1, GDS of the same md5 sum) ran all of
them with density and passed (3 of 3 items). The bond
pads' capacitance is outside the sign-off's parasitics. A break with a frame
in flight is judged leniently only (``runs/eco-1.rst``, section 5).
