module bank_pred (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire [10:0]  blk_time,
  output wire         pred_ready,
  input  wire         take,
  input  wire         take_entry,
  input  wire [10:0]  take_t0,
  input  wire [244:0] entry0_data,
  input  wire [244:0] entry1_data,
  input  wire [3:0]   entry0_tag,
  input  wire [3:0]   entry1_tag,
  output reg          ret_valid,
  output wire [3:0]   ret_tag,
  output wire [178:0] ret_data
);

  // block time register at the pins
  reg [10:0] blk_time_q;

  always @(posedge clk) begin
    blk_time_q <= blk_time;
  end

  // particle sequence, stage[n] is high n cycles after a take
  reg [9:1] stage;
  reg [4:1] entry_sel;

  always @(posedge clk) begin
    if (reset)
      stage <= 9'd0;
    else
      stage <= {stage[8:1], take};
  end

  always @(posedge clk) begin
    entry_sel <= {entry_sel[3:1], take_entry};
  end

  assign pred_ready = ~stage[1] & ~stage[2];

  // time step
  wire       dt_clk;
  reg [10:0] dt;

  jmem_clock_gate u_dt_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (dt_clk)
  );

  always @(posedge dt_clk) begin
    dt <= blk_time_q - take_t0;
  end

  // dt^2/2
  wire        power_clk;
  wire [21:0] dt_square = dt * dt;
  reg [20:0]  dt_half_square;

  jmem_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always @(posedge power_clk) begin
    dt_half_square <= dt_square[21:1];
  end

  // d1 and d2 held for the three axes
  wire       hold_clk;
  reg [10:0] d1;
  reg [20:0] d2;
  reg [31:0] cube_base;

  jmem_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    d1 <= dt;
    d2 <= dt_half_square;
    cube_base <= dt_half_square * dt;
  end

  // d3 = d2 * dt * 21846 / 65536, floored
  wire        cube_clk;
  wire [46:0] cube_wide = {15'd0, cube_base};
  wire [46:0] cube = (cube_wide << 14) + (cube_wide << 12) + (cube_wide << 10) + (cube_wide << 8) + (cube_wide << 6) + (cube_wide << 4) + (cube_wide << 2) + (cube_wide << 1);
  reg [30:0]  d3;

  jmem_clock_gate u_cube_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gated_clk   (cube_clk)
  );

  always @(posedge cube_clk) begin
    d3 <= cube[46:16];
  end

  // axis select, x two cycles after the take, then y and z
  // the entry is read until four cycles after the take. A new record reaches
  // it five cycles after the take at the earliest, because the read that
  // brings it can only be issued once req_credit has been seen.
  wire         read_entry = (stage[2] & entry_sel[2]) | (stage[3] & entry_sel[3]) | (stage[4] & entry_sel[4]);
  wire [244:0] record = read_entry ? entry1_data : entry0_data;
  wire [3:0]   record_tag = read_entry ? entry1_tag : entry0_tag;

  wire [33:0] record_pos = stage[4] ? record[101:68] : (stage[3] ? record[67:34] : record[33:0]);
  wire [21:0] record_vel = stage[4] ? record[167:146] : (stage[3] ? record[145:124] : record[123:102]);
  wire [13:0] record_acc = stage[4] ? record[209:196] : (stage[3] ? record[195:182] : record[181:168]);
  wire [7:0]  record_jerk = stage[4] ? record[233:226] : (stage[3] ? record[225:218] : record[217:210]);

  wire       align_clk;
  reg [33:0] align_pos;
  reg [21:0] align_vel;
  reg [13:0] align_acc;
  reg [7:0]  align_jerk;

  jmem_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (stage[2] | stage[3] | stage[4]),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always @(posedge align_clk) begin
    align_pos <= record_pos;
    align_vel <= record_vel;
    align_acc <= record_acc;
    align_jerk <= record_jerk;
  end

  // mass and tag, read with the z axis
  wire       meta_clk;
  reg [10:0] meta_mass;
  reg [3:0]  meta_tag;

  jmem_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always @(posedge meta_clk) begin
    meta_mass <= record[244:234];
    meta_tag <= record_tag;
  end

  // products with d1 and d2, the wide ones in two halves
  wire signed [21:0] vel_signed = align_vel;
  wire signed [9:0]  acc_mant = align_acc[9:0];
  wire signed [4:0]  jerk_mant = align_jerk[4:0];
  wire signed [6:0]  d1_low = {1'b0, d1[5:0]};
  wire signed [5:0]  d1_high = {1'b0, d1[10:6]};
  wire signed [11:0] d1_signed = {1'b0, d1};
  wire signed [11:0] d2_low = {1'b0, d2[10:0]};
  wire signed [10:0] d2_high = {1'b0, d2[20:11]};
  wire signed [21:0] d2_signed = {1'b0, d2};

  wire signed [27:0] vel_d1_low = vel_signed * d1_low;
  wire signed [26:0] vel_d1_high = vel_signed * d1_high;
  wire signed [20:0] acc_d2_low = acc_mant * d2_low;
  wire signed [19:0] acc_d2_high = acc_mant * d2_high;
  wire signed [20:0] acc_d1 = acc_mant * d1_signed;
  wire signed [25:0] jerk_d2 = jerk_mant * d2_signed;

  wire       product_clk;
  reg [33:0] product_pos;
  reg [21:0] product_vel;
  reg [27:0] product_vel_d1_low;
  reg [26:0] product_vel_d1_high;
  reg [20:0] product_acc_d2_low;
  reg [19:0] product_acc_d2_high;
  reg [20:0] product_acc_d1;
  reg [25:0] product_jerk_d2;
  reg [3:0]  product_acc_exp;
  reg [4:0]  product_jerk_mant;
  reg [2:0]  product_jerk_exp;

  jmem_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage[3] | stage[4] | stage[5]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk) begin
    product_pos <= align_pos;
    product_vel <= align_vel;
    product_vel_d1_low <= vel_d1_low;
    product_vel_d1_high <= vel_d1_high;
    product_acc_d2_low <= acc_d2_low;
    product_acc_d2_high <= acc_d2_high;
    product_acc_d1 <= acc_d1;
    product_jerk_d2 <= jerk_d2;
    product_acc_exp <= align_acc[13:10];
    product_jerk_mant <= align_jerk[4:0];
    product_jerk_exp <= align_jerk[7:5];
  end

  // exponent shifts, each term floored on its own
  wire [30:0] acc_d2 = {{10{product_acc_d2_low[20]}}, product_acc_d2_low} + {product_acc_d2_high, 11'd0};
  wire [46:0] acc_d2_shift = {{16{acc_d2[30]}}, acc_d2} << product_acc_exp;
  wire [34:0] acc_d1_shift = {{14{product_acc_d1[20]}}, product_acc_d1} << product_acc_exp;
  wire [37:0] jerk_d2_shift = {{12{product_jerk_d2[25]}}, product_jerk_d2} << {product_jerk_exp, 1'b0};

  wire [33:0] vel_d1_low_wide = {{6{product_vel_d1_low[27]}}, product_vel_d1_low};
  wire [33:0] vel_d1_high_wide = {{1{product_vel_d1_high[26]}}, product_vel_d1_high, 6'd0};
  wire [33:0] pos_vel_sum = product_pos + vel_d1_low_wide + vel_d1_high_wide;
  wire [21:0] vel_sum = product_vel + acc_d1_shift[34:13] + jerk_d2_shift[37:16];

  // product with d3 in two halves
  wire signed [4:0]  product_jerk_signed = product_jerk_mant;
  wire signed [16:0] d3_low = {1'b0, d3[15:0]};
  wire signed [15:0] d3_high = {1'b0, d3[30:16]};
  wire signed [20:0] jerk_d3_low = product_jerk_signed * d3_low;
  wire signed [19:0] jerk_d3_high = product_jerk_signed * d3_high;

  wire       term_clk;
  reg [33:0] term_pos;
  reg [33:0] term_acc;
  reg [20:0] term_jerk_d3_low;
  reg [19:0] term_jerk_d3_high;
  reg [2:0]  term_jerk_exp;
  reg [21:0] term_vel;

  jmem_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (stage[4] | stage[5] | stage[6]),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always @(posedge term_clk) begin
    term_pos <= pos_vel_sum;
    term_acc <= acc_d2_shift[46:13];
    term_jerk_d3_low <= jerk_d3_low;
    term_jerk_d3_high <= jerk_d3_high;
    term_jerk_exp <= product_jerk_exp;
    term_vel <= vel_sum;
  end

  // jerk term of the position
  wire [35:0] jerk_d3 = {{15{term_jerk_d3_low[20]}}, term_jerk_d3_low} + {term_jerk_d3_high, 16'd0};
  wire [49:0] jerk_d3_shift = {{14{jerk_d3[35]}}, jerk_d3} << {term_jerk_exp, 1'b0};

  wire       partial_clk;
  reg [33:0] partial_pos;
  reg [33:0] partial_jerk;
  reg [21:0] partial_vel;

  jmem_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (stage[5] | stage[6] | stage[7]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge partial_clk) begin
    partial_pos <= term_pos + term_acc;
    partial_jerk <= jerk_d3_shift[49:16];
    partial_vel <= term_vel;
  end

  // final sum
  wire       sum_clk;
  reg [33:0] sum_pos;
  reg [21:0] sum_vel;

  jmem_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage[6] | stage[7] | stage[8]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge sum_clk) begin
    sum_pos <= partial_pos + partial_jerk;
    sum_vel <= partial_vel;
  end

  // return register, loaded one axis per cycle after the previous return
  wire       ret_x_clk;
  wire       ret_y_clk;
  wire       ret_z_clk;
  reg [33:0] ret_pos_x;
  reg [33:0] ret_pos_y;
  reg [33:0] ret_pos_z;
  reg [21:0] ret_vel_x;
  reg [21:0] ret_vel_y;
  reg [21:0] ret_vel_z;
  reg [10:0] ret_mass;
  reg [3:0]  ret_tag_q;

  jmem_clock_gate u_ret_x_gate (
    .clk         (clk),
    .enable      (stage[7]),
    .test_enable (scan_en),
    .gated_clk   (ret_x_clk)
  );

  jmem_clock_gate u_ret_y_gate (
    .clk         (clk),
    .enable      (stage[8]),
    .test_enable (scan_en),
    .gated_clk   (ret_y_clk)
  );

  jmem_clock_gate u_ret_z_gate (
    .clk         (clk),
    .enable      (stage[9]),
    .test_enable (scan_en),
    .gated_clk   (ret_z_clk)
  );

  always @(posedge ret_x_clk) begin
    ret_pos_x <= sum_pos;
    ret_vel_x <= sum_vel;
    ret_mass <= meta_mass;
    ret_tag_q <= meta_tag;
  end

  always @(posedge ret_y_clk) begin
    ret_pos_y <= sum_pos;
    ret_vel_y <= sum_vel;
  end

  always @(posedge ret_z_clk) begin
    ret_pos_z <= sum_pos;
    ret_vel_z <= sum_vel;
  end

  always @(posedge clk) begin
    if (reset)
      ret_valid <= 1'b0;
    else
      ret_valid <= stage[9];
  end

  assign ret_tag = ret_tag_q;
  assign ret_data = {ret_mass, ret_vel_z, ret_vel_y, ret_vel_x, ret_pos_z, ret_pos_y, ret_pos_x};

endmodule
