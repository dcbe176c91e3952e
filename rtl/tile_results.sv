// Intensity accumulators and result port

module tile_results #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [LANES-1:0] accumulate,
  input  logic             point_first,
  input  logic             point_final,
  input  logic [47:0]      scaled,
  input  logic             request,
  output logic             busy_next,
  output logic             res_full,
  output logic             res_valid,
  output logic [7:0]       res_data,
  output logic             res_last
);

  localparam int BYTES = 4 * LANES;
  localparam int COUNT_BITS = $clog2(BYTES);

  logic [LANES*32-1:0]   intensities;
  logic [31:0]           current;
  logic [31:0]           addend;
  logic                  term_round;
  logic [32:0]           total;
  logic [31:0]           total_clamped;
  logic                  complete;
  logic                  copy_waiting;
  logic                  copy;
  logic                  full_next;
  logic                  waiting_next;
  logic [LANES*32-1:0]   buffer;
  logic                  request_open;
  logic                  send_start;
  logic                  send_next;
  logic                  send_end;
  logic [COUNT_BITS-1:0] byte_index;

  // Select the accumulating lane
  always_comb begin
    current = '0;
    for (int lane = 0; lane < LANES; lane++)
      current = current | (intensities[lane*32 +: 32] & {32{accumulate[lane]}});
  end

  // Load on point 0
  assign addend = point_first ? 32'd0 : current;

  // Add the weighted term
  // The rounding of the term to 16 fraction bits enters as the carry in.
  assign term_round = scaled[15] & (scaled[16] | (|scaled[14:0]));
  assign total = 33'(addend) + 33'(scaled[47:16]) + 33'(term_round);

  // Saturate at 2^32 - 1
  assign total_clamped = total[32] ? 32'hffff_ffff : total[31:0];

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++)
      if (accumulate[lane])
        intensities[lane*32 +: 32] <= total_clamped;

  // Copy a finished pass
  assign complete = accumulate[LANES-1] & point_final;
  assign copy = copy_waiting & ~res_full;
  assign send_end = res_valid & res_last;
  assign full_next = copy | (res_full & ~send_end);
  assign waiting_next = complete | (copy_waiting & ~copy);
  assign busy_next = full_next | waiting_next;

  always_ff @(posedge clk)
    if (!reset_n) begin
      copy_waiting <= 1'b0;
      res_full <= 1'b0;
    end else begin
      copy_waiting <= waiting_next;
      res_full <= full_next;
    end

  // Open for a request
  always_ff @(posedge clk)
    if (!reset_n)
      request_open <= 1'b0;
    else
      request_open <= res_full & ~res_valid & ~send_start;

  assign send_start = request & request_open;
  assign send_next = res_valid & ~res_last;

  // Shift out a byte a cycle
  always_ff @(posedge clk)
    if (copy)
      buffer <= intensities;
    else if (send_start | send_next)
      buffer <= {8'd0, buffer[LANES*32-1:8]};

  always_ff @(posedge clk)
    if (send_start | send_next)
      res_data <= buffer[7:0];

  // Count the bytes and mark the last
  always_ff @(posedge clk)
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      byte_index <= '0;
    end else if (send_start) begin
      res_valid <= 1'b1;
      res_last <= 1'b0;
      byte_index <= '0;
    end else if (send_next) begin
      res_last <= byte_index == COUNT_BITS'(BYTES - 2);
      byte_index <= byte_index + 1'b1;
    end else if (send_end) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end

endmodule
