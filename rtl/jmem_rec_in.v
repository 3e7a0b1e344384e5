module jmem_rec_in (
  input  wire         clk,
  input  wire         rst,
  input  wire         blocked,
  input  wire         scan_en,
  input  wire         room,
  input  wire         rec_valid,
  output reg          rec_ready,
  input  wire [10:0]  rec_index,
  input  wire [255:0] rec_data,
  output reg          rin_valid,
  output reg  [10:0]  rin_index,
  output reg  [1:0]   rin_bank,
  output reg  [255:0] rin_data
);

  wire accept = rec_valid & rec_ready;
  wire [1:0] bank = rec_index[1:0] ^ rec_index[3:2] ^ rec_index[5:4] ^ rec_index[7:6] ^ rec_index[9:8] ^ {1'b0, rec_index[10]};

  always @(posedge clk) begin
    if (rst) begin
      rec_ready <= 1'b0;
      rin_valid <= 1'b0;
    end else begin
      rec_ready <= ~blocked & room;
      rin_valid <= accept;
    end
  end

  // input register, clocked only on a handshake
  wire data_clk;

  jmem_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always @(posedge data_clk) begin
    rin_index <= rec_index;
    rin_bank <= bank;
    rin_data <= rec_data;
  end

endmodule
