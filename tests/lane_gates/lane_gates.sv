// Lane clock gate checker

package lane_gates_record;

  // Tallies by tile
  int idle_cycles [string];
  int idle_after_snapshot [string];
  int snapshots [string];
  int faults [string];
  int latest_enable [string];

  // Name the tile that holds a watcher
  function automatic string tile_of(string path);
    for (int index = path.len() - 1; index > 0; index--)
      if (path[index] == ".")
        return path.substr(0, index - 1);
    return path;
  endfunction

endpackage

// Watch one tile
module lane_gates_watch #(
  parameter int LANES = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic       tap_valid,
  input logic [7:0] tap_index
);

  // A tap at the pin in cycle t is registered in t+1 and reaches stage 4 in
  // t+5, where a point's last tap (index 255) loads the snapshots. The
  // magnitude unit takes one lane a cycle from t+6, so the last lane waits
  // until t+5+LANES and every gate must be closed from t+6+LANES.
  localparam int DRAIN = LANES + 6;

  string tile;
  logic [LANES-1:0] enable;
  logic [LANES-1:0] reported;
  int quiet;
  longint cycle;

  // Reach every lane gate's enable
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_enable
    assign enable[lane] = gen_lane[lane].lane_pipeline.lane_gate.enable;
  end

  // Enter the tile in the record
  initial begin
    tile = lane_gates_record::tile_of($sformatf("%m"));
    lane_gates_record::idle_cycles[tile] = 0;
    lane_gates_record::idle_after_snapshot[tile] = 0;
    lane_gates_record::snapshots[tile] = 0;
    lane_gates_record::faults[tile] = 0;
    lane_gates_record::latest_enable[tile] = -1;
    reported = '0;
    quiet = 0;
    cycle = 0;
  end

  // Sample in the low phase, while the gate's latch is open
  // A tile in reset or with an unknown tap counts as busy, so nothing is
  // checked until the pins are known and quiet.
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && tap_valid === 1'b1 && tap_index === 8'd255)
      lane_gates_record::snapshots[tile]++;
    if (rst_n !== 1'b1 || tap_valid !== 1'b0)
      quiet = 0;
    else if (quiet < DRAIN)
      quiet++;

    // Note how long the lanes stay open after a tap
    if (quiet < DRAIN && quiet > 0 && enable !== '0 && quiet > lane_gates_record::latest_enable[tile])
      lane_gates_record::latest_enable[tile] = quiet;

    // Check the drained tile
    if (quiet == DRAIN) begin
      if (lane_gates_record::idle_cycles[tile] == 0)
        $display("lane-gates: %s drained at cycle %0d, checking its %0d lane gates", tile, cycle, LANES);
      lane_gates_record::idle_cycles[tile]++;
      if (lane_gates_record::snapshots[tile] != 0) begin
        if (lane_gates_record::idle_after_snapshot[tile] == 0)
          $display("lane-gates: %s drained after its first snapshots at cycle %0d", tile, cycle);
        lane_gates_record::idle_after_snapshot[tile]++;
      end
      if (enable !== '0)
        lane_gates_record::faults[tile]++;
      for (int lane = 0; lane < LANES; lane++)
        if (enable[lane] !== 1'b0 && !reported[lane]) begin
          reported[lane] = 1'b1;
          $error("lane-gates: %s lane %0d gate enable is %b at cycle %0d, %0d or more cycles after the last tap",
                 tile, lane, enable[lane], cycle, DRAIN);
        end
    end
  end

endmodule

// Give the verdict
module lane_gates_summary #(
  parameter int TILES = 8
);

  final begin
    int failed;
    failed = 0;

    // Report every tile
    if (lane_gates_record::idle_cycles.num() != TILES) begin
      $error("lane-gates: %0d tiles watched, %0d expected", lane_gates_record::idle_cycles.num(), TILES);
      failed++;
    end
    foreach (lane_gates_record::idle_cycles[tile]) begin
      $display("lane-gates: %s %0d idle cycles checked, %0d after %0d snapshots, %0d with a lane gate enabled, last enable %0d cycles after a tap",
               tile, lane_gates_record::idle_cycles[tile], lane_gates_record::idle_after_snapshot[tile],
               lane_gates_record::snapshots[tile], lane_gates_record::faults[tile], lane_gates_record::latest_enable[tile]);
      if (lane_gates_record::faults[tile] != 0)
        failed++;
      if (lane_gates_record::idle_after_snapshot[tile] == 0) begin
        $error("lane-gates: %s was never idle long enough after a snapshot to check", tile);
        failed++;
      end
    end

    if (failed == 0)
      $display("lane-gates: passed");
    else
      $display("lane-gates: FAILED");
  end

endmodule

bind lane_tile lane_gates_watch #(.LANES(LANES)) lane_gates (
  .clk      (clk),
  .rst_n    (rst_n),
  .tap_valid(tap_valid),
  .tap_index(tap_index)
);

bind aerial_engine lane_gates_summary #(.TILES(8)) lane_gates_summary ();
