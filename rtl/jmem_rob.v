module jmem_rob #(
  parameter ROB_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         issue_go,
  input  wire [3:0]   issue_tag,
  input  wire [10:0]  issue_index,
  input  wire [4:0]   issue_slot,
  input  wire         issue_last,
  input  wire         issue_empty,
  input  wire [3:0]   ret_valid,
  input  wire [15:0]  ret_tag,
  input  wire [715:0] ret_data,
  input  wire         accept,
  output wire         release_go,
  output wire [189:0] out_data,
  output wire [4:0]   out_slot,
  output wire         out_last,
  output wire         out_word_empty
);

  reg [ROB_DEPTH-1:0]     used;
  reg [ROB_DEPTH-1:0]     done;
  reg [ROB_DEPTH*11-1:0]  index;
  reg [ROB_DEPTH*5-1:0]   slot;
  reg [ROB_DEPTH-1:0]     last;
  reg [ROB_DEPTH-1:0]     empty;
  wire [ROB_DEPTH*179-1:0] data;
  reg [3:0]               head;

  integer k;

  // head entry
  reg         head_ready;
  reg         head_empty;
  reg         head_last;
  reg [4:0]   head_slot;
  reg [10:0]  head_index;
  reg [178:0] head_data;

  always @(*) begin
    head_ready = 1'b0;
    head_empty = 1'b0;
    head_last = 1'b0;
    head_slot = 5'd0;
    head_index = 11'd0;
    head_data = 179'd0;
    for (k = 0; k < ROB_DEPTH; k = k + 1) begin
      if (head == k[3:0]) begin
        head_ready = used[k] & done[k];
        head_empty = empty[k];
        head_last = last[k];
        head_slot = slot[k*5 +: 5];
        head_index = index[k*11 +: 11];
        head_data = data[k*179 +: 179];
      end
    end
  end

  // release in allocation order, an empty-list word without data
  assign release_go = head_ready & accept;
  assign out_word_empty = head_empty;
  assign out_slot = head_slot;
  assign out_last = head_last;
  assign out_data = head_empty ? 190'd0 : {head_index, head_data};

  always @(posedge clk) begin
    if (rst) begin
      head <= 4'd0;
    end else if (release_go) begin
      head <= (head == ROB_DEPTH - 1) ? 4'd0 : head + 4'd1;
    end
  end

  genvar e;
  generate
    for (e = 0; e < ROB_DEPTH; e = e + 1) begin : g_entry
      wire allocate = issue_go & (issue_tag == e);
      wire retire = release_go & (head == e);

      // returns by tag, up to one from each bank
      wire [3:0] hit;
      assign hit[0] = ret_valid[0] & (ret_tag[3:0] == e);
      assign hit[1] = ret_valid[1] & (ret_tag[7:4] == e);
      assign hit[2] = ret_valid[2] & (ret_tag[11:8] == e);
      assign hit[3] = ret_valid[3] & (ret_tag[15:12] == e);

      wire [178:0] ret_word = ({179{hit[0]}} & ret_data[178:0]) | ({179{hit[1]}} & ret_data[357:179]) | ({179{hit[2]}} & ret_data[536:358]) | ({179{hit[3]}} & ret_data[715:537]);

      always @(posedge clk) begin
        if (rst) begin
          used[e] <= 1'b0;
          done[e] <= 1'b0;
        end else if (allocate) begin
          used[e] <= 1'b1;
          done[e] <= issue_empty;
        end else if (retire) begin
          used[e] <= 1'b0;
          done[e] <= 1'b0;
        end else if (hit != 4'd0) begin
          done[e] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (allocate) begin
          index[e*11 +: 11] <= issue_index;
          slot[e*5 +: 5] <= issue_slot;
          last[e] <= issue_last;
          empty[e] <= issue_empty;
        end
      end

      // prediction, clocked only when a return lands
      wire         data_clk;
      reg  [178:0] word;

      assign data[e*179 +: 179] = word;

      jmem_clock_gate u_data_gate (
        .clk        (clk),
        .enable     (hit != 4'd0),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
      );

      always @(posedge data_clk) begin
        word <= ret_word;
      end
    end
  endgenerate

endmodule
