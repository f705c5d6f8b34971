..
   ----------------------------------------------------------------------------
   pads.rst : pad list of the routed chip
   ----------------------------------------------------------------------------

..
   Generated from the routed chip by scripts/pad_list.py. Change the script,
   not this file.

===================
Tukuche-PS Pad List
===================

1. Pad ring
===========

The pads of Tukuche-PS stand in one ring, in the pad order of the
Tukuche-PS Specification, section 6.3. Sites are numbered from 1, west to
east on the north and south sides and north to south on the east and west
sides. Each pad cell has its bond pad on its outer edge, and the table names
the port or supply net on that bond pad. Supply pads give the net's use
(power or ground) as their direction. Coordinates are bond-pad centres in um
from the lower-left corner of the die.

This list is generated from the routed chip's DEF by scripts/pad_list.py.
The same script compares the list with the routed chip in ``make signoff``
and ``make handoff``, which fail wherever the two disagree.

2. Pads
=======

The following table lists the pads of each side in site order.

=====  ====  ===================  ===========  =========  ===============  ===============
Side   Site  Pad cell             Port or net  Direction  Bond pad x (um)  Bond pad y (um)
=====  ====  ===================  ===========  =========  ===============  ===============
north  1     sg13g2_IOPadIn       core_clk     input      373.000          2535.000
north  2     sg13g2_IOPadVss      VSS          ground     498.000          2535.000
north  3     sg13g2_IOPadVdd      VDD          power      624.000          2535.000
north  4     sg13g2_IOPadIn       rst_n        input      750.000          2535.000
north  5     sg13g2_IOPadIn       ring_clk     input      875.000          2535.000
north  6     sg13g2_IOPadIn       ring_in      input      1001.000         2535.000
north  7     sg13g2_IOPadOut4mA   ring_out     output     1127.000         2535.000
north  8     sg13g2_IOPadIOVss    IOVSS        ground     1252.000         2535.000
north  9     sg13g2_IOPadIOVdd    IOVDD        power      1378.000         2535.000
north  10    sg13g2_IOPadIn       scan_en      input      1503.000         2535.000
north  11    sg13g2_IOPadIn       scan_in[0]   input      1629.000         2535.000
north  12    sg13g2_IOPadIn       scan_in[1]   input      1755.000         2535.000
north  13    sg13g2_IOPadVss      VSS          ground     1880.000         2535.000
north  14    sg13g2_IOPadVdd      VDD          power      2006.000         2535.000
north  15    sg13g2_IOPadIOVss    IOVSS        ground     2132.000         2535.000
north  16    sg13g2_IOPadIOVdd    IOVDD        power      2257.000         2535.000
east   1     sg13g2_IOPadVss      VSS          ground     2535.000         2257.000
east   2     sg13g2_IOPadVdd      VDD          power      2535.000         2132.000
east   3     sg13g2_IOPadOut16mA  out_data[7]  output     2535.000         2006.000
east   4     sg13g2_IOPadOut16mA  out_data[6]  output     2535.000         1880.000
east   5     sg13g2_IOPadOut16mA  out_data[5]  output     2535.000         1755.000
east   6     sg13g2_IOPadOut16mA  out_data[4]  output     2535.000         1629.000
east   7     sg13g2_IOPadIOVss    IOVSS        ground     2535.000         1503.000
east   8     sg13g2_IOPadIOVdd    IOVDD        power      2535.000         1378.000
east   9     sg13g2_IOPadOut16mA  out_clk      output     2535.000         1252.000
east   10    sg13g2_IOPadOut16mA  out_data[3]  output     2535.000         1127.000
east   11    sg13g2_IOPadOut16mA  out_data[2]  output     2535.000         1001.000
east   12    sg13g2_IOPadOut16mA  out_data[1]  output     2535.000         875.000
east   13    sg13g2_IOPadOut16mA  out_data[0]  output     2535.000         750.000
east   14    sg13g2_IOPadOut16mA  out_valid    output     2535.000         624.000
east   15    sg13g2_IOPadOut16mA  out_last     output     2535.000         498.000
east   16    sg13g2_IOPadOut16mA  irq          output     2535.000         373.000
south  1     sg13g2_IOPadVdd      VDD          power      373.000          95.000
south  2     sg13g2_IOPadVss      VSS          ground     498.000          95.000
south  3     sg13g2_IOPadIn       test_mode    input      624.000          95.000
south  4     sg13g2_IOPadIn       adc_clk      input      750.000          95.000
south  5     sg13g2_IOPadAnalog   AVDD         power      875.000          95.000
south  6     sg13g2_IOPadAnalog   AVSS         ground     1001.000         95.000
south  7     sg13g2_IOPadAnalog   adc_vin_ip   inout      1127.000         95.000
south  8     sg13g2_IOPadAnalog   adc_vin_in   inout      1252.000         95.000
south  9     sg13g2_IOPadAnalog   adc_vref_p   inout      1378.000         95.000
south  10    sg13g2_IOPadAnalog   adc_vref_n   inout      1503.000         95.000
south  11    sg13g2_IOPadAnalog   adc_vin_qp   inout      1629.000         95.000
south  12    sg13g2_IOPadAnalog   adc_vin_qn   inout      1755.000         95.000
south  13    sg13g2_IOPadAnalog   AVSS         ground     1880.000         95.000
south  14    sg13g2_IOPadAnalog   AVDD         power      2006.000         95.000
south  15    sg13g2_IOPadVss      VSS          ground     2132.000         95.000
south  16    sg13g2_IOPadVdd      VDD          power      2257.000         95.000
west   1     sg13g2_IOPadVss      VSS          ground     95.000           2257.000
west   2     sg13g2_IOPadVdd      VDD          power      95.000           2132.000
west   3     sg13g2_IOPadIn       scan_in[2]   input      95.000           2006.000
west   4     sg13g2_IOPadIn       scan_in[3]   input      95.000           1880.000
west   5     sg13g2_IOPadIOVss    IOVSS        ground     95.000           1755.000
west   6     sg13g2_IOPadIOVdd    IOVDD        power      95.000           1629.000
west   7     sg13g2_IOPadOut4mA   scan_out[0]  output     95.000           1503.000
west   8     sg13g2_IOPadOut4mA   scan_out[1]  output     95.000           1378.000
west   9     sg13g2_IOPadVss      VSS          ground     95.000           1252.000
west   10    sg13g2_IOPadVdd      VDD          power      95.000           1127.000
west   11    sg13g2_IOPadOut4mA   scan_out[2]  output     95.000           1001.000
west   12    sg13g2_IOPadOut4mA   scan_out[3]  output     95.000           875.000
west   13    sg13g2_IOPadIOVss    IOVSS        ground     95.000           750.000
west   14    sg13g2_IOPadIOVdd    IOVDD        power      95.000           624.000
west   15    sg13g2_IOPadVss      VSS          ground     95.000           498.000
west   16    sg13g2_IOPadVdd      VDD          power      95.000           373.000
=====  ====  ===================  ===========  =========  ===============  ===============
