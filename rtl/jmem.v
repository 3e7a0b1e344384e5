module jmem #(
  parameter ROB_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         aresetn,
  input  wire         aclk_en,
  input  wire         rec_valid,
  output wire         rec_ready,
  input  wire [10:0]  rec_index,
  input  wire [255:0] rec_data,
  input  wire         list_valid,
  output wire         list_ready,
  input  wire [31:0]  list_data,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [7:0]   s_axil_awaddr,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  input  wire [7:0]   s_axil_araddr,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         nbr_valid,
  input  wire         nbr_ready,
  output wire [189:0] nbr_data,
  output wire [4:0]   nbr_slot,
  output wire         nbr_last,
  output wire         nbr_empty,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [9:0]   scan_in,
  output wire [9:0]   scan_out
);

  // clocks
  reg  aclk_en_q;
  wire aclk;

  always @(posedge clk) begin
    aclk_en_q <= aclk_en;
  end

  jmem_clock_gate u_aclk_gate (
    .clk        (clk),
    .enable     (aclk_en_q),
    .test_enable(scan_en),
    .gated_clk  (aclk)
  );

  // core reset with quiesce, partition reset one cycle later
  wire       rst_req;
  reg  [5:0] quiesce;
  reg        bank_rst;

  jmem_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_out  (rst_req)
  );

  always @(posedge clk) begin
    quiesce <= {quiesce[4:0], rst_req};
    bank_rst <= quiesce[5];
  end

  wire core_rst = quiesce[5];
  wire core_hold = rst_req | (quiesce != 6'd0);

  // AXI4-Lite reset
  wire axi_rst;

  jmem_reset_sync u_axi_reset (
    .clk      (aclk),
    .rst_n_in (aresetn),
    .test_mode(test_mode),
    .rst_out  (axi_rst)
  );

  // configuration
  wire         cmd_valid;
  wire         cmd_write;
  wire [5:0]   cmd_addr;
  wire [31:0]  cmd_wdata;
  wire         cmd_strb_ok;
  wire         resp_valid;
  wire         resp_error;
  wire [31:0]  resp_rdata;
  wire         busy;
  wire         load_stop;
  wire         list_empty;
  wire [10:0]  list_ptr;
  wire [10:0]  blk_time;
  wire [31:0]  slot_mask;
  wire [351:0] hdr_base;
  wire [383:0] hdr_length;
  wire         gather_start;
  wire         gather_active;
  wire         ptr_write;
  wire [10:0]  ptr_value;

  jmem_axil u_axil (
    .aclk          (aclk),
    .axi_rst       (axi_rst),
    .core_hold     (core_hold),
    .core_busy     (busy),
    .load_empty    (list_empty),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .cmd_strb_ok   (cmd_strb_ok),
    .resp_valid    (resp_valid),
    .resp_error    (resp_error),
    .resp_rdata    (resp_rdata)
  );

  jmem_regs u_regs (
    .clk          (clk),
    .rst          (core_rst),
    .aclk_en_q    (aclk_en_q),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_strb_ok  (cmd_strb_ok),
    .resp_valid   (resp_valid),
    .resp_error   (resp_error),
    .resp_rdata   (resp_rdata),
    .gather_active(gather_active),
    .list_ready   (list_ready),
    .list_empty   (list_empty),
    .list_ptr     (list_ptr),
    .blk_time     (blk_time),
    .slot_mask    (slot_mask),
    .hdr_base     (hdr_base),
    .hdr_length   (hdr_length),
    .gather_start (gather_start),
    .busy         (busy),
    .load_stop    (load_stop),
    .ptr_write    (ptr_write),
    .ptr_value    (ptr_value)
  );

  // lists
  wire        read_valid;
  wire        read_empty;
  wire [10:0] read_entry;
  wire [4:0]  read_slot;
  wire        read_last;
  wire [3:0]  read_tag;
  wire [21:0] word0;
  wire [21:0] word1;

  jmem_list_mem u_list_mem (
    .clk       (clk),
    .rst       (core_rst),
    .hold      (core_hold),
    .load_stop (load_stop),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_data (list_data),
    .ptr_write (ptr_write),
    .ptr_value (ptr_value),
    .list_ptr  (list_ptr),
    .list_empty(list_empty),
    .read_valid(read_valid),
    .read_entry(read_entry[10:1]),
    .word0     (word0),
    .word1     (word1)
  );

  wire issue_go;
  wire rob_release;
  wire out_empty;

  jmem_seq #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_seq (
    .clk          (clk),
    .rst          (core_rst),
    .gather_start (gather_start),
    .slot_mask    (slot_mask),
    .hdr_base     (hdr_base),
    .hdr_length   (hdr_length),
    .issue_go     (issue_go),
    .rob_release  (rob_release),
    .out_empty    (out_empty),
    .read_valid   (read_valid),
    .read_empty   (read_empty),
    .read_entry   (read_entry),
    .read_slot    (read_slot),
    .read_last    (read_last),
    .read_tag     (read_tag),
    .gather_active(gather_active)
  );

  // corrected records
  wire         pwt_room;
  wire         rin_valid;
  wire [10:0]  rin_index;
  wire [1:0]   rin_bank;
  wire [255:0] rin_data;
  wire [7:0]   pwt_valid;
  wire [87:0]  pwt_index;
  wire [2:0]   write_id;
  wire [3:0]   done_valid;
  wire [11:0]  done_id;

  jmem_rec_in u_rec_in (
    .clk      (clk),
    .rst      (core_rst),
    .blocked  (core_hold),
    .scan_en  (scan_en),
    .room     (pwt_room),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_index(rec_index),
    .rec_data (rec_data),
    .rin_valid(rin_valid),
    .rin_index(rin_index),
    .rin_bank (rin_bank),
    .rin_data (rin_data)
  );

  jmem_pwt u_pwt (
    .clk        (clk),
    .rst        (core_rst),
    .rin_valid  (rin_valid),
    .rin_index  (rin_index),
    .done_valid (done_valid),
    .done_id    (done_id),
    .rec_ready  (rec_ready),
    .entry_valid(pwt_valid),
    .entry_index(pwt_index),
    .free_id    (write_id),
    .room       (pwt_room)
  );

  // issue
  wire [3:0]  credit_return;
  wire        issue_read;
  wire [1:0]  issue_bank;
  wire [10:0] issue_index;
  wire [3:0]  issue_tag;
  wire [4:0]  issue_slot;
  wire        issue_last;
  wire        issue_empty;

  jmem_issue u_issue (
    .clk          (clk),
    .rst          (core_rst),
    .read_valid   (read_valid),
    .read_empty   (read_empty),
    .read_entry   (read_entry[1:0]),
    .read_slot    (read_slot),
    .read_last    (read_last),
    .read_tag     (read_tag),
    .word0        (word0),
    .word1        (word1),
    .pwt_valid    (pwt_valid),
    .pwt_index    (pwt_index),
    .rin_valid    (rin_valid),
    .rin_index    (rin_index),
    .rin_bank     (rin_bank),
    .credit_return(credit_return),
    .issue_go     (issue_go),
    .issue_read   (issue_read),
    .issue_bank   (issue_bank),
    .issue_index  (issue_index),
    .issue_tag    (issue_tag),
    .issue_slot   (issue_slot),
    .issue_last   (issue_last),
    .issue_empty  (issue_empty)
  );

  // partitions
  wire [3:0]    bank_req_valid;
  wire [3:0]    bank_req_write;
  wire [35:0]   bank_req_addr;
  wire [15:0]   bank_req_tag;
  wire [11:0]   bank_req_wid;
  wire [1023:0] bank_req_data;
  wire [3:0]    bank_req_credit;
  wire [3:0]    bank_wr_done;
  wire [11:0]   bank_wr_id;
  wire [3:0]    bank_ret_valid;
  wire [15:0]   bank_ret_tag;
  wire [715:0]  bank_ret_data;

  jmem_xbar u_xbar (
    .clk            (clk),
    .rst            (core_rst),
    .rin_valid      (rin_valid),
    .rin_bank       (rin_bank),
    .rin_addr       (rin_index[10:2]),
    .rin_data       (rin_data),
    .write_id       (write_id),
    .issue_read     (issue_read),
    .issue_bank     (issue_bank),
    .issue_addr     (issue_index[10:2]),
    .issue_tag      (issue_tag),
    .bank_req_valid (bank_req_valid),
    .bank_req_write (bank_req_write),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .bank_req_wid   (bank_req_wid),
    .bank_req_data  (bank_req_data),
    .bank_req_credit(bank_req_credit),
    .bank_wr_done   (bank_wr_done),
    .bank_wr_id     (bank_wr_id),
    .credit_return  (credit_return),
    .done_valid     (done_valid),
    .done_id        (done_id)
  );

  jmem_bank u_bank0 (
    .clk       (clk),
    .rst_n     (~bank_rst),
    .blk_time  (blk_time),
    .req_valid (bank_req_valid[0]),
    .req_write (bank_req_write[0]),
    .req_addr  (bank_req_addr[8:0]),
    .req_tag   (bank_req_tag[3:0]),
    .req_wid   (bank_req_wid[2:0]),
    .req_data  (bank_req_data[255:0]),
    .req_credit(bank_req_credit[0]),
    .wr_done   (bank_wr_done[0]),
    .wr_id     (bank_wr_id[2:0]),
    .ret_valid (bank_ret_valid[0]),
    .ret_tag   (bank_ret_tag[3:0]),
    .ret_data  (bank_ret_data[178:0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  jmem_bank u_bank1 (
    .clk       (clk),
    .rst_n     (~bank_rst),
    .blk_time  (blk_time),
    .req_valid (bank_req_valid[1]),
    .req_write (bank_req_write[1]),
    .req_addr  (bank_req_addr[17:9]),
    .req_tag   (bank_req_tag[7:4]),
    .req_wid   (bank_req_wid[5:3]),
    .req_data  (bank_req_data[511:256]),
    .req_credit(bank_req_credit[1]),
    .wr_done   (bank_wr_done[1]),
    .wr_id     (bank_wr_id[5:3]),
    .ret_valid (bank_ret_valid[1]),
    .ret_tag   (bank_ret_tag[7:4]),
    .ret_data  (bank_ret_data[357:179]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  jmem_bank u_bank2 (
    .clk       (clk),
    .rst_n     (~bank_rst),
    .blk_time  (blk_time),
    .req_valid (bank_req_valid[2]),
    .req_write (bank_req_write[2]),
    .req_addr  (bank_req_addr[26:18]),
    .req_tag   (bank_req_tag[11:8]),
    .req_wid   (bank_req_wid[8:6]),
    .req_data  (bank_req_data[767:512]),
    .req_credit(bank_req_credit[2]),
    .wr_done   (bank_wr_done[2]),
    .wr_id     (bank_wr_id[8:6]),
    .ret_valid (bank_ret_valid[2]),
    .ret_tag   (bank_ret_tag[11:8]),
    .ret_data  (bank_ret_data[536:358]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  jmem_bank u_bank3 (
    .clk       (clk),
    .rst_n     (~bank_rst),
    .blk_time  (blk_time),
    .req_valid (bank_req_valid[3]),
    .req_write (bank_req_write[3]),
    .req_addr  (bank_req_addr[35:27]),
    .req_tag   (bank_req_tag[15:12]),
    .req_wid   (bank_req_wid[11:9]),
    .req_data  (bank_req_data[1023:768]),
    .req_credit(bank_req_credit[3]),
    .wr_done   (bank_wr_done[3]),
    .wr_id     (bank_wr_id[11:9]),
    .ret_valid (bank_ret_valid[3]),
    .ret_tag   (bank_ret_tag[15:12]),
    .ret_data  (bank_ret_data[715:537]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  // reorder and output
  wire         out_accept;
  wire [189:0] rob_data;
  wire [4:0]   rob_slot;
  wire         rob_last;
  wire         rob_empty;

  jmem_rob #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_rob (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .issue_go   (issue_go),
    .issue_tag  (issue_tag),
    .issue_index(issue_index),
    .issue_slot (issue_slot),
    .issue_last (issue_last),
    .issue_empty(issue_empty),
    .ret_valid  (bank_ret_valid),
    .ret_tag    (bank_ret_tag),
    .ret_data   (bank_ret_data),
    .accept     (out_accept),
    .release_go (rob_release),
    .out_data   (rob_data),
    .out_slot   (rob_slot),
    .out_last   (rob_last),
    .out_word_empty(rob_empty)
  );

  jmem_out u_out (
    .clk      (clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .offer    (rob_release),
    .accept   (out_accept),
    .in_data  (rob_data),
    .in_slot  (rob_slot),
    .in_last  (rob_last),
    .in_empty (rob_empty),
    .out_empty(out_empty),
    .nbr_valid(nbr_valid),
    .nbr_ready(nbr_ready),
    .nbr_data (nbr_data),
    .nbr_slot (nbr_slot),
    .nbr_last (nbr_last),
    .nbr_empty(nbr_empty)
  );

  // top scan chains are stitched by the flow
  assign scan_out[1:0] = 2'b00;

endmodule
