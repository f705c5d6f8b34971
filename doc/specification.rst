..
   ----------------------------------------------------------------------------
   specification.rst : Tukuche-PS chip specification
   ----------------------------------------------------------------------------

========================
Tukuche-PS Specification
========================

1. Design
=========

Tukuche-PS searches eight IEEE 802.15.4 channels in the 2.4 GHz band (O-QPSK,
2 Mchip/s, 32-chip symbols of 16 us) for frame preambles, and despreads the
frames that it finds. An external RF front end mixes a 40 MHz slice of the
band to baseband with its local oscillator at the slice centre, so the eight
channel centres lie at +-2.5, +-7.5, +-12.5 and +-17.5 MHz. An on-chip dual
10-bit ADC samples I and Q at 40 MS/s. Two parts on a gateway board cover all
sixteen channels.

The chip is built in IHP SG13G2 with a 120 MHz core clock (8.333 ns). It holds
about 32,000 standard cells, six single-port SRAMs, the ADC macro and 64 pads.
Registers are reached over a serial register ring, and detections and decoded
bytes leave through a byte-wide output port. The Tukuche-PS Interface
Description specifies the ports, registers and records.

The data flow runs in one direction:

    ADC -> capture FIFO -> channelizer -> windows and history SRAM ->
    correlator lanes -> accumulators -> peak detection -> despreader ->
    record FIFO -> output port

2. Rates
========

The rate at each point of the data flow is given in the following table, for
a 120 MHz core clock.

==============================================  ==============  =====================================
Point                                           Rate            Per core clock
==============================================  ==============  =====================================
ADC words (I and Q, 10 bits each)               40 MS/s         1/3
Filter-bank frames (8 words, 8 channels)        5 M/s           one per 24 clocks, each done in 23
Channel samples after the 4/5 resampler         8 x 4 MS/s      4 of 5 frames carry 8 samples
Search tasks (one per channel sample)           32 M/s          8 per 30 clocks
Hypotheses (task x 8 bins)                      256 M/s         2.13
Lane capacity, 3 lanes                          360 M/s         3 (occupancy 71%)
==============================================  ==============  =====================================

A frame that takes at most 23 clocks lets the channelizer keep up with an ADC
clock up to 4% fast against core_clk / 3. The two clocks are asynchronous, so
their ratio is never exactly 3.

3. Levels, clocks and modes
===========================

3.1 Levels
----------

The chip is built at two levels. The following table lists what each holds.

=============  =========================================================================
Level          Contents
=============  =========================================================================
``tukuche``    pads, ADC, history SRAMs ``u_hist0..3``, capture, channelizer,
               history port, despreader, register ring and register file, record
               FIFO, output port, clock, reset and test control
``search``     hardened partition, one instance ``u_search``: windows, task queue,
               lanes, accumulator SRAMs ``u_acc0`` and ``u_acc1``, peak detection
=============  =========================================================================

The partition's ports use the prefixes ``smp_`` (sample stream in), ``det_``
(detection events out), ``cfg_`` and ``sts_`` (settings and status) and
``scan_``. The wide feed from the windows to the lanes (128 bits of partial
sums, taken by one lane a clock) stays inside the partition.

3.2 Clocks
----------

The clocks are listed in the following table. The three source clocks are
asynchronous to each other.

==================  ==========  ==============================================================
Clock               Period      Source and use
==================  ==========  ==============================================================
``core_clk``        8.333 ns    pad at the north-west corner; all core logic and SRAMs
``adc_clk``         25 ns       pad next to the ADC; ADC and the capture write side
``ring_clk``        100 ns      pad on the north side; register ring serial logic
``out_clk``         33.332 ns   core_clk / 4, generated on the ``out_clk`` port
``out_launch_clk``  33.332 ns   the same division one core period later; clocks the ``out_`` flops
==================  ==========  ==============================================================

The ``out_`` data flops launch one core period after ``out_clk`` rises. Against
the 15 ns output budget this leaves about 10 ns of setup and 8 ns of hold at
the receiver's ``out_clk`` edge without a timing exception.

3.3 Modes
---------

The chip is timed in two modes. In ``func`` mode ``test_mode`` and ``scan_en``
are 0. In ``shift`` mode both are 1, clock multiplexers put the capture and
ring flops on ``core_clk``, and every flop shifts at 25 MHz (40 ns) through
four scan chains.

3.4 Reset
---------

``rst_n`` asserts asynchronously and is released through a two-flop
synchronizer in each domain. Every synchronizer has a ``test_mode`` bypass
after its last stage, so that in shift mode ``rst_n`` (held high) drives the
domain's reset and shifting through the synchronizer flops clears nothing.
Soft resets of single units are described in the Tukuche-PS Interface
Description, section 3.

3.5 Sizing parameter
--------------------

``LANES`` sets the number of correlator lanes, 2 to 4. ``BINS`` is 8, or 7
when LANES is 2. The value is chosen at the first synthesis so that the total
comes nearest 32,000 cells, and is recorded in the runs record.

4. Units
========

4.1 Capture
-----------

The capture unit registers the ADC's 20 data bits on the rising edge of
``adc_clk`` next to the macro. The ADC's data are valid 10 ns after the
rising edge of its clock pin and held 2 ns after it. The ADC's timing views
give the converter's own corner (valid at 10 ns in the slow view, the first
change at 2 ns in the fast view, 6 ns in the typical view). Since AVDD is a
supply of its own, the converter's corner need not match the core's, and
the project's port timing also applies the whole window at every corner.
The capture flops write the words into a 16-word asynchronous FIFO
with Gray-coded pointers and two-flop synchronizers. A word that finds the
FIFO full is dropped and counted. A capture reset always clears both FIFO
sides, in the order given in the Interface Description, section 3.2.

4.2 Channelizer
---------------

The channelizer is an odd-stacked polyphase filter bank: a 2.5 MHz input
rotation, eight branches of six taps of a 48-tap prototype, an eight-point
FFT, and a fixed 4/5 polyphase resampler for each channel. It delivers each
channel at 4 MS/s, two samples per chip, as 8-bit I and Q with a 9-bit sample
tag (n mod 512) that all channels share. The tag also addresses the history
SRAMs, so no other unit counts samples. A frame starts when eight words are in
the capture FIFO and takes at most 23 clocks. The Tukuche-PS Channelizer
document gives the arithmetic.

4.3 Search partition
--------------------

Each channel keeps a window of its last 64 samples, reduced to 4-bit I and Q by
a programmable shift with saturation. A new sample of channel c at index n
creates task (c, n), which tests the symbol-0 chip sequence at one sample per
chip against BINS frequency bins, one bin per clock, in one lane. The bins lie
50 kHz apart at +-25, +-75, +-125 and +-175 kHz, which covers +-40 ppm crystals
at both ends. A hypothesis is two coherent 16-chip sums, de-rotated by the
bin's phase in four-chip partial sums, combined non-coherently.

Accumulator (c, phase, bin), with phase = tag mod 64, holds a 16-bit sum over
a dwell of D symbols (1 to 4). A metric is at most 10,560, so a sum of four
cannot overflow the field and no saturation logic is needed. The first symbol of a dwell writes the
metric and later symbols add to it. During the last symbol of a dwell the
largest value of each channel is kept. When phase 63 of that symbol is
written, a detection event is raised if the peak reaches both an absolute
floor and a peak-to-mean ratio. The Tukuche-PS Search Partition document gives
the arithmetic, the lane latency L and the detection loss of each bin.

4.4 Despreader
--------------

Eight contexts, one per channel, share one symbol correlator. A detection
starts its channel's context at the sample after the peak. The context reads
the history SRAM, forms differential chip products rotated back by the
detected bin's phase step per chip, correlates 32 chips against the 16 symbol
sequences, tracks timing in half-chip steps, finds the SFD (symbols 7 then A),
reads the PHR length and emits the PHR and PSDU bytes as records. The
Tukuche-PS Despreader document gives the arithmetic and the rules for
detections that arrive while a context is busy.

4.5 Register ring and output port
---------------------------------

The register ring and its frame format, the register map, the record FIFO and
the output port are specified in the Tukuche-PS Interface Description. The
register file is in the core domain and is reached from the ring domain
through a request and acknowledge handshake with held data. The ``irq`` pin is
the OR of the unmasked sticky events.

5. Memories and schedule
========================

5.1 Instances
-------------

Six single-port SRAMs are used, behind the wrappers ``sram_512x32`` and
``sram_512x64``, as listed in the following table.

==================  ==================================  =========================================================
Instance            Macro                               Contents
==================  ==================================  =========================================================
``u_hist0..3``      RM_IHPSG13_1P_512x32_c2_bm_bist     channels 2k and 2k+1, 256 chips each (128 us); one word
                    (416.64 x 191.34 um)                holds one chip, two samples of 8 + 8 bits
``u_acc0``          RM_IHPSG13_1P_512x64_c2_bm_bist     address channel x 64 + phase; bins 0 to 3, four 16-bit
                    (784.48 x 191.34 um)                fields
``u_acc1``          RM_IHPSG13_1P_512x64_c2_bm_bist     as u_acc0, bins 4 to 7
==================  ==================================  =========================================================

5.2 Read timing
---------------

The SRAM clock-to-output is about 6.5 ns at the slow corner, 6.8 ns with the
5% derate, which leaves about 0.85 ns of the 8.333 ns period after the setup
time and uncertainty. Every read data bit therefore goes straight into a flop
placed at the pins, with no logic between. The SRAM clock pins are tapped
about 0.3 ns ahead of their flops. That adds read margin and eases the SRAM
input hold times, which reach 1.0 ns at the slow corner. The hold delay cells
on SRAM inputs, up to about 1,000, are in the cell budget. ``A_DLY`` is tied
to 1 as the macro's datasheet requires, and the BIST port is tied off.

5.3 Accumulator schedule
------------------------

The accumulator schedule is a static round of BINS clocks. Lane k starts a task
at round clock k and delivers bin b's metric L + b clocks later. Each lane
buffers the four metrics of one SRAM word. On each accumulator SRAM, lane k
owns one read slot (round clock k + L + 2 for ``u_acc0``, four clocks later
for ``u_acc1``, modulo BINS) and one write slot four clocks after its read.
A read-modify-write therefore takes exactly four clocks from SRAM read to
write-back, within the requirements' limit, and all four metrics are ready
when the read data arrives. All slots shift together, so 2 x LANES slots fit
in a round for LANES up to 4. One word is touched once per symbol of its
channel (every 1,920 clocks), so two updates of one word are never in flight
together. An assertion checks this in place of forwarding logic.

5.4 Task queue
--------------

Tasks wait in a 16-entry queue, oldest first. A window shifts only after its
channel's previous task has been dispatched, and one sample per channel can be
held meanwhile. A second sample arriving while one is held is a task overflow:
it is counted, the sticky bit is set, and the sample is dropped. The worst
wait for each LANES value is computed by the reference model and given in the
Search Partition document. The chip bench's sustained workload checks that
no overflow occurs.

5.5 Memory contents after reset
-------------------------------

SRAM contents are undefined after reset. The search starts at a dwell
boundary, so every accumulator is written before it is read, and the
despreader reads only history written since reset. After a soft reset of the
search partition the first dwell starts at the first boundary whose whole
sample group arrives after the reset, and the sample tags run on unchanged.

6. Floorplan
============

6.1 Die and core
----------------

The die is square with 16 pad sites a side. Pads are 80 x 180 um with
180 x 180 um corner cells. The core outline is fixed at RTL freeze by a flat
utilization of 52%: all standard cells of both levels plus all macros, over
the chip's core area. The first-cut estimate is given in the following table.

============================================================  ==============
Item                                                          Area
============================================================  ==============
Standard cells after scan, tree and repair                    0.99 mm2
SRAMs (4 x 0.080 + 2 x 0.150)                                 0.62 mm2
ADC (420 x 320 um)                                            0.13 mm2
Core at 52%                                                   3.35 mm2
Core side                                                     about 1,830 um
============================================================  ==============

The core outline is derived at RTL freeze from the synthesized cell area,
with every flop counted at its scan twin's area, and the partition's height
from its own area at 60% placed utilization. Its width is fixed by the lane
and SRAM row. The following table gives the derivation at the RTL freeze of
release 2.0 (commit 7276123), beside release 1.x's.

============================================================  ======================  ======================
Item                                                          Release 2.0             Release 1.x
============================================================  ======================  ======================
Partition cells after scan                                    578,976 um2             646,260 um2
Partition SRAMs (2 x 512 x 64)                                300,205 um2             300,205 um2
Partition placement growth (repair buffers)                   5% (4.8% measured)      8%
Partition placed utilization                                  60%                     60%
Partition core width (fixed by the lane and SRAM row)         1,700.16 um             1,700.16 um
Partition core height                                         892.08 um (236 rows)    979.02 um
Chip cells after scan, own                                    490,408 um2             552,683 um2
Growth from scan to routing, chip's own cells                 11% (11.0% measured)    9%
Partition cells as placed                                     605,743 um2             672,885 um2
Growth from placement to routing, partition                   5% (4.9% measured)      5%
Macros of both levels (SRAMs and ADC)                         753,485 um2             753,484 um2
Flat utilization of the routed chip                           52%                     52%
Chip core on the site and row grid                            1,929.60 x 1,927.80 um  1,991.52 x 1,988.28 um
Die side                                                      2,630 um                2,752 um
Pad pitch                                                     125.625 um              132 um
============================================================  ======================  ======================

The growth figures are those that the first routed runs measured. The cell
counts are those of the runs record (about 53,000 cells in place of the
estimate's 32,000). The flow holds the outline as numbers in one file, which
both floorplan scripts, the chip's power grid script and the floorplan check
read: the core size, each side's margin, the die side, the pad pitch and the
partition's core. The scripts repeat the arithmetic only as a check. The
chip's floorplan stops when the die differs from the core and its margins,
or when the netlist would need a larger die at 52% flat utilization. The
partition's stops when its netlist would need a taller core at 60% placed
utilization.

Each side of the die holds, from the die edge inwards, the seal-ring offset,
the bond pad, the pad cell and the core ring band. The following table gives
each part in um, side by side, with the kit rule or figure that sets it.
Rules and sections are those of the kit's SG13G2 Layout Rules, Rev. 0.4.

=======================  =====  =====  =====  =====  ==================================================
Part                     North  East   South  West   Rule or kit figure
=======================  =====  =====  =====  =====  ==================================================
Seal-ring offset         60     60     60     60     seal ring cell ``sealring`` (EdgeSeal ring 32.2 to
                                                     36.4 um in), ``bondpad_70x70`` (opening 2.135 um
                                                     in), Pad.dR 25 um (section 6.9)
Bond pad                 70     70     70     70     ``bondpad_70x70``, 70 x 70 um, on the pad cell's
                                                     outer edge; Pad.jR (section 6.9)
Pad cell                 180    180    180    180    ``sg13g2_io`` LEF: ``sg13g2_IOPad*`` 80 x 180 um,
                                                     ``sg13g2_Corner`` 180 x 180 um
Core ring band           40     40     40     40     ring 6 + 12 + 6 + 12 um and 4 um to the pad
                                                     cells; TM2.bR (section 5.25), TM1.b (section 5.22)
ADC keep-out             -      -      0      -      lies inside the core
Die edge to core edge    350    350    350    350
=======================  =====  =====  =====  =====  ==================================================

The seal ring is the kit's ``sealring`` cell (SG13_dev library) drawn on the
die outline. Its EdgeSeal ring, Activ included, lies 32.2 to 36.4 um inside
the die edge. The opening of ``bondpad_70x70`` starts 2.135 um inside the
bond pad, and Pad.dR recommends 25 um between an opening and the EdgeSeal
ring for wedge wire bonding, so the bond pad starts at least
36.4 + 25 - 2.135 = 59.27 um from the die edge, rounded up to 60 um. Pad.d
(7.5 um) alone would allow 41.8 um.

The bond pad abuts the pad cell's outer edge, 5 um in from the cell's side,
over the cell's pin ``pad``, a 70 x 3 um strip along that edge. It cannot
overlap the cell. Every ``sg13g2_io`` pad cell has Activ from 6 um inside
its outer edge, with transistor gates within 10 um in the supply and output
pads, and its IOVSS and IOVDD rails on Metal3 to TopMetal2 from 7 um. Pad.jR
keeps devices from under a pad, and a bond pad's TopMetal2 over the rails
would short them. The opening therefore stands 8.1 um from the cell's
Activ, under the 11.2 um that Pad.d1R recommends, as in release 1.x.

The core ring band holds the ring of section 7.2: 6 um from the core, a
VSS line, 6 um, a VDD line, both 12 um wide, and 4 um to the pad cells. The
ring's north and south sides are TopMetal2 lines over 5 um wide that run
side by side for far more than 50 um, which TM2.bR keeps 5 um apart. Its
east and west sides are TopMetal1, where TM1.b asks 1.64 um, and have the
same 6 um. The lines keep release 1.0's width. The pad cells' own TopMetal1 stands 2 um and
their TopMetal2 23.5 um or more inside their inner edge, so the 4 um leave
6 um of TopMetal1 between the ring and the pads.

The ADC's keep-out takes nothing from the south band. The ADC's lower edge
sits on the first row boundary 30 um or more above the core edge, so the
keep-out lies inside the core and the ring passes 36 um south of the macro.
A south band holding the keep-out would need 30 um between ring and core, or
64 um in all, and a square die would take those 24 um on every side. The
analog supply routes of section 7.2 cross the band and the keep-out on
Metal2 and Metal3 below the ring's layers.

The core's lower-left corner is the 350 um margins rounded up to the site
and row grid, (350.40, 351.54). For a core of W x H um on that grid the die
side is therefore max(W + 700.40, H + 701.54) rounded up to 1 um, and each
side has the die side less 620 um between the corner cells for 16 pad sites.
The following table gives the die for some square cores, their heights
rounded up to whole rows.

==================================  ===========  ===========  ===========  ===========
Item                                1,900 um     1,926 um     1,950 um     release 2.0
==================================  ===========  ===========  ===========  ===========
Core on the grid (um)               1,900.32 x   1,926.24 x   1,950.24 x   1,929.60 x
                                    1,901.34     1,927.80     1,950.48     1,927.80
Die side (um)                       2,603        2,630        2,653        2,630
Die area (mm2)                      6.78         6.92         7.04         6.92
Pad pitch (um)                      123.94       125.63       127.06       125.625
==================================  ===========  ===========  ===========  ===========

A die side of 2,682 um holds a core of up to 1,981.44 x 1,976.94 um.

6.2 Arrangement
---------------

The core is arranged south to north along the data flow.

South band
   The ADC is centred on the core's south edge in orientation N, with its
   digital pins facing north. Its 30 um keep-out is a hard placement
   blockage, and a routing blockage on every layer, the grid included, for
   every net except the ADC's own pin nets, which cross it straight to their
   pins. No wire crosses the macro. Capture and the FIFO sit just north of
   the keep-out, and the channelizer fills the band west and east of the
   ADC. The hand-off GDS carries the kit's no-fill layers over the ADC and
   its keep-out on every filled layer, so that the footprint reaches the
   analog team empty.

Middle
   ``u_search``, 1,720.32 x 914.76 um (1,001.70 um in release 1.x), with ``u_acc0`` and ``u_acc1`` side
   by side along its north edge, pins facing south. The accumulator control
   runs along the SRAMs' pin edge. The placer puts the eight windows across
   the west and centre of the partition and the three lanes in the east,
   between the windows and the accumulators, with peak detection and the task
   queue along the west edge (``doc/images/search_units.png`` shows the routed
   partition coloured by unit). The partition's sample input pins are on its
   south edge, its detection pins on its north edge and its clock pin on its
   west edge.

North band
   The history SRAMs form a block of two rows of two in the north-east (about
   880 x 470 um), the lower pair mirrored so that both pairs face a shared
   channel that holds their interface flops. The despreader, register file
   and record FIFO fill the band west of them. The output port logic sits at
   the east end next to its pads.

West channel
   A 60 um channel along the west core edge carries the ``core_clk`` trunk
   from the north-west pad and the north-south signals. Neighbouring SRAMs are
   at least 40 um apart.

From south to north the core holds the ADC with its keep-out (380.24 um
from the core edge to the keep-out's north edge), a capture band of at
least 90 um, the partition, a 20 um gap and the history block (473.40 um).
Since the capture band and the partition's corner fall on whole rows, a
core of height H holds a partition outline up to about H - 971 um tall. In
a core of 1,927.80 um the partition's core may have 247 rows (933.66 um) at
most; release 2.0's has 236 (892.08 um), against 979.02 um in release 1.x.

6.3 Pad order
-------------

The pad order is kept from the previous single-channel part, so that gateway
boards keep their layout. The following table lists the pads, west to east on
the north and south sides and north to south on the east and west sides.

=====  ==========================================================================================
Side   Pads 1 to 16
=====  ==========================================================================================
North  core_clk, VSS, VDD, rst_n, ring_clk, ring_in, ring_out, IOVSS, IOVDD, scan_en,
       scan_in[0], scan_in[1], VSS, VDD, IOVSS, IOVDD
East   VSS, VDD, out_data[7], out_data[6], out_data[5], out_data[4], IOVSS, IOVDD, out_clk,
       out_data[3], out_data[2], out_data[1], out_data[0], out_valid, out_last, irq
South  VDD, VSS, test_mode, adc_clk, AVDD, AVSS, adc_vin_ip, adc_vin_in, adc_vref_p, adc_vref_n,
       adc_vin_qp, adc_vin_qn, AVSS, AVDD, VSS, VDD
West   VSS, VDD, scan_in[2], scan_in[3], IOVSS, IOVDD, scan_out[0], scan_out[1], VSS, VDD,
       scan_out[2], scan_out[3], IOVSS, IOVDD, VSS, VDD
=====  ==========================================================================================

Digital inputs use sg13g2_IOPadIn. The ``out_`` pads and ``irq`` use
sg13g2_IOPadOut16mA, the other outputs sg13g2_IOPadOut4mA. The six analog
signals and the four ADC supplies use sg13g2_IOPadAnalog, so that AVDD and
AVSS never touch the pad ring's core rails.

The output pads' Liberty capacitance limit (about 2 pF) lies below the 10 pF
board load, so each output pad's outside pin is held to the range of its own
timing tables instead.

7. Clocks, power and test
=========================

7.1 Clock trees
---------------

``core_clk`` enters at the north-west pad. A placed trunk runs down the west
channel with taps into the north band, the partition's clock pin on its west
edge and the south band. The tree is balanced across both levels. The targets
are an insertion delay of at most 3.5 ns from the pad, which the output timing
inherited from the previous part assumes, and a skew of at most 0.6 ns, both
at the slow corner and measured by the project's own scripts.

``adc_clk`` enters at the south pad next to the ADC and stays in the south
band. ``ring_clk`` serves the ring logic in the north band. In test mode,
clock multiplexers behind the ``clock_mux`` wrapper put the capture and ring
flops on ``core_clk``. ``out_clk`` and ``out_launch_clk`` come from one
divide-by-4 counter near the east pads, and the ``out_`` data flops sit beside it.

Clock gates (sg13g2_slgcp_1 behind ``clock_gate``, test enable on
``scan_en``) gate each window's shift, each idle lane and the despreader.

7.2 Power
---------

The core is fed from eight VDD/VSS pad pairs. A core ring on TopMetal1 and
TopMetal2 carries Metal5 and TopMetal1 straps, with TopMetal2 straps over the
core. The partition has Metal5 and TopMetal1 straps with its supply pins on
TopMetal1, joined from TopMetal2 at the top. Metal5 crosses the SRAMs' Metal4
supply pins. No grid runs over the ADC and its keep-out. TopMetal2 lines wider
than 5 um keep 5 um apart wherever they run side by side for more than 50 um
(the kit's rule TM2.bR), in rings and straps too.

The static IR-drop limit is 3% of each core rail in total, shared as 2% at
``tukuche`` and 1% inside ``search``, since the drops of the two levels add.

The chip's share is held by the grid above, fed from the eight VDD and VSS
pad pairs through the two 12 um ring lines of section 6.1. In release 2.0
the chip's grid drops 0.77% on VDD (9.21 mV) and 0.25% on VSS at the
typical corner in the workload, and the partition's own grid 0.04% and
0.02% (run release-2.0), which leaves 1.2 points of the chip's 2% share.
The worst VDD point lies in the 60 um channel west of the partition,
halfway up, at the core clock trunk's buffer ``core_clk_trunk_2``
(x 375.6 um, y 1,323.5 um). The columns beside the partition, in the west
and east channels, drop 0.67% to 0.77%, and the rest of the core 0.47% to
0.56%. Release 1.1 dropped 0.42% near the same point (run rebuild-1.1),
with the same pad order and its channels barely above the rest of its core.
The cause of the rise beside the partition was not traced.

AVDD and AVSS run from their analog pads to the ADC's south pins as dedicated
wires sized for the ADC's 12 mA by the technology LEF's DC current densities:
at least 7 um wide on Metal2 to Metal5 (2 mA/um, 14 mA), at least 30 cuts at
each Via1 to Via4 change (0.4 mA a cut, 12 mA) and 9 cuts at TopVia1.

7.3 Scan
--------

Four chains pass a ``tukuche`` segment and one of the four ``search``
segments (``scan_in[3:0]`` and ``scan_out[3:0]`` on the partition), with a
lock-up latch (sg13g2_dllrq_1) at every level crossing and at every hop
between clock roots inside a segment. The plan's estimate was about 2,300
flops a chain. In release 2.0's layout (run chip-r2) the chains are 2,829 or
2,830 flops long, 1,186 of them at the chip level (release 1.1: 3,180 or
3,181, with 1,343 at the chip level). Each chip segment ends on
a flop of the partition's clock root, and no segment ends on a synchronizer's
first stage. SRAMs and the ADC are not in the chains.

8. Cell budget
==============

The cell estimate of each unit is given in the following table. The figures of
the first synthesis are recorded in the runs record, and LANES is set from
them.

=============================================================================  ========
Level or unit                                                                  Estimate
=============================================================================  ========
``search``: windows 4,100 flops, feed muxes 2,400, 3 lanes 10,500,             18,000
accumulate and peak 1,000 (SRAM hold cells included)
``tukuche`` own: capture 500, channelizer 8,000, despreader 2,500, ring and     14,000
registers 1,800, output 600, clock, reset and test 600 (SRAM hold cells
included)
=============================================================================  ========

Utilization is reported two ways. The chip figure is flat, as section 6.1
defines, and is the 52% target. Each level's own figure (its cells and macros
over its own core) is a planning figure, about 60% for ``search``.

9. Verification and sign-off
============================

A Python reference model (``model/``) comes with this specification. It
generates IEEE 802.15.4 frames on chosen channels with carrier offsets up to
+-200 kHz, timing drift up to 80 ppm and noise, and gives the expected
detections and bytes. The chip testbench is self-checking and written from
this specification and the Interface Description. Its sustained workload run
prints the hypothesis rate from the hypothesis counter.

The sign-off command is configured in ``signoff/`` for ``search`` and for
``tukuche``, in both modes at the slow, typical and fast corners. The
project's own scripts measure what that command does not: utilization both
ways, insertion delay and skew, flat timing across the levels, the port and
ADC timing against the specification's budgets, the ADC keep-out, AVDD
separation, the EM width of the ADC supply routes, TM2.bR, the scan chains
and the pad list. The Tukuche-PS Design Review lists each fault found in the plan and
the test that covers it.
