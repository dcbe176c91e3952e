// Gray count crossing

module gray_count_sync (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        increment,
  input  logic        pclk,
  output logic [31:0] count
);

  logic [15:0] binary_low;
  logic [15:0] binary_high;
  logic        carry;
  logic [31:0] binary;
  logic [31:0] gray;
  logic [31:0] gray_synced;

  // Count in the core domain
  // The upper half takes the carry a cycle later, and the Gray register
  // skips that cycle. Increments must be at least two cycles apart.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      binary_low <= 16'd0;
      binary_high <= 16'd0;
      carry <= 1'b0;
    end else begin
      if (increment) begin
        binary_low <= binary_low + 16'd1;
      end
      carry <= increment & (&binary_low);
      if (carry) begin
        binary_high <= binary_high + 16'd1;
      end
    end
  end

  // Convert to Gray code for the crossing
  assign binary = {binary_high, binary_low};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gray <= 32'd0;
    end else if (!carry) begin
      gray <= binary ^ (binary >> 1);
    end
  end

  // Synchronize each bit into the APB domain
  for (genvar position = 0; position < 32; position++) begin : g_bit
    sync_cell u_sync (
      .clk (pclk),
      .d   (gray[position]),
      .q   (gray_synced[position])
    );
  end

  // Convert back to binary
  assign count[31] = gray_synced[31];

  for (genvar position = 0; position < 31; position++) begin : g_convert
    assign count[position] = count[position + 1] ^ gray_synced[position];
  end

endmodule
