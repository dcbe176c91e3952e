// Aerial-image engine top

module aerial_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Input stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int LANES = engine_config::LANES;

  localparam int ROOM = (LANES + 3) / 4;

  logic                core_reset_synced;
  logic                core_reset_n;
  logic [2:0]          core_reset_history;
  logic [7:0]          tile_reset_n;
  logic                apb_reset_n;
  logic                enable;
  logic                enable_synced;
  logic                job_active;
  logic                kernel_valid;
  logic [5:0]          error_set;
  logic [5:0]          error_flags;
  logic                clear_request;
  logic [5:0]          clear_mask;
  logic                clear_ack;
  logic [7:0]          free_row;
  logic [7:0]          receive_row;
  logic [7:0]          written_row;
  logic                receiving;
  logic                job_push;
  logic                queue_valid;
  logic [7:0]          queue_end;
  logic                queue_pop;
  logic [127:0]        write_data;
  logic [7:0]          write_address;
  logic [3:0]          ring_write;
  logic [3:0]          kernel_write;
  logic [1:0]          weight_write;
  logic [3:0]          kernel_read;
  logic [7:0]          kernel_address;
  logic [3:0][127:0]   kernel_data;
  logic [15:0][15:0]   weights;
  logic                ring_request;
  logic [2:0]          ring_word;
  logic [6:0]          ring_slot;
  logic                ring_grant;
  logic [3:0][63:0]    ring_data;
  logic                token_valid;
  logic                token_retire;
  logic                token_last;
  logic                token_counted;
  logic                token_take;
  logic                pass_start;
  logic                issue_valid;
  logic [3:0]          issue_point;
  logic [7:0]          issue_index;
  logic                job_done;
  logic                job_counted;
  logic                tap_valid;
  logic [15:0]         tap_re;
  logic [15:0]         tap_im;
  logic [7:0]          tap_index;
  logic [3:0]          tap_point;
  logic [15:0]         tap_weight;
  logic [7:0]          tap_accept;
  logic [7:0]          win_valid;
  logic [3:0]          win_row;
  logic [2:0]          win_beat;
  logic [31:0]         win_data;
  logic                win_last;
  logic [7:0]          res_full;
  logic [7:0]          res_request;
  logic [7:0]          res_valid;
  logic [7:0][7:0]     res_data;
  logic [7:0]          res_last;
  logic                fifo_room;
  logic                push;
  logic [127:0]        push_data;
  logic                push_last;
  logic                row_sent;
  logic [31:0]         rows_done;
  logic [31:0]         jobs_done;

  // Synchronize the resets
  sync_cell u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_synced)
  );

  sync_cell u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_n)
  );

  // Register the core reset and its copies for the tiles. The tiles take the reset two cycles after the top's
  // blocks, and their result ports a cycle later at the collector's spine, so a core reset once low stays low for
  // at least four cycles: the top's blocks leave it only after the tiles' reset has reached every port between
  // them, as after a long reset.
  always_ff @(posedge clk) begin
    core_reset_history <= {core_reset_history[1:0], core_reset_n};
    core_reset_n <= core_reset_synced & (core_reset_n | ~|core_reset_history);
    tile_reset_n <= {8{core_reset_n}};
  end

  // Synchronize ENABLE into the core
  sync_cell u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_synced)
  );

  // Stream input
  stream_input u_stream_input (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .enable        (enable_synced),
    .job_done      (job_done),
    .job_active    (job_active),
    .kernel_valid  (kernel_valid),
    .error_set     (error_set),
    .free_row      (free_row),
    .receive_row   (receive_row),
    .written_row   (written_row),
    .receiving     (receiving),
    .job_push      (job_push),
    .write_data    (write_data),
    .write_address (write_address),
    .ring_write    (ring_write),
    .kernel_write  (kernel_write),
    .weight_write  (weight_write)
  );

  // Jobs received and not yet fed
  job_queue u_job_queue (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .push       (job_push),
    .push_end   (receive_row),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_end   (queue_end)
  );

  // Error flags
  error_flags u_error_flags (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .set           (error_set),
    .clear_request (clear_request),
    .clear_mask    (clear_mask),
    .clear_ack     (clear_ack),
    .flags         (error_flags)
  );

  // Kernel store and weights
  kernel_store u_kernel_store (
    .clk           (clk),
    .write_enable  (kernel_write),
    .weight_write  (weight_write),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (kernel_read),
    .read_address  (kernel_address),
    .read_data     (kernel_data),
    .weights       (weights)
  );

  // Mask ring
  mask_ring u_mask_ring (
    .clk           (clk),
    .write_enable  (ring_write),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (ring_request),
    .read_word     (ring_word),
    .read_slot     (ring_slot),
    .read_grant    (ring_grant),
    .read_data     (ring_data)
  );

  // Sequencer
  sequencer u_sequencer (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .tap_accept    (tap_accept),
    .token_valid   (token_valid),
    .token_retire  (token_retire),
    .token_last    (token_last),
    .token_counted (token_counted),
    .token_take    (token_take),
    .pass_start    (pass_start),
    .issue_valid   (issue_valid),
    .issue_point   (issue_point),
    .issue_index   (issue_index),
    .job_done      (job_done),
    .job_counted   (job_counted)
  );

  // Tap feeder
  tap_feeder u_tap_feeder (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .issue_valid    (issue_valid),
    .issue_point    (issue_point),
    .issue_index    (issue_index),
    .kernel_read    (kernel_read),
    .kernel_address (kernel_address),
    .kernel_data    (kernel_data),
    .weights        (weights),
    .tap_valid      (tap_valid),
    .tap_re         (tap_re),
    .tap_im         (tap_im),
    .tap_index      (tap_index),
    .tap_point      (tap_point),
    .tap_weight     (tap_weight)
  );

  // Window feeder
  window_feeder #(
    .LANES(LANES)
  ) u_window_feeder (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .queue_valid   (queue_valid),
    .queue_end     (queue_end),
    .receiving     (receiving),
    .written_row   (written_row),
    .queue_pop     (queue_pop),
    .free_row      (free_row),
    .pass_start    (pass_start),
    .token_take    (token_take),
    .token_valid   (token_valid),
    .token_retire  (token_retire),
    .token_last    (token_last),
    .token_counted (token_counted),
    .read_request  (ring_request),
    .read_word     (ring_word),
    .read_slot     (ring_slot),
    .read_grant    (ring_grant),
    .ring_data     (ring_data),
    .win_valid     (win_valid),
    .win_row       (win_row),
    .win_beat      (win_beat),
    .win_data      (win_data),
    .win_last      (win_last)
  );

  // Lane tiles, north row 0 to 3 and south row 4 to 7, west to east. Core scan chain c passes tile
  // chain c mod 4 of each tile in row c / 4, west to east; the top's own flops join the chains at
  // layout, after the row's last tile.
  logic [3:0] tile_scan_out [8];

  lane_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_reset_n[0]),
    .tap_valid   (tap_valid),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .tap_index   (tap_index),
    .tap_point   (tap_point),
    .tap_weight  (tap_weight),
    .tap_accept  (tap_accept[0]),
    .win_valid   (win_valid[0]),
    .win_row     (win_row),
    .win_beat    (win_beat),
    .win_data    (win_data),
    .win_last    (win_last),
    .res_full    (res_full[0]),
    .res_request (res_request[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .res_last    (res_last[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (tile_scan_out[0])
  );

  lane_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_reset_n[1]),
    .tap_valid   (tap_valid),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .tap_index   (tap_index),
    .tap_point   (tap_point),
    .tap_weight  (tap_weight),
    .tap_accept  (tap_accept[1]),
    .win_valid   (win_valid[1]),
    .win_row     (win_row),
    .win_beat    (win_beat),
    .win_data    (win_data),
    .win_last    (win_last),
    .res_full    (res_full[1]),
    .res_request (res_request[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .res_last    (res_last[1]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_out[0]),
    .scan_out    (tile_scan_out[1])
  );

  lane_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_reset_n[2]),
    .tap_valid   (tap_valid),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .tap_index   (tap_index),
    .tap_point   (tap_point),
    .tap_weight  (tap_weight),
    .tap_accept  (tap_accept[2]),
    .win_valid   (win_valid[2]),
    .win_row     (win_row),
    .win_beat    (win_beat),
    .win_data    (win_data),
    .win_last    (win_last),
    .res_full    (res_full[2]),
    .res_request (res_request[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .res_last    (res_last[2]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_out[1]),
    .scan_out    (tile_scan_out[2])
  );

  lane_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_reset_n[3]),
    .tap_valid   (tap_valid),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .tap_index   (tap_index),
    .tap_point   (tap_point),
    .tap_weight  (tap_weight),
    .tap_accept  (tap_accept[3]),
    .win_valid   (win_valid[3]),
    .win_row     (win_row),
    .win_beat    (win_beat),
    .win_data    (win_data),
    .win_last    (win_last),
    .res_full    (res_full[3]),
    .res_request (res_request[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .res_last    (res_last[3]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_out[2]),
    .scan_out    (tile_scan_out[3])
  );

  lane_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_reset_n[4]),
    .tap_valid   (tap_valid),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .tap_index   (tap_index),
    .tap_point   (tap_point),
    .tap_weight  (tap_weight),
    .tap_accept  (tap_accept[4]),
    .win_valid   (win_valid[4]),
    .win_row     (win_row),
    .win_beat    (win_beat),
    .win_data    (win_data),
    .win_last    (win_last),
    .res_full    (res_full[4]),
    .res_request (res_request[4]),
    .res_valid   (res_valid[4]),
    .res_data    (res_data[4]),
    .res_last    (res_last[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (tile_scan_out[4])
  );

  lane_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_reset_n[5]),
    .tap_valid   (tap_valid),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .tap_index   (tap_index),
    .tap_point   (tap_point),
    .tap_weight  (tap_weight),
    .tap_accept  (tap_accept[5]),
    .win_valid   (win_valid[5]),
    .win_row     (win_row),
    .win_beat    (win_beat),
    .win_data    (win_data),
    .win_last    (win_last),
    .res_full    (res_full[5]),
    .res_request (res_request[5]),
    .res_valid   (res_valid[5]),
    .res_data    (res_data[5]),
    .res_last    (res_last[5]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_out[4]),
    .scan_out    (tile_scan_out[5])
  );

  lane_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_reset_n[6]),
    .tap_valid   (tap_valid),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .tap_index   (tap_index),
    .tap_point   (tap_point),
    .tap_weight  (tap_weight),
    .tap_accept  (tap_accept[6]),
    .win_valid   (win_valid[6]),
    .win_row     (win_row),
    .win_beat    (win_beat),
    .win_data    (win_data),
    .win_last    (win_last),
    .res_full    (res_full[6]),
    .res_request (res_request[6]),
    .res_valid   (res_valid[6]),
    .res_data    (res_data[6]),
    .res_last    (res_last[6]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_out[5]),
    .scan_out    (tile_scan_out[6])
  );

  lane_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_reset_n[7]),
    .tap_valid   (tap_valid),
    .tap_re      (tap_re),
    .tap_im      (tap_im),
    .tap_index   (tap_index),
    .tap_point   (tap_point),
    .tap_weight  (tap_weight),
    .tap_accept  (tap_accept[7]),
    .win_valid   (win_valid[7]),
    .win_row     (win_row),
    .win_beat    (win_beat),
    .win_data    (win_data),
    .win_last    (win_last),
    .res_full    (res_full[7]),
    .res_request (res_request[7]),
    .res_valid   (res_valid[7]),
    .res_data    (res_data[7]),
    .res_last    (res_last[7]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_out[6]),
    .scan_out    (tile_scan_out[7])
  );

  // Result collector
  result_collector #(
    .LANES(LANES)
  ) u_result_collector (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .res_full    (res_full),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_request (res_request),
    .fifo_room   (fifo_room),
    .push        (push),
    .push_data   (push_data),
    .push_last   (push_last)
  );

  // Output FIFO
  output_fifo #(
    .DEPTH(4),
    .ROOM(ROOM)
  ) u_output_fifo (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .room          (fifo_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .row_sent      (row_sent)
  );

  // Count rows and jobs across to the APB domain
  gray_count_sync u_rows_done (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .increment (row_sent),
    .pclk      (pclk),
    .count     (rows_done)
  );

  gray_count_sync u_jobs_done (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .increment (job_counted),
    .pclk      (pclk),
    .count     (jobs_done)
  );

  // APB registers
  apb_registers #(
    .LANES(LANES)
  ) u_apb_registers (
    .pclk          (pclk),
    .reset_n       (apb_reset_n),
    .apb_psel      (apb_psel),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .core_ready    (core_reset_n),
    .kernel_valid  (kernel_valid),
    .job_active    (job_active),
    .error_flags   (error_flags),
    .clear_ack     (clear_ack),
    .rows_done     (rows_done),
    .jobs_done     (jobs_done),
    .enable        (enable),
    .clear_request (clear_request),
    .clear_mask    (clear_mask)
  );

  // Scan outputs: each core chain leaves its row's last tile, and the APB chain is tied off until
  // scan insertion, which also puts the top's flops ahead of these outputs
  assign scan_out = {1'b0, tile_scan_out[7], tile_scan_out[3]};

endmodule
