// Lane tile

module lane_tile #(
  parameter int LANES = engine_config::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_valid,
  input  logic [15:0] tap_re,
  input  logic [15:0] tap_im,
  input  logic [7:0]  tap_index,
  input  logic [3:0]  tap_point,
  input  logic [15:0] tap_weight,
  output logic        tap_accept,
  input  logic        win_valid,
  input  logic [3:0]  win_row,
  input  logic [2:0]  win_beat,
  input  logic [31:0] win_data,
  input  logic        win_last,
  output logic        res_full,
  input  logic        res_request,
  output logic        res_valid,
  output logic [7:0]  res_data,
  output logic        res_last,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                reset_n;
  logic                tap_valid_q;
  logic [15:0]         tap_re_q;
  logic [15:0]         tap_im_q;
  logic [7:0]          tap_index_q;
  logic [3:0]          tap_point_q;
  logic [15:0]         tap_weight_q;
  logic                win_valid_q;
  logic [3:0]          win_row_q;
  logic [2:0]          win_beat_q;
  logic [31:0]         win_data_q;
  logic                win_last_q;
  logic                res_request_q;
  logic                tap_first;
  logic                tap_last;
  logic                pass_start;
  logic [4:1]          stage_valid;
  logic [3:1]          stage_first;
  logic [4:1]          stage_last;
  logic                lanes_busy;
  logic                snapshot_load;
  logic [15:0]         point_weight;
  logic                point_first;
  logic                point_final;
  logic [LANES*8-1:0]  samples;
  logic [LANES*28-1:0] snapshot_re;
  logic [LANES*28-1:0] snapshot_im;
  logic [LANES-1:0]    snapshot_waiting;
  logic [LANES-1:0]    accumulate;
  logic [47:0]         scaled;
  logic                window_ready;
  logic                window_ready_next;
  logic                results_busy_next;
  logic                tap_accept_q;

  // Register every input at the pin
  // These registers take no reset, so that nothing stands between pin and
  // flip-flop. The top holds its drivers idle while rst_n is low.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    tap_valid_q <= tap_valid;
    tap_re_q <= tap_re;
    tap_im_q <= tap_im;
    tap_index_q <= tap_index;
    tap_point_q <= tap_point;
    tap_weight_q <= tap_weight;
    win_valid_q <= win_valid;
    win_row_q <= win_row;
    win_beat_q <= win_beat;
    win_data_q <= win_data;
    win_last_q <= win_last;
    res_request_q <= res_request;
  end

  // Decode the tap
  assign tap_first = tap_index_q == 8'd0;
  assign tap_last = tap_index_q == 8'd255;
  assign pass_start = tap_valid_q & tap_first & (tap_point_q == 4'd0);

  // Track taps through the lanes
  always_ff @(posedge clk)
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], tap_valid_q};
      stage_first <= {stage_first[2:1], tap_valid_q & tap_first};
      stage_last <= {stage_last[3:1], tap_valid_q & tap_last};
    end

  assign lanes_busy = tap_valid_q | (|stage_valid) | ~reset_n;
  assign snapshot_load = stage_valid[4] & stage_last[4];

  // Hold the finishing point
  always_ff @(posedge clk)
    if (tap_valid_q & tap_last)
      point_weight <= tap_weight_q;

  always_ff @(posedge clk)
    if (!reset_n) begin
      point_first <= 1'b0;
      point_final <= 1'b0;
    end else if (tap_valid_q & tap_last) begin
      point_first <= tap_point_q == 4'd0;
      point_final <= tap_point_q == 4'd15;
    end

  // Mask window
  tile_window #(
    .LANES(LANES)
  ) window (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write_valid(win_valid_q),
    .write_row  (win_row_q),
    .write_beat (win_beat_q),
    .write_data (win_data_q),
    .tap_valid  (tap_valid_q),
    .tap_index  (tap_index_q),
    .tap_point  (tap_point_q),
    .pass_start (pass_start),
    .samples    (samples)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    tile_lane lane_pipeline (
      .clk          (clk),
      .enable       (lanes_busy | snapshot_waiting[lane]),
      .scan_en      (scan_en),
      .tap_re       (tap_re_q),
      .tap_im       (tap_im_q),
      .sample       (samples[lane*8 +: 8]),
      .first        (stage_first[3]),
      .snapshot_load(snapshot_load),
      .snapshot_re  (snapshot_re[lane*28 +: 28]),
      .snapshot_im  (snapshot_im[lane*28 +: 28])
    );
  end

  // Magnitude unit
  tile_magnitude #(
    .LANES(LANES)
  ) magnitude (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (snapshot_load),
    .snapshot_re(snapshot_re),
    .snapshot_im(snapshot_im),
    .weight     (point_weight),
    .waiting    (snapshot_waiting),
    .accumulate (accumulate),
    .scaled     (scaled)
  );

  // Intensities and result port
  tile_results #(
    .LANES(LANES)
  ) results (
    .clk        (clk),
    .reset_n    (reset_n),
    .accumulate (accumulate),
    .point_first(point_first),
    .point_final(point_final),
    .scaled     (scaled),
    .request    (res_request_q),
    .busy_next  (results_busy_next),
    .res_full   (res_full),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last)
  );

  // Mark the shadow window complete
  assign window_ready_next = (window_ready & ~pass_start) | (win_valid_q & win_last_q);

  // Accept a pass
  always_ff @(posedge clk)
    if (!reset_n) begin
      window_ready <= 1'b0;
      tap_accept_q <= 1'b0;
    end else begin
      window_ready <= window_ready_next;
      tap_accept_q <= window_ready_next & ~results_busy_next;
    end

  assign tap_accept = tap_accept_q;

  // Leave the scan chains to the flow
  assign scan_out = 4'd0;

endmodule
