// Magnitude unit

module tile_magnitude #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                start,
  input  logic [LANES*28-1:0] snapshot_re,
  input  logic [LANES*28-1:0] snapshot_im,
  input  logic [15:0]         weight,
  output logic [LANES-1:0]    waiting,
  output logic [LANES-1:0]    accumulate,
  output logic [47:0]         scaled
);

  localparam int DEPTH = 6;

  logic [LANES+DEPTH-1:0] step;
  logic                   pending;
  logic [27:0]            field_re;
  logic [27:0]            field_im;
  logic [27:0]            absolute_re;
  logic [27:0]            absolute_im;
  logic [139:0]           square_terms_re;
  logic [139:0]           square_terms_im;
  logic [54:0]            square_sum_re [2];
  logic [54:0]            square_sum_im [2];
  logic [54:0]            square_re [2];
  logic [54:0]            square_im [2];
  logic [55:0]            power;
  logic [31:0]            power_rounded;
  logic                   round_up;
  logic [127:0]           scale_terms;
  logic                   scale_round;
  logic [47:0]            scale_sum;

  function automatic int pair(int high, int low);
    return high * (high + 1) / 2 + low;
  endfunction

  function automatic int shift(int high, int low);
    return 7 * (high + low) + int'(high != low);
  endfunction

  // Step through the lanes
  always_ff @(posedge clk)
    if (!reset_n)
      step <= '0;
    else
      step <= {step[LANES+DEPTH-2:0], start};

  // Hold lane clocks until taken
  always_comb begin
    pending = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending = pending | step[lane];
      waiting[lane] = pending;
    end
  end

  assign accumulate = step[LANES+DEPTH-1:DEPTH];

  // Take the next lane
  always_comb begin
    field_re = '0;
    field_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      field_re = field_re | (snapshot_re[lane*28 +: 28] & {28{step[lane]}});
      field_im = field_im | (snapshot_im[lane*28 +: 28] & {28{step[lane]}});
    end
  end

  // Drop the signs
  // The value -2^27 becomes 2^27, which still fits 28 unsigned bits.
  always_ff @(posedge clk) begin
    absolute_re <= field_re[27] ? -field_re : field_re;
    absolute_im <= field_im[27] ? -field_im : field_im;
  end

  // Multiply 7-bit digits pairwise
  always_ff @(posedge clk)
    for (int high = 0; high < 4; high++)
      for (int low = 0; low <= high; low++) begin
        square_terms_re[pair(high, low)*14 +: 14] <= 14'(absolute_re[high*7 +: 7]) * 14'(absolute_re[low*7 +: 7]);
        square_terms_im[pair(high, low)*14 +: 14] <= 14'(absolute_im[high*7 +: 7]) * 14'(absolute_im[low*7 +: 7]);
      end

  // Sum the squares in two halves, counting cross products twice
  // Ten terms in one sum missed the period at placement, so the halves are
  // registered and the last add takes four operands.
  always_comb begin
    square_sum_re[0] = '0;
    square_sum_re[1] = '0;
    square_sum_im[0] = '0;
    square_sum_im[1] = '0;
    for (int high = 0; high < 4; high++)
      for (int low = 0; low <= high; low++) begin
        square_sum_re[pair(high, low) / 5] = square_sum_re[pair(high, low) / 5] + (55'(square_terms_re[pair(high, low)*14 +: 14]) << shift(high, low));
        square_sum_im[pair(high, low) / 5] = square_sum_im[pair(high, low) / 5] + (55'(square_terms_im[pair(high, low)*14 +: 14]) << shift(high, low));
      end
  end

  always_ff @(posedge clk) begin
    square_re <= square_sum_re;
    square_im <= square_sum_im;
  end

  // Add the squares
  always_ff @(posedge clk)
    power <= 56'(square_re[0]) + 56'(square_re[1]) + 56'(square_im[0]) + 56'(square_im[1]);

  // Round off 24 bits
  // The increment enters the next stage as one more row of the weight, which
  // saves a 32-bit carry chain here.
  assign power_rounded = power[55:24];
  assign round_up = power[23] & (power[24] | (|power[22:0]));

  // Multiply by the weight bytewise
  always_ff @(posedge clk) begin
    for (int high = 0; high < 4; high++)
      for (int low = 0; low < 2; low++)
        scale_terms[(high*2+low)*16 +: 16] <= 16'(power_rounded[high*8 +: 8]) * 16'(weight[low*8 +: 8]);
    scale_round <= round_up;
  end

  // Sum the weighted products
  always_comb begin
    scale_sum = scale_round ? 48'(weight) : 48'd0;
    for (int high = 0; high < 4; high++)
      for (int low = 0; low < 2; low++)
        scale_sum = scale_sum + (48'(scale_terms[(high*2+low)*16 +: 16]) << (8*(high+low)));
  end

  always_ff @(posedge clk)
    scaled <= scale_sum;

endmodule
