// ============================================================================
// csa_sum.sv
// Sum of signed products by carry-save tree
// ============================================================================

module csa_sum #(
  parameter int TERMS              = 8,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 12,
  parameter int SUM_WIDTH          = 31,
  // 3:2 levels ahead of the pipeline register, 0 to the tree depth
  parameter int REG_LEVEL          = 5
) (
  input  logic                                     clk,
  input  logic [TERMS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicands,
  input  logic [TERMS-1:0][MULTIPLIER_WIDTH-1:0]   multipliers,
  output logic [SUM_WIDTH-1:0]                     sum
);

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;

  // --------------------------------------------------------------------------
  // Tree shape
  // --------------------------------------------------------------------------

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Prefix levels of a Kogge-Stone adder of the sum width
  function automatic int prefix_levels(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Sum of the sign-extension constants of all Booth rows, modulo 2^SUM_WIDTH
  function automatic logic [SUM_WIDTH-1:0] correction();
    logic [127:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (128'd1 << (MULTIPLICAND_WIDTH + 2 * digit));
      end
    end
    return total[SUM_WIDTH-1:0];
  endfunction

  localparam int ROW_WIDTH    = MULTIPLICAND_WIDTH + 1;
  localparam int PRODUCT_ROWS = TERMS * DIGITS;
  localparam int ROWS         = PRODUCT_ROWS + TERMS + 1;
  localparam int LEVELS       = level_count(ROWS);
  localparam int STAGED_ROWS  = rows_after(ROWS, REG_LEVEL);
  localparam int PREFIX       = prefix_levels(SUM_WIDTH);

  localparam logic [SUM_WIDTH-1:0] CORRECTION = correction();

  logic [SUM_WIDTH-1:0] products [ROWS];
  logic [SUM_WIDTH-1:0] unstaged [STAGED_ROWS];
  logic [SUM_WIDTH-1:0] staged [STAGED_ROWS];
  logic [SUM_WIDTH-1:0] final_rows [2];

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Radix-4 Booth rows. A row holds digit times multiplicand, inverted for a
  // negative digit, with its sign bit inverted so that the sign extension
  // folds into the constant row. The +1 of each negated row goes to a sparse
  // negation row of its term. Rows of equal weight from all terms sit next to
  // each other, so that each 3:2 group is aligned.
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [2*DIGITS:0]   recoded;
    logic [ROW_WIDTH:0]  doubled;
    logic [2*DIGITS-1:0] negation_bits;

    assign recoded = {(2*DIGITS)'(signed'(multipliers[term])), 1'b0};
    assign doubled = {multiplicands[term][MULTIPLICAND_WIDTH-1], multiplicands[term], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]           triple;
      logic                 times_one;
      logic                 times_two;
      logic [ROW_WIDTH-1:0] magnitude;
      logic [ROW_WIDTH-1:0] bits;

      assign triple    = recoded[2*digit +: 3];
      assign times_one = triple[1] ^ triple[0];
      assign times_two = (triple == 3'b100) || (triple == 3'b011);
      assign magnitude = ({ROW_WIDTH{times_one}} & doubled[ROW_WIDTH:1]) | ({ROW_WIDTH{times_two}} & doubled[ROW_WIDTH-1:0]);
      assign bits      = magnitude ^ {ROW_WIDTH{triple[2]}};

      assign negation_bits[2*digit +: 2] = {1'b0, triple[2]};

      assign products[digit * TERMS + term] = SUM_WIDTH'({~bits[ROW_WIDTH-1], bits[ROW_WIDTH-2:0]}) << (2 * digit);
    end

    assign products[PRODUCT_ROWS + term] = SUM_WIDTH'(negation_bits);
  end

  assign products[ROWS - 1] = CORRECTION;

  // --------------------------------------------------------------------------
  // Carry-save levels
  // --------------------------------------------------------------------------

  // Three rows to two per level, leftover rows passed on, as AddReduceSingle
  // in "Partitioned multiplier, add-reduce stages"
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS  = rows_after(ROWS, level);
    localparam int GROUPS  = INPUTS / 3;
    localparam int OUTPUTS = rows_after(ROWS, level + 1);

    logic [SUM_WIDTH-1:0] operand [INPUTS];
    logic [SUM_WIDTH-1:0] result [OUTPUTS];

    // Level inputs, from the register at REG_LEVEL
    for (genvar row = 0; row < INPUTS; row++) begin : g_input
      if (level == REG_LEVEL) begin : g_staged
        assign operand[row] = staged[row];
      end else if (level == 0) begin : g_products
        assign operand[row] = products[row];
      end else begin : g_previous
        assign operand[row] = g_level[level - 1].result[row];
      end
    end

    // Three rows to a sum row and a carry row
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [SUM_WIDTH-1:0] first;
      logic [SUM_WIDTH-1:0] second;
      logic [SUM_WIDTH-1:0] third;

      assign first  = operand[3 * group];
      assign second = operand[3 * group + 1];
      assign third  = operand[3 * group + 2];

      assign result[2 * group]     = first ^ second ^ third;
      assign result[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    // Leftover rows pass through
    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign result[row - GROUPS] = operand[row];
    end
  end

  // Rows at the register level
  for (genvar row = 0; row < STAGED_ROWS; row++) begin : g_unstaged
    if (REG_LEVEL == 0) begin : g_products
      assign unstaged[row] = products[row];
    end else begin : g_level_result
      assign unstaged[row] = g_level[REG_LEVEL - 1].result[row];
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline register and carry-propagate adder
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int row = 0; row < STAGED_ROWS; row++) begin
      staged[row] <= unstaged[row];
    end
  end

  if (REG_LEVEL == LEVELS) begin : g_final_staged
    assign final_rows[0] = staged[0];
    assign final_rows[1] = staged[1];
  end else begin : g_final_direct
    assign final_rows[0] = g_level[LEVELS - 1].result[0];
    assign final_rows[1] = g_level[LEVELS - 1].result[1];
  end

  // Kogge-Stone carries. The keep attribute holds each prefix level through
  // synthesis, which otherwise folds the final adder into a ripple chain. The
  // carry out of the top bit is not needed.
  (* keep *) logic [SUM_WIDTH-2:0] carries;

  for (genvar level = 0; level < PREFIX; level++) begin : g_prefix
    (* keep *) logic [SUM_WIDTH-2:0] carry_generate;
    (* keep *) logic [SUM_WIDTH-2:0] carry_propagate;

    if (level == 0) begin : g_bits
      assign carry_generate  = final_rows[0][SUM_WIDTH-2:0] & final_rows[1][SUM_WIDTH-2:0];
      assign carry_propagate = final_rows[0][SUM_WIDTH-2:0] ^ final_rows[1][SUM_WIDTH-2:0];
    end else begin : g_span
      localparam int SPAN = 1 << (level - 1);

      assign carry_generate  = g_prefix[level - 1].carry_generate
                             | (g_prefix[level - 1].carry_propagate & (g_prefix[level - 1].carry_generate << SPAN));
      assign carry_propagate = g_prefix[level - 1].carry_propagate & (g_prefix[level - 1].carry_propagate << SPAN);
    end
  end

  assign carries = g_prefix[PREFIX - 1].carry_generate
                 | (g_prefix[PREFIX - 1].carry_propagate & (g_prefix[PREFIX - 1].carry_generate << (1 << (PREFIX - 1))));

  always_ff @(posedge clk) begin
    sum <= final_rows[0] ^ final_rows[1] ^ {carries, 1'b0};
  end

endmodule
