// Supply pad, vss

module ifl_pad_vss;

  sg13g2_IOPadVss u_pad ();

endmodule
