module jmem_pwt (
  input  wire        clk,
  input  wire        rst,
  input  wire        rin_valid,
  input  wire [10:0] rin_index,
  input  wire [3:0]  done_valid,
  input  wire [11:0] done_id,
  input  wire        rec_ready,
  output reg  [7:0]  entry_valid,
  output reg  [87:0] entry_index,
  output reg  [2:0]  free_id,
  output wire        room
);

  integer k;
  integer b;

  // lowest free entry
  always @(*) begin
    free_id = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (~entry_valid[k]) begin
        free_id = k[2:0];
      end
    end
  end

  // write acknowledges from the port registers
  reg [7:0] clear;
  always @(*) begin
    clear = 8'd0;
    for (b = 0; b < 4; b = b + 1) begin
      for (k = 0; k < 8; k = k + 1) begin
        if (done_valid[b] & (done_id[b*3 +: 3] == k[2:0])) begin
          clear[k] = 1'b1;
        end
      end
    end
  end

  wire [7:0] fill = {7'd0, rin_valid} << free_id;
  wire [7:0] valid_next = (entry_valid & ~clear) | fill;

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 8'd0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      always @(posedge clk) begin
        if (fill[e]) begin
          entry_index[e*11 +: 11] <= rin_index;
        end
      end
    end
  endgenerate

  // room for the record in the input register and one more behind it
  reg [3:0] used;
  always @(*) begin
    used = {3'd0, rec_ready};
    for (k = 0; k < 8; k = k + 1) begin
      used = used + {3'd0, valid_next[k]};
    end
  end

  assign room = used <= 4'd7;

endmodule
