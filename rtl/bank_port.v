module bank_port (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         req_valid,
  input  wire         req_write,
  input  wire [8:0]   req_addr,
  input  wire [3:0]   req_tag,
  input  wire [2:0]   req_wid,
  input  wire [255:0] req_data,
  output wire         mem_enable,
  output wire         mem_write,
  output wire [8:0]   mem_addr,
  output wire [255:0] mem_wdata,
  input  wire [255:0] mem_rdata,
  output reg          wr_done,
  output reg  [2:0]   wr_id,
  output reg          req_credit,
  input  wire         pred_ready,
  output wire         take,
  output wire         take_entry,
  output wire [10:0]  take_t0,
  output wire [244:0] entry0_data,
  output wire [244:0] entry1_data,
  output wire [3:0]   entry0_tag,
  output wire [3:0]   entry1_tag
);

  // request register
  reg         req_valid_q;
  reg         req_write_q;
  reg [8:0]   req_addr_q;
  reg [3:0]   req_tag_q;
  reg [2:0]   req_wid_q;
  reg [255:0] req_data_q;

  always @(posedge clk) begin
    if (reset)
      req_valid_q <= 1'b0;
    else
      req_valid_q <= req_valid;
  end

  always @(posedge clk) begin
    req_write_q <= req_write;
    req_addr_q <= req_addr;
    req_tag_q <= req_tag;
    req_wid_q <= req_wid;
    req_data_q <= req_data;
  end

  // sram access, a request held in reset is dropped
  assign mem_enable = req_valid_q & ~reset;
  assign mem_write = req_write_q;
  assign mem_addr = req_addr_q;
  assign mem_wdata = req_data_q;

  wire mem_read = mem_enable & ~req_write_q;

  // write acknowledge
  always @(posedge clk) begin
    if (reset)
      wr_done <= 1'b0;
    else
      wr_done <= mem_enable & req_write_q;
  end

  always @(posedge clk) begin
    if (mem_enable & req_write_q)
      wr_id <= req_wid_q;
  end

  // read in flight
  reg       read_q;
  reg [3:0] read_tag_q;

  always @(posedge clk) begin
    if (reset)
      read_q <= 1'b0;
    else
      read_q <= mem_read;
  end

  always @(posedge clk) begin
    if (mem_read)
      read_tag_q <= req_tag_q;
  end

  // capture at the macro outputs
  wire        capture_clk;
  reg [255:0] capture_data;
  reg [3:0]   capture_tag;
  reg         capture_valid;

  jmem_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture_data <= mem_rdata;
    capture_tag <= read_tag_q;
  end

  always @(posedge clk) begin
    if (reset)
      capture_valid <= 1'b0;
    else
      capture_valid <= read_q;
  end

  // record buffer
  reg [1:0] count;
  reg       write_ptr;
  reg       read_ptr;

  wire buffer_empty = (count == 2'd0);

  assign take = pred_ready & (capture_valid | ~buffer_empty);

  // every captured record is written to the buffer, also when taken at once,
  // because the predictor reads its fields from the entry after the take
  always @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      count <= count + {1'b0, capture_valid} - {1'b0, take};
      write_ptr <= write_ptr ^ capture_valid;
      read_ptr <= read_ptr ^ take;
    end
  end

  wire        entry0_clk;
  wire        entry1_clk;
  reg [255:0] entry0;
  reg [255:0] entry1;
  reg [3:0]   entry0_tag_q;
  reg [3:0]   entry1_tag_q;

  jmem_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (capture_valid & ~write_ptr),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  jmem_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (capture_valid & write_ptr),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= capture_data;
    entry0_tag_q <= capture_tag;
  end

  always @(posedge entry1_clk) begin
    entry1 <= capture_data;
    entry1_tag_q <= capture_tag;
  end

  // with an empty buffer the pointers are equal, so read_ptr names the
  // entry that the captured record goes to
  assign take_entry = read_ptr;

  wire [10:0] entry_t0 = read_ptr ? entry1[255:245] : entry0[255:245];

  assign take_t0 = buffer_empty ? capture_data[255:245] : entry_t0;

  assign entry0_data = entry0[244:0];
  assign entry1_data = entry1[244:0];
  assign entry0_tag = entry0_tag_q;
  assign entry1_tag = entry1_tag_q;

  // credit return
  always @(posedge clk) begin
    if (reset)
      req_credit <= 1'b0;
    else
      req_credit <= take;
  end

endmodule
