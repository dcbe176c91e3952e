// Lane pipeline

module tile_lane (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [15:0] tap_re,
  input  logic [15:0] tap_im,
  input  logic [7:0]  sample,
  input  logic        first,
  input  logic        snapshot_load,
  output logic [27:0] snapshot_re,
  output logic [27:0] snapshot_im
);

  logic        lane_clk;
  logic [15:0] copy_re;
  logic [15:0] copy_im;
  logic [23:0] product_re;
  logic [23:0] product_im;

  // Gate the lane clock
  clock_gate lane_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // Copy the tap
  always_ff @(posedge lane_clk) begin
    copy_re <= tap_re;
    copy_im <= tap_im;
  end

  // Multiply by the sample
  tile_multiplier multiplier_re (
    .clk    (lane_clk),
    .sample (sample),
    .tap    (copy_re),
    .product(product_re)
  );

  tile_multiplier multiplier_im (
    .clk    (lane_clk),
    .sample (sample),
    .tap    (copy_im),
    .product(product_im)
  );

  // Accumulate the field
  tile_accumulator accumulator_re (
    .clk          (lane_clk),
    .first        (first),
    .product      (product_re),
    .snapshot_load(snapshot_load),
    .snapshot     (snapshot_re)
  );

  tile_accumulator accumulator_im (
    .clk          (lane_clk),
    .first        (first),
    .product      (product_im),
    .snapshot_load(snapshot_load),
    .snapshot     (snapshot_im)
  );

endmodule
