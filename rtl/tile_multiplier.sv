// Lane multiplier

module tile_multiplier (
  input  logic        clk,
  input  logic [7:0]  sample,
  input  logic [15:0] tap,
  output logic [23:0] product
);

  logic signed [15:0] sample_value;
  logic signed [15:0] tap_high;
  logic signed [15:0] tap_low;
  logic signed [15:0] high_part;
  logic signed [15:0] low_part;

  // Split the tap into bytes
  assign sample_value = 16'($signed(sample));
  assign tap_high = 16'($signed(tap[15:8]));
  assign tap_low = {8'd0, tap[7:0]};

  // Form the partial products
  always_ff @(posedge clk) begin
    high_part <= sample_value * tap_high;
    low_part <= sample_value * tap_low;
  end

  // Add the partial products
  always_ff @(posedge clk)
    product <= {high_part, 8'd0} + 24'(low_part);

endmodule
