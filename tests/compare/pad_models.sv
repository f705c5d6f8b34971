// ----------------------------------------------------------------------------
// pad_models.sv : digital pad cells for the RTL comparison
// ----------------------------------------------------------------------------

// The kit's pad models declare pad as inout, which Verilator refuses on a
// chip input port, so the comparison uses these with the Liberty directions.

`timescale 1ns/1ps

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

// supply pads
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
