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
is a black box. The chip is placed and routed around the ADC's abstract and
timing views, sign-off checks it with the same views, and the layout
carries an empty cell of that name for the analog team to fill.

Release 2.0 is a respin of release 1.1 that recovers standard-cell area.
The ports, pads and pad order, the six SRAMs, the ADC, LANES = 3, BINS = 8
and the function stay as they were. The correlator lanes, the channelizer,
the accumulator, the peak detector and the task queue were rewritten for
area, and the chip level's other units are release 1.1's. The standard
cells of both levels synthesize 10.56% below release 1.1's RTL (step
synth-area of run release-2.0), and the
partition's ``det_`` and ``sts_`` ports and the channelizer's sample stream
equal release 1.1's on every clock of the chip bench (Run record: area
recovery (2.0), sections 4 and 6).

The core is 1,929.60 x 1,927.80 um with its lower-left corner at
(350.40, 351.54). Each side of the die holds 350 um of margin (60 um
seal-ring offset, 70 um bond pad, 180 um pad cell and 40 um core ring
band), rounded up to the site and row grid, and the 16 pads of a side stand
at a pitch of 125.625 um. The Tukuche-PS Specification, section 6.1,
derives the core and the margins. Releases 1.0 and 1.1 had a die of 2,752
um, a core of 1,991.52 x 1,988.28 um and 380 um of margin a side.

Production test and software tell the releases apart by the REVISION field
(bits 15 to 8) of the ID register (Tukuche-PS Interface Description,
section 5.3). The register reads 0x544B02LB in release 2.0, which is
0x544B0238 at LANES 3 and BINS 8, and 0x544B01LB in releases 1.0 and 1.1.

Release 1.1 was release 1.0's routed chip with ECO 1 (the capture break of
the Tukuche-PS Interface Description, section 3.4), which added cells in
free sites and left the ADC, its keep-out, its supply routes and the pads
where they were. Release 2.0 carries ECO 1's change in its RTL and was
placed and routed afresh.

Coordinates are in um from the die's lower-left corner, as in the routed
chip's DEF and GDS. The pads, their sites and their bond-pad centres are
listed in the Tukuche-PS Pad List, which is generated from the routed chip.

Every figure names the run that produced it. Run chip-r2 built the chip
level from the sources of commit 546950a, which set the ID revision to
0x02, around the routed partition of the same sources. Figures read from
the layout itself (placement, pins, nets, wire lengths, keep-out, fill,
supply routes, scan chains and pads) are chip-r2's, and so are the results
of the project's layout checks that were run on its files. The MD5 sum of
chip-r2's final GDS is 620584846e58e338326b714df5a2b7d6.

Run release-2.0 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit cd5d64b. It rebuilds both levels from the same sources
and gave chip-r2's layout again, which the MD5 sum of its final GDS shows.
Figures that only sign-off gives are release-2.0's. The run passed 32 of
its 33 steps. The partition's sign-off ended in
``SIGNOFF PASS`` with 29 checks passed. The chip's sign-off ended in
``SIGNOFF FAIL`` with 31 checks passed and the mutant check failed, so the
chip level is not signed off. Its bench caught 25 of the 30 mutants of the
default draw (83.3%, where the bar is 85%), and 17 of 20 in the control
draw, which passed. The five survivors are discussed in the Tukuche-PS
Chip Testbench, section 8: four change no output on any input, and the
fifth, ``scan_en`` at its pad, is in a class that the sign-off sets aside
by its own rule but counted, so its pending row gives the sign-off as the
cause and the scan_en check stands in. Every other step of the run passed,
the scan_en check among them.

Release 2.0 is now commit 5d8abdf: the RTL of cd5d64b with the output port
and dwell-start mends at soft resets, laid out again from synthesis, and
flat and port timing steps that time the paths through the flops'
asynchronous clears. Run release-2.0-m is ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of that commit. Its layout
differs from chip-r2's (MD5 sum of the final GDS
687a12be3de618691e3e0bee69413d70). The figures of sections 2 to 5 and 7 to
9 that name chip-r2 or release-2.0 are of the layout of cd5d64b and were
not measured again on it; section 6.2 gives the mended layout's slack at
the pads. The mended layout's main figures are: setup +0.165 ns and hold
+0.040 ns at the chip (sign-off), insertion delay 2.446 ns and skew
0.287 ns for ``core_clk``, static drop VDD 0.797% and VSS 0.275% across
both levels, 88.62 mW on the workload, scan chains of 2,829 or 2,830
flops with 0 mismatches in the shift simulation, the ADC window at the
slow corner setup +15.42 ns and hold +0.86 ns, 0 faults in the ADC
keep-out, supply and TM2 checks, 64 pads with 0 disagreements, and a
hand-off of 21 files with 0 faults. Timing through the clears misses setup
at the slow corner in func mode where a soft reset's assertion reaches a
unit that stays out of reset; the miss and the mend that would meet it are
in ``signoff/pending`` and in the project's README.

2. ADC merge
============

2.1 Placement
-------------

The floorplan script centres the ADC on the core's south edge in orientation
N, with its digital pins facing north. Its lower edge sits on the first row
boundary at least 30 um above the core's south edge, so the keep-out's south
edge falls just inside the core and the core ring passes outside it. The
cell ``adc_dual10`` is a LEF class BLOCK of 420 x 320 um with its origin at
0 0 and symmetry X Y. The placement in chip-r2 is given in the following
table, with release 1.1's beside it.

===========================  ============================  ============================
Item                         chip-r2                       Release 1.1
===========================  ============================  ============================
Instance                     ``u_adc``, FIXED              ``u_adc``, FIXED
Origin                       (1105.44, 381.78)             (1165.92, 412.02)
Orientation                  N (no rotation or mirror      N
                             in the GDS)
Outline, 420 x 320 um        (1105.44, 381.78) to          (1165.92, 412.02) to
                             (1525.44, 701.78)             (1585.92, 732.02)
Keep-out, 30 um a side       (1075.44, 351.78) to          (1135.92, 382.02) to
                             (1555.44, 731.78)             (1615.92, 762.02)
Centre, x                    1315.44                       1375.92
Core's centre, x             1315.20                       1375.92
Die centre, x                1315.00                       1376.00
Core's south edge            351.54                        381.78
===========================  ============================  ============================

The ADC's origin lies on the 0.48 um site grid, which puts its centre
0.24 um east of the core's centre in chip-r2. The DEF entry of the instance
reads ``- u_adc adc_dual10 + FIXED ( 1105440 381780 ) N ;`` at 1,000 units
per um. In chip-r2's GDS the cell ``adc_dual10`` holds no shapes and no
instances, and the top cell ``tukuche`` places it once at (1105.44, 381.78)
without rotation. The analog team's layout replaces that cell under the
same name. Its origin must be the lower-left corner of the 420 x 320 um
outline, and it must stay within the outline, as the abstract states.

2.2 Pins and nets
-----------------

Every pin is on Metal2. The digital pins sit on the north edge on a 4.8 um
pitch, and the analog and supply pins on the south edge, in the order of the
pads below them. The pins and their nets in the chip-r2 DEF are listed in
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
     - Net (chip-r2)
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
     - ``adc_clock_pin50608``
     - ``adc_clock_pin_buffer50608`` (sg13g2_buf_8), fed from the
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
pin has a buffer of its own just north of the keep-out, placed with its
origin at (1315.68, 733.32) in chip-r2. The buffer is fed straight from the
``adc_clk`` pad, whose net also feeds the test-mode clock multiplexer of the
capture flops (``u_clock_reset.u_adc_clock_mux``), so the converter never
sees ``core_clk``.

The abstract blocks Metal1 and Metal3 to TopMetal2 over the whole outline.
Metal2 is blocked too, but for a clearance of 0.3 um around each signal pin
and 1.0 um around each supply pin, in strips 1.3 um deep at the north edge
and 3 um deep at the south edge. In chip-r2 each signal net crosses the
keep-out straight to its pin on Metal2 at 0.2 um width and ends on the pin
shape, 0.48 um inside the outline at the north edge and 0.52 um at the south
edge. The supply routes end at the outline's edge, where the abstract's
supply pins start, so the ADC's layout must draw those pins from its edge.

The six analog nets leave their pads at the ``padres`` pin, behind the pad's
secondary protection. The kit's netlist of sg13g2_IOPadAnalog gives that
path a series resistor of 586.9 ohm with diodes to the pad ring's IOVDD and
IOVSS. The nets are routed by the router at the default width of 0.2 um, on
Metal2 to Metal5 in the core ring band under the core ring (TopMetal1 and
TopMetal2) and on Metal2 through the keep-out. In chip-r2 ``vref_n``,
``vin_qp`` and ``vin_qn`` run on Metal4 and Metal5 over the east AVSS route
of section 3.1. The two nets of a pair differ in length, as the following
table gives for chip-r2, with release 1.1's totals beside them.

========  ==========  ================================================  ==========  ===========
Net       Pad         Length by layer (um)                              Total (um)  Total (um),
                                                                                    release 1.1
========  ==========  ================================================  ==========  ===========
vin_ip    south 7     Metal2 31.1, Metal4 41.2, Metal5 70.1             142.4       172.3
vin_in    south 8     Metal2 72.7, Metal3 13.9                          86.6        104.1
vref_p    south 9     Metal2 31.1, Metal3 0.1, Metal4 41.2,             172.2       195.8
                      Metal5 99.8
vref_n    south 10    Metal2 31.1, Metal4 41.3, Metal5 184.8            257.1       287.9
vin_qp    south 11    Metal2 31.1, Metal3 0.1, Metal4 42.1,             344.8       380.1
                      Metal5 271.6
vin_qn    south 12    Metal2 31.1, Metal4 42.9, Metal5 358.3            432.3       475.1
========  ==========  ================================================  ==========  ===========

2.3 Keep-out
------------

The keep-out is a hard placement blockage from (1074.44, 350.78) to
(1556.44, 732.78), 1 um wider than the keep-out because a cell's wells reach
up to 0.4 um past its outline. It is also a routing blockage on every layer
from Metal1 to TopMetal2, in four bands around the macro, with one slot on
Metal2 at each connected pin (the pin widened by 1.44 um on each side). No
power grid is drawn over the ADC or its keep-out, and no wire crosses the
macro.

The project's keep-out check found 0 faults on chip-r2's DEF and on its
filled GDS. It lists 31 drawn shapes within 30 um of the ADC, all on the
ADC's own 29 pin nets (the four supply legs of AVDD and AVSS, the 20 data
nets, the clock net and the six analog nets).

2.4 No-fill marks and fill
--------------------------

The layout script draws the kit's no-fill marks (datatype 23) over the ADC's
outline grown by 30 um, which is exactly the keep-out box, on every layer
that is filled: Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2.
The kit bounds a GatPoly no-fill mark to 400 x 400 um (GFil.i), so that mark
is drawn as two pieces, (1075.44, 351.78) to (1314.94, 731.78) and
(1315.44, 351.78) to (1555.44, 731.78) in chip-r2. The 0.5 um gap between
them is narrower than any fill tile. The kit's fill script then fills
TopMetal1 and TopMetal2, and the project's own fill script fills Activ,
GatPoly and Metal1 to Metal5. Both leave out the marked area.

What the fill leaves empty was read from the chip-r2 GDS with KLayout and
is given in the following table. Nearest fill is the gap between the keep-out
box and the closest fill shape outside it.

=============  ==================  ======================  ====================
Layer          No-fill mark        Fill in the keep-out    Nearest fill (um)
=============  ==================  ======================  ====================
Activ          one, whole box      none                    2.28
GatPoly        two pieces          none                    2.18
Metal1         one, whole box      none                    0.215
Metal2         one, whole box      none                    0.215
Metal3         one, whole box      none                    0.215
Metal4         one, whole box      none                    0.215
Metal5         one, whole box      none                    0.215
TopMetal1      one, whole box      none                    12.07
TopMetal2      one, whole box      none                    6.26
=============  ==================  ======================  ====================

The only drawn shapes in the keep-out are 31 Metal2 wires of the ADC's pin
nets. The chip's DRC of run release-2.0 ran 591 of the kit's rules and
the density checks with the ADC's cell empty, and found 0 markers. It
does not count 953 markers inside the pad cells, where a bond pad meets
its I/O cell (the Pad.fR rules). At the release bar sign-off leaves out the
kit's extra rules for a design of over 10,000 cells. On release 2.0's
layout a DRC run without the release bars (drc-r2) ran all 863 rules with
density, and every rule passed but metal1_pin_Offgrid. Its markers are the
corners of one Metal1 pin shape of the kit's SRAM cell
RM_IHPSG13_1P_BLDRV, 1 nm off the 5 nm grid: run alone (offgrid-1), the
rule gives 1,024 in each 512x64 SRAM and 512 in each 512x32 SRAM, 4,096 in
all, equal to the kit's own SRAM GDS and to release 1.1's layout, and none
elsewhere. The item is waived as the kit's cell (run record of release
2.0, section 5). The merged layout needs a DRC of its own, since the ADC's shapes add to the
density windows over it, and an LVS of its own with the ADC's netlist in
place of the black box.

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

The routes of chip-r2 are given in the following table. Lengths are along
the wire's centre line.

========  ===============  ===================  ============================  ===================
Net       Pad              Metal2 from pad      Metal3 crossing               Metal2 to ADC pin
========  ===============  ===================  ============================  ===================
AVDD      south 5          x 873.49, 16.0 um    y 320, 271.7 um               x 1135.20, 66.8 um
AVDD      south 14         x 2004.49, 31.0 um   y 335, 519.3 um               x 1495.20, 51.8 um
AVSS      south 6          x 999.49, 31.0 um    y 335, 186.0 um               x 1175.52, 51.8 um
AVSS      south 13         x 1878.49, 16.0 um   y 320, 433.1 um               x 1455.36, 66.8 um
========  ===============  ===================  ============================  ===================

3.2 Current density
-------------------

The routes are sized by the technology LEF's DC current densities, which are
2 mA per um of width on Metal2 to Metal5 and 0.4 mA per cut on the vias.
Either pad of a net may carry the ADC's whole 12 mA, so every segment and
every via array is held to 12 mA on its own. At that current a wire needs
6 um (the specification's floor is 7 um) and a via array 30 cuts. The ADC
supply EM check on chip-r2's DEF gave the results in the following table.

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

The ADC supply net check found 0 faults in chip-r2's DEF. Its LVS part
reads sign-off's LVS extraction of the filled GDS and runs in release-2.0.
Its figures are given in the following table.

=====================  ==========================================================
Input                  Result
=====================  ==========================================================
DEF, AVDD (chip-r2)    7 connections, 2 analog pads, the ADC's AVDD pin
DEF, AVSS (chip-r2)    7 connections, 2 analog pads, the ADC's AVSS pin
DEF, rails (chip-r2)   VDD 14, VSS 13, IOVDD 8 and IOVSS 8 connections, none to
                       the ADC or to an analog pad's ``pad`` pin
LVS extraction         381,498 nodes and 238,262 rail pins, none on the net of
(release-2.0)          AVDD or AVSS, and AVDD apart from AVSS
=====================  ==========================================================

The chip's own LVS passed 25 of 25 items in run release-2.0. LVS treats the
analog pads as black boxes. In the kit's netlist of sg13g2_IOPadAnalog each
pad has a clamp and two diodes to the pad ring's IOVDD and IOVSS, so AVDD
and AVSS are separate DC nets but share those protection paths with the
I/O supplies.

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
core_clk insertion delay from pad   3.5 ns          2.525 ns              release-2.0
core_clk skew, both levels          0.6 ns          0.289 ns              release-2.0
Clock pin slew, chip / partition    150 ps          59.9 / 70.2 ps        release-2.0
==================================  ==============  ====================  ==============

The skew is taken over 10,811 register clock pins of both levels, and the
latest of them sets the insertion delay. The SRAM clock pins are tapped
earlier, at 2.001 to 2.056 ns. In chip-r2 the chip's four SRAM taps hang
on the north band's tree behind the band's delay chain. The taps of
``u_hist0`` and ``u_hist2`` hang on ``core_clk_north_net`` through three
repeaters each, that of ``u_hist1`` on ``clknet_0_core_clk_north_net``
through one, and that of ``u_hist3`` on ``clknet_2_2_0_core_clk_north_net``.
In release 1.0's first release run (release-try1) three of those taps hung
on the band's delay chain itself, and the skew read 0.612 ns, over the
limit. Sign-off's own clock check, which holds the registers on port paths
near their clock's mean arrival and every register clock pin to 150 ps at
the typical corner, passed 13 of 13 items in release-2.0.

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
least 300 ns and three ``ring_clk`` periods, with all three clocks running.
After the release every unit is disabled, and the host programs the settings
and then sets the enables. A host that wants the first dwell to start at tag 0
sets SEARCH_EN before CAPTURE_EN. The host must leave at least 64 idle ring
bits after releasing ``rst_n``. The earliest start bit that the ring accepts
is sampled at the 67th rising edge of ``ring_clk`` after ``rst_n`` rises, and
the ring must not be used while ``core_clk`` is stopped. ``core_clk`` must
also run while CTRL.CAPTURE_EN is 1. The Tukuche-PS Interface Description
gives the details in sections 3.1 (chip reset, RESET.CAPTURE after reset), 3.2
(unit soft resets), 3.3 (test mode) and 4.1 and 4.3 (ring start-up and
access).

Every test-mode reset bypass is one kit mux cell, an sg13g2_mux2_1 inside
``reset_mux``. There is one after each domain's synchronizer (core, ADC and
ring), one after each of the eight unit reset stages, and one at the
capture FIFO's read-side release, 12 in the chip-r2 netlist. Repair sized
the cells of three unit stages (``u_channelizer_reset``, ``u_record_reset``
and ``u_search_reset``) and of the ADC domain's synchronizer
(``u_clock_reset.u_adc_reset_sync``) up to sg13g2_mux2_2. With
``test_mode`` at 0 each cell passes its synchronizer or stage flop. In shift
mode it passes ``rst_n``, which the tester holds high, so shifting through
the stage flops clears nothing. Because each bypass is a single cell, case
analysis on ``test_mode`` removes it, and the chip's crossings check
verifies the reset entry of ``rst_n`` in func mode (8 crossings, passed in
release-2.0).

``rst_n`` is bounded to two core periods (16.666 ns) from its pad to every
reset pin. At the slow corner the worst recovery slack of that bound is
+12.748 ns, and its worst slack at any pin is +12.106 ns (release-2.0).

5. Scan chains
==============

Four chains run from the chip's ``scan_in[k]`` pad through a segment at the
chip level, a lock-up latch, the partition's ``scan_in[k]`` pin and a
segment in the partition to the partition's ``scan_out[k]`` pin, which drives
the chip's ``scan_out[k]`` pad. The chains of chip-r2 are given in the
following table, with release 1.1's lengths beside them.

=====  ===========  ===========  =========  ==========  =========  =========  ===========
Chain  scan_in pad  scan_out     Chip       Partition   Total      Lock-up    Total flops,
                    pad          flops      flops       flops      latches    release 1.1
=====  ===========  ===========  =========  ==========  =========  =========  ===========
0      north 11     west 7       1,186      1,644       2,830      33         3,181
1      north 12     west 8       1,186      1,643       2,829      25         3,210
2      west 3       west 11      1,186      1,644       2,830      8          3,181
3      west 4       west 12      1,186      1,643       2,829      2          3,180
=====  ===========  ===========  =========  ==========  =========  =========  ===========

In chip-r2 every chip-level register but the macros (4,744 scan flops and
64 lock-up latches) is in one of the chains.

A lock-up latch is an sg13g2_dllrq_1, open while the clock of the flop before
it is low. Every chain has one at the end of each of its two segments. The
chip's segments also have one at every change of clock root (the
``core_clk`` pad or a clock multiplexer), 31, 23, 6 and 0 in chains 0 to 3.
Each chip segment ends on a flop of the partition's clock root, so its end
latch and the partition's scan input share ``core_clk`` in func mode too. No
segment ends on a synchronizer flop, and no latch follows a synchronizer
stage. The SRAMs and the ADC are not in the chains. A chain needs as many
shift clocks as it holds flops, and its latches add none.

Shift runs on ``core_clk`` at 25 MHz with ``test_mode`` and ``scan_en``
at 1. Each chain ends on the partition's lock-up latch, so ``scan_out``
changes after the falling edge of ``core_clk``. Its 4 mA pad drives the
10 pF board load. The tester strobes ``scan_out`` 5 ns before the next
rising edge of ``core_clk``, and section 6.2 gives its slack (outputs,
shift). The shift figures of release-2.0 are given in the following table,
and the flat figures across both levels in section 9.

=========================================  ===================================
Figure                                     Result
=========================================  ===================================
Shift simulation of all four chains        0 mismatches, 2,846 or 2,847
                                           cycles a chain
Setup, slow corner, chip level             +1.140 ns
Hold, fast corner, chip level              +0.027 ns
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

The worst slack to or from each group of ports on release 2.0's layout
(commit 5d8abdf, run release-2.0-m) is given in the following table, at
the slow and fast corners. The figures come from an OpenSTA session on the
release netlist with the sign-off's parasitics and ``constraints/tukuche.sdc``,
timed as the sign-off times them. The project's port timing step, which also
times the paths through the flops' asynchronous clears with the exceptions
of ``constraints/tukuche_clears.sdc``, meets every port budget of both modes
at three corners in the same run.

==================================  ===============  ===============  ===============  ===============
Ports                               Setup, slow      Setup, fast      Hold, slow       Hold, fast
==================================  ===============  ===============  ===============  ===============
``ring_in``, func                   +53.232 ns       +56.694 ns       +1.434 ns        +0.519 ns
``ring_out``, func                  +43.375 ns       +49.862 ns       +9.976 ns        +4.141 ns
``out_``, func                      +7.972 ns        +9.025 ns        +7.947 ns        +7.942 ns
``irq``, func                       +9.107 ns        +13.668 ns       \-               \-
``scan_out``, func                  +5.194 ns        +11.742 ns       \-               \-
``scan_in``, func                   +3.216 ns        +8.004 ns        +1.172 ns        +0.333 ns
Outputs, shift                      +1.093 ns        +8.474 ns        +6.901 ns        +2.718 ns
Inputs, shift                       +28.719 ns       +31.916 ns       +0.886 ns        +0.267 ns
==================================  ===============  ===============  ===============  ===============

An OUTPUT soft reset clears the output port's stage registers, not the
``out_`` flops, which chip reset alone clears; the flops take the cleared
stage at their next launch edge, so the ``out_`` pads change only one core
period after a rise of ``out_clk`` (Tukuche-PS Interface Description,
section 6.1), soft reset or not.

In func mode ``scan_en`` at 0 selects the functional data pin at every
scan flop, so the setup of ``scan_in`` is cut where a chain starts on a
``core_clk`` flop. The chain that starts on a capture FIFO flop of
``adc_clk`` keeps the crossing's bound, which the table's ``scan_in`` row
includes.

The output pads are slow into 10 pF. At the slow corner the kit's pad
Liberty gives the 16 mA pads of the ``out_`` port a 3.75 ns transition into
that load, and the 4 mA pads of ``ring_out`` and ``scan_out`` 14.17 ns.
``ring_out`` reaches its pad 11.41 ns after the rising edge at the
``ring_clk`` pad (release-2.0). The board's receivers must accept these
edges. The output pads' Liberty capacitance limits lie below 10 pF, so
sign-off holds each pad's load to the range of its own timing tables
instead (Tukuche-PS Specification, section 6.3).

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

Each data pin drives the D input of one capture flop. Pin ``data_q[k]``
drives ``u_capture.sample[k]``, and pin ``data_i[k]`` drives
``u_capture.sample[k + 10]``. In chip-r2 these flops are placed beside the
keep-out's north and east edges. In func mode the flops run on ``adc_clk``, the clock of the
converter's ``clk`` pin. In shift mode the tester holds ``adc_clk`` low. The
capture flops then run on ``core_clk`` through the ADC clock multiplexer and
shift through their scan inputs, which are timed at the 40 ns shift period.
The converter's ``clk`` pin is static, so its data pins launch nothing and
the flops' D inputs are not timed in shift.

The slack at the capture flops in run release-2.0 is given in the following
table. Each slack entry is the worst of the 20 data pins or of the 20 scan
inputs, with the pin or flop where it occurs. The port timing step writes
every pin's figures, all 20 in each mode and corner, to
``build/port_timing/port_timing_adc_MODE_CORNER.tsv``. Sign-off's own report
of the same run gives the view slacks within 4 ps of these.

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
     - +14.664 ns, ``data_q[7]``
     - +18.750 ns, ``data_q[7]``
     - +22.892 ns, ``data_q[7]``
   * - func
     - Hold, view of the corner
     - +8.439 ns, ``data_q[2]``
     - +4.987 ns, ``data_q[2]``
     - +1.379 ns, ``data_q[2]``
   * - func
     - Setup, valid 10 ns
     - +15.316 ns, ``data_q[7]``
     - +15.139 ns, ``data_q[7]``
     - +15.041 ns, ``data_q[7]``
   * - func
     - Hold, held 2 ns
     - +0.928 ns, ``data_q[2]``
     - +1.280 ns, ``data_q[2]``
     - +1.475 ns, ``data_q[2]``
   * - func
     - Scan inputs, setup
     - +22.986 ns, ``u_capture.sample[18]``
     - +23.703 ns, ``u_capture.sample[18]``
     - +24.109 ns, ``u_capture.sample[18]``
   * - func
     - ``clk`` pin slew, limit 0.3 ns
     - 0.059 ns
     - 0.037 ns
     - 0.024 ns
   * - func
     - Other digital pins
     - none
     - none
     - none
   * - shift
     - Scan inputs, setup at 40 ns
     - +37.986 ns, ``u_capture.sample[18]``
     - +38.703 ns, ``u_capture.sample[18]``
     - +39.109 ns, ``u_capture.sample[18]``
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
   * - both
     - Scan inputs, hold
     - +0.560 ns, ``u_capture.sample[3]``
     - +0.329 ns, ``u_capture.sample[3]``
     - +0.193 ns, ``u_capture.sample[3]``

The scan inputs are those of the capture flops. At every corner the port
timing step timed and met 20 of the 20 data pins in func mode, timed
0 of them in shift mode and found 20 of the 20 capture flops on
``core_clk`` in shift mode. The view has no digital pin besides ``clk`` and
the 20 data pins, so no other pin is timed.

7.3 Capture crossing
--------------------

The ADC's data reach the capture flops in the converter's own clock domain,
so the crossing into the core lies behind the capture, at the 16-word FIFO
of the Tukuche-PS Specification, section 4.1. In chip-r2 the FIFO holds 320
flops (16 words of 20 bits) and 5-bit Gray pointers. The chip's crossings
configuration lists the FIFO as three entries, and their items in the chip's
sign-off report of run release-2.0 are given in the following table.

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
     - pass, 320 crossings

The capture's other crossings are checked in the same run. The capture
enable (``core_clk`` into ``adc_clk``) and the overflow toggle (``adc_clk``
into ``core_clk``) belong to the control-bit entry, and the capture soft
reset is covered by the reset entries of ``u_clock_reset.capture_active``
and of ``u_clock_reset.u_adc_reset_sync.second_stage``. The check passed
12 of 12 items and found 0 unlisted crossings in func mode. It checks
structure only, leaving Gray coding, pulse widths and the data's stability
to the bench, and it does not search shift mode.

The constraints bound every path from ``adc_clk`` into the core to
16.666 ns and every path into a synchronizer's first stage to one core
period (8.333 ns), without a hold check. At the slow corner the first
stages of the write and read pointer synchronizers have +7.452 ns and
+5.580 ns against that bound (release-2.0).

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

Release 2.0's hand-off is built with the defaults. Release 1.1's was built
at its own commit from ECO 1's chip, with
``make handoff HANDOFF_CHIP=build/tukuche-eco1``. Every file that comes from
the chip then came from that folder, the chip views and the chip's
parasitics were made there afresh, and the partition was reused as it was.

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
these nets carry 0.038 pF each in the typical file of release-2.0. In the
finish stage's files of chip-r2, written in a session that has read the
libraries, each carries 1.62 pF, of which 1.52 pF sits at the pad cell's
``pad`` pin. Sign-off's
files leave these nets out.

The kit also ships corner rules of its own, ``ihp-sg13g2.max.magic.rules``,
``ihp-sg13g2.nom.magic.rules`` and ``ihp-sg13g2.min.magic.rules``, in the
same folder. They were tried first on release 1.0's layout (run
handoff-t1) and are not used. At the typical corner they gave about 2.5
times the capacitance of ``IHP_rcx_patterns.rules``, mostly in coupling
between neighbouring wires. At the minimum spacing of 0.21 um their
coupling on Metal2 to Metal4 is 3.8 to 4.0 times that of the patterns
rules. The kit's LibreLane configuration (``libs.tech/librelane/config.tcl``)
sets the patterns rules alone and leaves the magic-derived files commented
out. Sign-off has never timed them, and with them the chip's slow Liberty
view read -3.189 ns setup where sign-off passed.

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

The extraction of the hand-off was first run on release 1.0's layouts
(run handoff-t2, ``make handoff THREADS=4`` on the route-t22 databases of
both levels, with the hand-off folder, ``HANDOFF_VIEWS`` and ``RCX_BUILD``
in a scratch folder). It took 50 s, and each chip extraction session took
7 to 8 s. The chip's slow SPEF file came out the same at 1 and at 4
threads, and a second run extracted nothing and ran only the check and the
manifest.

The whole-design totals of release 2.0 at the typical corner are given in
the following table. Capacitance is the sum of the ``*D_NET`` totals, so
each coupling counts once in each of its two nets, and sign-off's totals
are scaled by its ``*C_UNIT``. Resistance is the sum of every ``*RES``
entry. The slow and fast files of the hand-off hold 1.12 and 0.88 times
the typical capacitance and the same resistance, which the check of
section 8.3 enforces, and sign-off defines its corners by the same factors.
The finish stage's files hold a tenth of the via resistance (section 8.2).

=================================  ===========  ===========  ===========  ===========
Parasitics, typical                Chip C (pF)  Chip R       Partition    Partition
                                                (Mohm)       C (pF)       R (Mohm)
=================================  ===========  ===========  ===========  ===========
Hand-off (release-2.0)             302.517      5.9023       233.545      5.5693
Sign-off (release-2.0)             292.523      5.9244       224.092      5.5909
Finish stage (chip-r2)             356.293      1.3965       233.545      1.1812
=================================  ===========  ===========  ===========  ===========

The finish stage's files of chip-r2 hold 31,366 nets of the chip level and
28,295 of the partition.

On release 1.0's layout (runs handoff-t2 and release-1.0) the hand-off gave
4.2% more capacitance than sign-off's files of the same corner at the chip
level and 4.0% more in the partition, and 0.41% and 0.38% less
resistance. Sign-off extracts with OpenROAD in a session and on a database
of its own, and its files held about half the coupling capacitance of the
hand-off's, with more to ground. The cause of that difference was not
established.

The capacitance of a few nets at the typical corner is given in the
following table, in fF. The clock nets are the roots of the chip's south
core clock tree and of the partition's main clock tree. The other two are
the largest chip net of chip-r2's finish-stage file, leaving out the 34
pad nets, and a net of median capacitance in that file. Net names are
those of chip-r2.

====================================  ==============  ==============  ===============
Net                                   Finish stage    Hand-off        Sign-off
                                      (chip-r2)       (release-2.0)   (release-2.0)
====================================  ==============  ==============  ===============
``clknet_0_core_clk_south_net``       198.43          198.43          198.11
``net49224``                          252.20          252.20          251.56
``u_ring_port.transmit_crc[6]``       3.71            3.71            3.31
``clknet_0_clk`` (partition)          96.24           96.24           96.53
====================================  ==============  ==============  ===============

The chip's Liberty views of release-2.0 are timed with the hand-off's
parasitics. Their func-mode worst slacks, from the chip views' log of each
corner, are given in the following table.

=========  ===========  ===========
Corner     Setup        Hold
=========  ===========  ===========
slow       +0.756 ns    +0.344 ns
typical    +1.713 ns    +0.156 ns
fast       +2.195 ns    +0.034 ns
=========  ===========  ===========

The hand-off's files are extracted from the same layouts with the same rules
and factors as sign-off's, but they are not the files that sign-off timed
(section 9).

In run release-2.0 the hand-off step checked 21 files with 0
faults and wrote the manifest for the release commit. The ADC's cell in
chip-r2's final GDS is empty (section 2.1), and the pad list agrees with
chip-r2's routed DEF (64 pads, 0 disagreements).

9. Estimates and unchecked items
================================

The following items rest on estimates, or were not checked at the chip level.

Layout figures
   The figures read from the layout, and the results of the keep-out
   check, the ADC supply EM check, the DEF part of the ADC supply net check
   and the pad list, are those of chip-r2, on which these checks were run
   outside a release run. They hold for the layout of release-2.0 if its
   final GDS has chip-r2's MD5 sum (section 1). Otherwise they must be read
   again from that layout.

Analog pad views
   The kit's sg13g2_IOPadAnalog holds one placeholder timing arc, the same at
   every corner. The constraints take it as a typical-only view with a 10%
   derate, and sign-off marks every path through these pads as an estimate.
   The six analog ports pass the pads straight to the ADC and carry no port
   budget.

IR drop
   Static IR drop is computed with ideal supplies at the pads' TopMetal2 pin
   shapes, without the pads' own current, and IOVDD and IOVSS are not
   analysed. In run release-2.0 the chip level gave VDD 0.768% and VSS
   0.249% of its 2% share and the partition 0.036% and 0.022% of its 1%,
   against the specification's 3% in all.

ADC power and supply drop
   The ADC's Liberty gives it no power, so the chip's 88.72 mW in the
   workload at the typical corner (release-2.0) leaves out the ADC's 12 mA.
   The AVDD and AVSS drops that sign-off reports (0.045 mV and 0.036 mV,
   release-2.0) are therefore no measure of the routes. The drop along the
   supply routes at 12 mA is not given.

ADC views
   The ADC's abstract and Liberty were written by the project from the
   requirement's figures and placeholders of its own, not from the analog
   team's data. Sign-off compares each of the four committed views with a
   fresh run of their generator, and its rebuilt check passed 4 of 4 items
   (release-2.0). The views give the window of section 7.1, a clock pin of
   0.01 pF with a 0.3 ns transition limit, outputs up to 0.3 pF, and AVDD at
   the core voltage of each corner (1.08, 1.20 and 1.32 V). The antenna
   figures of the digital pins (0.2 um2 of gate on ``clk``, 0.5 um2 of
   diffusion on each output) stand for one clock buffer input and one output
   driver until the analog team gives its own.

Partition
   At the chip level the partition is checked as a black box in DRC and LVS
   on the strength of its own run in release-2.0, which checks its inner
   layout. That run's DRC ran 590 rules and did not check density.
   The chip's sign-off times the partition through its Liberty views. The
   flat timing steps across both levels gave the worst slacks in the
   following table (release-2.0).

   =====  =============  =============  =============
   Mode   Corner         Setup (ns)     Hold (ns)
   =====  =============  =============  =============
   func   slow           +0.839         +0.279
   func   typical        +1.797         +0.142
   func   fast           +2.276         +0.026
   shift  slow           +1.055         +0.279
   shift  typical        +5.814         +0.143
   shift  fast           +8.401         +0.026
   =====  =============  =============  =============

   Each session reads sign-off's netlists and parasitics, and stops on a
   driver without parasitics that ``scripts/flat_unannotated.txt`` does not
   list with a reason (the pad nets, which carry no routed wire, the ADC
   supply nets and the unused resistive pins of the ADC supply pads). In
   release-2.0 each session left 59 drivers (40 nets) without parasitics.
   Their paths are timed without wire load.

ADC black box
   DRC and LVS take the ADC as a black box with no transistors drawn. The
   merged layout needs its own DRC and LVS (section 2.4).

Parasitics and antennas
   Sign-off and the flow take every corner's parasitics from the kit's
   ``IHP_rcx_patterns.rules``, scaled by 1.12 and 0.88 at the slow and fast
   corners. The hand-off's slow and fast SPEF files are extractions with
   rules scaled by the same factors (section 8.2). Sign-off has not timed
   these files, whose totals section 8.4 compares with its own. The kit's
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
   pin to 150 ps at the typical corner, and section 4.1 gives the worst
   figures of release-2.0.
