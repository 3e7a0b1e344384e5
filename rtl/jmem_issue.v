module jmem_issue (
  input  wire        clk,
  input  wire        rst,
  input  wire        read_valid,
  input  wire        read_empty,
  input  wire [1:0]  read_entry,
  input  wire [4:0]  read_slot,
  input  wire        read_last,
  input  wire [3:0]  read_tag,
  input  wire [21:0] word0,
  input  wire [21:0] word1,
  input  wire [7:0]  pwt_valid,
  input  wire [87:0] pwt_index,
  input  wire        rin_valid,
  input  wire [10:0] rin_index,
  input  wire [1:0]  rin_bank,
  input  wire [3:0]  credit_return,
  output wire        issue_go,
  output wire        issue_read,
  output wire [1:0]  issue_bank,
  output wire [10:0] issue_index,
  output wire [3:0]  issue_tag,
  output wire [4:0]  issue_slot,
  output wire        issue_last,
  output wire        issue_empty
);

  // one place for each entry that the sequencer lets in flight (IN_FLIGHT)
  localparam DEPTH = 5;

  integer k;

  // list read in the macro
  reg        s0_valid;
  reg        s0_empty;
  reg        s0_macro;
  reg        s0_half;
  reg [4:0]  s0_slot;
  reg        s0_last;
  reg [3:0]  s0_tag;

  always @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= read_valid | read_empty;
    end
  end

  always @(posedge clk) begin
    s0_empty <= read_empty;
    s0_macro <= read_entry[1];
    s0_half <= read_entry[0];
    s0_slot <= read_slot;
    s0_last <= read_last;
    s0_tag <= read_tag;
  end

  // list word in the capture flops
  reg        s1_valid;
  reg        s1_empty;
  reg        s1_macro;
  reg        s1_half;
  reg [4:0]  s1_slot;
  reg        s1_last;
  reg [3:0]  s1_tag;

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always @(posedge clk) begin
    s1_empty <= s0_empty;
    s1_macro <= s0_macro;
    s1_half <= s0_half;
    s1_slot <= s0_slot;
    s1_last <= s0_last;
    s1_tag <= s0_tag;
  end

  wire [10:0] s1_low = s1_macro ? word1[10:0] : word0[10:0];
  wire [10:0] s1_high = s1_macro ? word1[21:11] : word0[21:11];
  wire [10:0] s1_half_index = s1_half ? s1_high : s1_low;
  wire [10:0] s1_index = s1_empty ? 11'd0 : s1_half_index;
  wire [1:0]  s1_bank = s1_index[1:0] ^ s1_index[3:2] ^ s1_index[5:4] ^ s1_index[7:6] ^ s1_index[9:8] ^ {1'b0, s1_index[10]};

  // issue queue with a fixed head
  reg [2:0]         count;
  reg [DEPTH-1:0]   q_empty;
  reg [DEPTH*11-1:0] q_index;
  reg [DEPTH*2-1:0] q_bank;
  reg [DEPTH*5-1:0] q_slot;
  reg [DEPTH-1:0]   q_last;
  reg [DEPTH*4-1:0] q_tag;

  // issue decision on the head
  wire head_valid = count != 3'd0;
  wire [10:0] head_index = q_index[10:0];
  wire [1:0]  head_bank = q_bank[1:0];

  reg  [7:0] pwt_match;
  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      pwt_match[k] = pwt_valid[k] & (pwt_index[k*11 +: 11] == head_index);
    end
  end

  // channel credits, two record slots per bank
  reg [7:0] credit;

  wire pending_write = (pwt_match != 8'd0) | (rin_valid & (rin_index == head_index));
  wire channel_taken = rin_valid & (rin_bank == head_bank);
  wire credit_ok = credit[head_bank*2 +: 2] != 2'd0;

  assign issue_go = head_valid & (q_empty[0] | (~pending_write & ~channel_taken & credit_ok));
  assign issue_read = issue_go & ~q_empty[0];
  assign issue_bank = head_bank;
  assign issue_index = head_index;
  assign issue_tag = q_tag[3:0];
  assign issue_slot = q_slot[4:0];
  assign issue_last = q_last[0];
  assign issue_empty = q_empty[0];

  // queue update
  wire [2:0] kept = count - {2'd0, issue_go};

  always @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
    end else begin
      count <= kept + {2'd0, s1_valid};
    end
  end

  // an entry moves down one place per issue; a new one lands behind the last kept entry
  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_queue
      wire load_new = s1_valid & (kept == e);
      wire shift = issue_go & (e < DEPTH - 1);
      localparam ABOVE = (e < DEPTH - 1) ? e + 1 : e;

      always @(posedge clk) begin
        if (load_new) begin
          q_empty[e] <= s1_empty;
          q_index[e*11 +: 11] <= s1_index;
          q_bank[e*2 +: 2] <= s1_bank;
          q_slot[e*5 +: 5] <= s1_slot;
          q_last[e] <= s1_last;
          q_tag[e*4 +: 4] <= s1_tag;
        end else if (shift) begin
          q_empty[e] <= q_empty[ABOVE];
          q_index[e*11 +: 11] <= q_index[ABOVE*11 +: 11];
          q_bank[e*2 +: 2] <= q_bank[ABOVE*2 +: 2];
          q_slot[e*5 +: 5] <= q_slot[ABOVE*5 +: 5];
          q_last[e] <= q_last[ABOVE];
          q_tag[e*4 +: 4] <= q_tag[ABOVE*4 +: 4];
        end
      end
    end
  endgenerate

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_credit
      wire taken = issue_read & (head_bank == c);

      always @(posedge clk) begin
        if (rst) begin
          credit[c*2 +: 2] <= 2'd2;
        end else begin
          credit[c*2 +: 2] <= credit[c*2 +: 2] - {1'b0, taken} + {1'b0, credit_return[c]};
        end
      end
    end
  endgenerate

endmodule
