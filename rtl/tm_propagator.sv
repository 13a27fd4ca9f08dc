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

  // Hold the coefficients recoded next to the products, one copy a product
  // Each copy drives only its own product's digit selects, which keeps the wide
  // fanout of a shared copy off the product paths.
  localparam int DISTANCE_COPIES = 8;
  localparam int CURVATURE_COPIES = 4;
  logic [7:0] distance_negative [DISTANCE_COPIES];
  logic [7:0] distance_one [DISTANCE_COPIES];
  logic [7:0] distance_two [DISTANCE_COPIES];
  logic [7:0] curvature_negative [CURVATURE_COPIES];
  logic [7:0] curvature_one [CURVATURE_COPIES];
  logic [7:0] curvature_two [CURVATURE_COPIES];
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
    for (int copy = 0; copy < DISTANCE_COPIES; copy++) begin
      distance_negative[copy] <= distance_negative_next;
      distance_one[copy] <= distance_one_next;
      distance_two[copy] <= distance_two_next;
    end
    for (int copy = 0; copy < CURVATURE_COPIES; copy++) begin
      curvature_negative[copy] <= curvature_negative_next;
      curvature_one[copy] <= curvature_one_next;
      curvature_two[copy] <= curvature_two_next;
    end
  end

  // Stage 0: input register
  logic valid0;
  logic gclk0;
  logic signed [23:0] x0, z0, s0, t0, q0;
  logic signed [23:0] c00_0, c11_0, c20_0, c22_0, c31_0, c33_0, c42_0, c44_0;
  logic [6:0] above0;
  logic [INDEX_BITS-1:0] index0;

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
    // Compare with the bin edges here, to keep the comparators off the products' inputs
    for (int k = 0; k < 7; k++) begin
      above0[k] <= $signed(in_data[4*24+10 +: 14]) >= $signed(bin_edge[k]);
    end
    index0 <= in_index[INDEX_BITS-1:0];
  end

  // Stage 1: first products split into the low and high four Booth digits, curvature bin
  // Only bits 32:8 of a low half reach the sums, and the variance sums drop the top bit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] ds_low, dt_low, kq_low, d20_low, d22_low, d31_low, d33_low, k42_low, k44_low;
  logic signed [32:0] ds_high, dt_high, kq_high, d20_high, d22_high, d31_high, d33_high, k42_high, k44_high;
  /* verilator lint_on UNUSEDSIGNAL */

  tm_booth_product #(.WIDTH(24)) u_ds (
    .negative(distance_negative[0]),
    .one(distance_one[0]),
    .two(distance_two[0]),
    .value(s0),
    .low(ds_low),
    .high(ds_high)
  );

  tm_booth_product #(.WIDTH(24)) u_dt (
    .negative(distance_negative[1]),
    .one(distance_one[1]),
    .two(distance_two[1]),
    .value(t0),
    .low(dt_low),
    .high(dt_high)
  );

  tm_booth_product #(.WIDTH(24)) u_kq (
    .negative(curvature_negative[0]),
    .one(curvature_one[0]),
    .two(curvature_two[0]),
    .value(q0),
    .low(kq_low),
    .high(kq_high)
  );

  tm_booth_product #(.WIDTH(24)) u_d20 (
    .negative(distance_negative[2]),
    .one(distance_one[2]),
    .two(distance_two[2]),
    .value(c20_0),
    .low(d20_low),
    .high(d20_high)
  );

  tm_booth_product #(.WIDTH(24)) u_d22 (
    .negative(distance_negative[3]),
    .one(distance_one[3]),
    .two(distance_two[3]),
    .value(c22_0),
    .low(d22_low),
    .high(d22_high)
  );

  tm_booth_product #(.WIDTH(24)) u_d31 (
    .negative(distance_negative[4]),
    .one(distance_one[4]),
    .two(distance_two[4]),
    .value(c31_0),
    .low(d31_low),
    .high(d31_high)
  );

  tm_booth_product #(.WIDTH(24)) u_d33 (
    .negative(distance_negative[5]),
    .one(distance_one[5]),
    .two(distance_two[5]),
    .value(c33_0),
    .low(d33_low),
    .high(d33_high)
  );

  tm_booth_product #(.WIDTH(24)) u_k42 (
    .negative(curvature_negative[1]),
    .one(curvature_one[1]),
    .two(curvature_two[1]),
    .value(c42_0),
    .low(k42_low),
    .high(k42_high)
  );

  tm_booth_product #(.WIDTH(24)) u_k44 (
    .negative(curvature_negative[2]),
    .one(curvature_one[2]),
    .two(curvature_two[2]),
    .value(c44_0),
    .low(k44_low),
    .high(k44_high)
  );

  // Select the bin's material entry once and carry it down the stages
  // The table is read from a copy held here, so that the wires from the
  // configuration end on registers and the selection stays beside the
  // propagator. The copy follows a commit one cycle later, before the first
  // beat of the segment reaches stage 1.
  logic [2:0] bin_count;
  material_t [7:0] material_table;
  material_t material;
  logic [7:0] eloss_negative_next, eloss_one_next, eloss_two_next;

  always_ff @(posedge clk) begin
    material_table <= transport.material;
  end

  always_comb begin
    bin_count = '0;
    for (int k = 0; k < 7; k++) begin
      bin_count = bin_count + 3'(above0[k]);
    end
  end

  assign material = material_table[bin_count];

  tm_booth_recode u_recode_eloss (
    .value(material.eloss),
    .negative(eloss_negative_next),
    .one(eloss_one_next),
    .two(eloss_two_next)
  );

  logic valid1;
  logic gclk1;
  logic signed [24:0] ds_low1, dt_low1, kq_low1, d20_low1, d22_low1, d31_low1, d33_low1, k42_low1, k44_low1;
  logic signed [32:0] ds_high1, dt_high1, kq_high1;
  logic signed [31:0] d20_high1, d22_high1, d31_high1, d33_high1, k42_high1, k44_high1;
  logic signed [23:0] x1, z1, s1, q1, c00_1, c11_1, c22_1, c33_1, c44_1;
  logic [13:0] tgl1;
  logic [7:0] eloss_negative1, eloss_one1, eloss_two1;
  logic [15:0] ms_snp1, ms_tgl1, eloss_var1;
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
    eloss_negative1 <= eloss_negative_next;
    eloss_one1 <= eloss_one_next;
    eloss_two1 <= eloss_two_next;
    ms_snp1 <= material.ms_snp;
    ms_tgl1 <= material.ms_tgl;
    eloss_var1 <= material.eloss_var;
    bin1 <= bin_count;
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

  // Stage 2: sums of the partial products, energy loss on the q/pT variance
  logic signed [32:0] phi_sum, z_sum, snp_sum;
  logic signed [31:0] d22_sum, d33_sum, k44_sum;
  logic signed [31:0] vx_sum, vz_sum, vs_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] e44_low, e44_high;
  /* verilator lint_on UNUSEDSIGNAL */

  // Fold the addend in scaled up so that one shift gives the floor of the sum
  // The variance sums are one bit narrower, since their top bit is never kept.
  assign phi_sum = (33'(x1) <<< 4) + ds_high1 + 33'(ds_low1);
  assign z_sum = (33'(z1) <<< 4) + dt_high1 + 33'(dt_low1);
  assign snp_sum = (33'(s1) <<< 4) + kq_high1 + 33'(kq_low1);
  assign d22_sum = d22_high1 + 32'(d22_low1);
  assign d33_sum = d33_high1 + 32'(d33_low1);
  assign k44_sum = k44_high1 + 32'(k44_low1);
  assign vx_sum = (32'(c00_1) <<< 3) + d20_high1 + 32'(d20_low1);
  assign vz_sum = (32'(c11_1) <<< 3) + d31_high1 + 32'(d31_low1);
  assign vs_sum = (32'(c22_1) <<< 3) + k42_high1 + 32'(k42_low1);

  tm_booth_product #(.WIDTH(24)) u_e44 (
    .negative(eloss_negative1),
    .one(eloss_one1),
    .two(eloss_two1),
    .value(c44_1),
    .low(e44_low),
    .high(e44_high)
  );

  logic valid2;
  logic gclk2;
  logic [13:0] phi2, z2, snp2, tgl2;
  logic signed [27:0] w22_2, w33_2, w44_2;
  logic signed [28:0] vx_partial2, vz_partial2, vs_partial2;
  logic signed [24:0] e44_low2;
  logic signed [32:0] e44_high2;
  logic signed [23:0] q2, c33_2, c44_2;
  logic [7:0] eloss_negative2, eloss_one2, eloss_two2;
  logic [15:0] ms_snp2, ms_tgl2, eloss_var2;
  logic [2:0] bin2;
  logic [INDEX_BITS-1:0] index2;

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
    w44_2 <= 28'(k44_sum >>> 4);
    vx_partial2 <= 29'(vx_sum >>> 3);
    vz_partial2 <= 29'(vz_sum >>> 3);
    vs_partial2 <= 29'(vs_sum >>> 3);
    e44_low2 <= e44_low[32:8];
    e44_high2 <= e44_high;
    q2 <= q1;
    c33_2 <= c33_1;
    c44_2 <= c44_1;
    eloss_negative2 <= eloss_negative1;
    eloss_one2 <= eloss_one1;
    eloss_two2 <= eloss_two1;
    ms_snp2 <= ms_snp1;
    ms_tgl2 <= ms_tgl1;
    eloss_var2 <= eloss_var1;
    bin2 <= bin1;
    index2 <= index1;
  end

  // Stage 3: second products of the variance chains, energy loss, material variances
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] dw22_low, dw22_high, dw33_low, dw33_high, kw44_low, kw44_high;
  logic signed [32:0] eq_low, eq_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [33:0] vq_sum, e44_sum;

  tm_booth_product #(.WIDTH(28)) u_dw22 (
    .negative(distance_negative[6]),
    .one(distance_one[6]),
    .two(distance_two[6]),
    .value(w22_2),
    .low(dw22_low),
    .high(dw22_high)
  );

  tm_booth_product #(.WIDTH(28)) u_dw33 (
    .negative(distance_negative[7]),
    .one(distance_one[7]),
    .two(distance_two[7]),
    .value(w33_2),
    .low(dw33_low),
    .high(dw33_high)
  );

  tm_booth_product #(.WIDTH(28)) u_kw44 (
    .negative(curvature_negative[3]),
    .one(curvature_one[3]),
    .two(curvature_two[3]),
    .value(w44_2),
    .low(kw44_low),
    .high(kw44_high)
  );

  tm_booth_product #(.WIDTH(24)) u_eq (
    .negative(eloss_negative2),
    .one(eloss_one2),
    .two(eloss_two2),
    .value(q2),
    .low(eq_low),
    .high(eq_high)
  );

  // Add the energy-loss variance scaled up, since the shift keeps it whole
  assign vq_sum = (34'(c44_2) <<< 7) + 34'(e44_high2) + 34'(e44_low2) + (34'($signed({1'b0, eloss_var2})) <<< 7);
  assign e44_sum = 34'(e44_high2) + 34'(e44_low2);

  logic valid3;
  logic gclk3;
  logic signed [28:0] dw22_low3, dw33_low3, kw44_low3;
  logic signed [35:0] dw22_high3, dw33_high3, kw44_high3;
  logic signed [24:0] eq_low3;
  logic signed [32:0] eq_high3;
  logic signed [28:0] vx_partial3, vz_partial3;
  logic signed [29:0] vs_partial3;
  logic signed [27:0] vq_partial3;
  logic signed [23:0] u44_3;
  logic signed [24:0] var_tgl3;
  logic signed [23:0] q3;
  logic [13:0] phi3, z3, snp3, tgl3;
  logic [7:0] eloss_negative3, eloss_one3, eloss_two3;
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
    kw44_low3 <= kw44_low[36:8];
    kw44_high3 <= kw44_high[35:0];
    eq_low3 <= eq_low[32:8];
    eq_high3 <= eq_high;
    vs_partial3 <= 30'(vs_partial2) + 30'($signed({1'b0, ms_snp2}));
    var_tgl3 <= 25'(c33_2) + 25'($signed({1'b0, ms_tgl2}));
    vq_partial3 <= 28'(vq_sum >>> 7);
    u44_3 <= 24'(e44_sum >>> 8);
    vx_partial3 <= vx_partial2;
    vz_partial3 <= vz_partial2;
    q3 <= q2;
    phi3 <= phi2;
    z3 <= z2;
    snp3 <= snp2;
    tgl3 <= tgl2;
    eloss_negative3 <= eloss_negative2;
    eloss_one3 <= eloss_one2;
    eloss_two3 <= eloss_two2;
    bin3 <= bin2;
    index3 <= index2;
  end

  // Stage 4: full variances but q/pT's, propagated curvature, last product, first code
  logic signed [35:0] vx_total, vz_total;
  logic signed [36:0] vs_total;
  logic signed [33:0] qpt_sum;
  logic [7:0] code_tgl;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] eu44_low, eu44_high;
  /* verilator lint_on UNUSEDSIGNAL */

  assign vx_total = (36'(vx_partial3) <<< 4) + dw22_high3 + 36'(dw22_low3);
  assign vz_total = (36'(vz_partial3) <<< 4) + dw33_high3 + 36'(dw33_low3);
  assign vs_total = (37'(vs_partial3) <<< 4) + 37'(kw44_high3) + 37'(kw44_low3);
  assign qpt_sum = (34'(q3) <<< 8) + 34'(eq_high3) + 34'(eq_low3);

  tm_booth_product #(.WIDTH(24)) u_eu44 (
    .negative(eloss_negative3),
    .one(eloss_one3),
    .two(eloss_two3),
    .value(u44_3),
    .low(eu44_low),
    .high(eu44_high)
  );

  tm_enc8 #(.WIDTH(25)) u_enc_tgl (
    .value(var_tgl3),
    .code(code_tgl)
  );

  logic valid4;
  logic gclk4;
  logic signed [31:0] var_phi4, var_z4, var_snp4;
  logic signed [27:0] vq_partial4;
  logic signed [24:0] eu44_low4;
  logic signed [32:0] eu44_high4;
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
    vq_partial4 <= vq_partial3;
    eu44_low4 <= eu44_low[32:8];
    eu44_high4 <= eu44_high;
    qpt4 <= sat14(20'(qpt_sum >>> 18));
    code_tgl4 <= code_tgl;
    phi4 <= phi3;
    z4 <= z3;
    snp4 <= snp3;
    tgl4 <= tgl3;
    bin4 <= bin3;
    index4 <= index3;
  end

  // Stage 5: q/pT variance, codes, azimuth slice
  logic signed [36:0] vq_total;
  logic [7:0] code_phi, code_z, code_snp;
  logic [4:0] slice4;

  assign vq_total = (37'(vq_partial4) <<< 8) + 37'(eu44_high4) + 37'(eu44_low4);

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

  logic valid5;
  logic gclk5;
  logic signed [31:0] var_qpt5;
  logic [REC_INDEX-9:0] fields5;
  logic [4:0] slice5;
  logic [2:0] bin5;
  logic [INDEX_BITS-1:0] index5;

  tm_clock_gate u_cg_stage5 (
    .clk(clk),
    .enable(valid4),
    .scan_en(scan_en),
    .gclk(gclk5)
  );

  always_ff @(posedge gclk5) begin
    var_qpt5 <= 32'(vq_total >>> 8);
    fields5 <= {code_tgl4, code_snp, code_z, code_phi, qpt4, tgl4, snp4, z4, phi4};
    slice5 <= slice4;
    bin5 <= bin4;
    index5 <= index4;
  end

  // Stage 6: last code and the record
  logic [7:0] code_qpt;
  logic gclk6;
  logic [2:0] bin6;
  logic [INDEX_BITS-1:0] index6;
  logic [REC_INDEX-1:0] fields6;

  tm_enc8 #(.WIDTH(32)) u_enc_qpt (
    .value(var_qpt5),
    .code(code_qpt)
  );

  tm_clock_gate u_cg_stage6 (
    .clk(clk),
    .enable(valid5),
    .scan_en(scan_en),
    .gclk(gclk6)
  );

  always_ff @(posedge gclk6) begin
    bin6 <= bin5;
    index6 <= index5;
    fields6 <= {code_qpt, fields5};
    out_slice <= slice5;
  end

  // Fill in the record bits that are always 0
  assign out_record = {2'b00, bin6, 13'(index6), fields6};

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid0 <= in_valid;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      out_valid <= valid5;
    end
  end

  assign idle = !(valid0 || valid1 || valid2 || valid3 || valid4 || valid5 || out_valid);

endmodule
