module scan_tail (
  output logic scan_out
);

  // A kit tie cell holds the chain end, so synthesis keeps the scan output mux. Scan
  // insertion moves the net to the last flop of the chain and removes this cell.
  sg13g2_tielo u_tie (
    .L_LO(scan_out)
  );

endmodule
