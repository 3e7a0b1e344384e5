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

  // entries between the read decision and the end of their issue cycle, one per place of
  // the issue queue: an entry stays counted for four cycles at one read a cycle, and five
  // places let the fifth read go before the first entry's issue frees its place
  localparam IN_FLIGHT = 5;

  reg [31:1] remaining;
  reg [31:0] lowest;
  reg [4:0]  next_slot;
  reg [10:0] next_base;
  reg [11:0] next_length;
  reg        next_final;
  reg        next_filled;
  reg        cur_valid;
  reg [10:0] cur_entry;
  reg [11:0] cur_left;
  reg        cur_final;
  reg [2:0]  in_flight;
  reg [4:0]  rob_free;
  reg [3:0]  alloc_tag;

  integer s;

  // lowest set bit, with a prefix OR instead of a carry chain
  function [31:0] lowest_of;
    input [31:0] bits;
    reg   [31:0] below;
    begin
      below = {bits[30:0], 1'b0};
      below = below | {below[30:0], 1'b0};
      below = below | {below[29:0], 2'b0};
      below = below | {below[27:0], 4'b0};
      below = below | {below[23:0], 8'b0};
      below = below | {below[15:0], 16'b0};
      lowest_of = bits & ~below;
    end
  endfunction

  // header of the slot after the current lowest, and of the first slot of a gather
  // The headers and the slot mask are written only while the gather is idle.
  // Slot 0 can only be selected as the lowest, so lowest[0] stands for its remaining bit.
  wire [31:0] selected = {remaining, lowest[0]};
  wire [31:0] after_remaining = selected & ~lowest;
  wire [31:0] after_lowest = lowest_of(after_remaining);
  wire [31:0] first_lowest = lowest_of(slot_mask);
  reg  [4:0]  after_slot;
  reg  [10:0] after_base;
  reg  [11:0] after_length;
  reg  [4:0]  first_slot;
  reg  [10:0] first_base;
  reg  [11:0] first_length;

  always @(*) begin
    after_slot = 5'd0;
    after_base = 11'd0;
    after_length = 12'd0;
    first_slot = 5'd0;
    first_base = 11'd0;
    first_length = 12'd0;
    for (s = 0; s < 32; s = s + 1) begin
      after_slot = after_slot | ({5{after_lowest[s]}} & s[4:0]);
      after_base = after_base | ({11{after_lowest[s]}} & hdr_base[s*11 +: 11]);
      after_length = after_length | ({12{after_lowest[s]}} & hdr_length[s*12 +: 12]);
      first_slot = first_slot | ({5{first_lowest[s]}} & s[4:0]);
      first_base = first_base | ({11{first_lowest[s]}} & hdr_base[s*11 +: 11]);
      first_length = first_length | ({12{first_lowest[s]}} & hdr_length[s*12 +: 12]);
    end
  end

  // the first entry of a slot is read straight from its header
  // A current slot always has at least one entry left, so only a header can be empty.
  // read_slot holds the current slot, since both load the source slot on every read
  wire        more_slots = selected != 32'd0;
  wire [4:0]  source_slot = cur_valid ? read_slot : next_slot;
  wire [10:0] source_entry = cur_valid ? cur_entry : next_base;
  wire [11:0] source_left = cur_valid ? cur_left : next_length;
  wire        source_final = cur_valid ? cur_final : next_final;
  wire        source_filled = cur_valid | next_filled;

  // one entry per cycle while the issue queue and the reorder buffer have room
  // An entry released in this cycle can be reserved again in the same cycle.
  wire rob_room = (rob_free != 5'd0) | rob_release;
  wire read_go = (cur_valid | more_slots) & (in_flight != IN_FLIGHT) & rob_room;
  wire walk_done = ~cur_valid & ~more_slots;

  wire slot_go = read_go & ~cur_valid;

  // slot walk
  always @(posedge clk) begin
    if (rst) begin
      remaining <= 31'd0;
      lowest <= 32'd0;
      cur_valid <= 1'b0;
    end else begin
      if (gather_start) begin
        remaining <= slot_mask[31:1];
        lowest <= first_lowest;
      end else if (slot_go) begin
        remaining <= after_remaining[31:1];
        lowest <= after_lowest;
      end
      if (read_go) begin
        cur_valid <= ~source_final;
      end
    end
  end

  always @(posedge clk) begin
    if (gather_start) begin
      next_slot <= first_slot;
      next_base <= first_base;
      next_length <= first_length;
      next_final <= first_length[11:1] == 11'd0;
      next_filled <= first_length != 12'd0;
    end else if (slot_go) begin
      next_slot <= after_slot;
      next_base <= after_base;
      next_length <= after_length;
      next_final <= after_length[11:1] == 11'd0;
      next_filled <= after_length != 12'd0;
    end
  end

  // entries left after this one, at most one means the next is final
  always @(posedge clk) begin
    if (read_go) begin
      cur_entry <= source_entry + 11'd1;
      cur_left <= source_left - 12'd1;
      cur_final <= (source_left[11:2] == 10'd0) & ~(source_left[1] & source_left[0]);
    end
  end

  // read request, at the list macro pins
  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_empty <= 1'b0;
    end else begin
      read_valid <= read_go & source_filled;
      read_empty <= read_go & ~source_filled;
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
