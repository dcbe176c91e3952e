// Window beat watcher: the highest beat that reaches any tile's window pins with a valid write

package window_beats_record;
  int highest = -1;
  int writes = 0;
endpackage

module window_beats_watch (
  input logic       clk,
  input logic       win_valid,
  input logic [2:0] win_beat
);
  always @(posedge clk)
    if (win_valid === 1'b1) begin
      window_beats_record::writes++;
      if (int'(win_beat) > window_beats_record::highest)
        window_beats_record::highest = int'(win_beat);
    end
endmodule

module window_beats_summary #(
  parameter int LANES = 4
);
  // The feeder's beat count, as the window feeder computes it
  localparam int BEATS = (LANES + 18) / 4;
  final
    $display("window-beats: %0d window writes, highest beat %0d, the feeder's beats 0 to %0d",
             window_beats_record::writes, window_beats_record::highest, BEATS - 1);
endmodule

bind lane_tile window_beats_watch window_beats (
  .clk      (clk),
  .win_valid(win_valid),
  .win_beat (win_beat)
);

bind aerial_engine window_beats_summary #(.LANES(LANES)) window_beats_summary ();
