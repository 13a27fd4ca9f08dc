// Track propagator

module tm_propagator
  import tm_pkg::*;
#(
  parameter int DETECTOR = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  // Thirteen of the twenty fields take part, and an ITS index has ten bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [479:0] in_data,
  input  logic [12:0] in_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  transport_t transport,
  input  logic [6:0][13:0] bin_edge,
  output logic out_valid,
  output logic [127:0] out_record,
  output logic [4:0] out_slice,
  output logic idle
);

  localparam int INDEX_BITS = (DETECTOR == 0) ? 10 : 13;

  function automatic logic [13:0] sat14(input logic signed [19:0] value);
    if (value > 20'sd8191) begin
      return 14'h1FFF;
    end else if (value < -20'sd8192) begin
      return 14'h2000;
    end else begin
      return value[13:0];
    end
  endfunction

  // Hold the coefficients recoded next to the products, since every product reads them
  logic [7:0] distance_negative, distance_one, distance_two;
  logic [7:0] curvature_negative, curvature_one, curvature_two;
  logic [7:0] distance_negative_next, distance_one_next, distance_two_next;
  logic [7:0] curvature_negative_next, curvature_one_next, curvature_two_next;

  tm_booth_recode u_recode_distance (
    .value(transport.distance),
    .negative(distance_negative_next),
    .one(distance_one_next),
    .two(distance_two_next)
  );

  tm_booth_recode u_recode_curvature (
    .value(transport.curvature),
    .negative(curvature_negative_next),
    .one(curvature_one_next),
    .two(curvature_two_next)
  );

  always_ff @(posedge clk) begin
    distance_negative <= distance_negative_next;
    distance_one <= distance_one_next;
    distance_two <= distance_two_next;
    curvature_negative <= curvature_negative_next;
    curvature_one <= curvature_one_next;
    curvature_two <= curvature_two_next;
  end

  // Stage 0: input register, curvature bin and its energy-loss coefficient
  logic valid0;
  logic gclk0;
  logic signed [23:0] x0, z0, s0, t0, q0;
  logic signed [23:0] c00_0, c11_0, c20_0, c22_0, c31_0, c33_0, c42_0, c44_0;
  logic [2:0] bin_count;
  logic [2:0] bin0;
  logic [7:0] eloss_negative_next, eloss_one_next, eloss_two_next;
  logic [7:0] eloss_negative0, eloss_one0, eloss_two0;
  logic [INDEX_BITS-1:0] index0;

  // Count the edges at or below the track; the bin selects the coefficient for the first products
  always_comb begin
    bin_count = '0;
    for (int k = 0; k < 7; k++) begin
      bin_count = bin_count + 3'($signed(in_data[4*24+10 +: 14]) >= $signed(bin_edge[k]));
    end
  end

  tm_booth_recode u_recode_eloss_first (
    .value(transport.material[bin_count].eloss),
    .negative(eloss_negative_next),
    .one(eloss_one_next),
    .two(eloss_two_next)
  );

  tm_clock_gate u_cg_stage0 (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gclk(gclk0)
  );

  always_ff @(posedge gclk0) begin
    x0 <= in_data[0*24 +: 24];
    z0 <= in_data[1*24 +: 24];
    s0 <= in_data[2*24 +: 24];
    t0 <= in_data[3*24 +: 24];
    q0 <= in_data[4*24 +: 24];
    c00_0 <= in_data[5*24 +: 24];
    c11_0 <= in_data[7*24 +: 24];
    c20_0 <= in_data[8*24 +: 24];
    c22_0 <= in_data[10*24 +: 24];
    c31_0 <= in_data[12*24 +: 24];
    c33_0 <= in_data[14*24 +: 24];
    c42_0 <= in_data[17*24 +: 24];
    c44_0 <= in_data[19*24 +: 24];
    bin0 <= bin_count;
    eloss_negative0 <= eloss_negative_next;
    eloss_one0 <= eloss_one_next;
    eloss_two0 <= eloss_two_next;
    index0 <= in_index[INDEX_BITS-1:0];
  end

  // Stage 1: products split into the low and high four Booth digits
  // Only bits 32:8 of a low half reach the sums, and the variance sums drop the top bit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] ds_low, dt_low, kq_low, d20_low, d22_low, d31_low, d33_low;
  logic signed [32:0] ds_high, dt_high, kq_high, d20_high, d22_high, d31_high, d33_high;
  logic signed [32:0] k42_low, k44_low, e44_low;
  logic signed [32:0] k42_high, k44_high, e44_high;
  /* verilator lint_on UNUSEDSIGNAL */

  tm_booth_product #(.WIDTH(24)) u_ds (
    .negative(distance_negative),
    .one(distance_one),
    .two(distance_two),
    .value(s0),
    .low(ds_low),
    .high(ds_high)
  );

  tm_booth_product #(.WIDTH(24)) u_dt (
    .negative(distance_negative),
    .one(distance_one),
    .two(distance_two),
    .value(t0),
    .low(dt_low),
    .high(dt_high)
  );

  tm_booth_product #(.WIDTH(24)) u_kq (
    .negative(curvature_negative),
    .one(curvature_one),
    .two(curvature_two),
    .value(q0),
    .low(kq_low),
    .high(kq_high)
  );

  tm_booth_product #(.WIDTH(24)) u_d20 (
    .negative(distance_negative),
    .one(distance_one),
    .two(distance_two),
    .value(c20_0),
    .low(d20_low),
    .high(d20_high)
  );

  tm_booth_product #(.WIDTH(24)) u_d22 (
    .negative(distance_negative),
    .one(distance_one),
    .two(distance_two),
    .value(c22_0),
    .low(d22_low),
    .high(d22_high)
  );

  tm_booth_product #(.WIDTH(24)) u_d31 (
    .negative(distance_negative),
    .one(distance_one),
    .two(distance_two),
    .value(c31_0),
    .low(d31_low),
    .high(d31_high)
  );

  tm_booth_product #(.WIDTH(24)) u_d33 (
    .negative(distance_negative),
    .one(distance_one),
    .two(distance_two),
    .value(c33_0),
    .low(d33_low),
    .high(d33_high)
  );

  tm_booth_product #(.WIDTH(24)) u_k42 (
    .negative(curvature_negative),
    .one(curvature_one),
    .two(curvature_two),
    .value(c42_0),
    .low(k42_low),
    .high(k42_high)
  );

  tm_booth_product #(.WIDTH(24)) u_k44 (
    .negative(curvature_negative),
    .one(curvature_one),
    .two(curvature_two),
    .value(c44_0),
    .low(k44_low),
    .high(k44_high)
  );

  tm_booth_product #(.WIDTH(24)) u_e44 (
    .negative(eloss_negative0),
    .one(eloss_one0),
    .two(eloss_two0),
    .value(c44_0),
    .low(e44_low),
    .high(e44_high)
  );

  logic valid1;
  logic gclk1;
  logic signed [24:0] ds_low1, dt_low1, kq_low1, d20_low1, d22_low1, d31_low1, d33_low1;
  logic signed [24:0] k42_low1, k44_low1, e44_low1;
  logic signed [32:0] ds_high1, dt_high1, kq_high1, e44_high1;
  logic signed [31:0] d20_high1, d22_high1, d31_high1, d33_high1, k42_high1, k44_high1;
  logic signed [23:0] x1, z1, s1, q1, c00_1, c11_1, c22_1, c33_1, c44_1;
  logic [13:0] tgl1;
  logic [2:0] bin1;
  logic [INDEX_BITS-1:0] index1;

  tm_clock_gate u_cg_stage1 (
    .clk(clk),
    .enable(valid0),
    .scan_en(scan_en),
    .gclk(gclk1)
  );

  always_ff @(posedge gclk1) begin
    ds_low1 <= ds_low[32:8];
    ds_high1 <= ds_high;
    dt_low1 <= dt_low[32:8];
    dt_high1 <= dt_high;
    kq_low1 <= kq_low[32:8];
    kq_high1 <= kq_high;
    d20_low1 <= d20_low[32:8];
    d20_high1 <= d20_high[31:0];
    d22_low1 <= d22_low[32:8];
    d22_high1 <= d22_high[31:0];
    d31_low1 <= d31_low[32:8];
    d31_high1 <= d31_high[31:0];
    d33_low1 <= d33_low[32:8];
    d33_high1 <= d33_high[31:0];
    k42_low1 <= k42_low[32:8];
    k42_high1 <= k42_high[31:0];
    k44_low1 <= k44_low[32:8];
    k44_high1 <= k44_high[31:0];
    e44_low1 <= e44_low[32:8];
    e44_high1 <= e44_high;
    bin1 <= bin0;
    x1 <= x0;
    z1 <= z0;
    s1 <= s0;
    q1 <= q0;
    tgl1 <= t0[23:10];
    c00_1 <= c00_0;
    c11_1 <= c11_0;
    c22_1 <= c22_0;
    c33_1 <= c33_0;
    c44_1 <= c44_0;
    index1 <= index0;
  end

  // Stage 2: sums of the partial products
  logic signed [32:0] phi_sum, z_sum, snp_sum;
  logic signed [31:0] d22_sum, d33_sum;
  logic signed [31:0] vx_sum, vz_sum;
  logic signed [31:0] vs_sum, k44_sum;
  logic signed [33:0] vq_sum, e44_sum;

  // Fold the addend in scaled up so that one shift gives the floor of the sum
  // The variance sums are one bit narrower, since their top bit is never kept.
  assign phi_sum = (33'(x1) <<< 4) + ds_high1 + 33'(ds_low1);
  assign z_sum = (33'(z1) <<< 4) + dt_high1 + 33'(dt_low1);
  assign snp_sum = (33'(s1) <<< 4) + kq_high1 + 33'(kq_low1);
  assign d22_sum = d22_high1 + 32'(d22_low1);
  assign d33_sum = d33_high1 + 32'(d33_low1);
  assign vx_sum = (32'(c00_1) <<< 3) + d20_high1 + 32'(d20_low1);
  assign vz_sum = (32'(c11_1) <<< 3) + d31_high1 + 32'(d31_low1);
  assign vs_sum = (32'(c22_1) <<< 3) + k42_high1 + 32'(k42_low1);
  assign k44_sum = k44_high1 + 32'(k44_low1);
  assign vq_sum = (34'(c44_1) <<< 7) + 34'(e44_high1) + 34'(e44_low1);
  assign e44_sum = 34'(e44_high1) + 34'(e44_low1);

  logic valid2;
  logic gclk2;
  logic [13:0] phi2, z2, snp2, tgl2;
  logic signed [27:0] w22_2, w33_2, w44_2;
  logic signed [28:0] vx_partial2, vz_partial2, vs_partial2;
  logic signed [26:0] vq_partial2;
  logic signed [23:0] u44_2;
  logic signed [23:0] q2, c33_2;
  logic [7:0] eloss_negative2, eloss_one2, eloss_two2;
  logic [7:0] eloss_negative, eloss_one, eloss_two;
  logic [2:0] bin2;
  logic [INDEX_BITS-1:0] index2;

  // Recode the energy-loss coefficient of the bin for the next stage's product
  tm_booth_recode u_recode_eloss (
    .value(transport.material[bin1].eloss),
    .negative(eloss_negative),
    .one(eloss_one),
    .two(eloss_two)
  );

  tm_clock_gate u_cg_stage2 (
    .clk(clk),
    .enable(valid1),
    .scan_en(scan_en),
    .gclk(gclk2)
  );

  always_ff @(posedge gclk2) begin
    phi2 <= sat14(20'(phi_sum >>> 14));
    z2 <= sat14(20'(z_sum >>> 14));
    snp2 <= sat14(20'(snp_sum >>> 14));
    tgl2 <= tgl1;
    w22_2 <= 28'(d22_sum >>> 4);
    w33_2 <= 28'(d33_sum >>> 4);
    vx_partial2 <= 29'(vx_sum >>> 3);
    vz_partial2 <= 29'(vz_sum >>> 3);
    vs_partial2 <= 29'(vs_sum >>> 3);
    w44_2 <= 28'(k44_sum >>> 4);
    vq_partial2 <= 27'(vq_sum >>> 7);
    u44_2 <= 24'(e44_sum >>> 8);
    q2 <= q1;
    c33_2 <= c33_1;
    eloss_negative2 <= eloss_negative;
    eloss_one2 <= eloss_one;
    eloss_two2 <= eloss_two;
    bin2 <= bin1;
    index2 <= index1;
  end

  // Stage 3: second products of the variance chain, energy loss, material variances
  logic [15:0] ms_snp2, ms_tgl2, eloss_var2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] dw22_low, dw22_high, dw33_low, dw33_high, kw44_low, kw44_high;
  logic signed [32:0] eq_low, eq_high;
  logic signed [32:0] eu44_low, eu44_high;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ms_snp2 = transport.material[bin2].ms_snp;
  assign ms_tgl2 = transport.material[bin2].ms_tgl;
  assign eloss_var2 = transport.material[bin2].eloss_var;

  tm_booth_product #(.WIDTH(28)) u_dw22 (
    .negative(distance_negative),
    .one(distance_one),
    .two(distance_two),
    .value(w22_2),
    .low(dw22_low),
    .high(dw22_high)
  );

  tm_booth_product #(.WIDTH(28)) u_dw33 (
    .negative(distance_negative),
    .one(distance_one),
    .two(distance_two),
    .value(w33_2),
    .low(dw33_low),
    .high(dw33_high)
  );

  tm_booth_product #(.WIDTH(24)) u_eq (
    .negative(eloss_negative2),
    .one(eloss_one2),
    .two(eloss_two2),
    .value(q2),
    .low(eq_low),
    .high(eq_high)
  );

  tm_booth_product #(.WIDTH(28)) u_kw44 (
    .negative(curvature_negative),
    .one(curvature_one),
    .two(curvature_two),
    .value(w44_2),
    .low(kw44_low),
    .high(kw44_high)
  );

  tm_booth_product #(.WIDTH(24)) u_eu44 (
    .negative(eloss_negative2),
    .one(eloss_one2),
    .two(eloss_two2),
    .value(u44_2),
    .low(eu44_low),
    .high(eu44_high)
  );

  logic valid3;
  logic gclk3;
  logic signed [28:0] dw22_low3, dw33_low3, kw44_low3;
  logic signed [35:0] dw22_high3, dw33_high3, kw44_high3;
  logic signed [24:0] eq_low3;
  logic signed [32:0] eq_high3;
  logic signed [24:0] eu44_low3;
  logic signed [32:0] eu44_high3;
  logic signed [28:0] vx_partial3, vz_partial3;
  logic signed [29:0] vs_partial3;
  logic signed [27:0] vq_partial3;
  logic signed [24:0] var_tgl3;
  logic signed [23:0] q3;
  logic [13:0] phi3, z3, snp3, tgl3;
  logic [2:0] bin3;
  logic [INDEX_BITS-1:0] index3;

  tm_clock_gate u_cg_stage3 (
    .clk(clk),
    .enable(valid2),
    .scan_en(scan_en),
    .gclk(gclk3)
  );

  always_ff @(posedge gclk3) begin
    dw22_low3 <= dw22_low[36:8];
    dw22_high3 <= dw22_high[35:0];
    dw33_low3 <= dw33_low[36:8];
    dw33_high3 <= dw33_high[35:0];
    eq_low3 <= eq_low[32:8];
    eq_high3 <= eq_high;
    kw44_low3 <= kw44_low[36:8];
    kw44_high3 <= kw44_high[35:0];
    eu44_low3 <= eu44_low[32:8];
    eu44_high3 <= eu44_high;
    vs_partial3 <= 30'(vs_partial2) + 30'($signed({1'b0, ms_snp2}));
    var_tgl3 <= 25'(c33_2) + 25'($signed({1'b0, ms_tgl2}));
    vq_partial3 <= 28'(vq_partial2) + 28'($signed({1'b0, eloss_var2}));
    vx_partial3 <= vx_partial2;
    vz_partial3 <= vz_partial2;
    q3 <= q2;
    phi3 <= phi2;
    z3 <= z2;
    snp3 <= snp2;
    tgl3 <= tgl2;
    bin3 <= bin2;
    index3 <= index2;
  end

  // Stage 4: full variances, propagated curvature, first code
  logic signed [35:0] vx_total, vz_total;
  logic signed [36:0] vs_total, vq_total;
  logic signed [33:0] qpt_sum;
  logic [7:0] code_tgl;

  assign vx_total = (36'(vx_partial3) <<< 4) + dw22_high3 + 36'(dw22_low3);
  assign vz_total = (36'(vz_partial3) <<< 4) + dw33_high3 + 36'(dw33_low3);
  assign vs_total = (37'(vs_partial3) <<< 4) + 37'(kw44_high3) + 37'(kw44_low3);
  assign vq_total = (37'(vq_partial3) <<< 8) + 37'(eu44_high3) + 37'(eu44_low3);
  assign qpt_sum = (34'(q3) <<< 8) + 34'(eq_high3) + 34'(eq_low3);

  tm_enc8 #(.WIDTH(25)) u_enc_tgl (
    .value(var_tgl3),
    .code(code_tgl)
  );

  logic valid4;
  logic gclk4;
  logic signed [31:0] var_phi4, var_z4, var_snp4, var_qpt4;
  logic [13:0] phi4, z4, snp4, tgl4, qpt4;
  logic [7:0] code_tgl4;
  logic [2:0] bin4;
  logic [INDEX_BITS-1:0] index4;

  tm_clock_gate u_cg_stage4 (
    .clk(clk),
    .enable(valid3),
    .scan_en(scan_en),
    .gclk(gclk4)
  );

  always_ff @(posedge gclk4) begin
    var_phi4 <= 32'(vx_total >>> 4);
    var_z4 <= 32'(vz_total >>> 4);
    var_snp4 <= 32'(vs_total >>> 4);
    var_qpt4 <= 32'(vq_total >>> 8);
    qpt4 <= sat14(20'(qpt_sum >>> 18));
    code_tgl4 <= code_tgl;
    phi4 <= phi3;
    z4 <= z3;
    snp4 <= snp3;
    tgl4 <= tgl3;
    bin4 <= bin3;
    index4 <= index3;
  end

  // Stage 5: last codes, the record and its azimuth slice
  logic [7:0] code_phi, code_z, code_snp, code_qpt;
  logic [4:0] slice4;
  logic gclk5;
  logic [2:0] bin5;
  logic [INDEX_BITS-1:0] index5;
  logic [REC_INDEX-1:0] fields5;

  // Clamp tracks outside the quadrant into the edge slices
  always_comb begin
    if (phi4[13] != phi4[12]) begin
      slice4 = phi4[13] ? 5'd0 : 5'd31;
    end else begin
      slice4 = {!phi4[12], phi4[11:8]};
    end
  end

  tm_enc8 #(.WIDTH(32)) u_enc_phi (
    .value(var_phi4),
    .code(code_phi)
  );

  tm_enc8 #(.WIDTH(32)) u_enc_z (
    .value(var_z4),
    .code(code_z)
  );

  tm_enc8 #(.WIDTH(32)) u_enc_snp (
    .value(var_snp4),
    .code(code_snp)
  );

  tm_enc8 #(.WIDTH(32)) u_enc_qpt (
    .value(var_qpt4),
    .code(code_qpt)
  );

  tm_clock_gate u_cg_stage5 (
    .clk(clk),
    .enable(valid4),
    .scan_en(scan_en),
    .gclk(gclk5)
  );

  always_ff @(posedge gclk5) begin
    bin5 <= bin4;
    index5 <= index4;
    fields5 <= {code_qpt, code_tgl4, code_snp, code_z, code_phi, qpt4, tgl4, snp4, z4, phi4};
    out_slice <= slice4;
  end

  // Fill in the record bits that are always 0
  assign out_record = {2'b00, bin5, 13'(index5), fields5};

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid0 <= in_valid;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      out_valid <= valid4;
    end
  end

  assign idle = !(valid0 || valid1 || valid2 || valid3 || valid4 || out_valid);

endmodule
