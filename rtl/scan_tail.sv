// Placeholder for a scan chain end, replaced by the scan flow
module scan_tail (
  output logic scan_out
);

  sg13g2_tielo u_cell (
    .L_LO (scan_out)
  );

endmodule
