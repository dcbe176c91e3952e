`timescale 1ns/1ps
// Aerial-image engine testbench

module aerial_engine_tb;

  localparam int STREAM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 2048;
  localparam int ROW_LIMIT = 256;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_ROWS_DONE = 12'h010;
  localparam logic [11:0] ADDR_JOBS_DONE = 12'h014;

  localparam logic [31:0] JOB_ACTIVE = 32'h1;
  localparam logic [31:0] KERNEL_VALID = 32'h2;
  localparam logic [31:0] CORE_READY = 32'h4;
  localparam logic [23:0] SIGNATURE = 24'h414947;
  localparam logic [7:0] TYPE_JOB = 8'h4A;

  // Reset latencies in edges of the port's clock, counted from the edge that samples the pin.
  // A port that changes at edge n is seen changed at edge n + 1, so the stream ports, quiet from
  // the third edge after rst_n falls, are seen quiet from edge 5 counting that edge as 1, and the
  // first beat after a core reset, with s_axis_tready rising at edge 3 to 6, is taken at edge 4 to 7.
  localparam int CORE_RESET_ENTRY = 5;
  localparam int APB_RESET_ENTRY = 4;
  localparam int FIRST_BEAT_EARLIEST = 4;
  localparam int FIRST_BEAT_LATEST = 7;
  localparam int APB_RESET_WAITS = 4;
  localparam int APB_WAIT_LIMIT = 32;

  localparam int SKID_DEPTH = 2;
  localparam int RING_ROWS = 128;
  localparam int RING_FILL_CYCLES = 3000;
  localparam int RING_GAPS = 80;
  localparam int RING_CHECK_ROWS = 2;
  localparam int LONG_STALL = 8600;
  localparam int QUIET_CYCLES = 600;
  localparam int RESULT_LEAD = 15;
  localparam int PULSE_CYCLES = 32000;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

  // Run options
  string test_name;
  string case_root;
  int seed;
  real period_ns;
  realtime clock_half;
  longint watchdog_limit;
  bit failed;

  // Case data
  logic [131:0] stream_beats [STREAM_DEPTH];
  logic [131:0] expect_beats [EXPECT_DEPTH];
  logic [31:0] expect_regs [3];
  logic [31:0] case_counts [2];
  int stream_count;
  int expect_count;
  int row_beats;

  // Monitor state
  longint cycle;
  bit checking;
  int out_index;
  int rows_out;
  int row_beat;
  longint row_end_cycle [ROW_LIMIT];
  bit held_valid;
  logic [127:0] held_data;
  logic held_last;
  longint beats_taken;
  int core_reset_edges;
  int apb_reset_edges;

  // Stimulus state
  bit stream_stop;
  int ready_mode;
  int stall_left;

  aerial_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // Core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    clock_half = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(clock_half) clk = ~clk;
    end
  end

  // APB clock, off the core clock's grid
  initial begin
    pclk = 1'b0;
    #3.217;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // Report helpers
  function automatic void note(input string text);
    $display("%9d  %s", cycle, text);
  endfunction

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("%9d  BENCH FAIL %s", cycle, reason);
      $error("%s", reason);
      $finish;
    end
  endfunction

  // Cycle counter
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle == watchdog_limit) begin
      fail($sformatf("watchdog after %0d cycles, %0d of %0d output beats seen", cycle, out_index, expect_count));
    end
  end

  // Output beat check
  function automatic void check_output_beat();
    logic [131:0] expected;
    bit last_due;
    if (out_index >= expect_count) begin
      fail($sformatf("unexpected output beat %0d at cycle %0d: %h last %b", out_index, cycle, m_axis_tdata, m_axis_tlast));
      return;
    end
    expected = expect_beats[out_index];
    last_due = (row_beat == row_beats - 1);
    assert (m_axis_tlast === last_due)
      else fail($sformatf("TLAST %b on beat %0d of row %0d at cycle %0d, rows are %0d beats", m_axis_tlast, row_beat, rows_out, cycle, row_beats));
    if (m_axis_tdata !== expected[127:0] || m_axis_tlast !== expected[128]) begin
      fail($sformatf("output beat %0d (row %0d beat %0d) at cycle %0d: expected %h last %b, seen %h last %b",
                     out_index, rows_out, row_beat, cycle, expected[127:0], expected[128], m_axis_tdata, m_axis_tlast));
      return;
    end
    out_index = out_index + 1;
    if (m_axis_tlast) begin
      if (rows_out < ROW_LIMIT) begin
        row_end_cycle[rows_out] = cycle;
      end
      note($sformatf("output row %0d correct (%0d beats)", rows_out, row_beats));
      rows_out = rows_out + 1;
      row_beat = 0;
    end else begin
      row_beat = row_beat + 1;
    end
  endfunction

  // Output monitor and hold assertion
  always @(posedge clk) begin
    if (checking) begin
      if (held_valid && rst_n) begin
        assert (m_axis_tvalid) else fail($sformatf("m_axis beat withdrawn before it was taken, cycle %0d", cycle));
        assert (m_axis_tdata === held_data && m_axis_tlast === held_last)
          else fail($sformatf("m_axis beat changed before it was taken, cycle %0d: %h became %h", cycle, held_data, m_axis_tdata));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check_output_beat();
      end
      held_valid = rst_n && m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
    end
  end

  // Input monitor
  always @(posedge clk) begin
    if (checking && s_axis_tvalid && s_axis_tready) begin
      beats_taken = beats_taken + 1;
    end
  end

  // Core reset assertion
  always @(posedge clk) begin
    if (rst_n) begin
      core_reset_edges = 0;
    end else begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= CORE_RESET_ENTRY) begin
        assert (!s_axis_tready && !m_axis_tvalid)
          else fail($sformatf("stream port active in core reset, edge %0d: s_axis_tready %b m_axis_tvalid %b",
                              core_reset_edges, s_axis_tready, m_axis_tvalid));
      end
    end
  end

  // APB reset assertion
  always @(posedge pclk) begin
    if (presetn) begin
      apb_reset_edges = 0;
    end else begin
      apb_reset_edges = apb_reset_edges + 1;
      if (apb_reset_edges >= APB_RESET_ENTRY) begin
        assert (!apb_pready) else fail($sformatf("apb_pready high in APB reset, pclk edge %0d", apb_reset_edges));
      end
    end
  end

  // Output ready
  always @(negedge clk) begin
    case (ready_mode)
      READY_LOW: begin
        m_axis_tready = 1'b0;
      end
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          m_axis_tready = 1'b0;
        end else if ($urandom_range(99) < 6) begin
          stall_left = $urandom_range(24);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = 1'b1;
        end
      end
      default: begin
        m_axis_tready = 1'b1;
      end
    endcase
  end

  // Case files
  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};

    // Fill with a value that no line holds
    foreach (case_counts[index]) begin
      case_counts[index] = '1;
    end
    foreach (expect_regs[index]) begin
      expect_regs[index] = '1;
    end
    foreach (stream_beats[index]) begin
      stream_beats[index] = '1;
    end
    foreach (expect_beats[index]) begin
      expect_beats[index] = '1;
    end

    // Read the files
    $readmemh({folder, "/count.hex"}, case_counts);
    $readmemh({folder, "/regs.hex"}, expect_regs);
    stream_count = int'(case_counts[0]);
    expect_count = int'(case_counts[1]);
    if (case_counts[0] > STREAM_DEPTH || case_counts[1] > EXPECT_DEPTH || case_counts[0] == 0) begin
      fail($sformatf("case %s in %s missing, or its counts %h %h out of range", name, case_root, case_counts[0], case_counts[1]));
      return;
    end
    $readmemh({folder, "/stream.hex"}, stream_beats);
    $readmemh({folder, "/expect.hex"}, expect_beats);

    // Check the files against count.hex
    for (int index = 0; index < stream_count; index++) begin
      if (stream_beats[index][131:129] != 3'b000) begin
        fail($sformatf("case %s stream.hex line %0d missing or malformed", name, index));
        return;
      end
    end
    if (stream_count < STREAM_DEPTH && stream_beats[stream_count] !== '1) begin
      fail($sformatf("case %s stream.hex longer than count.hex says", name));
      return;
    end
    for (int index = 0; index < expect_count; index++) begin
      if (expect_beats[index][131:129] != 3'b000) begin
        fail($sformatf("case %s expect.hex line %0d missing or malformed", name, index));
        return;
      end
    end
    if (expect_count < EXPECT_DEPTH && expect_beats[expect_count] !== '1) begin
      fail($sformatf("case %s expect.hex longer than count.hex says", name));
      return;
    end
    if (expect_regs[2] === '1) begin
      fail($sformatf("case %s regs.hex short", name));
      return;
    end

    // Take the row length from the first TLAST
    row_beats = 0;
    for (int index = 0; index < expect_count; index++) begin
      if (expect_beats[index][128]) begin
        row_beats = index + 1;
        break;
      end
    end
    if (expect_count > 0 && (row_beats == 0 || row_beats % 2 != 0 || expect_count % row_beats != 0)) begin
      fail($sformatf("case %s has no whole output rows", name));
      return;
    end
    note($sformatf("case %s: %0d input beats, %0d output beats, %0d-beat rows (LANES %0d), ERROR %h ROWS_DONE %0d JOBS_DONE %0d",
                   name, stream_count, expect_count, row_beats, row_beats / 2, expect_regs[0], expect_regs[1], expect_regs[2]));
  endtask

  // Packet layout
  function automatic int packet_start(input int packet);
    int found;
    found = 0;
    if (packet == 0) begin
      return 0;
    end
    for (int index = 0; index < stream_count; index++) begin
      if (stream_beats[index][128]) begin
        found = found + 1;
        if (found == packet) begin
          return index + 1;
        end
      end
    end
    return -1;
  endfunction

  function automatic bit is_job_header(input int index);
    return index >= 0 && index < stream_count && stream_beats[index][31:8] == SIGNATURE && stream_beats[index][7:0] == TYPE_JOB;
  endfunction

  // APB master
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output int waits);
    // Setup phase
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);

    // Access phase
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits = waits + 1;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s at %h never completed", write ? "write" : "read", address));
        return;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;

    // Idle
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int waits;
    apb_transfer(1'b0, address, 32'd0, data, error, waits);
    if (error) begin
      fail($sformatf("APB read at %h gave pslverr", address));
    end
    if (waits != 0) begin
      fail($sformatf("APB read at %h took %0d wait states", address, waits));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int waits;
    apb_transfer(1'b1, address, data, unused, error, waits);
    if (error) begin
      fail($sformatf("APB write of %h at %h gave pslverr", data, address));
    end
    if (waits != 0 && address != ADDR_ERROR) begin
      fail($sformatf("APB write at %h took %0d wait states", address, waits));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h at %h, expected %h under mask %h", what, data, address, expected, mask));
    end
  endtask

  task automatic expect_refused(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    int waits;
    apb_transfer(write, address, data, read_data, error, waits);
    if (!error) begin
      fail($sformatf("APB %s at %h gave no pslverr", write ? "write" : "read", address));
    end
    if (waits != 0) begin
      fail($sformatf("refused APB access at %h took %0d wait states", address, waits));
    end
    if (!write && read_data !== 32'd0) begin
      fail($sformatf("refused read at %h returned %h, not 0", address, read_data));
    end
  endtask

  // Input stream driver
  task automatic drive_stream(input int first, input int last, input int gap_percent);
    int index;
    bit offered;
    index = first;
    offered = 1'b0;
    while (index <= last) begin
      @(negedge clk);

      // Insert a gap between beats
      if (!offered && !stream_stop && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        s_axis_tvalid = 1'b0;
        continue;
      end

      // Offer the beat, and leave it on offer when told to stop
      s_axis_tvalid = 1'b1;
      s_axis_tdata = stream_beats[index][127:0];
      s_axis_tlast = stream_beats[index][128];
      if (stream_stop) begin
        return;
      end
      @(posedge clk);
      offered = !s_axis_tready;
      if (s_axis_tready) begin
        index = index + 1;
      end
    end
  endtask

  task automatic idle_stream();
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Run start and end
  task automatic start_run(input string name, input bit enable);
    load_case(name);
    if (failed) begin
      return;
    end

    // Hold both resets
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    note($sformatf("resets released, clk period %0.4f ns", period_ns));
    repeat (6) @(posedge pclk);

    // Enable header parsing
    if (enable) begin
      apb_write(ADDR_CONTROL, 32'd1);
      note("ENABLE set");
    end
  endtask

  task automatic check_registers();
    logic [31:0] error_flags;
    logic [31:0] rows_done;
    logic [31:0] jobs_done;
    apb_read(ADDR_ERROR, error_flags);
    apb_read(ADDR_ROWS_DONE, rows_done);
    apb_read(ADDR_JOBS_DONE, jobs_done);
    note($sformatf("registers: ERROR %h ROWS_DONE %0d JOBS_DONE %0d", error_flags, rows_done, jobs_done));
    if (error_flags !== expect_regs[0]) begin
      fail($sformatf("ERROR reads %h, expected %h", error_flags, expect_regs[0]));
    end
    if (rows_done !== expect_regs[1]) begin
      fail($sformatf("ROWS_DONE reads %0d, expected %0d", rows_done, expect_regs[1]));
    end
    if (jobs_done !== expect_regs[2]) begin
      fail($sformatf("JOBS_DONE reads %0d, expected %0d", jobs_done, expect_regs[2]));
    end
  endtask

  task automatic finish_case();
    logic [31:0] status;
    int polls;

    // Wait for every expected beat
    wait (out_index >= expect_count);
    note($sformatf("all %0d output beats correct", expect_count));

    // Wait for the last job to retire
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls = polls + 1;
      if (polls > 64) begin
        fail($sformatf("JOB_ACTIVE still high after the last row, STATUS %h", status));
        return;
      end
    end while (status[0]);

    // Watch for extra beats
    repeat (QUIET_CYCLES) @(posedge clk);
    check_registers();
  endtask

  task automatic pass();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Runs
  task automatic run_plain(input string name, input int gap_percent);
    start_run(name, 1'b1);
    drive_stream(0, stream_count - 1, gap_percent);
    idle_stream();
    note($sformatf("all %0d input beats sent", stream_count));
    finish_case();
  endtask

  task automatic run_workload();
    longint span;
    longint divisor;
    int rows;
    real per_point;
    run_plain("workload", 0);
    rows = rows_out;
    if (rows < 2 || rows > ROW_LIMIT) begin
      fail($sformatf("workload gave %0d rows, too few for the figure", rows));
      return;
    end

    // Report the figures
    span = row_end_cycle[rows - 1] - row_end_cycle[0];
    divisor = 16 * (longint'(rows) - 1);
    per_point = real'(span) / real'(divisor);
    if (span % divisor == 0) begin
      $display("FIGURE cycles_per_source_point %0d", span / divisor);
    end else begin
      $display("FIGURE cycles_per_source_point %0.3f", per_point);
    end
    $display("FIGURE pixels_per_pass %0d", 4 * row_beats);
    if (per_point > 256.0) begin
      fail($sformatf("%0.3f cycles per source point, above 256", per_point));
    end
  endtask

  task automatic run_backpressure();
    longint offered_at;
    ready_mode = READY_LOW;
    start_run("stall", 1'b1);
    fork
      begin
        drive_stream(0, stream_count - 1, 0);
        idle_stream();
        note($sformatf("all %0d input beats sent", stream_count));
      end
      begin
        // Hold the output past two passes
        do begin
          @(posedge clk);
        end while (!m_axis_tvalid);
        offered_at = cycle;
        note("first output beat offered, output held");
        repeat (LONG_STALL) @(posedge clk);
        if (!m_axis_tvalid || out_index != 0) begin
          fail("output beat not held through the long stall");
        end
        note($sformatf("output released after %0d cycles held (%0d in all)", cycle - offered_at, cycle));

        // Stall at random for the rest
        ready_mode = READY_RANDOM;
      end
    join
    finish_case();
  endtask

  task automatic run_impulse();
    logic [31:0] intensity;
    int peak_pixel;
    logic [31:0] peak;
    run_plain("impulse", 0);

    // Report where the response lands
    for (int row = 0; row < expect_count / row_beats; row++) begin
      peak = 0;
      peak_pixel = -1;
      for (int pixel = 0; pixel < 4 * row_beats; pixel++) begin
        intensity = expect_beats[row * row_beats + pixel / 4][32 * (pixel % 4) +: 32];
        if (intensity != 0) begin
          note($sformatf("impulse response: row %0d pixel %0d intensity %0d", row, pixel, intensity));
        end
        if (intensity > peak) begin
          peak = intensity;
          peak_pixel = pixel;
        end
      end
      note($sformatf("impulse response: row %0d peak at pixel %0d", row, peak_pixel));
    end
  endtask

  task automatic run_malformed();
    run_plain("malformed", 0);
    note($sformatf("last row of the last good job out at cycle %0d, engine not hung", row_end_cycle[rows_out - 1]));
  endtask

  task automatic run_apb();
    logic [31:0] status;
    logic [11:0] refused [10];
    logic [11:0] read_only [4];
    bit seen_active;
    bit seen_kernel_invalid;
    bit seen_kernel_valid;
    bit stream_done;
    int first_end;
    start_run("malformed", 1'b0);

    // Check the reset values
    expect_read(ADDR_CONTROL, '1, 32'd0, "CONTROL after reset");
    expect_read(ADDR_STATUS, '1, CORE_READY, "STATUS after reset");
    expect_read(ADDR_ERROR, '1, 32'd0, "ERROR after reset");
    expect_read(ADDR_ROWS_DONE, '1, 32'd0, "ROWS_DONE after reset");
    expect_read(ADDR_JOBS_DONE, '1, 32'd0, "JOBS_DONE after reset");
    expect_read(ADDR_ID, '1, {SIGNATURE, 8'(row_beats / 2)}, "ID");
    note("reset values and ID correct");

    // Check CONTROL
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_read(ADDR_CONTROL, '1, 32'd1, "CONTROL after writing all ones");
    apb_write(ADDR_CONTROL, 32'd0);
    expect_read(ADDR_CONTROL, '1, 32'd0, "CONTROL after writing 0");
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_read(ADDR_CONTROL, '1, 32'd0, "CONTROL after writing all but bit 0");
    apb_write(ADDR_CONTROL, 32'd1);
    expect_read(ADDR_CONTROL, '1, 32'd1, "CONTROL after writing 1");
    note("CONTROL read and write correct");

    // Refuse unaligned and unmapped addresses
    refused = '{12'h005, 12'h006, 12'h007, 12'h001, 12'h00E, 12'h018, 12'h01C, 12'h404, 12'h804, 12'hFFC};
    foreach (refused[index]) begin
      expect_refused(1'b1, refused[index], 32'd0);
      expect_refused(1'b0, refused[index], 32'd0);
    end
    expect_read(ADDR_CONTROL, '1, 32'd1, "CONTROL after refused writes");
    note("unaligned and unmapped addresses refused");

    // Refuse writes to read-only registers
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ROWS_DONE, ADDR_JOBS_DONE};
    foreach (read_only[index]) begin
      expect_refused(1'b1, read_only[index], 32'hFFFF_FFFF);
    end
    expect_read(ADDR_ID, '1, {SIGNATURE, 8'(row_beats / 2)}, "ID after a refused write");
    expect_read(ADDR_STATUS, '1, CORE_READY, "STATUS after a refused write");
    expect_read(ADDR_ROWS_DONE, '1, 32'd0, "ROWS_DONE after a refused write");
    expect_read(ADDR_JOBS_DONE, '1, 32'd0, "JOBS_DONE after a refused write");
    expect_read(ADDR_CONTROL, '1, 32'd1, "CONTROL after refused writes");
    expect_read(ADDR_ERROR, '1, 32'd0, "ERROR after refused writes");
    note("read-only registers refuse writes");

    // Set HEADER with the first malformed packet
    first_end = packet_start(1) - 1;
    drive_stream(0, first_end, 0);
    idle_stream();
    repeat (6) @(posedge pclk);
    expect_read(ADDR_ERROR, '1, 32'd1, "ERROR after a bad signature");

    // Clear it
    apb_write(ADDR_ERROR, 32'd0);
    expect_read(ADDR_ERROR, '1, 32'd1, "ERROR after writing 0");
    apb_write(ADDR_ERROR, 32'd1);
    expect_read(ADDR_ERROR, '1, 32'd0, "ERROR read straight after clearing HEADER");
    apb_write(ADDR_ERROR, 32'd1);
    apb_write(ADDR_ERROR, 32'h3F);
    expect_read(ADDR_ERROR, '1, 32'd0, "ERROR after two clears back to back");
    note("HEADER set and cleared");

    // Run the rest while polling STATUS
    seen_active = 1'b0;
    seen_kernel_invalid = 1'b0;
    seen_kernel_valid = 1'b0;
    stream_done = 1'b0;
    fork
      begin
        drive_stream(first_end + 1, stream_count - 1, 0);
        idle_stream();
        note($sformatf("all %0d input beats sent", stream_count));
        wait (out_index >= expect_count);
        stream_done = 1'b1;
      end
      begin
        while (!stream_done && !failed) begin
          apb_read(ADDR_STATUS, status);
          if (!status[2] || status[31:3] != 0) begin
            fail($sformatf("STATUS reads %h in normal operation", status));
          end
          seen_active = seen_active | status[0];
          seen_kernel_invalid = seen_kernel_invalid | !status[1];
          seen_kernel_valid = seen_kernel_valid | (seen_kernel_invalid & status[1]);
        end
      end
    join
    if (!seen_active || !seen_kernel_invalid || !seen_kernel_valid) begin
      fail($sformatf("STATUS bits not seen: JOB_ACTIVE %b, KERNEL_VALID low %b then high %b",
                     seen_active, seen_kernel_invalid, seen_kernel_valid));
    end
    note("STATUS showed JOB_ACTIVE, and KERNEL_VALID low then high");
    finish_case();

    // Clear one flag, then the rest
    apb_write(ADDR_ERROR, 32'd1);
    expect_read(ADDR_ERROR, '1, expect_regs[0] & ~32'd1, "ERROR after clearing HEADER alone");
    apb_write(ADDR_ERROR, 32'hFFFF_FFFF);
    expect_read(ADDR_ERROR, '1, 32'd0, "ERROR after clearing all flags");
    expect_read(ADDR_STATUS, '1, CORE_READY | KERNEL_VALID, "STATUS when idle");
    note("flags cleared one at a time");
  endtask

  task automatic run_core_reset();
    int job_header;
    int edges;
    int cut_beats;
    start_run("workload", 1'b1);
    job_header = packet_start(2);
    if (!is_job_header(job_header) || job_header + 30 >= stream_count) begin
      fail("workload case has no second job to cut");
      return;
    end

    // Stream into the second job and wait for output
    drive_stream(0, job_header + 20, 0);
    idle_stream();
    note("second job partly sent, waiting for the first row");
    wait (out_index >= 1);

    // Trickle input while the row leaves
    fork
      drive_stream(job_header + 21, stream_count - 1, 80);
    join_none
    wait (out_index >= 4);

    // Hold a beat on each port
    ready_mode = READY_LOW;
    @(negedge clk);
    stream_stop = 1'b1;
    do begin
      @(posedge clk);
    end while (!m_axis_tvalid);
    if (out_index % row_beats == 0 || beats_taken >= longint'(stream_count)) begin
      fail("core reset not in the middle of an output row and an input packet");
      return;
    end

    // Assert the core reset between clock edges
    #(clock_half * 0.6);
    rst_n = 1'b0;
    note($sformatf("core reset asserted after %0d input beats and %0d output beats, a beat held on each port",
                   beats_taken, out_index));
    edges = 0;
    do begin
      @(posedge clk);
      edges = edges + 1;
    end while (m_axis_tvalid || s_axis_tready);
    note($sformatf("stream ports quiet from edge %0d of the core reset", edges));
    ready_mode = READY_HIGH;
    fork
      begin
        // Read the registers while the core is held
        repeat (60) @(posedge clk);
        expect_read(ADDR_STATUS, '1, 32'd0, "STATUS in core reset");
        expect_read(ADDR_ROWS_DONE, '1, 32'd0, "ROWS_DONE in core reset");
        expect_read(ADDR_JOBS_DONE, '1, 32'd0, "JOBS_DONE in core reset");
        expect_read(ADDR_ERROR, '1, 32'd0, "ERROR in core reset");
        expect_read(ADDR_CONTROL, '1, 32'd1, "CONTROL in core reset");
        note("STATUS, counts and flags 0, ENABLE 1 in core reset");
      end
      begin
        // Switch to the next case once the ports are quiet
        repeat (CORE_RESET_ENTRY + 4) @(posedge clk);
        @(negedge clk);
        cut_beats = out_index;
        note($sformatf("%0d output beats before the cut, all a correct prefix of workload", cut_beats));
        load_case("reset_after");
        out_index = 0;
        rows_out = 0;
        row_beat = 0;
        beats_taken = 0;
        repeat (200) @(posedge clk);
      end
    join
    if (failed) begin
      return;
    end

    // Release the core reset with a header on offer
    @(negedge clk);
    rst_n = 1'b1;
    stream_stop = 1'b0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = stream_beats[0][127:0];
    s_axis_tlast = stream_beats[0][128];
    edges = 0;
    forever begin
      @(posedge clk);
      if (s_axis_tready) begin
        break;
      end
      edges = edges + 1;
      if (edges > 20) begin
        fail("s_axis_tready stayed low after the core reset");
        return;
      end
    end
    note($sformatf("first beat taken at edge %0d after rst_n was sampled high", edges));
    if (edges < FIRST_BEAT_EARLIEST || edges > FIRST_BEAT_LATEST) begin
      fail($sformatf("first beat after the core reset taken at edge %0d, outside %0d to %0d",
                     edges, FIRST_BEAT_EARLIEST, FIRST_BEAT_LATEST));
      return;
    end

    // Run the new case whole
    fork
      begin
        drive_stream(1, stream_count - 1, 0);
        idle_stream();
        note($sformatf("all %0d input beats sent", stream_count));
      end
      begin
        repeat (8) @(posedge pclk);
        expect_read(ADDR_STATUS, CORE_READY, CORE_READY, "CORE_READY after core reset");
        expect_read(ADDR_CONTROL, '1, 32'd1, "CONTROL after core reset");
        note("CORE_READY 1 and ENABLE 1 after core reset");
      end
    join
    finish_case();
    fill_ring();
    pulse_in_results();
  endtask

  task automatic fill_ring();
    int header;
    int job_rows;
    longint taken_before;
    longint payload_taken;
    int fewest;
    int most;

    // Switch to the long job
    load_case("ringfull");
    if (failed) begin
      return;
    end
    header = packet_start(1);
    job_rows = int'(stream_beats[header][47:32]);
    if (!is_job_header(header) || job_rows < RING_ROWS + 4) begin
      fail("ringfull case has no job longer than the mask ring");
      return;
    end
    out_index = 0;
    rows_out = 0;
    row_beat = 0;

    // Load its kernel set
    drive_stream(0, header - 1, 0);
    idle_stream();
    note("ringfull kernel set sent");

    // Stream the job with gaps and the output held
    ready_mode = READY_LOW;
    taken_before = beats_taken;
    fork
      drive_stream(header, stream_count - 1, RING_GAPS);
    join_none
    repeat (RING_FILL_CYCLES) @(posedge clk);
    while (s_axis_tready) begin
      @(posedge clk);
    end

    // Check where the input stopped
    // The two windows sent during the first pass free up to two rows. The parser stops on the
    // first beat of a row, so the skid buffer holds exactly two beats past a whole row, also
    // when a gap had emptied it.
    payload_taken = beats_taken - taken_before - 1;
    note($sformatf("mask ring full with the output held: %0d beats of a %0d-row job taken", payload_taken, job_rows));
    fewest = 4 * RING_ROWS + SKID_DEPTH;
    most = 4 * (RING_ROWS + 2) + SKID_DEPTH;
    if (payload_taken < longint'(fewest) || payload_taken > longint'(most)) begin
      fail($sformatf("input stopped after %0d beats of the long job, expected %0d to %0d", payload_taken, fewest, most));
      return;
    end
    if (payload_taken % 4 != SKID_DEPTH) begin
      fail($sformatf("input stopped %0d beats past a whole row, expected %0d in the skid buffer", payload_taken % 4, SKID_DEPTH));
      return;
    end

    // Release the output and check the first rows
    ready_mode = READY_RANDOM;
    wait (rows_out >= RING_CHECK_ROWS);
    note($sformatf("first %0d rows of the long job correct, %0d beats taken", rows_out, beats_taken - taken_before));

    // Cut the job with a core reset
    @(negedge clk);
    stream_stop = 1'b1;
    rst_n = 1'b0;
    repeat (2 * CORE_RESET_ENTRY) @(posedge clk);
    ready_mode = READY_HIGH;
    @(negedge clk);
    rst_n = 1'b1;
    stream_stop = 1'b0;
    idle_stream();
    repeat (QUIET_CYCLES) @(posedge clk);
    expect_read(ADDR_STATUS, '1, CORE_READY, "STATUS after cutting the long job");
    expect_read(ADDR_ERROR, '1, 32'd0, "ERROR after cutting the long job");
    expect_read(ADDR_ROWS_DONE, '1, 32'd0, "ROWS_DONE after cutting the long job");
    note("long job cut by a core reset, engine idle");
  endtask

  // Time the first output beat of a lone job from its last input beat
  task automatic lone_job(output longint lead);
    longint last_beat;
    load_case("reset_after");
    if (failed) begin
      return;
    end
    out_index = 0;
    rows_out = 0;
    row_beat = 0;
    drive_stream(0, stream_count - 1, 0);
    last_beat = cycle;
    idle_stream();
    wait (out_index >= 1);
    lead = cycle - last_beat;
  endtask

  task automatic pulse_in_results();
    longint lead;
    longint second_lead;
    longint pulse_at;

    // Run a lone job to learn when its results leave the tiles
    watchdog_limit = cycle + PULSE_CYCLES;
    lone_job(lead);
    finish_case();
    if (failed) begin
      return;
    end
    note($sformatf("lone job's first output beat %0d cycles after its last input beat", lead));

    // Send it again, and hold rst_n low for one cycle while the first tile sends its result bytes
    load_case("reset_after");
    out_index = 0;
    rows_out = 0;
    row_beat = 0;
    drive_stream(0, stream_count - 1, 0);
    pulse_at = cycle + lead - RESULT_LEAD;
    idle_stream();
    while (cycle < pulse_at) begin
      @(posedge clk);
    end

    // Refuse every output beat from here, since the reset cuts the row before its first beat
    expect_count = 0;
    #(clock_half * 0.6);
    rst_n = 1'b0;
    @(posedge clk);
    #(clock_half * 0.6);
    rst_n = 1'b1;
    note($sformatf("rst_n low for one cycle, %0d cycles before the row's first beat", RESULT_LEAD));

    // Check that the core is idle with no kernel set and its counts cleared
    repeat (QUIET_CYCLES) @(posedge clk);
    expect_read(ADDR_STATUS, '1, CORE_READY, "STATUS after a one-cycle core reset");
    expect_read(ADDR_ROWS_DONE, '1, 32'd0, "ROWS_DONE after a one-cycle core reset");
    expect_read(ADDR_JOBS_DONE, '1, 32'd0, "JOBS_DONE after a one-cycle core reset");

    // Run the lone job whole, in its usual time
    lone_job(second_lead);
    if (failed) begin
      return;
    end
    if (second_lead != lead) begin
      fail($sformatf("first output beat %0d cycles after the last input beat following a one-cycle core reset, expected %0d",
                     second_lead, lead));
      return;
    end
    finish_case();
    note("lone job correct after a one-cycle core reset in a result transfer");
  endtask

  task automatic run_apb_reset();
    longint taken_before;
    bit second_sent;
    int first_job;
    int second_job;
    int first_rows;
    logic [31:0] data;
    logic error;
    int waits;
    start_run("presetn", 1'b1);
    first_job = packet_start(1);
    second_job = packet_start(2);
    if (!is_job_header(first_job) || !is_job_header(second_job)) begin
      fail("presetn case does not hold two jobs after its kernel");
      return;
    end
    first_rows = int'(stream_beats[first_job][47:32]) - 15;

    // Stream into the first job
    drive_stream(0, first_job + 10, 0);
    fork
      begin
        drive_stream(first_job + 11, second_job - 1, 50);
        idle_stream();
        note("first job sent");
      end
      begin
        // Reset the APB domain alone
        #3.1;
        presetn = 1'b0;
        note("APB reset asserted in the first job's packet");

        // Try an access, which must not complete
        repeat (APB_RESET_ENTRY) @(posedge pclk);
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_paddr = ADDR_ERROR;
        @(negedge pclk);
        apb_penable = 1'b1;
        repeat (4) @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;

        // Release, and access in the first cycle after
        @(negedge pclk);
        presetn = 1'b1;
        apb_transfer(1'b0, ADDR_CONTROL, 32'd0, data, error, waits);
        note($sformatf("first access after APB reset took %0d wait states", waits));
        if (error || data !== 32'd0) begin
          fail($sformatf("CONTROL after APB reset reads %h with pslverr %b, expected 0", data, error));
        end
        if (waits > APB_RESET_WAITS) begin
          fail($sformatf("first access after APB reset took %0d wait states, above %0d", waits, APB_RESET_WAITS));
        end
      end
    join

    // Offer the second job while ENABLE is 0
    taken_before = beats_taken;
    second_sent = 1'b0;
    fork
      begin
        drive_stream(second_job, stream_count - 1, 0);
        idle_stream();
        second_sent = 1'b1;
      end
    join_none
    wait (rows_out >= first_rows);
    note($sformatf("first job's %0d rows correct", first_rows));
    repeat (QUIET_CYCLES) @(posedge clk);

    // Check that the header waits
    if (beats_taken - taken_before != longint'(SKID_DEPTH)) begin
      fail($sformatf("%0d beats taken while ENABLE is 0, expected the %0d that fill the skid buffer", beats_taken - taken_before, SKID_DEPTH));
      return;
    end
    expect_read(ADDR_CONTROL, '1, 32'd0, "CONTROL before re-enabling");
    expect_read(ADDR_STATUS, JOB_ACTIVE, 32'd0, "JOB_ACTIVE with the second header waiting");
    expect_read(ADDR_ROWS_DONE, '1, 32'(first_rows), "ROWS_DONE with the second header waiting");
    expect_read(ADDR_JOBS_DONE, '1, 32'd1, "JOBS_DONE with the second header waiting");
    note($sformatf("second header waiting, %0d beats in the skid buffer", beats_taken - taken_before));

    // Enable again and run the rest
    apb_write(ADDR_CONTROL, 32'd1);
    note("ENABLE set again");
    wait (second_sent);
    note($sformatf("all %0d input beats sent", stream_count));
    finish_case();
  endtask

  // Main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Hold every input at rest
    failed = 1'b0;
    cycle = 0;
    watchdog_limit = 60000;
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    checking = 1'b0;
    out_index = 0;
    rows_out = 0;
    row_beat = 0;
    held_valid = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    beats_taken = 0;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    stream_stop = 1'b0;
    ready_mode = READY_HIGH;
    stall_left = 0;
    row_beats = 2;
    stream_count = 0;
    expect_count = 0;
    note($sformatf("run %s, seed %0d", test_name, seed));

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "gaps": run_plain("gaps", 35);
      "impulse": run_impulse();
      "malformed": run_malformed();
      "apb": run_apb();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      default: run_plain(test_name, 0);
    endcase
    pass();
  end

endmodule
