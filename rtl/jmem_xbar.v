module jmem_xbar (
  input  wire          clk,
  input  wire          rst,
  input  wire          rin_valid,
  input  wire [1:0]    rin_bank,
  input  wire [10:2]   rin_addr,
  input  wire [255:0]  rin_data,
  input  wire [2:0]    write_id,
  input  wire          issue_read,
  input  wire [1:0]    issue_bank,
  input  wire [10:2]   issue_addr,
  input  wire [3:0]    issue_tag,
  output wire [3:0]    bank_req_valid,
  output wire [3:0]    bank_req_write,
  output wire [35:0]   bank_req_addr,
  output wire [15:0]   bank_req_tag,
  output wire [11:0]   bank_req_wid,
  output wire [1023:0] bank_req_data,
  input  wire [3:0]    bank_req_credit,
  input  wire [3:0]    bank_wr_done,
  input  wire [11:0]   bank_wr_id,
  output reg  [3:0]    credit_return,
  output reg  [3:0]    done_valid,
  output reg  [11:0]   done_id
);

  // request channels, a write owning its bank's channel
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_channel
      wire write_here = rin_valid & (rin_bank == b);
      wire read_here = issue_read & (issue_bank == b);

      assign bank_req_valid[b] = write_here | read_here;
      assign bank_req_write[b] = write_here;
      assign bank_req_addr[b*9 +: 9] = write_here ? rin_addr : issue_addr;
      assign bank_req_tag[b*4 +: 4] = issue_tag;
      assign bank_req_wid[b*3 +: 3] = write_id;
      assign bank_req_data[b*256 +: 256] = rin_data;
    end
  endgenerate

  // partition outputs into port registers
  always @(posedge clk) begin
    if (rst) begin
      credit_return <= 4'd0;
      done_valid <= 4'd0;
    end else begin
      credit_return <= bank_req_credit;
      done_valid <= bank_wr_done;
    end
  end

  always @(posedge clk) begin
    done_id <= bank_wr_id;
  end

endmodule
