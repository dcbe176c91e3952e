// Pass sequencer

module sequencer (
  input  logic       clk,
  input  logic       reset_n,

  // Tiles and window feeder
  input  logic [7:0] tap_accept,
  input  logic       token_valid,
  input  logic       token_retire,
  input  logic       token_last,
  input  logic       token_counted,
  output logic       token_take,
  output logic       pass_start,

  // Tap issue
  output logic       issue_valid,
  output logic [3:0] issue_point,
  output logic [7:0] issue_index,

  // Job completion
  output logic       job_done,
  output logic       job_counted
);

  logic [7:0]  accept;
  logic        accept_all;
  logic [11:0] tap_count;
  logic        pass_last;
  logic        final_tap;
  logic        pass_end;
  logic        retire;
  logic        last_issued;

  // Register the tile accepts at the spine, then combine them
  always_ff @(posedge clk) begin
    accept <= tap_accept;
    accept_all <= &accept;
  end

  // Start a pass or retire a job at the end of the current pass
  assign pass_end = ~issue_valid | final_tap;
  assign pass_start = pass_end & token_valid & ~token_retire & accept_all;
  assign retire = ~issue_valid & token_valid & token_retire;
  assign token_take = pass_start | retire;

  // Report the job done with its last tap
  assign last_issued = issue_valid & final_tap & pass_last;
  assign job_done = last_issued | retire;
  assign job_counted = last_issued | (retire & token_counted);

  // Issue 4096 taps back to back
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      final_tap <= 1'b0;
    end else begin
      if (pass_start) begin
        issue_valid <= 1'b1;
      end else if (pass_end) begin
        issue_valid <= 1'b0;
      end
      final_tap <= issue_valid & (tap_count == 12'd4094);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      tap_count <= 12'd0;
      pass_last <= token_last;
    end else if (issue_valid) begin
      tap_count <= tap_count + 12'd1;
    end
  end

  assign issue_point = tap_count[11:8];
  assign issue_index = tap_count[7:0];

endmodule
