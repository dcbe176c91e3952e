`timescale 1ns/1ps
// Four-state reset test

module four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;
  localparam int TILES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  int unknowns = 0;

  aerial_engine dut (.*);

  // Clocks at their own periods
  always #0.4444 clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // Collect the tiles' control ports
  logic [TILES-1:0] tap_accept;
  logic [TILES-1:0] res_full;
  logic [TILES-1:0] res_valid;
  logic [TILES-1:0] res_last;

  assign tap_accept = {dut.u_tile7.tap_accept, dut.u_tile6.tap_accept, dut.u_tile5.tap_accept, dut.u_tile4.tap_accept,
                       dut.u_tile3.tap_accept, dut.u_tile2.tap_accept, dut.u_tile1.tap_accept, dut.u_tile0.tap_accept};
  assign res_full = {dut.u_tile7.res_full, dut.u_tile6.res_full, dut.u_tile5.res_full, dut.u_tile4.res_full,
                     dut.u_tile3.res_full, dut.u_tile2.res_full, dut.u_tile1.res_full, dut.u_tile0.res_full};
  assign res_valid = {dut.u_tile7.res_valid, dut.u_tile6.res_valid, dut.u_tile5.res_valid, dut.u_tile4.res_valid,
                      dut.u_tile3.res_valid, dut.u_tile2.res_valid, dut.u_tile1.res_valid, dut.u_tile0.res_valid};
  assign res_last = {dut.u_tile7.res_last, dut.u_tile6.res_last, dut.u_tile5.res_last, dut.u_tile4.res_last,
                     dut.u_tile3.res_last, dut.u_tile2.res_last, dut.u_tile1.res_last, dut.u_tile0.res_last};

  // Report a control output that is X or Z
  task automatic expect_known(string name, logic [TILES-1:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknowns++;
        $error("four-state: %s%s is %b at %0.3f ns", name, width > 1 ? $sformatf("[%0d]", bit_index) : "",
               value[bit_index], $realtime);
      end
    end
  endtask

  // Show the control outputs
  function automatic string outputs();
    return $sformatf("s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, apb_pready %b, apb_pslverr %b, tap_accept %b, res_full %b, res_valid %b, res_last %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, tap_accept, res_full, res_valid, res_last);
  endfunction

  // Check every control output on one edge
  task automatic check_outputs();
    expect_known("s_axis_tready", s_axis_tready, 1);
    expect_known("m_axis_tvalid", m_axis_tvalid, 1);
    expect_known("m_axis_tlast", m_axis_tlast, 1);
    expect_known("apb_pready", apb_pready, 1);
    expect_known("apb_pslverr", apb_pslverr, 1);
    expect_known("tile tap_accept", tap_accept, TILES);
    expect_known("tile res_full", res_full, TILES);
    expect_known("tile res_valid", res_valid, TILES);
    expect_known("tile res_last", res_last, TILES);
  endtask

  initial begin
    // Hold both resets, then release them
    $display("four-state: both resets asserted, inputs idle");
    #1;
    $display("four-state: at 1 ns %s", outputs());
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("four-state: resets released at %0.3f ns", $realtime);

    // Let the synchronizers pass the release
    repeat (SETTLE_CYCLES) @(posedge pclk);

    // Sample the outputs between core edges, then between APB edges
    $display("four-state: checking control outputs for %0d core cycles", CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end
    repeat (4) begin
      @(negedge pclk);
      check_outputs();
    end

    $display("four-state: at the end %s", outputs());
    if (unknowns == 0) begin
      $display("four-state: passed, every control output known for %0d core cycles", CHECK_CYCLES);
    end else begin
      $display("four-state: failed, %0d unknown samples", unknowns);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $fatal(1, "four-state: watchdog expired");
  end

endmodule
