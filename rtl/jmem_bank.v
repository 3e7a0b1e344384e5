module jmem_bank (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [10:0]  blk_time,
  input  wire         req_valid,
  input  wire         req_write,
  input  wire [8:0]   req_addr,
  input  wire [3:0]   req_tag,
  input  wire [2:0]   req_wid,
  input  wire [255:0] req_data,
  output wire         req_credit,
  output wire         wr_done,
  output wire [2:0]   wr_id,
  output wire         ret_valid,
  output wire [3:0]   ret_tag,
  output wire [178:0] ret_data,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  // reset register at the pin
  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  wire reset = ~rst_n_q;

  // record macros
  wire         mem_enable;
  wire         mem_write;
  wire [8:0]   mem_addr;
  wire [255:0] mem_wdata;
  wire [255:0] mem_rdata;

  jmem_sram_512x64 u_mem0 (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata[63:0]),
    .rdata  (mem_rdata[63:0])
  );

  jmem_sram_512x64 u_mem1 (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata[127:64]),
    .rdata  (mem_rdata[127:64])
  );

  jmem_sram_512x64 u_mem2 (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata[191:128]),
    .rdata  (mem_rdata[191:128])
  );

  jmem_sram_512x64 u_mem3 (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata[255:192]),
    .rdata  (mem_rdata[255:192])
  );

  // request port and record buffer
  wire         pred_ready;
  wire         take;
  wire         take_entry;
  wire [10:0]  take_t0;
  wire [244:0] entry0_data;
  wire [244:0] entry1_data;
  wire [3:0]   entry0_tag;
  wire [3:0]   entry1_tag;

  bank_port u_port (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_tag     (req_tag),
    .req_wid     (req_wid),
    .req_data    (req_data),
    .mem_enable  (mem_enable),
    .mem_write   (mem_write),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_rdata   (mem_rdata),
    .wr_done     (wr_done),
    .wr_id       (wr_id),
    .req_credit  (req_credit),
    .pred_ready  (pred_ready),
    .take        (take),
    .take_entry  (take_entry),
    .take_t0     (take_t0),
    .entry0_data (entry0_data),
    .entry1_data (entry1_data),
    .entry0_tag  (entry0_tag),
    .entry1_tag  (entry1_tag)
  );

  // predictor
  bank_pred u_pred (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .blk_time    (blk_time),
    .pred_ready  (pred_ready),
    .take        (take),
    .take_entry  (take_entry),
    .take_t0     (take_t0),
    .entry0_data (entry0_data),
    .entry1_data (entry1_data),
    .entry0_tag  (entry0_tag),
    .entry1_tag  (entry1_tag),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_data    (ret_data)
  );

  // chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
