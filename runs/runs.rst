..
   ----------------------------------------------------------------------------
   runs.rst : table of the runs that decided something
   ----------------------------------------------------------------------------

==========
Runs table
==========

Each row is one run of the flow or of the sign-off command. Slacks are at the
slow corner with 5% OCV and 250 ps setup uncertainty; hold is the worse of
the slow and fast corners. Placement figures use ideal clocks. Overflow is in
global-route tracks, DRC is the router's marker count, and area is the
standard-cell area in um2. The record named in the last column gives the
cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL / flow commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - place-1
     - search
     - f286f35
     - placement
     - 0.00
     - 0.00
     - -0.71
     - \-
     - \-
     - 672,885
     - first-placement
   * - place-1
     - tukuche
     - f286f35
     - placement
     - -1.86
     - -200.7
     - -0.29
     - \-
     - \-
     - 554,737
     - first-placement
   * - place-2
     - tukuche
     - dfdbfb4 RTL, 7d34a33 flow
     - placement
     - -0.83
     - -0.83
     - -0.39
     - \-
     - \-
     - \-
     - first-placement
   * - route-s1
     - search
     - dfdbfb4 RTL (partition unchanged since 13419f4), back-end stages of e0d73cc
     - extracted
     - +0.399 (sign-off +0.674)
     - 0.00
     - +0.072 (sign-off +0.093)
     - 1
     - 0
     - 700,739
     - first-full-pass
   * - route-t0
     - tukuche
     - committed floorplan of 7d34a33
     - global route
     - -0.725
     - -0.764
     - +0.069
     - 11,388
     - \-
     - \-
     - first-full-pass
   * - route-t11
     - tukuche
     - dfdbfb4 RTL, flow of e0d73cc
     - extracted
     - +0.768 (sign-off +1.003)
     - 0.00
     - +0.067 (sign-off +0.095)
     - 7
     - 0
     - 595,317
     - first-full-pass
   * - place-3
     - search
     - c4c654c
     - placement
     - 0.00 (worst +0.56)
     - 0.00
     - -0.71
     - \-
     - \-
     - 672,885
     - \-
   * - place-3
     - tukuche
     - c4c654c
     - placement
     - 0.00 (worst +0.45)
     - 0.00
     - -0.54
     - \-
     - \-
     - \-
     - \-
   * - route-s2
     - search
     - 13419f4 RTL, flow of a3bfe26
     - extracted
     - +0.459 (sign-off +0.673)
     - 0.00
     - +0.080 (sign-off +0.094)
     - 1
     - 0
     - 701,890
     - whole-signoff
   * - route-t12
     - tukuche
     - dfdbfb4 RTL, flow of d6e9f97
     - extracted
     - +0.528
     - 0.00
     - +0.111
     - 5
     - 0
     - 600,735
     - whole-signoff
   * - route-t13
     - tukuche
     - flow of 97c6fc4
     - global route
     - +0.367
     - 0.00
     - +0.061
     - 17
     - \-
     - 600,394
     - whole-signoff
   * - route-t14
     - tukuche
     - flow of 111c419
     - extracted
     - +0.940
     - 0.00
     - +0.046
     - 2
     - 0
     - 602,118
     - whole-signoff
   * - route-t15
     - tukuche
     - flow of ad98165
     - extracted
     - +0.677
     - 0.00
     - +0.089
     - 0
     - 0
     - 598,489
     - whole-signoff
   * - route-t16
     - both
     - flow of c829793
     - extracted
     - +0.681 (sign-off +0.940)
     - 0.00
     - +0.027 (sign-off +0.049)
     - 5
     - 0
     - 595,671
     - whole-signoff
   * - route-t17
     - tukuche
     - flow of 086ed61, reset muxes in the synchronizers and stages only
     - extracted
     - +0.696
     - 0.00
     - +0.110
     - \-
     - 0
     - 593,557
     - closure
   * - route-t18
     - tukuche
     - flow of 7f12dd3
     - routed, crossings only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - closure
   * - route-t19
     - tukuche
     - flow of f692859
     - global route, stopped
     - +0.829 (first routes)
     - \-
     - -0.135 (first routes)
     - 13
     - \-
     - \-
     - closure
   * - route-t20
     - both
     - flow of c2c19b3 (layout of 20e5c2e)
     - extracted
     - +0.633
     - 0.00
     - +0.099
     - 13
     - 0
     - 603,177
     - closure
   * - route-t21
     - both
     - flow of e5af2ce (layout of ffb3b73)
     - extracted
     - +0.563 (sign-off +0.506)
     - 0.00
     - +0.079 (sign-off +0.078)
     - 0
     - 0
     - 593,122
     - closure
   * - route-t22
     - both
     - flow of 91eb8b7 (layout of 6ae8f18)
     - extracted
     - +0.643 (sign-off +0.645)
     - 0.00
     - +0.081 (sign-off +0.026)
     - 4
     - 0
     - 590,809
     - release-1.0
   * - eco-w1
     - tukuche-eco1
     - ECO 1 of 2768bdd, FRAMES fix d7c20cc
     - ECO, sign-off whole
     - +0.279 (trial)
     - 0.00
     - +0.023
     - \-
     - 0
     - 596,205
     - eco-1
   * - eco-w2
     - tukuche-eco1
     - repair margins of the ECO's new nets
     - ECO, sign-off whole (stopped)
     - +0.276
     - 0.00
     - +0.025
     - \-
     - 0
     - 596,497
     - eco-1
   * - eco-w3
     - tukuche-eco1
     - leaves of sg13g2_buf_8
     - ECO, sign-off whole, recorded
     - +0.160
     - 0.00
     - +0.025
     - \-
     - 0
     - 596,548
     - eco-1
   * - search-e1
     - search
     - bench inside the patched chip
     - sign-off whole, recorded
     - +0.452
     - 0.00
     - +0.074
     - \-
     - 0
     - 702,371
     - eco-1
   * - release-1.1-try1
     - both
     - 1a6d0b9, clean checkout, empty build
     - make signoff --release
     - +0.160
     - 0.00
     - +0.025
     - \-
     - 0
     - 596,548
     - release-1.1
   * - eco-r4
     - tukuche-eco1
     - new registers on scan chain 1
     - sign-off, figures recorded
     - +0.339
     - 0.00
     - +0.023
     - \-
     - 0
     - 596,850
     - eco-1
   * - release-1.1
     - both
     - 665b5fa, clean checkout, empty build
     - make signoff --release
     - +0.339
     - 0.00
     - +0.023
     - \-
     - 0
     - 596,850
     - release-1.1
   * - trial-a
     - tukuche
     - 1540388 (new lane and channelizer), placed views of the partition
     - placement
     - -2.76
     - -47.69
     - -0.38
     - \-
     - \-
     - \-
     - area-recovery
   * - trial-b
     - both
     - a1b9695, release 1.x core, 350 um margins
     - extracted
     - +0.517 (chip), +0.345 (search)
     - 0.00
     - +0.043 (chip)
     - 0
     - 0
     - 502,609 / 655,098
     - area-recovery
   * - f2
     - tukuche
     - f69b189, core 1,911.36 x 1,908.90 um
     - global route
     - +0.641
     - 0.00
     - +0.073
     - 28
     - \-
     - 497,822
     - area-recovery
   * - f3
     - tukuche
     - f69b189, routability-driven placement
     - extracted
     - +0.609
     - 0.00
     - +0.031
     - 6 (first routes)
     - 0
     - 512,439
     - area-recovery
   * - f5
     - tukuche
     - 885a01b, a tree below every clock gate
     - sign-off slack, clocks, electrical
     - +0.811
     - 0.00
     - +0.062
     - \-
     - 0
     - 523,982
     - area-recovery
   * - r20a-clocks
     - both
     - a2ba277 layout, chip units with 130 clock gates
     - project clock report: skew 1.634 ns, insertion 3.543 ns (fail)
     - +0.811
     - 0.00
     - +0.062
     - \-
     - 0
     - 524,973
     - area-recovery
   * - r20-search
     - search
     - a2ba277, clean checkout (partition as frozen)
     - whole sign-off, SIGNOFF PASS
     - +1.168
     - 0.00
     - +0.060
     - \-
     - 0
     - 635,524
     - area-recovery
   * - g1
     - tukuche
     - chip units of release 1.1, core 1,926.24 um
     - extracted
     - +0.456
     - 0.00
     - +0.110
     - \-
     - 0
     - 544,242
     - area-recovery
   * - r20-chip
     - tukuche
     - 7276123 layout, core 1,929.60 x 1,927.80 um
     - sign-off --only, figures recorded
     - +0.621
     - 0.00
     - +0.066
     - \-
     - 0
     - 543,164
     - area-recovery
   * - release-2.0-try1
     - both
     - ff59508, clean checkout, empty build
     - make signoff --release: search PASS; chip 30 checks pass, mutants and record fail; 30 of 32 steps
     - +0.621
     - 0.00
     - +0.066
     - \-
     - 0
     - 543,164
     - release-2.0
   * - chip-r2
     - tukuche
     - 546950a, ID revision 0x02, outline unchanged
     - layout from synthesis, partition of release-2.0-try1
     - +0.783
     - 0.00
     - +0.061
     - 0
     - 0
     - 544,095
     - release-2.0
   * - v1
     - tukuche
     - 0f55e24 bench with l_drift_votes
     - sign-off --only design, bench, coverage, mutants: mutants 25 of 30 (bar 26), control 17 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-2.0
   * - rec3
     - tukuche
     - 0f55e24 on chip-r2's layout
     - sign-off --only with --record (rec2: bench, gatesim, size, placement, routing, parasitics, corners, power, slack, constrained, exceptions, goals; rec3: power and goals with the partition's report)
     - +0.840
     - 0.00
     - +0.026
     - \-
     - 0
     - 545,097
     - release-2.0
   * - rebuild-1.1
     - both
     - 665b5fa, clone, empty build
     - make release-1.1 --release: 28 of 28 steps, both SIGNOFF PASS
     - +0.339
     - 0.00
     - +0.023
     - \-
     - 0
     - 597,934
     - rebuilds
   * - drc-r2
     - tukuche
     - chip-r2's filled GDS (the release-2.0 GDS, same md5 sum)
     - sign-off --only drc without the release bars: 863 rules and density, 3 of 4 items; metal1_pin_Offgrid fails inside the kit's 512x64 SRAM
     - \-
     - \-
     - \-
     - \-
     - 2,048
     - \-
     - release-2.0
   * - ci-8e99e2f
     - both
     - 8e99e2f, clean clone, empty HOME
     - .ci/run: 11 of 11 steps in 50 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - README
   * - release-2.0-try2
     - both
     - 8e99e2f, clean checkout, empty build
     - make signoff --release: search SIGNOFF PASS (29); chip 31 checks pass, mutants fail (25 of 30); 31 of 32 steps; layout equal to chip-r2
     - +0.840
     - 0.00
     - +0.026
     - \-
     - 0
     - 545,097
     - release-2.0
   * - rebuild-1.0
     - both
     - 6ae8f18, clone, empty build
     - make release-1.0 --release (8 threads): 26 of 26 steps, both SIGNOFF PASS
     - +0.645
     - 0.00
     - +0.026
     - \-
     - 0
     - \-
     - rebuilds
   * - offgrid-1
     - tukuche
     - release-2.0's and release 1.1's chip GDS, the kit's SRAM GDS
     - the kit's metal1_pin_Offgrid rule alone, no marker limit: 4,096 markers on each chip, all in the kit's SRAM cell RM_IHPSG13_1P_BLDRV, equal to the kit's GDS
     - \-
     - \-
     - \-
     - \-
     - 4,096
     - \-
     - release-2.0
   * - align15
     - tukuche
     - 02ab3b6 bench and RTL; release 1.1's RTL
     - align alone at start 15 in both simulators: one detection of channel 6 judged wrongly by the bench; release 1.1's RTL the same
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - testbench document, section 8.5
   * - scan-en-1
     - tukuche
     - cd5d64b
     - scan_en check: passes under its own top; fails with the pad tied low, under the chip bench alone, and on the missing line without the plusarg
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - testbench document, section 8.3
   * - m20
     - tukuche
     - cd5d64b bench on the sign-off's mutated design
     - scan_en_tb built on mutants/mutated.v: mutant 20 with +scan_en_check fails (MISMATCH at 10186.235 ns), no mutant passes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - testbench document, section 8.3
   * - release-2.0-try3
     - both
     - 02ab3b6, clean checkout, empty build
     - make signoff --release stopped in the partition's sign-off: the design check refuses the bench's force into the chip (seen in CI of the same commit)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-2.0
   * - ci-cd5d64b
     - both
     - cd5d64b, clean clone, empty HOME
     - .ci/run: 10 of 12 steps; compare fails on the committed traces' bench digest, scan-en-check not run (waited for compare)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release-2.0
   * - release-2.0
     - both
     - cd5d64b, clean checkout, empty build
     - make signoff --release: search SIGNOFF PASS (29); chip 31 checks pass, mutants fail (25 of 30, 'tool:' row); scan-en-check passes; 32 of 33 steps; layout equal to chip-r2
     - +0.840
     - 0.00
     - +0.026
     - \-
     - 0
     - 545,097
     - release-2.0
   * - ci-bfc96ae
     - both
     - bfc96ae, clean clone, empty HOME
     - .ci/run: 12 of 12 steps in 56 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - README
   * - layout-1
     - tukuche
     - 4eaee70 RTL (output port and dwell-start mends)
     - global route stopped: 13 tracks of overflow after repair, bound 10
     - \-
     - \-
     - \-
     - 13
     - \-
     - \-
     - reset-mends
   * - layout-2
     - both
     - b7a0112 (bound 20)
     - routed: 0 router and 0 antenna violations; flow's figures at route (global-route estimates) chip +0.762 / +0.080, partition +1.227 / +0.074; at finish (extracted) chip -0.019 / +0.044, partition +1.197 / +0.077
     - -0.019
     - -0.043
     - +0.044
     - 13
     - 0
     - 544,812
     - reset-mends
   * - old-port
     - tukuche
     - release 2.0 layout (b3722bf rebuilt), router parasitics
     - port timing with the clear arcs on, func slow: ``out_`` setup -8.270, hold -1.463 ns from u_output_reset
     - -8.270
     - \-
     - -1.463
     - \-
     - \-
     - \-
     - reset-mends
   * - arcs-1
     - both
     - layout-2, router parasitics
     - flat timing with the clear arcs, chip reset's clear paths cut: 969 endpoints below +0.05 ns at the slow corner
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - arcs-2
     - both
     - layout-2, sign-off parasitics, OpenSTA
     - 12 flat and 12 port runs: only func slow fails (flat setup -3.092 ns, 390 endpoints, TNS -733 ns; port -2.967 ns)
     - -3.092
     - -733.1
     - +0.040
     - \-
     - \-
     - \-
     - reset-mends
   * - mut1
     - tukuche
     - 9c57d46
     - signoff --only mutants: 25 of 30, control 17 of 20; mutant 20 still counted
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - mut-search
     - search
     - 8c8cf2d
     - signoff --only mutants: 26 of 30, control 17 of 20, pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - pre-search, pre-chip
     - both
     - 8c8cf2d
     - signoff --only size,...,record: partition within the record; chip setup +0.165 ns against +0.840 recorded
     - +0.165
     - 0.00
     - +0.040
     - \-
     - \-
     - \-
     - reset-mends
   * - rec-chip2
     - tukuche
     - 8c8cf2d
     - signoff --only ... --record: chip figures of six checks written to runs/signoff.csv
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - compare-27
     - both
     - 8c8cf2d
     - make compare-trace 12 of 12 pass; make compare 12 of 12 equal over 3,241,174 clocks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - bench-27
     - tukuche
     - 7e9c2ed bench on the mended RTL
     - signoff --only lock,design,bench: 12 of 12 runs pass, 49.7 s of processor time
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - release-2.0-m
     - both
     - 5d8abdf, clean checkout, empty build
     - make signoff --release: search SIGNOFF PASS (29); chip fails mutants ('tool:' row) and record (wire length); flat-func-slow and port-func-slow fail (signoff/pending); 30 of 33 steps
     - +0.165
     - 0.00
     - +0.040
     - 13
     - 0
     - 545,808
     - reset-mends
   * - rec-wire
     - tukuche
     - release-2.0-m's layout
     - signoff --only routing,record --record: wire_length_um 2.1639e+06 written (commit 4229193)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - release-chip2
     - tukuche
     - 4229193 on release-2.0-m's build
     - signoff --release: 31 passed, mutants fail ('tool:' row); record 18 of 18
     - +0.165
     - 0.00
     - +0.040
     - \-
     - 0
     - 545,808
     - reset-mends
   * - ci-262cf44
     - both
     - 262cf44, clean clone, empty HOME
     - .ci/run: 12 of 12 steps in 2,369 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - flat-cases-27
     - both
     - release-2.0-m's layout, OpenSTA
     - flat timing bad-input cases: 4 bad cases fail as they must; good case exit 1 on the slow corner's clear miss
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - mut3
     - tukuche
     - 5d8abdf RTL, signoff 1.6d
     - signoff --only mutants: 25 of 30 (bar 26), control 17 of 20; survivor 20 counted, not set aside ('tool:' row stays)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - accdbg
     - tukuche
     - 5d8abdf RTL, bench copy with a reset-net probe
     - ring run from random start values, seeds 1 to 8: seed 2 stops on rtl/accumulator.sv:354 at the first core edge (core_rst_n powered up low, search_rst_n held high until that edge); seven pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - strict-antenna
     - tukuche
     - release-2.0-m's GDS
     - kit antenna deck with a diode counted only at the levels that join it: 0 markers in 31 rules
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - reset-mends
   * - drc-r3
     - tukuche
     - release-2.0-m's GDS
     - signoff --only drc without the release bars: 863 rules and density, 3 of 4 items; metal1_pin_Offgrid 2,048 markers, all inside the two 512x64 SRAMs (the kit's cell)
     - \-
     - \-
     - \-
     - \-
     - 2,048 (kit's cell)
     - \-
     - reset-mends
   * - ci-efae77f
     - both
     - efae77f, clean clone, empty HOME
     - .ci/run: 12 of 12 steps in 2,763 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - ci-c5a8af7
     - both
     - c5a8af7, clean clone, empty HOME
     - .ci/run: 12 of 12 steps in 1,979 s; chip mutants 25 of 30, control 17 of 20 ('tool:' row stays)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - reset-mends
   * - clears-probe
     - tukuche
     - release-2.0-m's layout, OpenSTA
     - flat func slow with the clear arcs: 390 failing endpoints by cleared flop (det_valid 341, det_channel 2, capture read_binary 20, overflow_seen 18, engine phase 2, record FIFO write_pointer 6, and a scan lockup latch at 0.000)
     - -3.092
     - -733.148
     - \-
     - \-
     - \-
     - \-
     - reset-mends
