// Bond pad for netlist simulation

// The kit gives the bond pad a layout only. It joins the port to its pad cell and has no function.
module bondpad_70x70 (
  inout pad
);
endmodule
