// Supply pad, iovdd

module ifl_pad_iovdd;

  sg13g2_IOPadIOVdd u_pad ();

endmodule
