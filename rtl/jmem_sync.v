module jmem_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
