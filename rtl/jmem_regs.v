module jmem_regs (
  input  wire         clk,
  input  wire         rst,
  input  wire         aclk_en_q,
  input  wire         cmd_valid,
  input  wire         cmd_write,
  input  wire [5:0]   cmd_addr,
  input  wire [31:0]  cmd_wdata,
  input  wire         cmd_strb_ok,
  output reg          resp_valid,
  output reg          resp_error,
  output wire [31:0]  resp_rdata,
  input  wire         gather_active,
  input  wire         list_ready,
  input  wire         list_empty,
  input  wire [10:0]  list_ptr,
  output reg  [10:0]  blk_time,
  output reg  [31:0]  slot_mask,
  output wire [351:0] hdr_base,
  output wire [383:0] hdr_length,
  output wire         gather_start,
  output wire         busy,
  output wire         load_stop,
  output wire         ptr_write,
  output wire [10:0]  ptr_value
);

  localparam CTRL = 6'h00;
  localparam SLOT_MASK = 6'h01;
  localparam BLK_TIME = 6'h02;
  localparam LIST_PTR = 6'h03;

  reg [10:0] base [0:31];
  reg [11:0] length [0:31];
  reg        start_pending;
  reg [31:0] hdr_load;
  reg [10:0] hdr_write_base;
  reg [11:0] hdr_write_length;
  reg [22:0] resp_low;
  reg [22:0] resp_high;
  reg        resp_upper;
  reg        resp_hdr;
  reg [31:0] resp_other;

  integer s;

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_hdr
      assign hdr_base[g*11 +: 11] = base[g];
      assign hdr_length[g*12 +: 12] = length[g];
    end
  endgenerate

  // decode
  wire        fire = aclk_en_q & cmd_valid;
  wire        is_hdr = cmd_addr[5];
  wire [4:0]  hdr_slot = cmd_addr[4:0];
  wire        write_mapped = is_hdr | (cmd_addr == CTRL) | (cmd_addr == SLOT_MASK) | (cmd_addr == BLK_TIME) | (cmd_addr == LIST_PTR);
  wire        read_mapped = write_mapped;
  wire        write_error = ~cmd_strb_ok | busy | ~write_mapped;
  wire        write_ok = fire & cmd_write & ~write_error;

  assign busy = start_pending | gather_active;

  // the list port closes on the edge that takes the START
  assign load_stop = busy | (write_ok & (cmd_addr == CTRL) & cmd_wdata[0]);
  assign ptr_write = write_ok & (cmd_addr == LIST_PTR);
  assign ptr_value = cmd_wdata[10:0];

  // a start waits until the list port has closed and its last word is written
  assign gather_start = start_pending & ~list_ready & list_empty;

  // read data
  // Header reads are split in two halves at the command and joined at the response.
  reg [22:0] read_low;
  reg [22:0] read_high;
  reg [31:0] read_other;
  always @(*) begin
    read_low = {length[{1'b0, hdr_slot[3:0]}], base[{1'b0, hdr_slot[3:0]}]};
    read_high = {length[{1'b1, hdr_slot[3:0]}], base[{1'b1, hdr_slot[3:0]}]};
    read_other = 32'd0;
    if (cmd_addr == SLOT_MASK) begin
      read_other = slot_mask;
    end else if (cmd_addr == BLK_TIME) begin
      read_other = {21'd0, blk_time};
    end else if (cmd_addr == LIST_PTR) begin
      read_other = {21'd0, list_ptr};
    end
  end

  wire [22:0] resp_header = resp_upper ? resp_high : resp_low;
  assign resp_rdata = resp_hdr ? {4'd0, resp_header[22:11], 5'd0, resp_header[10:0]} : resp_other;

  // response, held for one aclk period
  always @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
    end else if (aclk_en_q) begin
      resp_valid <= cmd_valid;
      resp_error <= cmd_write ? write_error : ~read_mapped;
    end
  end

  always @(posedge clk) begin
    if (fire & ~cmd_write) begin
      resp_low <= read_low;
      resp_high <= read_high;
      resp_upper <= hdr_slot[4];
      resp_hdr <= is_hdr;
      resp_other <= read_other;
    end
  end

  // configuration
  always @(posedge clk) begin
    if (rst) begin
      blk_time <= 11'd0;
      slot_mask <= 32'd0;
    end else if (write_ok) begin
      if (cmd_addr == SLOT_MASK) begin
        slot_mask <= cmd_wdata;
      end
      if (cmd_addr == BLK_TIME) begin
        blk_time <= cmd_wdata[10:0];
      end
    end
  end

  // headers
  // A header is written one cycle after its command, from a registered slot select, to keep
  // the command decode off the enables of the header flops. It cannot be seen earlier,
  // because every read or start is a later command.
  always @(posedge clk) begin
    hdr_write_base <= cmd_wdata[10:0];
    hdr_write_length <= cmd_wdata[27:16];
  end

  always @(posedge clk) begin
    if (rst) begin
      hdr_load <= 32'd0;
    end else begin
      for (s = 0; s < 32; s = s + 1) begin
        hdr_load[s] <= write_ok & is_hdr & (hdr_slot == s[4:0]);
      end
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 32; s = s + 1) begin
      if (rst) begin
        base[s] <= 11'd0;
        length[s] <= 12'd0;
      end else if (hdr_load[s]) begin
        base[s] <= hdr_write_base;
        length[s] <= hdr_write_length;
      end
    end
  end

  // gather control
  always @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
    end else if (gather_start) begin
      start_pending <= 1'b0;
    end else if (write_ok & (cmd_addr == CTRL)) begin
      start_pending <= cmd_wdata[0];
    end
  end

endmodule
