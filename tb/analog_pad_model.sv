// ----------------------------------------------------------------------------
// analog_pad_model.sv : analog pad for digital simulation
// ----------------------------------------------------------------------------

// The kit's timing view gives the pad pin the function of itself, which a
// gate-level model turns into a loop wherever the pad sits on a supply net
// (AVDD, AVSS). The analog path carries no digital value, so the model
// leaves both pins open.
module sg13g2_IOPadAnalog (
  inout wire pad,
  inout wire padres
);
endmodule
