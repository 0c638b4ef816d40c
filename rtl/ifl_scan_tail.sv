// Scan chain end, driven low until the chains are stitched

module ifl_scan_tail (
  output logic scan_out
);

  logic tie_low;

  // Keep a buffer for the stitching to connect the chain's last flip-flop to
  sg13g2_tielo u_tie (
    .L_LO(tie_low)
  );

  sg13g2_buf_1 u_buf (
    .A(tie_low),
    .X(scan_out)
  );

endmodule
