// Scan output gate
module natron_scan_port (
  input  logic chain_out,
  input  logic scan_mode,
  output logic scan_out
);

  AND2x2_ASAP7_75t_L u_and (
    .A (chain_out),
    .B (scan_mode),
    .Y (scan_out)
  );

endmodule
