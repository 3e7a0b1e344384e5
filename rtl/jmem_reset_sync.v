module jmem_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_out
);

  wire rst_n_sync;

  jmem_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (rst_n_sync)
  );

  // scan shift drives the reset straight from the pin
  assign rst_out = test_mode ? ~rst_n_in : ~rst_n_sync;

endmodule
