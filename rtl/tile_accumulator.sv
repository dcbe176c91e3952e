// Field accumulator

module tile_accumulator (
  input  logic        clk,
  input  logic        first,
  input  logic [23:0] product,
  input  logic        snapshot_load,
  output logic [27:0] snapshot
);

  logic [27:0] field;
  logic [27:0] addend;
  logic [28:0] sum;

  // Clear on the first tap
  assign addend = first ? 28'd0 : field;

  // Add the product
  assign sum = 29'($signed(addend)) + 29'($signed(product));

  // Clamp to 28 bits
  always_ff @(posedge clk)
    if (sum[28] != sum[27])
      field <= {sum[28], {27{~sum[28]}}};
    else
      field <= sum[27:0];

  // Snapshot the finished field
  always_ff @(posedge clk)
    if (snapshot_load)
      snapshot <= field;

endmodule
