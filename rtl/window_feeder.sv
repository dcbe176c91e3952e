// Window feeder

module window_feeder #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             reset_n,

  // Jobs
  input  logic             queue_valid,
  input  logic [7:0]       queue_end,
  input  logic             receiving,
  input  logic [7:0]       written_row,
  output logic             queue_pop,
  output logic [7:0]       free_row,

  // Sequencer
  input  logic             pass_start,
  input  logic             token_take,
  output logic             token_valid,
  output logic             token_retire,
  output logic             token_last,
  output logic             token_counted,

  // Mask ring
  output logic             read_request,
  output logic [2:0]       read_word,
  output logic [6:0]       read_slot,
  input  logic             read_grant,
  input  logic [3:0][63:0] ring_data,

  // Tile window bus
  output logic [7:0]       win_valid,
  output logic [3:0]       win_row,
  output logic [2:0]       win_beat,
  output logic [31:0]      win_data,
  output logic             win_last
);

  localparam int BEATS = (LANES + 18) / 4;

  logic [7:0]       row_pointer;
  logic [7:0]       available;
  logic             rows_ready;
  logic             final_window;
  logic             job_finished;
  logic             load_start;
  logic             retire_start;
  logic             loading;
  logic             window_last;
  logic             job_has_pass;
  logic             pass_started;
  logic             shadow_free;
  logic [3:0]       row;
  logic [2:0]       tile;
  logic [2:0]       beat;
  logic [5:0]       column;
  logic [5:0]       tile_column;
  logic             beat_final;
  logic             tile_final;
  logic             row_final;
  logic             beat_issue;
  logic             window_done;
  logic             issue_valid;
  logic [2:0]       issue_tile;
  logic [3:0]       issue_row;
  logic [2:0]       issue_beat;
  logic             issue_last;
  logic [4:0]       issue_position;
  logic             fetch_valid;
  logic [2:0]       fetch_tile;
  logic [3:0]       fetch_row;
  logic [2:0]       fetch_beat;
  logic             fetch_last;
  logic [4:0]       fetch_position;
  logic [31:0][7:0] ring_bytes;
  logic [3:0][7:0]  window_bytes;

  assign free_row = row_pointer;

  // Check the rows of the head job
  // A job still being received reads the ring's written row as its limit.
  assign available = (queue_valid ? queue_end : written_row) - row_pointer;
  assign rows_ready = |available[7:4];
  assign final_window = queue_valid & (available == 8'd16);
  assign job_finished = queue_valid & ~rows_ready;
  assign load_start = ~loading & shadow_free & ~token_valid & (queue_valid | receiving) & rows_ready;
  assign retire_start = ~loading & ~token_valid & job_finished;

  // Decode the beat position
  assign beat_final = beat == 3'(BEATS - 1);
  assign tile_final = tile == 3'd7;
  assign row_final = row == 4'd15;
  assign beat_issue = loading & read_grant;
  assign window_done = beat_issue & beat_final & tile_final & row_final;
  assign queue_pop = retire_start | (window_done & window_last);

  // Free the shadow window once a pass has started
  // The first write waits one cycle after the pass start, so that the first
  // beat reaches the tile pins a cycle after the first tap.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_started <= 1'b0;
      shadow_free <= 1'b1;
    end else begin
      pass_started <= pass_start;
      if (window_done) begin
        shadow_free <= 1'b0;
      end else if (pass_started) begin
        shadow_free <= 1'b1;
      end
    end
  end

  // Load windows and retire jobs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loading <= 1'b0;
      token_valid <= 1'b0;
      row_pointer <= 8'd0;
      job_has_pass <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
      end else if (window_done) begin
        loading <= 1'b0;
      end
      if (window_done | retire_start) begin
        token_valid <= 1'b1;
      end else if (token_take) begin
        token_valid <= 1'b0;
      end
      if (retire_start | (window_done & window_last)) begin
        row_pointer <= queue_end;
      end else if (window_done) begin
        row_pointer <= row_pointer + 8'd1;
      end
      if (retire_start) begin
        job_has_pass <= 1'b0;
      end else if (window_done) begin
        job_has_pass <= ~window_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      window_last <= final_window;
    end
    if (window_done | retire_start) begin
      token_retire <= retire_start;
      token_last <= window_last;
      token_counted <= job_has_pass;
    end
  end

  // Step through rows, tiles and beats
  always_ff @(posedge clk) begin
    if (load_start) begin
      row <= 4'd0;
      tile <= 3'd0;
      beat <= 3'd0;
      column <= 6'd0;
      tile_column <= 6'd0;
      read_slot <= row_pointer[6:0];
    end else if (beat_issue) begin
      if (!beat_final) begin
        beat <= beat + 3'd1;
        column <= column + 6'd4;
      end else if (!tile_final) begin
        beat <= 3'd0;
        tile <= tile + 3'd1;
        tile_column <= tile_column + 6'(LANES);
        column <= tile_column + 6'(LANES);
      end else begin
        beat <= 3'd0;
        tile <= 3'd0;
        tile_column <= 6'd0;
        column <= 6'd0;
        row <= row + 4'd1;
        read_slot <= read_slot + 7'd1;
      end
    end
  end

  assign read_request = loading;
  assign read_word = column[5:3];

  // Follow the beat through the ring read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      issue_valid <= beat_issue;
      fetch_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_tile <= tile;
    issue_row <= row;
    issue_beat <= beat;
    issue_last <= beat_final & row_final;
    issue_position <= column[4:0];
    fetch_tile <= issue_tile;
    fetch_row <= issue_row;
    fetch_beat <= issue_beat;
    fetch_last <= issue_last;
    fetch_position <= issue_position;
  end

  // Cut four samples out of the two words
  assign ring_bytes = ring_data;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      window_bytes[index] = ring_bytes[5'(fetch_position + 5'(index))];
    end
  end

  // Drive the tile window bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_valid <= 8'd0;
      win_last <= 1'b0;
    end else begin
      win_valid <= fetch_valid ? 8'b0000_0001 << fetch_tile : 8'd0;
      win_last <= fetch_valid & fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    win_row <= fetch_row;
    win_beat <= fetch_beat;
    win_data <= window_bytes;
  end

endmodule
