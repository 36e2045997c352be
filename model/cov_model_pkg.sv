// Covariance update reference model
package cov_model_pkg;
  import fixed_pkg::*;
  import cov_schedule_pkg::*;

  // upper triangle, row-major (i <= j), word 0 in the low bits
  typedef word_t [119:0] cov_t;
  typedef word_t [14:0] diag_t;
  typedef word_t [32:0] coefficients_t;
  typedef logic signed [31:0] accumulator_t;

  typedef struct packed {
    logic pointer;
    cov_t [1:0] region;
  } banks_t;

  // Lane arithmetic
  // The accumulator is Q5.27: four guard bits below the covariance LSB, and it
  // saturates at +-16 on every step, so the order of the terms matters.
  localparam int unsigned GUARD_BITS = 4;
  localparam int unsigned F_SHIFT = 21;
  localparam int unsigned GAIN_SHIFT = 18;
  localparam word_t F_UNIT = 28'sd33554432;
  localparam word_t GAIN_UNIT = 28'sd4194304;
  localparam wide_t ACCUMULATOR_MAX = 64'sd2147483647;
  localparam wide_t ACCUMULATOR_MIN = -64'sd2147483648;

  // Saturate to the accumulator
  function automatic accumulator_t sat_accumulator(input wide_t value);
    if (value > ACCUMULATOR_MAX) begin
      return accumulator_t'(ACCUMULATOR_MAX);
    end
    if (value < ACCUMULATOR_MIN) begin
      return accumulator_t'(ACCUMULATOR_MIN);
    end
    return accumulator_t'(value);
  endfunction

  // One product, rounded to the accumulator LSB
  function automatic wide_t lane_term(input word_t operand, input word_t coefficient, input int unsigned shift);
    return round_shift(product(operand, coefficient), shift);
  endfunction

  // One accumulate step; the first step starts from the addend
  function automatic accumulator_t lane_step(input accumulator_t accumulator, input logic first,
                                            input word_t addend, input wide_t term);
    wide_t base;
    if (first) begin
      base = wide_t'(addend) <<< GUARD_BITS;
    end else begin
      base = wide_t'(accumulator);
    end
    return sat_accumulator(base + term);
  endfunction

  // Result word of an accumulation
  function automatic word_t lane_result(input accumulator_t accumulator);
    return sat28(round_shift(wide_t'(accumulator), GUARD_BITS));
  endfunction

  // Word index of P(i,j), either order
  function automatic int word_index(input int i, input int j);
    int low;
    int high;
    low = (i < j) ? i : j;
    high = (i < j) ? j : i;
    return low * (31 - low) / 2 + (high - low);
  endfunction

  // Word P(i,j) of a covariance, either order
  function automatic word_t cov_word(input cov_t p, input int i, input int j);
    return p[word_index(i, j)];
  endfunction

  // INIT: P = diag(p0)
  function automatic cov_t cov_init(input diag_t p0);
    cov_t p;
    p = '0;
    for (int i = 0; i < 15; i++) begin
      p[word_index(i, i)] = p0[i];
    end
    return p;
  endfunction

  // PROPAGATE: P = F P F' + Q in the schedule's accumulation order
  function automatic cov_t cov_propagate(input cov_t p, input coefficients_t f, input diag_t q);
    cov_t updated;
    word_t scratch [SCRATCH_WORDS];
    updated = p;
    for (int n = 0; n < PROPAGATE_COUNT; n++) begin
      accumulator_t accumulator;
      word_t result;
      accumulator = '0;
      for (int t = 0; t < PROPAGATE_TERM_COUNT[n]; t++) begin
        int term;
        word_t operand;
        word_t coefficient;
        word_t addend;
        term = PROPAGATE_FIRST_TERM[n] + t;
        case (PROPAGATE_SOURCE_KIND[term])
          SOURCE_OLD: operand = p[PROPAGATE_SOURCE_INDEX[term]];
          SOURCE_SCRATCH: operand = scratch[PROPAGATE_SOURCE_INDEX[term]];
          default: operand = updated[PROPAGATE_SOURCE_INDEX[term]];
        endcase
        if (PROPAGATE_COEFFICIENT[term] == COEFFICIENT_ONE) begin
          coefficient = F_UNIT;
        end else begin
          coefficient = f[PROPAGATE_COEFFICIENT[term]];
        end
        addend = (PROPAGATE_ADDEND[n] >= 0) ? q[PROPAGATE_ADDEND[n]] : word_t'(0);
        accumulator = lane_step(accumulator, t == 0, addend, lane_term(operand, coefficient, F_SHIFT));
      end
      result = lane_result(accumulator);
      if (PROPAGATE_DEST_KIND[n] == DEST_P) begin
        updated[PROPAGATE_DEST_INDEX[n]] = result;
      end else begin
        scratch[PROPAGATE_DEST_INDEX[n]] = result;
      end
    end
    return updated;
  endfunction

  // Rank-one update: P(a,b) += g(a) row(b) on the upper triangle, where g is
  // the negated gain (Q5.22) and row the measured row of P before the update
  function automatic cov_t cov_rank_one(input cov_t p, input diag_t row, input diag_t negative_gain);
    cov_t updated;
    updated = p;
    for (int n = 0; n < RANK_COUNT; n++) begin
      accumulator_t accumulator;
      accumulator = '0;
      for (int t = 0; t < RANK_TERM_COUNT[n]; t++) begin
        int term;
        word_t operand;
        word_t coefficient;
        term = RANK_FIRST_TERM[n] + t;
        if (RANK_SOURCE_KIND[term] == SOURCE_ROW) begin
          operand = row[RANK_SOURCE_INDEX[term]];
        end else begin
          operand = p[RANK_SOURCE_INDEX[term]];
        end
        if (RANK_COEFFICIENT[term] == COEFFICIENT_ONE) begin
          coefficient = GAIN_UNIT;
        end else begin
          coefficient = negative_gain[RANK_COEFFICIENT[term]];
        end
        accumulator = lane_step(accumulator, t == 0, 0, lane_term(operand, coefficient, GAIN_SHIFT));
      end
      updated[RANK_DEST_INDEX[n]] = lane_result(accumulator);
    end
    return updated;
  endfunction

  // Row i of P as a vector
  function automatic diag_t cov_row(input cov_t p, input int i);
    diag_t row;
    for (int b = 0; b < 15; b++) begin
      row[b] = cov_word(p, i, b);
    end
    return row;
  endfunction

  // Engine-level operations on the two regions
  function automatic cov_t working(input banks_t banks);
    return banks.region[banks.pointer];
  endfunction

  function automatic banks_t set_working(input banks_t banks, input cov_t p);
    banks_t updated;
    updated = banks;
    updated.region[banks.pointer] = p;
    return updated;
  endfunction

  function automatic banks_t banks_swap(input banks_t banks);
    banks_t updated;
    updated = banks;
    updated.pointer = !banks.pointer;
    return updated;
  endfunction

  function automatic banks_t banks_copy(input banks_t banks);
    banks_t updated;
    updated = banks;
    updated.region[!banks.pointer] = banks.region[banks.pointer];
    return updated;
  endfunction

endpackage
