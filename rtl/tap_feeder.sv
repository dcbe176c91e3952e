// Tap feeder

module tap_feeder (
  input  logic              clk,
  input  logic              reset_n,

  // Tap issue
  input  logic              issue_valid,
  input  logic [3:0]        issue_point,
  input  logic [7:0]        issue_index,

  // Kernel store
  output logic [3:0]        kernel_read,
  output logic [7:0]        kernel_address,
  input  logic [3:0][127:0] kernel_data,
  input  logic [15:0][15:0] weights,

  // Tap register
  output logic              tap_valid,
  output logic [15:0]       tap_re,
  output logic [15:0]       tap_im,
  output logic [7:0]        tap_index,
  output logic [3:0]        tap_point,
  output logic [15:0]       tap_weight
);

  logic         read_valid;
  logic [3:0]   read_point;
  logic [7:0]   read_index;
  logic         select_valid;
  logic [3:0]   select_point;
  logic [7:0]   select_index;
  logic [15:0]  select_weight;
  logic [127:0] kernel_word;
  logic [31:0]  kernel_tap;

  // Read one kernel word every fourth tap
  assign kernel_read = (issue_valid & (issue_index[1:0] == 2'd0)) ? 4'b0001 << issue_point[3:2] : 4'd0;
  assign kernel_address = {issue_point[1:0], issue_index[7:2]};

  // Follow the tap through the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      select_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      select_valid <= read_valid;
      tap_valid <= select_valid;
    end
  end

  // Pick the weight while the word is read
  always_ff @(posedge clk) begin
    read_point <= issue_point;
    read_index <= issue_index;
    select_point <= read_point;
    select_index <= read_index;
    select_weight <= weights[read_point];
  end

  // Select the tap from the registered word
  assign kernel_word = kernel_data[select_point[3:2]];
  assign kernel_tap = kernel_word[32*select_index[1:0] +: 32];

  // Drive the tap register
  always_ff @(posedge clk) begin
    tap_re <= kernel_tap[15:0];
    tap_im <= kernel_tap[31:16];
    tap_index <= select_index;
    tap_point <= select_point;
    tap_weight <= select_weight;
  end

endmodule
