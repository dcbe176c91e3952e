// Register groups of the engine's own logic

bind stream_input load_counter #(.WIDTH($bits({job_active, job_push, jobs_outstanding, kernel_count, kernel_valid, kernel_write, long_pending, receive_row, receiving, ring_full, ring_write, row_beat, rows_left, state, weight_write, write_address, write_data, written_row})), .GROUP("stream_input")) stream_input_count (
  .clk(clk), .group_clk(clk),
  .value({job_active, job_push, jobs_outstanding, kernel_count, kernel_valid, kernel_write, long_pending, receive_row, receiving, ring_full, ring_write, row_beat, rows_left, state, weight_write, write_address, write_data, written_row}));

bind skid_buffer load_counter #(.WIDTH($bits({in_ready, out_data, out_valid, skid_data, skid_valid})), .GROUP("skid_buffer")) skid_buffer_count (
  .clk(clk), .group_clk(clk),
  .value({in_ready, out_data, out_valid, skid_data, skid_valid}));

bind job_queue load_counter #(.WIDTH($bits({count, end_row, read_index, write_index})), .GROUP("job_queue")) job_queue_count (
  .clk(clk), .group_clk(clk),
  .value({count, end_row, read_index, write_index}));

bind kernel_store load_counter #(.WIDTH($bits({weights})), .GROUP("kernel_store")) kernel_store_count (
  .clk(clk), .group_clk(clk),
  .value({weights}));

bind tap_feeder load_counter #(.WIDTH($bits({read_index, read_point, read_valid, select_index, select_point, select_valid, select_weight, tap_im, tap_index, tap_point, tap_re, tap_valid, tap_weight})), .GROUP("tap_feeder")) tap_feeder_count (
  .clk(clk), .group_clk(clk),
  .value({read_index, read_point, read_valid, select_index, select_point, select_valid, select_weight, tap_im, tap_index, tap_point, tap_re, tap_valid, tap_weight}));

bind window_feeder load_counter #(.WIDTH($bits({beat, column, fetch_beat, fetch_last, fetch_position, fetch_row, fetch_tile, fetch_valid, issue_beat, issue_last, issue_position, issue_row, issue_tile, issue_valid, job_has_pass, loading, pass_started, read_slot, row, row_pointer, shadow_free, tile, tile_column, token_counted, token_last, token_retire, token_valid, win_beat, win_data, win_last, win_row, win_valid, window_last})), .GROUP("window_feeder")) window_feeder_count (
  .clk(clk), .group_clk(clk),
  .value({beat, column, fetch_beat, fetch_last, fetch_position, fetch_row, fetch_tile, fetch_valid, issue_beat, issue_last, issue_position, issue_row, issue_tile, issue_valid, job_has_pass, loading, pass_started, read_slot, row, row_pointer, shadow_free, tile, tile_column, token_counted, token_last, token_retire, token_valid, win_beat, win_data, win_last, win_row, win_valid, window_last}));

bind sequencer load_counter #(.WIDTH($bits({accept, accept_all, final_tap, issue_valid, pass_last, tap_count})), .GROUP("sequencer")) sequencer_count (
  .clk(clk), .group_clk(clk),
  .value({accept, accept_all, final_tap, issue_valid, pass_last, tap_count}));

bind result_collector load_counter #(.WIDTH($bits({beat_bytes, beat_count, busy, byte_count, byte_data, byte_last, byte_valid, data_seen, full_seen, last_seen, res_request, tile, valid_seen})), .GROUP("result_collector")) result_collector_count (
  .clk(clk), .group_clk(clk),
  .value({beat_bytes, beat_count, busy, byte_count, byte_data, byte_last, byte_valid, data_seen, full_seen, last_seen, res_request, tile, valid_seen}));

bind output_fifo load_counter #(.WIDTH($bits({m_axis_tdata, m_axis_tlast, m_axis_tvalid, read_pointer, row_sent, write_pointer})), .GROUP("output_fifo")) output_fifo_count (
  .clk(clk), .group_clk(clk),
  .value({m_axis_tdata, m_axis_tlast, m_axis_tvalid, read_pointer, row_sent, write_pointer}));

bind error_flags load_counter #(.WIDTH($bits({clear_ack, flags})), .GROUP("error_flags")) error_flags_count (
  .clk(clk), .group_clk(clk),
  .value({clear_ack, flags}));

bind apb_registers load_counter #(.WIDTH($bits({apb_prdata, apb_pready, apb_pslverr, clear_issued, clear_mask, clear_request, enable})), .GROUP("apb_registers")) apb_registers_count (
  .clk(pclk), .group_clk(pclk),
  .value({apb_prdata, apb_pready, apb_pslverr, clear_issued, clear_mask, clear_request, enable}));

bind gray_count_sync load_counter #(.WIDTH($bits({binary_high, binary_low, carry, gray})), .GROUP("gray_count_sync")) gray_count_sync_count (
  .clk(clk), .group_clk(clk),
  .value({binary_high, binary_low, carry, gray}));

bind sync_cell load_counter #(.WIDTH($bits({stage})), .GROUP("sync_cell")) sync_cell_count (
  .clk(clk), .group_clk(clk),
  .value({stage}));
