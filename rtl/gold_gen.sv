// ============================================================================
// gold_gen.sv
// Gold sequence generator seeded per symbol
// ============================================================================

module gold_gen
  import chest_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  chest_cfg_t  cfg,

  input  logic        s1_beat,
  input  logic [19:0] s1_tuser,
  input  logic        s2_symbol_start,
  input  logic        s3_own_pilot,

  output logic [1:0]  s3_gold
);

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gclk;
  logic s3_start;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (s1_beat | s2_symbol_start | s3_start | s3_own_pilot | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // S2 product (14 n_s + l + 1)(2 N_ID + 1), in carry-save form
  // --------------------------------------------------------------------------

  // The product takes two stages: four carry-save words at S2, then two
  // more compression levels and the carry-propagate addition into S3.
  typedef struct packed {
    logic [20:0] sum;
    logic [20:0] carry;
  } carry_save_t;

  function automatic carry_save_t add3(input logic [20:0] a,
                                       input logic [20:0] b,
                                       input logic [20:0] c);
    add3.sum   = a ^ b ^ c;
    add3.carry = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), 1'b0};
  endfunction

  logic [4:0]  slot;
  logic [3:0]  symbol;
  logic [15:0] dmrs_mask_wide;
  logic        symbol_dmrs;
  logic [8:0]  symbol_number;
  logic [13:0] id_factor;
  logic [20:0] partial_rows [9];

  assign slot           = s1_tuser[19:15];
  assign symbol         = s1_tuser[14:11];
  assign dmrs_mask_wide = {2'b00, cfg.dmrs_mask};
  assign symbol_dmrs    = dmrs_mask_wide[symbol];

  // Only the low 14 bits of 2 N_ID + 1 reach c_init for DMRS
  assign symbol_number = 9'(slot) * 9'd14 + 9'(symbol) + 9'd1;
  assign id_factor     = symbol_dmrs ? {cfg.dmrs_n_id[12:0], 1'b1} : {3'b000, cfg.trs_n_id, 1'b1};

  for (genvar i = 0; i < 9; i++) begin : g_partial
    assign partial_rows[i] = symbol_number[i] ? 21'(id_factor) << i : 21'd0;
  end

  carry_save_t level_1a;
  carry_save_t level_1b;
  carry_save_t level_1c;
  carry_save_t level_2a;
  carry_save_t level_2b;

  assign level_1a = add3(partial_rows[0], partial_rows[1], partial_rows[2]);
  assign level_1b = add3(partial_rows[3], partial_rows[4], partial_rows[5]);
  assign level_1c = add3(partial_rows[6], partial_rows[7], partial_rows[8]);
  assign level_2a = add3(level_1a.sum, level_1a.carry, level_1b.sum);
  assign level_2b = add3(level_1b.carry, level_1c.sum, level_1c.carry);

  carry_save_t s2_product_a;
  carry_save_t s2_product_b;
  logic        s2_dmrs;

  always_ff @(posedge gclk) begin
    s2_product_a <= level_2a;
    s2_product_b <= level_2b;
    s2_dmrs      <= symbol_dmrs;
  end

  // --------------------------------------------------------------------------
  // S3 initial value c_init
  // --------------------------------------------------------------------------

  carry_save_t level_3;
  carry_save_t level_4;

  assign level_3 = add3(s2_product_a.sum, s2_product_a.carry, s2_product_b.sum);
  assign level_4 = add3(level_3.sum, level_3.carry, s2_product_b.carry);

  // Carry-select addition: the upper half is formed for both carries
  logic [10:0] product_low;
  logic [10:0] product_high;
  logic [10:0] product_high_carry;
  logic [20:0] product;

  assign product_low        = 11'(level_4.sum[9:0]) + 11'(level_4.carry[9:0]);
  assign product_high       = level_4.sum[20:10] + level_4.carry[20:10];
  assign product_high_carry = level_4.sum[20:10] + level_4.carry[20:10] + 11'd1;
  assign product            = {product_low[10] ? product_high_carry : product_high, product_low[9:0]};

  logic [30:0] s3_c_init;
  logic [30:0] s3_jump;
  logic        s3_dmrs;

  // The added identity terms fill the bits below the product, so the sum
  // modulo 2^31 is a concatenation.
  always_ff @(posedge gclk) begin
    s3_c_init <= s2_dmrs ? {product[13:0], cfg.dmrs_n_id, cfg.dmrs_n_scid}
                         : {product[20:0], cfg.trs_n_id};
    s3_jump   <= s2_dmrs ? cfg.dmrs_x2_jump : cfg.trs_x2_jump;
    s3_dmrs   <= s2_dmrs;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      s3_start <= 1'b0;
    end else begin
      s3_start <= s2_symbol_start;
    end
  end

  // --------------------------------------------------------------------------
  // Seeding jump
  // --------------------------------------------------------------------------

  // Row i of the jump is x^(n0 + i) mod p2, p2 = x^31 + x^3 + x^2 + x + 1,
  // and window bit i is the parity of row i masked by c_init.
  logic [30:0] jump_rows [31];
  logic [30:0] x1_seed;
  logic [30:0] x2_seed;

  assign jump_rows[0] = s3_jump;

  for (genvar i = 1; i < 31; i++) begin : g_jump
    assign jump_rows[i] = {jump_rows[i-1][29:0], 1'b0} ^ {27'd0, {4{jump_rows[i-1][30]}}};
  end

  for (genvar i = 0; i < 31; i++) begin : g_seed
    assign x2_seed[i] = ^(jump_rows[i] & s3_c_init);
  end

  assign x1_seed = s3_dmrs ? cfg.dmrs_x1 : cfg.trs_x1;

  // --------------------------------------------------------------------------
  // Windows and pilot bits
  // --------------------------------------------------------------------------

  // The windows hold the sequence for the beat at S3. They are seeded as the
  // symbol's first beat leaves S3, already stepped if that beat is a pilot,
  // and the first beat takes its bits from the seed directly.
  logic [30:0] x1;
  logic [30:0] x2;

  // Two steps of x1(n+31) = x1(n+3) + x1(n), x2(n+31) = x2(n+3) + ... + x2(n)
  function automatic logic [30:0] x1_step(input logic [30:0] x);
    x1_step = {x[4] ^ x[1], x[3] ^ x[0], x[30:2]};
  endfunction

  function automatic logic [30:0] x2_step(input logic [30:0] x);
    x2_step = {x[4] ^ x[3] ^ x[2] ^ x[1], x[3] ^ x[2] ^ x[1] ^ x[0], x[30:2]};
  endfunction

  always_ff @(posedge gclk) begin
    if (s3_start & s3_own_pilot) begin
      x1 <= x1_step(x1_seed);
      x2 <= x2_step(x2_seed);
    end else if (s3_start) begin
      x1 <= x1_seed;
      x2 <= x2_seed;
    end else if (s3_own_pilot) begin
      x1 <= x1_step(x1);
      x2 <= x2_step(x2);
    end
  end

  assign s3_gold = s3_start ? (x1_seed[1:0] ^ x2_seed[1:0]) : (x1[1:0] ^ x2[1:0]);

endmodule
