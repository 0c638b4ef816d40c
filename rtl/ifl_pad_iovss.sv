// Supply pad, iovss

module ifl_pad_iovss;

  sg13g2_IOPadIOVss u_pad ();

endmodule
