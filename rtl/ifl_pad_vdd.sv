// Supply pad, vdd

module ifl_pad_vdd;

  sg13g2_IOPadVdd u_pad ();

endmodule
