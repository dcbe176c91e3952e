// Skid buffer

module skid_buffer #(
  parameter int WIDTH = 131
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             main_load;
  logic             skid_next;

  assign in_take = in_valid & in_ready;
  assign main_load = ~out_valid | out_ready;
  assign skid_next = ~main_load & (skid_valid | in_take);

  // Track both entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | in_take;
      end
      skid_valid <= skid_next;
      in_ready <= ~skid_next;
    end
  end

  // Load the main entry from the skid entry first
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Catch a beat while the main entry stalls
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
