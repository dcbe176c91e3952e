// Mask window and row shifter

module tile_window #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               write_valid,
  input  logic [3:0]         write_row,
  input  logic [2:0]         write_beat,
  input  logic [31:0]        write_data,
  input  logic               tap_valid,
  input  logic [7:0]         tap_index,
  input  logic [3:0]         tap_point,
  input  logic               pass_start,
  output logic [LANES*8-1:0] samples
);

  localparam int WIDTH = LANES + 15;

  logic                 active_buffer;
  logic                 pass_end;
  logic                 next_first;
  logic                 next_buffer;
  logic [3:0]           next_row;
  logic [31:0]          read_select;
  logic [WIDTH*8-1:0]   row_terms [32];
  logic [WIDTH*8-1:0]   row_read;
  logic                 row_load;
  logic [WIDTH*8-1:0]   shifter;

  // Swap buffers at a pass start
  always_ff @(posedge clk)
    if (!reset_n)
      active_buffer <= 1'b0;
    else if (pass_start)
      active_buffer <= ~active_buffer;

  // Predict the row of the next tap
  // The row select is registered one tap ahead, so the window read does not
  // wait for the tap decode. This relies on taps arriving in index order.
  assign pass_end = tap_valid & (tap_index == 8'd255) & (tap_point == 4'd15);
  assign next_first = ~tap_valid | pass_end;
  assign next_buffer = active_buffer ^ pass_start ^ next_first;
  assign next_row = next_first ? 4'd0 : tap_index[7:4] + 4'(&tap_index[3:0]);

  always_ff @(posedge clk)
    if (!reset_n)
      read_select <= 32'd1 << 16;
    else
      read_select <= 32'd1 << {next_buffer, next_row};

  // Store the rows, one clock gate each
  for (genvar slot = 0; slot < 32; slot++) begin : gen_row
    localparam logic BUFFER = 1'(slot / 16);
    localparam logic [3:0] ROW = 4'(slot % 16);

    logic               row_write;
    logic               row_clk;
    logic [WIDTH*8-1:0] row_samples;

    // Write the shadow buffer only
    assign row_write = write_valid & (write_row == ROW) & (active_buffer != BUFFER);

    clock_gate row_gate (
      .clk        (clk),
      .enable     (row_write),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk)
      for (int position = 0; position < WIDTH; position++)
        if (write_beat == 3'(position / 4))
          row_samples[position*8 +: 8] <= write_data[(position % 4)*8 +: 8];

    assign row_terms[slot] = row_samples & {(WIDTH*8){read_select[slot]}};
  end

  // Read the selected row
  always_comb begin
    row_read = '0;
    for (int slot = 0; slot < 32; slot++)
      row_read = row_read | row_terms[slot];
  end

  // Load or shift the row
  assign row_load = tap_valid & (tap_index[3:0] == 4'd0);

  always_ff @(posedge clk)
    if (row_load)
      shifter <= row_read;
    else
      shifter <= {8'd0, shifter[WIDTH*8-1:8]};

  assign samples = shifter[LANES*8-1:0];

endmodule
