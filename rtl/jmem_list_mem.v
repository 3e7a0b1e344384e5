module jmem_list_mem (
  input  wire        clk,
  input  wire        rst,
  input  wire        hold,
  input  wire        load_stop,
  input  wire        list_valid,
  output reg         list_ready,
  input  wire [31:0] list_data,
  input  wire        ptr_write,
  input  wire [10:0] ptr_value,
  output reg  [10:0] list_ptr,
  output wire        list_empty,
  input  wire        read_valid,
  input  wire [10:1] read_entry,
  output reg  [21:0] word0,
  output reg  [21:0] word1
);

  reg        load_valid;
  reg [10:0] load_lower;
  reg [10:0] load_upper;
  reg        upper_absent;

  // list port
  always @(posedge clk) begin
    if (rst) begin
      list_ready <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      list_ready <= ~hold & ~load_stop;
      load_valid <= list_valid & list_ready;
    end
  end

  always @(posedge clk) begin
    if (list_valid & list_ready) begin
      load_lower <= list_data[10:0];
      load_upper <= list_data[26:16];
      upper_absent <= list_data[31];
    end
  end

  assign list_empty = ~load_valid;

  // load pointer
  wire [10:0] next_ptr = list_ptr + 11'd1;

  always @(posedge clk) begin
    if (rst) begin
      list_ptr <= 11'd0;
    end else if (ptr_write) begin
      list_ptr <= ptr_value;
    end else if (load_valid) begin
      list_ptr <= upper_absent ? next_ptr : next_ptr + 11'd1;
    end
  end

  // load word to macro halves
  wire [15:0] lower_entry = {5'd0, load_lower};
  wire [15:0] upper_entry = {5'd0, load_upper};
  wire        ptr_odd = list_ptr[0];
  wire [31:0] write_data = ptr_odd ? {lower_entry, upper_entry} : {upper_entry, lower_entry};

  wire [1:0]  first_in;
  wire [1:0]  second_in;
  wire [1:0]  write_en;
  wire [8:0]  write_addr [0:1];
  wire [31:0] write_mask [0:1];

  // read side
  wire [1:0]  read_en;
  wire [31:0] rdata [0:1];

  genvar m;
  generate
    for (m = 0; m < 2; m = m + 1) begin : g_macro
      assign first_in[m] = load_valid & (list_ptr[1] == m);
      assign second_in[m] = load_valid & ~upper_absent & (next_ptr[1] == m);
      assign write_en[m] = first_in[m] | second_in[m];
      assign write_addr[m] = first_in[m] ? list_ptr[10:2] : next_ptr[10:2];
      assign write_mask[m][15:0] = {16{(first_in[m] & ~list_ptr[0]) | (second_in[m] & ~next_ptr[0])}};
      assign write_mask[m][31:16] = {16{(first_in[m] & list_ptr[0]) | (second_in[m] & next_ptr[0])}};
      assign read_en[m] = read_valid & (read_entry[1] == m);

      jmem_sram_512x32 u_sram (
        .clk   (clk),
        .enable(write_en[m] | read_en[m]),
        .write (write_en[m]),
        .addr  (write_en[m] ? write_addr[m] : read_entry[10:2]),
        .wdata (write_data),
        .wmask (write_mask[m]),
        .rdata (rdata[m])
      );
    end
  endgenerate

  // capture at the macro outputs
  // The flops load in every cycle, because an enable mux would eat into the 1.1 ns read margin.
  // A macro holds its output between reads.
  always @(posedge clk) begin
    word0 <= {rdata[0][26:16], rdata[0][10:0]};
    word1 <= {rdata[1][26:16], rdata[1][10:0]};
  end

endmodule
