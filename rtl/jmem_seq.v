module jmem_seq #(
  parameter ROB_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         gather_start,
  input  wire [31:0]  slot_mask,
  input  wire [351:0] hdr_base,
  input  wire [383:0] hdr_length,
  input  wire         issue_go,
  input  wire         rob_release,
  input  wire         out_empty,
  output reg          read_valid,
  output reg          read_empty,
  output reg  [10:0]  read_entry,
  output reg  [4:0]   read_slot,
  output reg          read_last,
  output reg  [3:0]   read_tag,
  output reg          gather_active
);

  // entries between the read decision and the issue stage, one per place of the issue queue
  localparam IN_FLIGHT = 4;

  reg [31:0] remaining;
  reg        cur_valid;
  reg [4:0]  cur_slot;
  reg [10:0] cur_entry;
  reg [11:0] cur_left;
  reg [2:0]  in_flight;
  reg [4:0]  rob_free;
  reg [3:0]  alloc_tag;

  integer s;

  // next selected slot
  wire [31:0] lowest = remaining & (~remaining + 32'd1);
  reg  [4:0]  next_slot;
  reg  [10:0] next_base;
  reg  [11:0] next_length;

  always @(*) begin
    next_slot = 5'd0;
    next_base = 11'd0;
    next_length = 12'd0;
    for (s = 0; s < 32; s = s + 1) begin
      next_slot = next_slot | ({5{lowest[s]}} & s[4:0]);
      next_base = next_base | ({11{lowest[s]}} & hdr_base[s*11 +: 11]);
      next_length = next_length | ({12{lowest[s]}} & hdr_length[s*12 +: 12]);
    end
  end

  // the first entry of a slot is read straight from its header
  wire        more_slots = remaining != 32'd0;
  wire [4:0]  source_slot = cur_valid ? cur_slot : next_slot;
  wire [10:0] source_entry = cur_valid ? cur_entry : next_base;
  wire [11:0] source_left = cur_valid ? cur_left : next_length;
  wire        source_final = source_left[11:1] == 11'd0;

  // one entry per cycle while the issue queue and the reorder buffer have room
  // An entry released in this cycle can be reserved again in the same cycle.
  wire rob_room = (rob_free != 5'd0) | rob_release;
  wire read_go = (cur_valid | more_slots) & (in_flight != IN_FLIGHT) & rob_room;
  wire walk_done = ~cur_valid & ~more_slots;

  always @(posedge clk) begin
    if (rst) begin
      remaining <= 32'd0;
      cur_valid <= 1'b0;
    end else begin
      if (gather_start) begin
        remaining <= slot_mask;
      end else if (read_go & ~cur_valid) begin
        remaining <= remaining & ~lowest;
      end
      if (read_go) begin
        cur_valid <= ~source_final;
      end
    end
  end

  always @(posedge clk) begin
    if (read_go) begin
      cur_slot <= source_slot;
      cur_entry <= source_entry + 11'd1;
      cur_left <= source_left - 12'd1;
    end
  end

  // read request, at the list macro pins
  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_empty <= 1'b0;
    end else begin
      read_valid <= read_go & (source_left != 12'd0);
      read_empty <= read_go & (source_left == 12'd0);
    end
  end

  always @(posedge clk) begin
    if (read_go) begin
      read_entry <= source_entry;
      read_slot <= source_slot;
      read_last <= source_final;
      read_tag <= alloc_tag;
    end
  end

  // reorder buffer entries are reserved here and handed back on release
  always @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
      rob_free <= ROB_DEPTH[4:0];
      alloc_tag <= 4'd0;
    end else begin
      in_flight <= in_flight + {2'd0, read_go} - {2'd0, issue_go};
      rob_free <= rob_free + {4'd0, rob_release} - {4'd0, read_go};
      if (read_go) begin
        alloc_tag <= (alloc_tag == ROB_DEPTH - 1) ? 4'd0 : alloc_tag + 4'd1;
      end
    end
  end

  // gather runs until the last word has left the output stage
  always @(posedge clk) begin
    if (rst) begin
      gather_active <= 1'b0;
    end else if (gather_start) begin
      gather_active <= 1'b1;
    end else if (walk_done & (rob_free == ROB_DEPTH[4:0]) & out_empty) begin
      gather_active <= 1'b0;
    end
  end

endmodule
