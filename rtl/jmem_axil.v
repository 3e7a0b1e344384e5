module jmem_axil (
  input  wire        aclk,
  input  wire        axi_rst,
  input  wire        core_hold,
  input  wire        core_busy,
  input  wire        load_empty,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [7:0]  s_axil_awaddr,
  input  wire        s_axil_wvalid,
  output reg         s_axil_wready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  output reg         s_axil_bvalid,
  input  wire        s_axil_bready,
  output reg  [1:0]  s_axil_bresp,
  input  wire        s_axil_arvalid,
  output reg         s_axil_arready,
  input  wire [7:0]  s_axil_araddr,
  output reg         s_axil_rvalid,
  input  wire        s_axil_rready,
  output reg  [31:0] s_axil_rdata,
  output reg  [1:0]  s_axil_rresp,
  output reg         cmd_valid,
  output reg         cmd_write,
  output reg  [5:0]  cmd_addr,
  output reg  [31:0] cmd_wdata,
  output reg         cmd_strb_ok,
  input  wire        resp_valid,
  input  wire        resp_error,
  input  wire [31:0] resp_rdata
);

  localparam IDLE = 2'd0;
  localparam ACCEPT = 2'd1;
  localparam WAIT = 2'd2;
  localparam RESPOND = 2'd3;
  localparam STATUS_WORD = 6'h04;
  localparam OKAY = 2'b00;
  localparam SLVERR = 2'b10;

  reg [1:0]  state;
  reg        op_write;
  reg        aw_seen;
  reg [5:0]  aw_addr;
  reg        w_seen;
  reg [31:0] w_data;
  reg [3:0]  w_strb;
  reg        ar_seen;
  reg [5:0]  ar_addr;

  // status reads are the only access taken while the core reset is pending or active
  wire ar_status = ar_addr == STATUS_WORD;
  wire write_go = aw_seen & w_seen & ~core_hold;
  wire read_go = ar_seen & (ar_status | ~core_hold);
  wire [31:0] status_word = {29'd0, load_empty, core_hold, core_busy};

  // both write readies rise and fall together, so one register drives the two
  assign s_axil_awready = s_axil_wready;

  // The readies stand for one edge. An access whose valids were withdrawn before that
  // edge (a master entering reset) had no handshake and is dropped.
  wire handshake = op_write ? s_axil_awvalid & s_axil_wvalid : s_axil_arvalid;

  // a header whose list runs past the last entry is refused like a bad strobe
  wire [12:0] hdr_end = {2'b00, w_data[10:0]} + {1'b0, w_data[27:16]};
  wire        hdr_overrun = aw_addr[5] & (hdr_end > 13'd2048);

  // request capture
  always @(posedge aclk) begin
    if (axi_rst) begin
      aw_seen <= 1'b0;
      w_seen <= 1'b0;
      ar_seen <= 1'b0;
    end else begin
      aw_seen <= s_axil_awvalid & ~s_axil_awready;
      w_seen <= s_axil_wvalid & ~s_axil_wready;
      ar_seen <= s_axil_arvalid & ~s_axil_arready;
    end
  end

  always @(posedge aclk) begin
    if (~s_axil_awready) begin
      aw_addr <= s_axil_awaddr[7:2];
    end
    if (~s_axil_wready) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
    if (~s_axil_arready) begin
      ar_addr <= s_axil_araddr[7:2];
    end
  end

  // access sequence
  always @(posedge aclk) begin
    if (axi_rst) begin
      state <= IDLE;
      op_write <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      cmd_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_go) begin
            s_axil_wready <= 1'b1;
            op_write <= 1'b1;
            state <= ACCEPT;
          end else if (read_go) begin
            s_axil_arready <= 1'b1;
            op_write <= 1'b0;
            state <= ACCEPT;
          end
        end
        ACCEPT: begin
          s_axil_wready <= 1'b0;
          s_axil_arready <= 1'b0;
          if (~handshake) begin
            state <= IDLE;
          end else if (~op_write & ar_status) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= OKAY;
            state <= RESPOND;
          end else begin
            cmd_valid <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          cmd_valid <= 1'b0;
          if (resp_valid) begin
            if (op_write) begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= resp_error ? SLVERR : OKAY;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= resp_error ? SLVERR : OKAY;
            end
            state <= RESPOND;
          end
        end
        default: begin
          if (s_axil_bvalid & s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axil_rvalid & s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // command and read data
  always @(posedge aclk) begin
    if (state == ACCEPT) begin
      cmd_write <= op_write;
      cmd_addr <= op_write ? aw_addr : ar_addr;
      cmd_wdata <= w_data;
      cmd_strb_ok <= (w_strb == 4'hf) & ~hdr_overrun;
    end
    if (state == ACCEPT) begin
      s_axil_rdata <= status_word;
    end else if ((state == WAIT) & resp_valid) begin
      s_axil_rdata <= resp_rdata;
    end
  end

endmodule
