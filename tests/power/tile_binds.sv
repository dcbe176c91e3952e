// Register groups of the lane tile

// Pin registers and tap stage tracking
bind lane_tile load_counter #(.WIDTH(61), .GROUP("tap_pins")) tap_pins_count (
  .clk(clk), .group_clk(clk), .value({tap_valid_q, tap_re_q, tap_im_q, tap_index_q, tap_point_q, tap_weight_q}));
bind lane_tile load_counter #(.WIDTH(41), .GROUP("window_pins")) window_pins_count (
  .clk(clk), .group_clk(clk), .value({win_valid_q, win_row_q, win_beat_q, win_data_q, win_last_q}));
bind lane_tile load_counter #(.WIDTH(2), .GROUP("control_pins")) control_pins_count (
  .clk(clk), .group_clk(clk), .value({reset_n, res_request_q}));
bind lane_tile load_counter #(.WIDTH(15), .GROUP("stage_tracking")) stage_tracking_count (
  .clk(clk), .group_clk(clk), .value({stage_valid, stage_first, stage_last, point_first, point_final, window_ready, tap_accept_q}));
bind lane_tile load_counter #(.WIDTH(16), .GROUP("point_weight")) point_weight_count (
  .clk(clk), .group_clk(clk), .value(point_weight));

// Window rows, read select and shifter
bind tile_window slice_load_counter #(.COUNT(32), .WIDTH(WIDTH*8), .GROUP("window_row")) window_row_count (
  .clk(clk),
  .group_clks({gen_row[31].row_clk, gen_row[30].row_clk, gen_row[29].row_clk, gen_row[28].row_clk, gen_row[27].row_clk, gen_row[26].row_clk, gen_row[25].row_clk, gen_row[24].row_clk, gen_row[23].row_clk, gen_row[22].row_clk, gen_row[21].row_clk, gen_row[20].row_clk, gen_row[19].row_clk, gen_row[18].row_clk, gen_row[17].row_clk, gen_row[16].row_clk, gen_row[15].row_clk, gen_row[14].row_clk, gen_row[13].row_clk, gen_row[12].row_clk, gen_row[11].row_clk, gen_row[10].row_clk, gen_row[9].row_clk, gen_row[8].row_clk, gen_row[7].row_clk, gen_row[6].row_clk, gen_row[5].row_clk, gen_row[4].row_clk, gen_row[3].row_clk, gen_row[2].row_clk, gen_row[1].row_clk, gen_row[0].row_clk}),
  .value({gen_row[31].row_samples, gen_row[30].row_samples, gen_row[29].row_samples, gen_row[28].row_samples, gen_row[27].row_samples, gen_row[26].row_samples, gen_row[25].row_samples, gen_row[24].row_samples, gen_row[23].row_samples, gen_row[22].row_samples, gen_row[21].row_samples, gen_row[20].row_samples, gen_row[19].row_samples, gen_row[18].row_samples, gen_row[17].row_samples, gen_row[16].row_samples, gen_row[15].row_samples, gen_row[14].row_samples, gen_row[13].row_samples, gen_row[12].row_samples, gen_row[11].row_samples, gen_row[10].row_samples, gen_row[9].row_samples, gen_row[8].row_samples, gen_row[7].row_samples, gen_row[6].row_samples, gen_row[5].row_samples, gen_row[4].row_samples, gen_row[3].row_samples, gen_row[2].row_samples, gen_row[1].row_samples, gen_row[0].row_samples}));
bind tile_window load_counter #(.WIDTH(33), .GROUP("read_select")) read_select_count (
  .clk(clk), .group_clk(clk), .value({active_buffer, read_select}));
bind tile_window load_counter #(.WIDTH(WIDTH*8), .GROUP("shifter")) shifter_count (
  .clk(clk), .group_clk(clk), .value(shifter));

// Lane pipeline
bind tile_lane load_counter #(.WIDTH(32), .GROUP("tap_copy")) tap_copy_count (
  .clk(clk), .group_clk(lane_clk), .value({copy_re, copy_im}));
bind tile_lane load_counter #(.WIDTH(64), .GROUP("partial_products")) partial_products_count (
  .clk(clk), .group_clk(lane_clk),
  .value({multiplier_re.high_part, multiplier_re.low_part, multiplier_im.high_part, multiplier_im.low_part}));
bind tile_lane load_counter #(.WIDTH(48), .GROUP("product")) product_count (
  .clk(clk), .group_clk(lane_clk), .value({product_re, product_im}));
bind tile_lane load_counter #(.WIDTH(56), .GROUP("field")) field_count (
  .clk(clk), .group_clk(lane_clk), .value({accumulator_re.field, accumulator_im.field}));
bind tile_lane load_counter #(.WIDTH(56), .GROUP("snapshot")) snapshot_count (
  .clk(clk), .group_clk(lane_clk), .value({snapshot_re, snapshot_im}));

// Magnitude stages
bind tile_magnitude load_counter #(.WIDTH(LANES+DEPTH), .GROUP("magnitude_step")) step_count (
  .clk(clk), .group_clk(clk), .value(step));
bind tile_magnitude load_counter #(.WIDTH(56), .GROUP("magnitude_stage1")) stage1_count (
  .clk(clk), .group_clk(clk), .value({absolute_re, absolute_im}));
bind tile_magnitude load_counter #(.WIDTH(280), .GROUP("magnitude_stage2")) stage2_count (
  .clk(clk), .group_clk(clk), .value({square_terms_re, square_terms_im}));
bind tile_magnitude load_counter #(.WIDTH(220), .GROUP("magnitude_stage3")) stage3_count (
  .clk(clk), .group_clk(clk), .value({square_re[0], square_re[1], square_im[0], square_im[1]}));
bind tile_magnitude load_counter #(.WIDTH(56), .GROUP("magnitude_stage4")) stage4_count (
  .clk(clk), .group_clk(clk), .value(power));
bind tile_magnitude load_counter #(.WIDTH(129), .GROUP("magnitude_stage5")) stage5_count (
  .clk(clk), .group_clk(clk), .value({scale_terms, scale_round}));
bind tile_magnitude load_counter #(.WIDTH(48), .GROUP("magnitude_stage6")) stage6_count (
  .clk(clk), .group_clk(clk), .value(scaled));

// Intensities and result port
bind tile_results slice_load_counter #(.COUNT(LANES), .WIDTH(32), .GROUP("intensity")) intensity_count (
  .clk(clk), .group_clks({LANES{clk}}), .value(intensities));
bind tile_results load_counter #(.WIDTH(LANES*32), .GROUP("result_buffer")) buffer_count (
  .clk(clk), .group_clk(clk), .value(buffer));
bind tile_results load_counter #(.WIDTH(10), .GROUP("byte_out")) byte_out_count (
  .clk(clk), .group_clk(clk), .value({res_data, res_valid, res_last}));
bind tile_results load_counter #(.WIDTH(COUNT_BITS+3), .GROUP("result_counters")) result_counters_count (
  .clk(clk), .group_clk(clk), .value({byte_index, copy_waiting, res_full, request_open}));
