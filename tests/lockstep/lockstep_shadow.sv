`timescale 1ns/1ps
// Lock-step shadow of release 1.2

module lockstep_shadow (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic [127:0] s_axis_tdata,
  input logic         s_axis_tvalid,
  input logic         s_axis_tlast,
  input logic         s_axis_tready,
  input logic [127:0] m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tlast,
  input logic         m_axis_tready,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic         scan_en,
  input logic [8:0]   scan_in,
  input logic [8:0]   scan_out
);

  localparam int REPORT_LIMIT = 20;

  // Sample 1 ps after each edge, so that the bench's blocking drives and the
  // gated clocks have settled in both copies before they are compared.
  localparam realtime SETTLE = 0.001;

  logic         shadow_s_axis_tready;
  logic [127:0] shadow_m_axis_tdata;
  logic         shadow_m_axis_tvalid;
  logic         shadow_m_axis_tlast;
  logic [31:0]  shadow_apb_prdata;
  logic         shadow_apb_pready;
  logic         shadow_apb_pslverr;
  logic [8:0]   shadow_scan_out;

  longint clk_cycles;
  longint pclk_cycles;
  longint comparisons;
  longint mismatches;

  // Drive release 1.2 from the same inputs
  aerial_engine_r12 release_1_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(shadow_s_axis_tready),
    .m_axis_tdata (shadow_m_axis_tdata),
    .m_axis_tvalid(shadow_m_axis_tvalid),
    .m_axis_tlast (shadow_m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (shadow_apb_prdata),
    .apb_pready   (shadow_apb_pready),
    .apb_pslverr  (shadow_apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (shadow_scan_out)
  );

  // Compare one port
  function automatic void check(input string edge_name, input string port, input logic [127:0] released,
                                input logic [127:0] shadow);
    if (released !== shadow) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("LOCKSTEP MISMATCH at %0t ps after %s: %s is %h in release 1.6 and %h in release 1.2",
                 $time, edge_name, port, released, shadow);
    end
  endfunction

  // Compare every output port
  task automatic compare(input string edge_name);
    comparisons++;
    check(edge_name, "s_axis_tready", 128'(s_axis_tready), 128'(shadow_s_axis_tready));
    check(edge_name, "m_axis_tdata", m_axis_tdata, shadow_m_axis_tdata);
    check(edge_name, "m_axis_tvalid", 128'(m_axis_tvalid), 128'(shadow_m_axis_tvalid));
    check(edge_name, "m_axis_tlast", 128'(m_axis_tlast), 128'(shadow_m_axis_tlast));
    check(edge_name, "apb_prdata", 128'(apb_prdata), 128'(shadow_apb_prdata));
    check(edge_name, "apb_pready", 128'(apb_pready), 128'(shadow_apb_pready));
    check(edge_name, "apb_pslverr", 128'(apb_pslverr), 128'(shadow_apb_pslverr));
    check(edge_name, "scan_out", 128'(scan_out), 128'(shadow_scan_out));
  endtask

  // Compare after each edge of each clock
  always @(posedge clk) begin
    clk_cycles++;
    #(SETTLE) compare("clk rise");
  end

  always @(negedge clk)
    #(SETTLE) compare("clk fall");

  always @(posedge pclk) begin
    pclk_cycles++;
    #(SETTLE) compare("pclk rise");
  end

  always @(negedge pclk)
    #(SETTLE) compare("pclk fall");

  // Report the totals
  final
    $display("LOCKSTEP SUMMARY %0d clk cycles, %0d pclk cycles, %0d comparisons, %0d mismatches",
             clk_cycles, pclk_cycles, comparisons, mismatches);

endmodule

bind aerial_engine lockstep_shadow lockstep (.*);
