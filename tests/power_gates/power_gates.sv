// Power gate checker

package power_gates_record;

  // Number the gate kinds
  localparam int STAGES = 6;
  localparam int INTENSITY = STAGES;
  localparam int SHIFT = STAGES + 1;
  localparam int SNAPSHOT = STAGES + 2;
  localparam int KINDS = STAGES + 3;

  // Count by kind, over all tiles and lanes
  longint checked [KINDS];
  longint open [KINDS];
  longint window [KINDS];
  longint closed_in_window [KINDS];
  longint faults [KINDS];

  // Count by tile
  longint tile_cycles [string];
  longint tile_faults [string];
  int snapshots [string];

  function automatic string kind_name(int kind);
    if (kind < STAGES)
      return $sformatf("magnitude stage %0d", kind + 1);
    else if (kind == INTENSITY)
      return "intensity";
    else if (kind == SHIFT)
      return "result shift";
    else
      return "snapshot";
  endfunction

  // Name the tile that holds a watcher
  function automatic string tile_of(string path);
    for (int index = path.len() - 1; index > 0; index--)
      if (path[index] == ".")
        return path.substr(0, index - 1);
    return path;
  endfunction

  // Write a count with thousands separators
  function automatic string grouped(longint value);
    string digits;
    string text;
    digits = $sformatf("%0d", value);
    text = "";
    for (int index = 0; index < digits.len(); index++) begin
      if (index > 0 && (digits.len() - index) % 3 == 0)
        text = {text, ","};
      text = {text, digits.substr(index, index)};
    end
    return text;
  endfunction

endpackage

// Watch one tile
module power_gates_watch #(
  parameter int LANES = 6
) (
  input logic       clk,
  input logic       rst_n,
  input logic       tap_valid,
  input logic [7:0] tap_index,
  input logic [3:0] tap_point,
  input logic       res_request,
  input logic       res_full,
  input logic       res_valid,
  input logic       res_last
);

  import power_gates_record::*;

  // A point's last tap at the pin in cycle t is registered in t+1, loads the
  // snapshots in t+5 and steps through the magnitude unit from t+6, one lane
  // a cycle. Stage s may clock from t+5+s for LANES+1 cycles, the last of
  // them loading zeros, and in every reset cycle. Lane l accumulates its
  // intensity in t+6+STAGES+l.
  localparam int SNAPSHOT_DELAY = 5;
  localparam int DEPTH = SNAPSHOT_DELAY + LANES + STAGES;

  string tile;
  longint cycle;

  // Hold the enables as the latches see them
  logic [STAGES:1]  stage_enable;
  logic [LANES-1:0] intensity_enable;
  logic             shift_enable;
  logic [LANES-1:0] snapshot_enable;

  // Rebuild the tile's timing from its pins
  logic             reset_q;
  logic             request_q;
  logic [DEPTH-1:0] last_taps;
  logic [DEPTH-1:0] final_taps;
  logic             copy_waiting;
  logic             request_open;

  // Hold the windows of the current cycle
  logic [STAGES:1]  stage_window;
  logic [LANES-1:0] intensity_window;
  logic             shift_window;
  logic             snapshot_window;
  logic             copy;
  logic             send_start;
  logic             send_next;
  logic             complete;

  // Report each gate once
  bit [STAGES:1]    stage_reported;
  bit [LANES-1:0]   intensity_reported;
  bit               shift_reported;
  bit [LANES-1:0]   snapshot_reported;

  // Reach every gate
  // The test enable counts with the enable, because either opens the latch.
  for (genvar s = 1; s <= STAGES; s++) begin : gen_stage
    assign stage_enable[s] = magnitude.gen_stage[s].stage_gate.enable | magnitude.gen_stage[s].stage_gate.test_enable;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_gates
    assign intensity_enable[lane] = results.gen_intensity[lane].intensity_gate.enable
                                    | results.gen_intensity[lane].intensity_gate.test_enable;
    assign snapshot_enable[lane] = gen_lane[lane].lane_pipeline.snapshot_gate.enable
                                   | gen_lane[lane].lane_pipeline.snapshot_gate.test_enable;
  end

  assign shift_enable = results.shift_gate.enable | results.shift_gate.test_enable;

  // Enter the tile in the record
  initial begin
    tile = tile_of($sformatf("%m"));
    tile_cycles[tile] = 0;
    tile_faults[tile] = 0;
    snapshots[tile] = 0;
    cycle = 0;
    reset_q = 1'bx;
    request_q = 1'bx;
    last_taps = 'x;
    final_taps = 'x;
    copy_waiting = 1'bx;
    request_open = 1'bx;
  end

  // Tally one gate in one cycle
  // A window still unknown before the first reset is not counted.
  function automatic void tally(int kind, logic allowed, logic enable, inout bit reported, input string gate);
    if ($isunknown(allowed))
      return;
    checked[kind]++;
    if (enable !== 1'b0)
      open[kind]++;
    if (allowed) begin
      window[kind]++;
      if (enable === 1'b0)
        closed_in_window[kind]++;
    end else if (enable !== 1'b0) begin
      faults[kind]++;
      tile_faults[tile]++;
      if (!reported) begin
        reported = 1'b1;
        $error("power-gates: %s %s gate enable is %b at cycle %0d, outside its window", tile, gate, enable, cycle);
      end
    end
  endfunction

  // Sample in the low phase, while the gate latches are open
  always @(negedge clk) begin
    cycle++;

    // Work out the windows of this cycle
    complete = final_taps[SNAPSHOT_DELAY + LANES + STAGES - 1];
    copy = copy_waiting & ~res_full;
    send_start = request_q & request_open;
    send_next = res_valid & ~res_last;
    snapshot_window = last_taps[SNAPSHOT_DELAY - 1];
    for (int s = 1; s <= STAGES; s++)
      stage_window[s] = ~reset_q | (|last_taps[SNAPSHOT_DELAY + s - 1 +: LANES + 1]);
    for (int lane = 0; lane < LANES; lane++)
      intensity_window[lane] = last_taps[SNAPSHOT_DELAY + STAGES + lane];
    shift_window = copy | send_start | send_next;

    // Check every gate against its window
    if (!$isunknown(reset_q))
      tile_cycles[tile]++;
    if (snapshot_window === 1'b1)
      snapshots[tile]++;
    for (int s = 1; s <= STAGES; s++)
      tally(s - 1, stage_window[s], stage_enable[s], stage_reported[s], $sformatf("magnitude stage %0d", s));
    for (int lane = 0; lane < LANES; lane++) begin
      tally(INTENSITY, intensity_window[lane], intensity_enable[lane], intensity_reported[lane], $sformatf("lane %0d intensity", lane));
      tally(SNAPSHOT, snapshot_window, snapshot_enable[lane], snapshot_reported[lane], $sformatf("lane %0d snapshot", lane));
    end
    tally(SHIFT, shift_window, shift_enable, shift_reported, "result shift");

    // Step the timing to the next cycle
    // A finished pass waits for the result buffer to empty before it is
    // copied, and a request is taken only while the buffer is full and idle,
    // so both follow res_full and res_valid rather than a fixed delay.
    copy_waiting = reset_q & (complete | (copy_waiting & ~copy));
    request_open = reset_q & res_full & ~res_valid & ~send_start;
    last_taps = {reset_q ? last_taps[DEPTH-2:0] : (DEPTH-1)'(0), tap_valid & (tap_index == 8'd255)};
    final_taps = {reset_q ? final_taps[DEPTH-2:0] : (DEPTH-1)'(0), tap_valid & (tap_index == 8'd255) & (tap_point == 4'd15)};
    request_q = res_request;
    reset_q = rst_n;
  end

endmodule

// Give the verdict
module power_gates_summary #(
  parameter int TILES = 8
);

  import power_gates_record::*;

  final begin
    int failed;
    failed = 0;

    // Report every tile
    if (tile_cycles.num() != TILES) begin
      $error("power-gates: %0d tiles watched, %0d expected", tile_cycles.num(), TILES);
      failed++;
    end
    foreach (tile_cycles[tile]) begin
      $display("power-gates: %s %s cycles checked, %0d snapshots, %0d gate cycles outside their windows",
               tile, grouped(tile_cycles[tile]), snapshots[tile], tile_faults[tile]);
      if (snapshots[tile] == 0) begin
        $error("power-gates: %s never loaded its snapshots", tile);
        failed++;
      end
    end

    // Report every gate kind
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("power-gates: %s: open in %s of %s gate cycles (%0.1f%%), window %s, closed in window %s, open outside %s",
               kind_name(kind), grouped(open[kind]), grouped(checked[kind]),
               checked[kind] == 0 ? 0.0 : 100.0 * open[kind] / checked[kind],
               grouped(window[kind]), grouped(closed_in_window[kind]), grouped(faults[kind]));
      if (faults[kind] != 0)
        failed++;
      if (window[kind] == 0 || window[kind] == checked[kind]) begin
        $error("power-gates: %s gates were never checked both inside and outside their window", kind_name(kind));
        failed++;
      end
    end

    if (failed == 0)
      $display("power-gates: passed");
    else begin
      $display("power-gates: FAILED");
      $error("power-gates: FAILED");
    end
  end

endmodule

bind lane_tile power_gates_watch #(.LANES(LANES)) power_gates (
  .clk        (clk),
  .rst_n      (rst_n),
  .tap_valid  (tap_valid),
  .tap_index  (tap_index),
  .tap_point  (tap_point),
  .res_request(res_request),
  .res_full   (res_full),
  .res_valid  (res_valid),
  .res_last   (res_last)
);

bind aerial_engine power_gates_summary #(.TILES(8)) power_gates_summary ();
