..
   ----------------------------------------------------------------------------
   integration.rst : notes for chip integration and the analog team
   ----------------------------------------------------------------------------

============================
Tukuche-PS Integration Notes
============================

1. Design
=========

Tukuche-PS is handed to chip integration as the chip level ``tukuche``, a
die of 2,630 x 2,630 um with 64 pads, a seal ring and fill. The hardened
search partition (instance ``u_search``, cell ``search``) is merged into the
chip's layout. The dual 10-bit ADC (instance ``u_adc``, cell ``adc_dual10``)
is a black box. The chip was placed, routed and signed off around the ADC's
abstract and timing views, and the layout carries an empty cell of that name
for the analog team to fill.

Coordinates are in um from the die's lower-left corner, as in the routed
chip's DEF and GDS. The pads, their sites and their bond-pad centres are
listed in the Tukuche-PS Pad List, which is generated from the routed chip.

Every figure names the run that produced it. Run route-t22 of the runs table
rebuilt the layout of both levels. The chip's layout changed and the
partition's did not. Run release-1.0 is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit 6ae8f18. It found the
route-t22 layout up to date, signed off the partition and then the chip
against the release bars, ran the project's own checks on the final layouts
and built the hand-off folder. Figures read from the layout itself
(placement, cells, nets, wire lengths, scan chains and fill) are given as
route-t22's, since that is the layout that release-1.0 signed off.

Run release-1.0 passed all 26 of its steps and ended with exit status 0.
Both sign-off runs ended in ``SIGNOFF PASS``, the partition with 29 checks
passed and the chip with 32. An earlier release run on route-t21
(release-try1) failed the clock report, and section 4.1 gives the skew
before and after the fix.

Release 1.1 is release 1.0's routed chip with ECO 1 (the capture break of
the Tukuche-PS Interface Description, section 3.4), and the hand-off folder
of release 1.1 is built from the ECO's layout (``build/tukuche-eco1``). The
ECO adds 462 cells in free sites north of the partition and in the east
channel, and moves, resizes or removes no released cell. Its sign-off holds
the ports, pins, pin order, outline and placement frozen against the
release database, so the ADC's instance, pins, keep-out, supply routes and
pads in sections 2 to 7 are those of route-t22. The nets that the ECO routes
again are the nets of its new cells and 55 released nets that feed them;
none is a net of the ADC. Figures of the ECO's own run are given where they
differ, under its run name (``runs/eco-1.rst``).

2. ADC merge
============

2.1 Placement
-------------

The floorplan script centres the ADC on the core's south edge in orientation
N, with its digital pins facing north. Its lower edge sits on the first row
boundary at least 30 um above the core's south edge, so the keep-out's south
edge falls just inside the core and the core ring passes outside it. The
placement is given in the following table.

=========================  ==========================================  ==========
Item                       Value                                       Source
=========================  ==========================================  ==========
Cell                       ``adc_dual10``, LEF class BLOCK, origin     abstract
                           0 0, symmetry X Y
Instance                   ``u_adc``, FIXED                            route-t22
Origin                     (1165.92, 412.02)                           route-t22
Orientation                N (no rotation or mirror in the GDS)        route-t22
Outline                    (1165.92, 412.02) to (1585.92, 732.02),     route-t22
                           420 x 320 um
Keep-out                   (1135.92, 382.02) to (1615.92, 762.02),     route-t22
                           30 um on every side
Centre, x                  1375.92, the core's centre (die centre      route-t22
                           1376.00)
Core's south edge          381.78                                      route-t22
=========================  ==========================================  ==========

The DEF entry of the instance reads
``- u_adc adc_dual10 + FIXED ( 1165920 412020 ) N ;`` at 1,000 units per um.
In the route-t22 GDS the cell ``adc_dual10`` holds no shapes and no
instances, and the top cell ``tukuche`` places it once at (1165.92, 412.02)
without rotation. The analog team's layout replaces that cell under the same
name. Its origin must be the lower-left corner of the 420 x 320 um outline,
and it must stay within the outline, as the abstract states.

2.2 Pins and nets
-----------------

Every pin is on Metal2. The digital pins sit on the north edge on a 4.8 um
pitch, and the analog and supply pins on the south edge, in the order of the
pads below them. The pins and their nets in the route-t22 DEF are listed in
the following table. The x position is the pin's left edge in the cell's own
coordinates. North pins span y 319 to 320, the narrow south pins y 0 to 1 and
the supply pins y 0 to 2.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 16 18 30

   * - Pin
     - Edge
     - Size (um)
     - x (um)
     - Net (route-t22)
     - Other end
   * - ``data_i[9:0]``
     - north
     - 0.26 x 1.0
     - 162.11 + 4.8 n
     - ``_00101_`` to ``_00110_``
     - D of ``u_capture.sample[10]`` to ``[19]``
   * - ``clk``
     - north
     - 0.26 x 1.0
     - 210.11
     - ``adc_clock_pin37640``
     - ``adc_clock_pin_buffer37640`` (sg13g2_buf_8), fed from the
       ``adc_clk`` pad
   * - ``data_q[9:0]``
     - north
     - 0.26 x 1.0
     - 214.91 + 4.8 n
     - ``_00111_`` to ``_00120_``
     - D of ``u_capture.sample[0]`` to ``[9]``
   * - ``AVDD``
     - south
     - 12 x 2
     - 23.76 and 383.76
     - ``AVDD``
     - pin ``pad`` of ``u_pad_s05_avdd`` and ``u_pad_s14_avdd``
   * - ``AVSS``
     - south
     - 12 x 2
     - 64.08 and 343.92
     - ``AVSS``
     - pin ``pad`` of ``u_pad_s06_avss`` and ``u_pad_s13_avss``
   * - ``vin_ip``
     - south
     - 2 x 1
     - 108.92
     - ``_00121_``
     - pin ``padres`` of ``u_pad_s07_adc_vin_ip``
   * - ``vin_in``
     - south
     - 2 x 1
     - 148.76
     - ``_00122_``
     - pin ``padres`` of ``u_pad_s08_adc_vin_in``
   * - ``vref_p``
     - south
     - 2 x 1
     - 189.08
     - ``_00125_``
     - pin ``padres`` of ``u_pad_s09_adc_vref_p``
   * - ``vref_n``
     - south
     - 2 x 1
     - 228.92
     - ``_00126_``
     - pin ``padres`` of ``u_pad_s10_adc_vref_n``
   * - ``vin_qp``
     - south
     - 2 x 1
     - 268.76
     - ``_00123_``
     - pin ``padres`` of ``u_pad_s11_adc_vin_qp``
   * - ``vin_qn``
     - south
     - 2 x 1
     - 309.08
     - ``_00124_``
     - pin ``padres`` of ``u_pad_s12_adc_vin_qn``

The numbered net and buffer names come from synthesis and repair and change
from one build to the next. The pins and the far ends do not. The capture
register holds I in its bits 19 to 10 and Q in bits 9 to 0. The ADC's clock
pin has a buffer of its own beside the keep-out, placed with its origin at
(1372.80, 763.56) in route-t22. The buffer is fed straight from the
``adc_clk`` pad, whose net also feeds the test-mode clock multiplexer of the
capture flops (``u_clock_reset.u_adc_clock_mux``), so the converter never
sees ``core_clk``.

The abstract blocks Metal1 and Metal3 to TopMetal2 over the whole outline.
Metal2 is blocked too, but for a clearance of 0.3 um around each signal pin
and 1.0 um around each supply pin, in strips 1.3 um deep at the north edge
and 3 um deep at the south edge. In route-t22 each signal net crosses the
keep-out straight to its pin on Metal2 at 0.2 um width and ends on the pin
shape, 0.48 um inside the outline at the north edge and 0.52 um at the south
edge. The supply routes end at the outline's edge, where the abstract's
supply pins start, so the ADC's layout must draw those pins from its edge.

The six analog nets leave their pads at the ``padres`` pin, behind the pad's
secondary protection. The kit's netlist of sg13g2_IOPadAnalog gives that
path a series resistor of 586.9 ohm with diodes to the pad ring's IOVDD and
IOVSS. The nets are routed by the router at the default width of 0.2 um, on
Metal2 to Metal5 in the core ring band under the core ring (TopMetal1 and
TopMetal2) and on Metal2 through the keep-out. ``vin_ip`` runs on Metal4 and
Metal5 over the west AVDD route of section 3.1. The two nets of a pair
differ in length, as the following table gives for route-t22.

========  ====================  ============================================  ===========
Net       Pad                   Length by layer (um)                          Total (um)
========  ====================  ============================================  ===========
vin_ip    south 7               Metal2 31.1, Metal4 61.5, Metal5 79.7         172.3
vin_in    south 8               Metal2 92.0, Metal3 12.1                      104.1
vref_p    south 9               Metal2 31.1, Metal4 61.5, Metal5 103.2        195.8
vref_n    south 10              Metal2 31.1, Metal4 61.5, Metal5 195.4        287.9
vin_qp    south 11              Metal2 31.1, Metal4 61.5, Metal5 287.5        380.1
vin_qn    south 12              Metal2 31.1, Metal4 63.2, Metal5 380.9        475.1
========  ====================  ============================================  ===========

2.3 Keep-out
------------

The keep-out is a hard placement blockage from (1134.92, 381.02) to
(1616.92, 763.02), 1 um wider than the keep-out because a cell's wells reach
up to 0.4 um past its outline. It is also a routing blockage on every layer
from Metal1 to TopMetal2, in four bands around the macro, with one slot on
Metal2 at each connected pin (the pin widened by 1.44 um on each side). No
power grid is drawn over the ADC or its keep-out, and no wire crosses the
macro.

The keep-out check of run release-1.0 found 0 faults on the route-t22 DEF
and on the filled GDS. It lists 31 drawn shapes within 30 um of the ADC, all
on the ADC's own 29 pin nets (the four supply legs of AVDD and AVSS, the 20
data nets, the clock net and the six analog nets).

2.4 No-fill marks and fill
--------------------------

The layout script draws the kit's no-fill marks (datatype 23) over the ADC's
outline grown by 30 um, which is exactly the keep-out box, on every layer
that is filled: Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2.
The kit bounds a GatPoly no-fill mark to 400 x 400 um (GFil.i), so that mark
is drawn as two pieces, (1135.92, 382.02) to (1375.42, 762.02) and
(1375.92, 382.02) to (1615.92, 762.02). The 0.5 um gap between them is
narrower than any fill tile. The kit's fill script then fills TopMetal1 and
TopMetal2, and the project's own fill script fills Activ, GatPoly and Metal1
to Metal5. Both leave out the marked area.

What the fill leaves empty was read from the route-t22 GDS with KLayout and
is given in the following table. Nearest fill is the gap between the keep-out
box and the closest fill shape outside it.

=============  ==================  ======================  ====================
Layer          No-fill mark        Fill in the keep-out    Nearest fill (um)
=============  ==================  ======================  ====================
Activ          one, whole box      none                    2.52
GatPoly        two pieces          none                    2.42
Metal1         one, whole box      none                    0.215
Metal2         one, whole box      none                    0.215
Metal3         one, whole box      none                    0.215
Metal4         one, whole box      none                    0.215
Metal5         one, whole box      none                    0.215
TopMetal1      one, whole box      none                    2.13
TopMetal2      one, whole box      none                    2.13
=============  ==================  ======================  ====================

The only drawn shapes in the keep-out are 31 Metal2 wires of the ADC's pin
nets. The chip's DRC of run release-1.0 ran 591 of the kit's rules and the
density checks with the ADC's cell empty, and found no marker. It does not
count 953 markers inside the pad cells, where a bond pad meets its I/O cell
(the Pad.fR rules). At the release bar sign-off leaves out the kit's extra
rules for a design of over 10,000 cells. A DRC run without the release bars
on the same layout (drc-t22) ran all 863 rules with density and found no
marker either. The merged
layout needs a DRC of its own, since the ADC's shapes add to the density
windows over it, and an LVS of its own with the ADC's netlist in place of
the black box.

3. ADC supplies
===============

3.1 Pads and routes
-------------------

AVDD and AVSS each have two sg13g2_IOPadAnalog pads on the south side, at
sites 5 and 14 (``u_pad_s05_avdd``, ``u_pad_s14_avdd``) and at sites 6 and 13
(``u_pad_s06_avss``, ``u_pad_s13_avss``). The supply enters at the pad's
``pad`` pin, which does not pass the pad's series resistor. Each pad has a
route of its own to the nearest ADC pin of its net, drawn by the flow ahead of
signal routing as a special wire 10 um wide. A route climbs from the pad on
Metal2, crosses on Metal3 between the pads' top edge and the keep-out, and
climbs again on Metal2 through the keep-out's slot to the pin. A 21 x 21 Via2
array (441 cuts) joins Metal2 and Metal3 at each turn.

The routes of route-t22 are given in the following table. Lengths are along
the wire's centre line.

========  ===============  ===================  ============================  ===================
Net       Pad              Metal2 from pad      Metal3 crossing               Metal2 to ADC pin
========  ===============  ===================  ============================  ===================
AVDD      south 5          x 912.49, 16.0 um    y 330, 293.2 um               x 1195.68, 87.0 um
AVDD      south 14         x 2100.49, 31.0 um   y 345, 554.8 um               x 1555.68, 72.0 um
AVSS      south 6          x 1044.49, 31.0 um   y 345, 201.5 um               x 1236.00, 72.0 um
AVSS      south 13         x 1968.49, 16.0 um   y 330, 462.7 um               x 1515.84, 87.0 um
========  ===============  ===================  ============================  ===================

3.2 Current density
-------------------

The routes are sized by the technology LEF's DC current densities, which are
2 mA per um of width on Metal2 to Metal5 and 0.4 mA per cut on the vias.
Either pad of a net may carry the ADC's whole 12 mA, so every segment and
every via array is held to 12 mA on its own. At that current a wire needs
6 um (the specification's floor is 7 um) and a via array 30 cuts. The ADC
supply EM check of run release-1.0 gave the results in the following table.

=====================  ==============  ============  ==========  ========
Shape                  Size            Limit (mA)    Count       Faults
=====================  ==============  ============  ==========  ========
Metal2 wire            10.00 um        20.0          8           0
Metal3 wire            10.00 um        20.0          4           0
Via2 array             441 cuts        176.4         8           0
=====================  ==============  ============  ==========  ========

The check reads the routed DEF only. The current paths inside the pad cells,
the bond pads and the ADC are not checked.

3.3 Separate nets
-----------------

The ADC supply net check of run release-1.0 found 0 faults in the route-t22
DEF and in the sign-off LVS extraction of the filled GDS. Its figures are
given in the following table.

=====================  ==========================================================
Input                  Result
=====================  ==========================================================
DEF, AVDD              7 connections, 2 analog pads, the ADC's AVDD pin
DEF, AVSS              7 connections, 2 analog pads, the ADC's AVSS pin
DEF, rails             VDD 14, VSS 13, IOVDD 8 and IOVSS 8 connections, none to
                       the ADC or to an analog pad's ``pad`` pin
LVS extraction         387,937 nodes and 235,902 rail pins, none on the net of
                       AVDD or AVSS, and AVDD apart from AVSS
=====================  ==========================================================

The chip's own LVS passed 26 of 26 items in run release-1.0, comparing
117,802 instances, 32,995 nets and 40 ports. LVS treats the analog pads as
black boxes. In the kit's netlist of sg13g2_IOPadAnalog each pad has a clamp
and two diodes to the pad ring's IOVDD and IOVSS, so AVDD and AVSS are
separate DC nets but share those protection paths with the I/O supplies.

4. Clocks, modes and reset
==========================

4.1 Clocks
----------

The three source clocks are asynchronous to each other. They are listed in
the following table, with the pad sites of the Tukuche-PS Specification,
section 6.3.

==================  ==============  ====================  =====================================
Clock               Pad             Period                Use
==================  ==============  ====================  =====================================
``core_clk``        north 1         8.333 ns (func),      all core logic and SRAMs, and every
                                    40 ns (shift)         flop in shift mode
``adc_clk``         south 4         25 ns                 ADC and the capture write side
``ring_clk``        north 5         100 ns                register ring serial logic
``out_clk``         east 9, out     33.332 ns             core_clk / 4, forwarded with the
                                                          output port (core_clk in test mode)
==================  ==============  ====================  =====================================

Every clock is signed off with 250 ps of setup and 50 ps of hold
uncertainty and 5% on-chip variation, and every input pad with a 1.0 ns
transition at the board. Sign-off times each corner on the kit's own
standard-cell Liberty (revision 0.1.4), the files that synthesis and the
router's repairs read, with the kit's pad library of the same corner. The
clock trees are described in the Tukuche-PS Specification, section 7.1.
Their figures are given in the following table, the insertion delay and
skew at the slow corner and the slew at the typical one.

==================================  ==============  ====================  ==============
Figure                              Limit           Measured              Run
==================================  ==============  ====================  ==============
core_clk insertion delay from pad   3.5 ns          2.495 ns              release-1.0
core_clk skew, both levels          0.6 ns          0.351 ns              release-1.0
Clock pin slew, chip / partition    150 ps          57.8 / 66.2 ps        release-1.0
==================================  ==============  ====================  ==============

The skew is taken over 12,226 register clock pins of both levels, 7,354 of
them in the partition. It runs from 2.144 ns at the lock-up latch
``scan_lockup_2`` (pin GATE_N) to 2.495 ns at
``u_search/u_accumulate.carried[41]``, which is also the latest clock pin of
all and sets the insertion delay. The SRAM clock pins are tapped earlier, at
1.983 to 2.051 ns, and the chip's four SRAM taps hang on the north band's
tree (``core_clk_north_net`` and ``clknet_0_core_clk_north_net``). In
release-try1 three of those taps hung on the band's delay chain, and the
skew read 0.612 ns, over the limit. Sign-off's own clock check, which holds
the registers on port paths near their clock's mean arrival and every
register clock pin to 150 ps at the typical corner, passed 13 of 13 items in
release-1.0.

4.2 Modes and straps
--------------------

The chip is timed in two modes. Their straps and clocks are given in the
following table.

=======  ===========  =========  ========  ==========  ==========  ==========
Mode     test_mode    scan_en    rst_n     core_clk    adc_clk     ring_clk
=======  ===========  =========  ========  ==========  ==========  ==========
func     0            0          free      120 MHz     40 MHz      10 MHz
shift    1            1          held 1    25 MHz      held 0      held 0
=======  ===========  =========  ========  ==========  ==========  ==========

``test_mode`` is a static strap. In normal operation both ``test_mode`` and
``scan_en`` are held at 0 (Tukuche-PS Interface Description, section 2). In
test mode the clock multiplexers put the capture and ring flops on
``core_clk``, and ``out_clk`` forwards ``core_clk`` itself. A capture cycle
in test mode is not a mode of its own and is not timed, and no test patterns
are part of the hand-off.

4.3 Reset sequence
------------------

``rst_n`` (north 4) asserts asynchronously in every domain and is released
through a two-flop synchronizer in each. The board must hold it low for at
least 300 ns with all three clocks running. After the release every unit is
disabled, and the host programs the settings and then sets the enables. A
host that wants the first dwell to start at tag 0 sets SEARCH_EN before
CAPTURE_EN. The host must leave at least 64 idle ring bits after releasing
``rst_n``. The earliest start bit that the ring accepts is sampled at the
67th rising edge of ``ring_clk`` after ``rst_n`` rises, and the ring must not
be used while ``core_clk`` is stopped. The Tukuche-PS Interface Description
gives the details in sections 3.1 (chip reset, RESET.CAPTURE after reset),
3.2 (unit soft resets), 3.3 (test mode) and 4.1 and 4.3 (ring start-up and
access).

Every test-mode reset bypass is one kit mux cell, an sg13g2_mux2_1 inside
``reset_mux``. There is one after each domain's synchronizer (core, ADC and
ring), one after each of the eight unit reset stages, and one at the
capture FIFO's read-side release, 12 in the route-t22 netlist. Repair sized
the cells of three unit stages (``u_channelizer_reset``, ``u_record_reset``
and ``u_search_reset``) up to sg13g2_mux2_2. With ``test_mode`` at 0 each
cell passes its synchronizer or stage flop. In shift mode it passes
``rst_n``, which the tester holds high, so shifting through the stage flops
clears nothing. Because each
bypass is a single cell, case analysis on ``test_mode`` removes it, and the
chip's crossings check verifies the reset entry of ``rst_n`` in func mode
(8 crossings, passed in release-1.0).

``rst_n`` is bounded to two core periods (16.666 ns) from its pad to every
reset pin. At the slow corner the worst recovery slack of that bound is
+12.877 ns, at the first stage of the ADC domain's synchronizer, and its
worst slack at any pin is +11.187 ns, at the bypass input of the capture
read side's mux (release-1.0).

5. Scan chains
==============

Four chains run from the chip's ``scan_in[k]`` pad through a segment at the
chip level, a lock-up latch, the partition's ``scan_in[k]`` pin and a
segment in the partition to the partition's ``scan_out[k]`` pin, which drives
the chip's ``scan_out[k]`` pad. The chains of route-t22 are given in the
following table.

=====  ================  ================  =============  ==============  ==========  ===========
Chain  scan_in pad       scan_out pad      Chip flops     Partition       Total       Lock-up
                                                          flops           flops       latches
=====  ================  ================  =============  ==============  ==========  ===========
0      north 11          west 7            1,343          1,838           3,181       30
1      north 12          west 8            1,343          1,837           3,180       50
2      west 3            west 11           1,343          1,838           3,181       6
3      west 4            west 12           1,343          1,837           3,180       2
=====  ================  ================  =============  ==============  ==========  ===========

The port timing step of release-1.0 counted the same chains and found every
chip-level register but the macros (5,456) in one of them.

A lock-up latch is an sg13g2_dllrq_1, open while the clock of the flop before
it is low. Every chain has one at the end of each of its two segments. The
chip's segments also have one at every change of clock root (the
``core_clk`` pad or a clock multiplexer), 28, 48, 4 and 0 in chains 0 to 3.
Each chip segment ends on a flop of the partition's clock root, so its end
latch and the partition's scan input share ``core_clk`` in func mode too. No
segment ends on a synchronizer flop, and no latch follows a synchronizer
stage. The SRAMs and the ADC are not in the chains. A chain needs as many
shift clocks as it holds flops, and its latches add none.

Shift runs on ``core_clk`` at 25 MHz with ``test_mode`` and ``scan_en``
at 1. Each chain ends on the partition's lock-up latch, so ``scan_out``
changes after the falling edge of ``core_clk``. Its 4 mA pad drives the
10 pF board load. At the slow corner ``scan_out[0]`` reaches its pad
13.44 ns after the falling edge at the ``core_clk`` pad, which leaves
+1.313 ns against the tester's strobe 5 ns before the next rising edge
(release-1.0). The shift figures of release-1.0 are given in the following
table.

=========================================  ===================================
Figure                                     Result
=========================================  ===================================
Shift simulation of all four chains        0 mismatches, 3,197 or 3,198 cycles
                                           a chain
Setup, slow corner, chip level             +1.313 ns
Hold, fast corner, chip level              +0.026 ns
Setup, slow corner, flat across levels     +1.249 ns
Hold, fast corner, flat across levels      +0.026 ns
=========================================  ===================================

6. Board timing at the pads
===========================

6.1 Budgets
-----------

A budget with a reference clock is signed off against that clock at its
pad. The budgets of the specification and of the tester are given in the
following table. Every output carries the 10 pF board load.

====================================  ==================  ==================================
Port                                  Reference           Budget
====================================  ==================  ==================================
``ring_in``                           ``ring_clk`` pad    input delay 0 to 40 ns
``ring_out``                          ``ring_clk`` pad    output delay 0 to 45 ns
``out_data[7:0]``, ``out_valid``,     ``out_clk`` pad     output delay 0 to 15 ns
``out_last``
``irq``                               none                16.666 ns from its register
``scan_in[3:0]``, every mode          ``core_clk`` pad    input delay 0 to 5 ns
``scan_out[3:0]``, func mode          none                16.666 ns from the last latch
Every input, shift mode               ``core_clk`` pad    input delay 0 to 5 ns
Every output, shift mode              ``core_clk`` pad    output delay 0 to 5 ns
====================================  ==================  ==================================

The output port's timing and the ring's signalling are specified in the
Tukuche-PS Interface Description, sections 6.1 and 4.1. ``irq`` is
asynchronous to the host, and ``scan_out`` means nothing outside test mode,
so both are only bounded.

6.2 Slack at the pads
---------------------

The worst slack of each group of ports in the chip's sign-off report of run
release-1.0 is given in the following table, at the slow and fast corners.

==================================  ===============  ===============  ===============  ===============
Ports                               Setup, slow      Setup, fast      Hold, slow       Hold, fast
==================================  ===============  ===============  ===============  ===============
``ring_in``, func                   +55.355 ns       +57.565 ns       not listed       not listed
``ring_out``, func                  +43.419 ns       +49.886 ns       +9.962 ns        +4.130 ns
``out_``, func                      +8.480 ns        +9.185 ns        +6.446 ns        +7.418 ns
``irq``, func                       +10.317 ns       +14.030 ns       \-               \-
``scan_out``, func                  +5.321 ns        +11.798 ns       \-               \-
``scan_in``, func                   not listed       not listed       +1.154 ns        +0.243 ns
Outputs, shift                      +1.313 ns        +8.571 ns        +7.040 ns        +2.792 ns
Inputs, shift                       +29.789 ns       +32.571 ns       +1.154 ns        +0.243 ns
==================================  ===============  ===============  ===============  ===============

The report gives each register's worst path, and in func mode no
``ring_in`` hold path is the worst at its register, so that slack is not
listed. The port timing step of the same run gives it as +1.409 ns at the
slow corner and +0.515 ns at the fast one. In func mode the setup of
``scan_in`` is cut, since ``scan_en`` at 0 selects the functional data pin
at every scan flop, and no ``scan_in`` setup path is listed.

The output pads are slow into 10 pF. At the slow corner the 16 mA pads of the
``out_`` port switch with a 3.75 ns transition, and the 4 mA pads of
``ring_out`` and ``scan_out`` with 14.17 ns. ``ring_out`` reaches its pad
11.33 ns after the rising edge at the ``ring_clk`` pad (release-1.0). The
board's receivers must accept these edges. The output pads' Liberty
capacitance limits lie below 10 pF, so sign-off holds each pad's load to the
range of its own timing tables instead (Tukuche-PS Specification, section
6.3).

7. ADC timing
=============

7.1 Views and window
--------------------

The ADC's Liberty views give the converter's own corner. Its data are valid
10 ns after the rising edge at ``clk`` in the slow view (1.08 V, 125 C) and
6 ns after it in the typical view (1.20 V, 25 C), and in the fast view
(1.32 V, -40 C) they change 2 ns after it at the earliest. These delays hold
at the lightest load and grow by 1.5, 1.0 and 0.65 ns per pF. The clock pin
is 0.01 pF with a transition limit of 0.3 ns, and every data pin drives up to
0.3 pF. Sign-off times each corner with the view of that corner.

AVDD is a supply of its own, so the converter need not sit at the corner of
the core. The project's port timing step (``scripts/port_timing.tcl``, run by
``make signoff`` in both modes at three corners) therefore also applies the
specification's whole window, valid 10 ns and held 2 ns, at every corner.
Its window setup figure puts the 10 ns valid time in place of the view's
clock-to-data delay, and its window hold figure puts the 2 ns hold time in
place of it, both without derate. Both figures are given below.

7.2 Slack at the capture flops
------------------------------

Each data pin drives the D input of one capture flop
(``u_capture.sample[0]`` to ``[19]``), placed beside the keep-out. In func
mode the flops run on ``adc_clk``, the clock of the converter's ``clk`` pin.
In shift mode the tester holds ``adc_clk`` low. The capture flops then run on
``core_clk`` through the ADC clock multiplexer and shift through their scan
inputs, which are timed at the 40 ns shift period. The converter's ``clk``
pin is static, so its data pins launch nothing and the flops' D inputs are
not timed in shift.

The slack at the capture flops in run release-1.0 is given in the following
table. Each entry is the worst of the 20 data pins, with the pin named. The
port timing step writes every pin's figures, all 20 in each mode and corner,
to ``build/port_timing/port_timing_adc_MODE_CORNER.tsv``. Sign-off's own
report of the same run gives the view slacks within 3 ps of these.

.. list-table::
   :header-rows: 1
   :widths: 8 32 20 20 20

   * - Mode
     - Figure
     - Slow
     - Typical
     - Fast
   * - func
     - Setup, view of the corner
     - +14.800 ns, ``data_q[4]``
     - +18.807 ns, ``data_q[4]``
     - +22.904 ns, ``data_q[4]``
   * - func
     - Hold, view of the corner
     - +8.497 ns, ``data_q[0]``
     - +5.041 ns, ``data_i[0]``
     - +1.430 ns, ``data_i[0]``
   * - func
     - Setup, valid 10 ns
     - +15.354 ns, ``data_q[4]``
     - +15.139 ns, ``data_q[4]``
     - +15.022 ns, ``data_q[4]``
   * - func
     - Hold, held 2 ns
     - +0.987 ns, ``data_q[6]``
     - +1.334 ns, ``data_i[7]``
     - +1.525 ns, ``data_i[7]``
   * - func
     - Data pins timed and met
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - func
     - Scan inputs, setup
     - +23.457 ns
     - +23.970 ns
     - +24.257 ns
   * - func
     - Scan inputs, hold
     - +0.520 ns
     - +0.305 ns
     - +0.176 ns
   * - func
     - ``clk`` pin slew, limit 0.3 ns
     - 0.059 ns
     - 0.037 ns
     - 0.025 ns
   * - func
     - Other digital pins
     - none
     - none
     - none
   * - shift
     - Data pins timed
     - 0 of 20
     - 0 of 20
     - 0 of 20
   * - shift
     - Capture flops on ``core_clk``
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - shift
     - Scan inputs, setup at 40 ns
     - +38.457 ns
     - +38.970 ns
     - +39.257 ns
   * - shift
     - Scan inputs, hold
     - +0.520 ns
     - +0.305 ns
     - +0.176 ns
   * - shift
     - ``clk`` pin
     - held at 0
     - held at 0
     - held at 0
   * - shift
     - Other digital pins
     - none
     - none
     - none

The capture flops of the named pins are ``u_capture.sample[4]``
(``data_q[4]``), ``u_capture.sample[0]`` (``data_q[0]``),
``u_capture.sample[10]`` (``data_i[0]``), ``u_capture.sample[6]``
(``data_q[6]``) and ``u_capture.sample[17]`` (``data_i[7]``). In the hold
rows other pins read within 1 ps of the one named, and in the held 2 ns row
``data_i[0]`` reads the same at every corner. The pin named is the one that
the port timing step reports. The scan inputs are those of the capture
flops. The worst scan-input setup is at ``u_capture.sample[13]`` at the
slow corner and at ``u_capture.sample[6]`` at the typical and fast ones.
The worst scan-input hold is at ``u_capture.sample[19]``, whose scan input
follows the capture FIFO's ``memory[8][2]`` in its chain. The view has no
digital pin besides ``clk`` and the 20 data pins, so no other pin is timed.

7.3 Capture crossing
--------------------

The ADC's data reach the capture flops in the converter's own clock domain,
so the crossing into the core lies behind the capture, at the 16-word FIFO
of the Tukuche-PS Specification, section 4.1. The chip's crossings
configuration lists the FIFO as three entries, and their items in the chip's
sign-off report of run release-1.0 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 38 16 30 16

   * - Item
     - Clocks
     - What is crossed
     - Result
   * - ``synchroniser/u_capture.u_fifo.write_gray``
     - ``adc_clk`` to ``core_clk``
     - Gray-coded write pointer, a two-flop synchronizer a bit
     - pass, 5 crossings
   * - ``synchroniser/u_capture.u_fifo.read_gray``
     - ``core_clk`` to ``adc_clk``
     - Gray-coded read pointer, a two-flop synchronizer a bit
     - pass, 5 crossings
   * - ``qualified/u_capture.u_fifo.memory``
     - ``adc_clk`` to ``core_clk``
     - FIFO words into ``u_channelizer.u_filter.history``, read only once
       the synchronized write pointer counts them
     - pass, 320 crossings (16 words of 20 bits)

The capture's other crossings pass in the same check. The capture enable
(``core_clk`` into ``adc_clk``) and the overflow toggle (``adc_clk`` into
``core_clk``) are two of the 4 crossings of the control-bit entry, and the
capture soft reset is covered by the reset entries of
``u_clock_reset.capture_active`` (2 crossings) and of
``u_clock_reset.u_adc_reset_sync.second_stage`` (1 crossing). The check
passed 12 of 12 items and found 0 unlisted crossings in func mode. It checks
structure only, leaving Gray coding, pulse widths and the data's stability
to the bench, and it does not search shift mode.

The constraints bound every path from ``adc_clk`` into the core to
16.666 ns and every path into a synchronizer's first stage to one core
period (8.333 ns), without a hold check. At the slow corner the first
stages of the write and read pointer synchronizers have +7.511 ns and
+5.643 ns against that bound (release-1.0).

8. Hand-off files
=================

8.1 Folder
----------

``make handoff`` builds the hand-off folder from a routed chip and the
routed partition in ``build/search/``. It copies the views there, writes the
pad list, extracts the parasitics of both levels at each corner, checks the
folder and writes its manifest. Three make variables select the folders, as
given in the following table.

=================  ==========================  ==================================================
Variable           Default                     Contents
=================  ==========================  ==================================================
``HANDOFF``        ``build/handoff``           the hand-off folder that is written
``HANDOFF_CHIP``   ``build/tukuche``           the routed chip: ``final.odb``, ``final.def``,
                                               ``final.v`` and ``final.gds``
``HANDOFF_VIEWS``  ``HANDOFF_CHIP``            the chip views, the corner parasitics of both
                                               levels (``parasitics/``) and their logs
=================  ==========================  ==================================================

Release 1.1 is built from the ECO's chip with
``make handoff HANDOFF_CHIP=build/tukuche-eco1``. Every file that comes from
the chip then comes from that folder, and the chip views and the chip's
parasitics are made there afresh. The partition is reused as it is.

The files are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tukuche.gds``
     - the routed chip with seal ring and fill, the partition's layout
       merged as cell ``search``, the ADC as the empty cell ``adc_dual10``,
       and the no-fill marks over the ADC and its keep-out
   * - ``tukuche.lef``
     - abstract of the whole chip
   * - ``tukuche_slow.lib``, ``tukuche_typ.lib``, ``tukuche_fast.lib``
     - func-mode timing at the chip's pads at the slow (1.08 V, 125 C),
       typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, each written
       in a session of its own with the chip's parasitics of that corner
       (section 8.2)
   * - ``tukuche.v``, ``search.v``
     - the routed chip level, with ``u_search`` and ``u_adc`` as instances of
       their cells, and the routed partition
   * - ``tukuche_slow.spef``, ``tukuche_typ.spef``, ``tukuche_fast.spef``,
       ``search_slow.spef``, ``search_typ.spef``, ``search_fast.spef``
     - parasitics of both levels, each from an extraction of its own with
       the kit's rules of that corner (section 8.2)
   * - ``tukuche_func.sdc``, ``tukuche_shift.sdc``
     - the chip's constraints in each mode, as the timer holds them
   * - ``adc_dual10.lef``, ``adc_dual10_slow.lib``, ``adc_dual10_typ.lib``,
       ``adc_dual10_fast.lib``
     - the ADC's abstract and its Liberty at the three corners, written by
       ``views/adc_dual10_views.py``
   * - ``pads.rst``, ``pads.tsv``
     - the Tukuche-PS Pad List as a document and as a table, written by
       ``scripts/pad_list.py`` from the routed DEF. The script fails where
       the routed chip disagrees with the committed list.
   * - ``MANIFEST.tsv``
     - the commit, whether the checkout was clean (with every changed or
       untracked path if not), the path and SHA-256 sum of the chip's and
       the partition's ``final.odb``, the extraction line of each SPEF, and
       the size, SHA-256 sum and source of every other file

8.2 Corner parasitics
---------------------

Each SPEF file is written by ``flow/handoff_extract.tcl`` from the routed
database of its level, in a router session of its own with ``THREADS``
threads. The typical corner is extracted with the kit's
``IHP_rcx_patterns.rules``, which the flow and sign-off use. Sign-off
defines its slow and fast corners as that extraction with 1.12 and 0.88
times the capacitance, so the hand-off extracts those corners with rules
whose capacitance is scaled by these factors. The rules of each corner are
given in the following table.

=========  =============================================  ======  ====================
Corner     Rules                                          Factor  Chip Liberty
=========  =============================================  ======  ====================
slow       ``build/rcx/IHP_rcx_patterns_slow.rules``      1.12    ``tukuche_slow.lib``
typical    the kit's ``IHP_rcx_patterns.rules``           1.0     ``tukuche_typ.lib``
fast       ``build/rcx/IHP_rcx_patterns_fast.rules``      0.88    ``tukuche_fast.lib``
=========  =============================================  ======  ====================

The slow and fast rules are written by ``flow/rcx_corner_rules.py`` from the
kit's file. In its OVER, UNDER, DIAGUNDER and OVERUNDER tables every DIST
row gives distance, coupling, fringe and resistance. The script multiplies
the coupling and the fringe by the factor and keeps the distance and the
resistance. The RESOVER tables and every other line are copied unchanged,
and a line of any other form stops the script with no file written. At
factor 1.0 it gives back the kit's file byte for byte. A content stamp
makes the two files again when the kit's file, the script or a factor
changes. They are build products and are not committed.

No header is scaled, so every file gives ``*C_UNIT 1 PF`` and
``*R_UNIT 1 OHM``. The second line of each file names its extraction, for
example
``// extraction corner slow rules IHP_rcx_patterns_slow.rules sha256 890c1d18... factor 1.12``
with the rules file's whole SHA-256 sum. The chip views step stops if the
SPEF that it reads does not name its own corner there.

The via resistances are those of the kit's technology LEF, 22 ohm a
contact, 20 ohm a cut of Via1 to Via4, 4.0 ohm of TopVia1 and 2.2 ohm of
TopVia2. The flow's databases hold a tenth of these (less for the top vias)
from the platform's wire values, so the extraction sets them again, as
sign-off does. The corner rules keep the wire resistance and the vias do
not change, so a level's resistance is the same in its three files, as in
sign-off's.

At the chip level AVDD and AVSS run on special wires alone, and the
extraction reports them open. These two nets are then kept without
parasitics, as at the finish stage, and any other fault stops the session.
The 34 nets that run from the ports through the bond pads into the pad
cells have no routed wire. The extraction session reads no Liberty, and
these nets carry 0.038 pF each in the typical file. In the finish stage's
files, written in a session that has read the libraries, each carries
1.62 pF, of which 1.52 pF sits at the pad cell's ``pad`` pin. Sign-off's
files leave these nets out.

The kit also ships corner rules of its own, ``ihp-sg13g2.max.magic.rules``,
``ihp-sg13g2.nom.magic.rules`` and ``ihp-sg13g2.min.magic.rules``, in the
same folder. They were tried first (run handoff-t1) and are not used. At
the typical corner they give about 2.5 times the capacitance of
``IHP_rcx_patterns.rules``, mostly in coupling between neighbouring wires.
At the minimum spacing of 0.21 um their coupling on Metal2 to Metal4 is 3.8
to 4.0 times that of the patterns rules. The kit's LibreLane configuration
(``libs.tech/librelane/config.tcl``) sets the patterns rules alone and
leaves the magic-derived files commented out. Sign-off has never timed
them, and with them the chip's slow Liberty view read -3.189 ns setup where
sign-off passes.

8.3 Check
---------

The hand-off check (``scripts/check_handoff.py``) runs in every
``make handoff`` and alone in ``make handoff_check``. It is given the rules
file and the factor of each corner from ``flow/handoff.mk``, and it fails the
folder on any of the following faults.

* A listed file is missing or empty.
* The ADC's cell, named by the MACRO of its abstract, is not placed in
  ``tukuche.gds`` or holds a shape or an instance.
* A SPEF file's name does not give its level and corner
  (``LEVEL_slow.spef``, ``LEVEL_typ.spef`` or ``LEVEL_fast.spef``), or its
  ``*DESIGN`` is not that level.
* A SPEF file's ``*C_UNIT`` or ``*R_UNIT`` has a factor other than 1.
* A SPEF file has no extraction line, or its line names another corner,
  another rules file than that of its corner, a SHA-256 sum that differs
  from that file's, or another factor.
* A level's three files differ in their count of nets, or their total
  capacitance does not fall strictly from slow to typical to fast.
* The ratio of two neighbouring corners' total capacitance departs from the
  ratio of their factors by more than 0.01%, or their total resistance
  differs by more than 0.001%.

A file that cannot be read, or a corner given rules and no factor, fails the
check with exit status 2. The cases in ``tests/cases/handoff/run_cases.py``
run the check on small folders that break each rule, among them a slow file
that names the kit's ``ihp-sg13g2.max.magic.rules`` and a slow file with a
scaled ``*C_UNIT`` and a correct extraction line. They also run it on the
partition's SPEF files of the finish stage, which carry one extraction with
the slow and fast headers scaled and fail on their ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF`` and on the missing extraction line.

The same script runs the rules generator on the kit's file at factor 1.0,
whose output must equal the kit's file, and holds the slow and fast files
of the build to the kit's file row by row. It then runs the generator on
eight broken copies of the kit's file, which hold a row of five numbers, a
row with a malformed number, a line of unknown form, a table one row short,
a table one row long, a table outside its group, a file cut inside a table
and a file without its final line. Each must stop the generator, and no
output file may be left. All 41 cases ended as expected (run handoff-t2).
Ten changes to the check and the generator, such as scaling the resistance
column or the RESOVER tables, or dropping the factor or ratio tests, were
each caught by at least one case.

8.4 Figures
-----------

Run handoff-t2 is ``make handoff THREADS=4`` on the same route-t22
databases of both levels as run handoff-t1, with the hand-off folder,
``HANDOFF_VIEWS`` and ``RCX_BUILD`` in a scratch folder and ``make -o`` on
every file of ``build/tukuche/`` and ``build/search/`` that it reads, so
that nothing there was made again. It took 50 s. Each chip extraction
session took 7 to 8 s and each of the partition's about 1 s. The check
passed 21 files with 0 faults. The chip's slow SPEF file came out the same
at 1 and at 4 threads, and a second run extracted nothing and ran only the
check and the manifest.

The whole-design totals are given in the following table. Capacitance is
the sum of the ``*D_NET`` totals, so each coupling counts once in each of its
two nets, and sign-off's totals are scaled by its ``*C_UNIT``. Resistance is
the sum of every ``*RES`` entry. Sign-off's files are those of run
release-1.0, and the finish stage's are those of route-t22 (the hand-off
files of release-1.0).

=================================  ======  ===========  ===========  =======  ===========  ===========
Parasitics                         Corner  Chip C (pF)  Chip R       Nets     Partition    Partition
                                                        (Mohm)                C (pF)       R (Mohm)
=================================  ======  ===========  ===========  =======  ===========  ===========
Hand-off (handoff-t2)              slow    307.391      5.9580       32,985   282.902      6.1119
Hand-off (handoff-t2)              typ     274.456      5.9580       32,985   252.591      6.1119
Hand-off (handoff-t2)              fast    241.522      5.9580       32,985   222.280      6.1119
Sign-off (release-1.0)             slow    294.954      5.9824       32,951   271.936      6.1355
Sign-off (release-1.0)             typ     263.351      5.9824       32,951   242.800      6.1355
Sign-off (release-1.0)             fast    231.749      5.9824       32,951   213.664      6.1355
Kit's magic rules (handoff-t1)     slow    787.565      6.0986       32,985   693.019      6.2514
Kit's magic rules (handoff-t1)     typ     706.381      5.9658       32,985   620.777      6.1197
Kit's magic rules (handoff-t1)     fast    624.541      5.8329       32,985   547.157      5.9880
Finish stage (route-t22)           typ     328.232      1.2903       32,985   252.591      1.2996
=================================  ======  ===========  ===========  =======  ===========  ===========

The partition has 31,617 nets in every file. At both levels the hand-off's
slow and fast totals are 1.1200 and 0.8800 times its typical one to within
3e-8, and its resistance totals of the three corners agree to within
0.04 ohm. Against sign-off's files of the same corner the hand-off gives
4.2% more capacitance at the chip level (3.7% on the 32,951 nets that both
files hold) and 4.0% more in the partition, and 0.41% and 0.38% less
resistance, the same at every corner. Sign-off extracts with OpenROAD in a
session and on a database of its own, and its files hold about half the
coupling capacitance of the hand-off's (77.2 against 132.6 pF at the chip
level and 53.8 against 106.9 pF in the partition, at typical) with more to
ground. The cause of that difference was not established.

The figures of a few nets are given in the following table, in fF and ohm.
The clock nets are the roots of the chip's south core clock tree and of one
partition clock tree, and the other two are the largest chip net in
sign-off's file and a net of median capacitance. Each net's resistance is
the same at the three corners of each set of files.

=================================  =======  =======  =======  =========  =========  =========  =======  ========
Net                                C slow   C typ    C fast   C sign-    C sign-    C sign-    R        R sign-
                                                              off slow   off typ    off fast            off
=================================  =======  =======  =======  =========  =========  =========  =======  ========
``clknet_0_core_clk_south_net``    224.22   200.19   176.17   224.32     200.29     176.25     1477.3   1479.5
``net36653``                       349.42   311.98   274.54   341.53     304.94     268.34     1476.6   1483.7
``_20915_``                        3.21     2.87     2.52     2.87       2.56       2.25       146.7    147.6
``clknet_0__00138_`` (partition)   171.18   152.84   134.50   171.71     153.31     134.91     1298.0   1295.0
=================================  =======  =======  =======  =========  =========  =========  =======  ========

The chip's Liberty views of handoff-t2 are timed with these parasitics.
Their func-mode worst slacks, from the chip views' log of each corner, are
given in the following table against those of the route-t22 views, which
were timed with the finish stage's files, and of the handoff-t1 views,
which were timed with the kit's magic-derived rules.

=========  ===========  ===========  ===========  ===========  ===========
Corner     Setup,       Setup,       Setup,       Hold,        Hold,
           handoff-t2   route-t22    handoff-t1   handoff-t2   route-t22
=========  ===========  ===========  ===========  ===========  ===========
slow       +0.533 ns    +0.531 ns    -3.189 ns    +0.186 ns    +0.178 ns
typical    +1.686 ns    +1.790 ns    +1.109 ns    +0.093 ns    +0.096 ns
fast       +2.149 ns    +2.250 ns    +1.813 ns    +0.027 ns    +0.034 ns
=========  ===========  ===========  ===========  ===========  ===========

The slow view meets setup by +0.533 ns. The typical and fast setup figures
lie about 0.1 ns below those of route-t22. Those views were timed with files
that held a tenth of the via resistance, and the cause of the difference
was not traced. The hand-off's files are extracted from the same layouts
with the same rules and factors as sign-off's, but they are not the files
that sign-off timed (section 9).

In run release-1.0 the hand-off step checked 21 files with 0 faults, found
the ADC's cell in ``tukuche.gds`` empty and wrote the manifest for commit
6ae8f18 with a clean tree. The pad list agreed with the routed chip (64
pads, 0 disagreements). Its SPEF files were the finish stage's, with the
slow and fast headers scaled.

9. Estimates and unchecked items
================================

The following items rest on estimates, or were not checked at the chip level.

Analog pad views
   The kit's sg13g2_IOPadAnalog holds one placeholder timing arc, the same at
   every corner. The constraints take it as a typical-only view with a 10%
   derate, and sign-off marks every path through these pads as an estimate.
   The six analog ports pass the pads straight to the ADC and carry no port
   budget.

IR drop
   Static IR drop is computed with ideal supplies at the pads' TopMetal2 pin
   shapes, without the pads' own current, and IOVDD and IOVSS are not
   analysed. In run release-1.0 the chip level gave VDD 0.419% and VSS
   0.301% and the partition 0.034% and 0.024%, 0.453% and 0.325% in all,
   against the specification's 3%.

ADC power and supply drop
   The ADC's Liberty gives it no power, so the chip's 99.43 mW in the workload
   at the typical corner (release-1.0, pads 36.5 mW, the partition 23.0 mW)
   leaves out the ADC's 12 mA. The AVDD and AVSS drops that sign-off reports
   (0.011 mV and 0.009 mV, release-1.0) are therefore no measure of the
   routes. The drop along the supply routes at 12 mA is not given.

ADC views
   The ADC's abstract and Liberty were written by the project from the
   requirement's figures and placeholders of its own, not from the analog
   team's data. Sign-off compares each of the four committed views with a
   fresh run of their generator, and its rebuilt check passed 4 of 4 items
   (release-1.0). The views give the window of section 7.1, a clock pin of
   0.01 pF with a 0.3 ns transition limit, outputs up to 0.3 pF, and AVDD at
   the core voltage of each corner (1.08, 1.20 and 1.32 V). The antenna
   figures of the digital pins (0.2 um2 of gate on ``clk``, 0.5 um2 of
   diffusion on each output) stand for one clock buffer input and one output
   driver until the analog team gives its own.

Partition
   At the chip level the partition is checked as a black box in DRC and LVS
   on the strength of its own passing run in release-1.0, which checks its
   inner layout. That run's DRC ran 590 rules and did not check density.
   The chip's sign-off times the partition through its Liberty views. The
   flat timing steps across both levels gave the worst slacks in the
   following table (release-1.0).

   =====  =============  =============  =============
   Mode   Corner         Setup (ns)     Hold (ns)
   =====  =============  =============  =============
   func   slow           +0.644         +0.185
   func   typical        +1.742         +0.092
   func   fast           +2.199         +0.026
   shift  slow           +1.249         +0.185
   shift  typical        +5.964         +0.092
   shift  fast           +8.503         +0.026
   =====  =============  =============  =============

   Each session read sign-off's netlists and parasitics. Each leaves 59
   drivers (40 nets) without parasitics, all of them listed with a reason
   in ``scripts/flat_unannotated.txt`` (the pad nets, which carry no routed
   wire, the ADC supply nets and the unused resistive pins of the ADC supply
   pads). Their paths are timed without wire load.

ADC black box
   DRC and LVS take the ADC as a black box with no transistors drawn. The
   merged layout needs its own DRC and LVS (section 2.4).

Parasitics and antennas
   Sign-off and the flow take every corner's parasitics from the kit's
   ``IHP_rcx_patterns.rules``, scaled by 1.12 and 0.88 at the slow and fast
   corners. The hand-off's slow and fast SPEF files are extractions with
   rules scaled by the same factors (section 8.2). Sign-off has not timed
   these files, whose totals lie 4.0% to 4.2% above its own. The kit's
   magic-derived corner rules are not used. Antenna rules are not checked at
   the inputs of the bond pads and the output pads, whose LEF gives no gate
   area.

Resets and crossings in shift mode
   The crossings check does not search shift mode. Its entry for ``rst_n``
   held high through shift is listed with its reason and not verified. The
   behaviour of soft resets and of ``out_clk`` in test mode is specified in
   the Tukuche-PS Interface Description, section 3.3.

Clock-path slew
   The constraints set no clock-path slew limit, so the project's clock
   report measures none. Sign-off's clock check holds every register clock
   pin to 150 ps at the typical corner. The worst was 57.8 ps at the chip
   level and 66.2 ps in the partition (release-1.0, section 4.1).
