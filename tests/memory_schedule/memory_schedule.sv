// Memory schedule checker

module memory_schedule_check;

  localparam int TAP_BEATS = 1024;
  localparam int WEIGHT_BEATS = 2;
  localparam int BANK_TAP_BEATS = 512;
  localparam int ROW_BEATS = 4;
  localparam int WINDOW_ROWS = 16;
  localparam int PASS_TAPS = 4096;
  localparam int TAPS_PER_READ = 8;
  localparam int REPORT_LIMIT = 10;

  localparam int BEAT_NONE = 0;
  localparam int BEAT_KERNEL = 1;
  localparam int BEAT_JOB = 2;

  typedef struct {
    int     rows;
    int     partial;
    int     writes;
    int     windows;
    bit     busy;
    bit     cut;
    longint row16_at;
    longint last_row_at;
    longint load_at;
    longint pass_at;
    longint tlast_at;
    int     load_reads;
    int     load_writes;
    int     load_cycles;
  } job_record;

  typedef struct {
    int     taps;
    int     low_writes;
    int     high_writes;
    longint start_at;
  } kernel_record;

  typedef struct {
    int job;
    bit first;
    bit last;
  } window_record;

  // Bounds from the make file
  int window_reads;
  int idle_bound;
  int writing_bound;

  // Records
  job_record    jobs [$];
  kernel_record kernels [$];
  window_record windows [$];
  window_record passes [$];
  int           faults;
  longint       now;

  // Stream state
  bit       kernel_open;
  int       tap;
  int       row_position;
  int       row_writes;
  int       ring_row;
  int       previous_kind;
  int       previous_position;
  bit       previous_expect;
  bit       previous_row_end;
  int       previous_bank;
  int       previous_address;

  // Feeder and sequencer state
  int       feeder_job;
  bit       load_open;
  int       load_job;
  longint   load_at;
  int       load_reads;
  int       load_writes;
  int       load_cycles;
  int       loads_checked;
  bit       pass_open;
  int       pass_taps;
  int       pass_reads [2];
  int       passes_checked;

  // Design signals
  logic             reset_n;
  logic             header_take;
  logic             kernel_header;
  logic             job_start;
  logic             kernel_take;
  logic             job_take;
  logic             mask_enable;
  logic             mask_write;
  logic [7:0]       mask_address;
  logic [1:0]       kernel_enable;
  logic [1:0]       kernel_write;
  logic [1:0][7:0]  kernel_address;
  logic             load_start;
  logic             window_done;
  logic             loading;
  logic             window_last;
  logic             queue_pop;
  logic             token_valid;
  logic             shadow_free;
  logic             pass_start;
  logic             issue_valid;
  logic             output_last;

  assign reset_n = aerial_engine_tb.dut.core_reset_n;
  assign header_take = aerial_engine_tb.dut.u_stream_input.header_take;
  assign kernel_header = aerial_engine_tb.dut.u_stream_input.kernel_header;
  assign job_start = aerial_engine_tb.dut.u_stream_input.job_start;
  assign kernel_take = aerial_engine_tb.dut.u_stream_input.kernel_take;
  assign job_take = aerial_engine_tb.dut.u_stream_input.job_take;
  assign mask_enable = aerial_engine_tb.dut.u_mask_ring.u_sram.u_macro.ce_in;
  assign mask_write = aerial_engine_tb.dut.u_mask_ring.u_sram.u_macro.we_in;
  assign mask_address = aerial_engine_tb.dut.u_mask_ring.u_sram.u_macro.addr_in;
  assign kernel_enable[0] = aerial_engine_tb.dut.u_kernel_store.g_bank[0].u_sram.u_macro.ce_in;
  assign kernel_write[0] = aerial_engine_tb.dut.u_kernel_store.g_bank[0].u_sram.u_macro.we_in;
  assign kernel_address[0] = aerial_engine_tb.dut.u_kernel_store.g_bank[0].u_sram.u_macro.addr_in;
  assign kernel_enable[1] = aerial_engine_tb.dut.u_kernel_store.g_bank[1].u_sram.u_macro.ce_in;
  assign kernel_write[1] = aerial_engine_tb.dut.u_kernel_store.g_bank[1].u_sram.u_macro.we_in;
  assign kernel_address[1] = aerial_engine_tb.dut.u_kernel_store.g_bank[1].u_sram.u_macro.addr_in;
  assign load_start = aerial_engine_tb.dut.u_window_feeder.load_start;
  assign window_done = aerial_engine_tb.dut.u_window_feeder.window_done;
  assign loading = aerial_engine_tb.dut.u_window_feeder.loading;
  assign window_last = aerial_engine_tb.dut.u_window_feeder.window_last;
  assign queue_pop = aerial_engine_tb.dut.u_window_feeder.queue_pop;
  assign token_valid = aerial_engine_tb.dut.u_window_feeder.token_valid;
  assign shadow_free = aerial_engine_tb.dut.u_window_feeder.shadow_free;
  assign pass_start = aerial_engine_tb.dut.u_sequencer.pass_start;
  assign issue_valid = aerial_engine_tb.dut.u_sequencer.issue_valid;
  assign output_last = aerial_engine_tb.m_axis_tvalid & aerial_engine_tb.m_axis_tready & aerial_engine_tb.m_axis_tlast;

  // Count a fault and show the first few
  function automatic void fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT)
      $error("memory-schedule: cycle %0d: %s", now, text);
    else if (faults == REPORT_LIMIT + 1)
      $display("memory-schedule: further faults counted but not shown");
  endfunction

  // Pad a table field
  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // Read the bounds
  initial begin
    faults = 0;
    if (!$value$plusargs("memory_schedule_reads=%d", window_reads) ||
        !$value$plusargs("memory_schedule_idle_bound=%d", idle_bound) ||
        !$value$plusargs("memory_schedule_writing_bound=%d", writing_bound)) begin
      $error("memory-schedule: +memory_schedule_reads, +memory_schedule_idle_bound and +memory_schedule_writing_bound are required");
      faults++;
    end
    $display("memory-schedule: %0d mask reads a window, row 16 to pass within %0d cycles with the stream idle, %0d with it writing",
             window_reads, idle_bound, writing_bound);
  end

  // Drop the work that a core reset cuts
  function automatic void cut_open_work();
    foreach (jobs[index])
      if (jobs[index].tlast_at < 0 && !jobs[index].cut) begin
        jobs[index].cut = 1'b1;
        if (row_position != 0 && index == jobs.size() - 1)
          jobs[index].partial = row_position;
      end
    feeder_job = jobs.size();
    kernel_open = 1'b0;
    row_position = 0;
    row_writes = 0;
    ring_row = 0;
    previous_kind = BEAT_NONE;
    previous_expect = 1'b0;
    previous_row_end = 1'b0;
    load_open = 1'b0;
    pass_open = 1'b0;
    windows.delete();
    passes.delete();
  endfunction

  // Check the writes against the beats taken in the cycle before
  function automatic void check_writes();
    int job;
    job = jobs.size() - 1;

    // Mask ring
    if (mask_enable === 1'b1 && mask_write === 1'b1) begin
      if (previous_kind != BEAT_JOB) begin
        fault($sformatf("mask write at %0d with no job beat taken before it", mask_address));
      end else begin
        jobs[job].writes++;
        row_writes++;
        if (!previous_expect)
          fault($sformatf("mask write on the first beat of a pair, job %0d row %0d beat %0d",
                          job, jobs[job].rows - previous_row_end, previous_position));
        else if (mask_address != previous_address)
          fault($sformatf("mask write at %0d, expected %0d", mask_address, previous_address));
      end
    end else if (previous_expect && previous_kind == BEAT_JOB) begin
      fault($sformatf("no mask write after beat %0d of job %0d row %0d", previous_position, job, jobs[job].rows - previous_row_end));
    end

    // Close a row with its second write
    if (previous_kind == BEAT_JOB && previous_row_end) begin
      if (row_writes != ROW_BEATS / 2)
        fault($sformatf("job %0d row %0d: %0d mask writes for %0d beats", job, jobs[job].rows - 1, row_writes, ROW_BEATS));
      row_writes = 0;
      jobs[job].last_row_at = now;
      // Bound only a job whose 16th row finds the feeder and sequencer idle.
      // A job queued behind another waits for that job's passes, not for the port.
      if (jobs[job].rows == WINDOW_ROWS) begin
        jobs[job].row16_at = now;
        jobs[job].busy = feeder_job != job || loading !== 1'b0 || token_valid !== 1'b0 || shadow_free !== 1'b1
                         || issue_valid !== 1'b0;
      end
    end

    // Kernel store
    for (int bank = 0; bank < 2; bank++) begin
      if (kernel_enable[bank] === 1'b1 && kernel_write[bank] === 1'b1) begin
        if (previous_kind != BEAT_KERNEL) begin
          fault($sformatf("kernel bank %0d write at %0d with no kernel beat taken before it", bank, kernel_address[bank]));
        end else begin
          if (bank == 0)
            kernels[$].low_writes++;
          else
            kernels[$].high_writes++;
          if (!previous_expect)
            fault($sformatf("kernel bank %0d write on %s beat %0d", bank,
                            previous_position < 0 ? "weight" : "the first tap beat of a pair,", previous_position));
          else if (bank != previous_bank || kernel_address[bank] != previous_address)
            fault($sformatf("kernel bank %0d write at %0d, expected bank %0d at %0d", bank, kernel_address[bank],
                            previous_bank, previous_address));
        end
      end else if (previous_expect && previous_kind == BEAT_KERNEL && bank == previous_bank) begin
        fault($sformatf("no kernel write after tap beat %0d", previous_position));
      end
    end
  endfunction

  // Close a kernel packet and count its writes
  function automatic void close_kernel();
    int taps;
    int low;
    int high;
    kernel_record record;
    record = kernels[$];
    taps = record.taps < 0 ? 0 : (record.taps > TAP_BEATS ? TAP_BEATS : record.taps);
    low = (taps > BANK_TAP_BEATS ? BANK_TAP_BEATS : taps) / 2;
    high = (taps > BANK_TAP_BEATS ? taps - BANK_TAP_BEATS : 0) / 2;
    $display("memory-schedule: kernel packet %0d from cycle %0d: %0d tap beats, %0d + %0d writes, %0d + %0d due",
             kernels.size() - 1, record.start_at, taps, record.low_writes, record.high_writes, low, high);
    if (record.low_writes != low || record.high_writes != high)
      fault($sformatf("kernel packet %0d: %0d + %0d writes for %0d tap beats, expected %0d + %0d",
                      kernels.size() - 1, record.low_writes, record.high_writes, taps, low, high));
    kernel_open = 1'b0;
  endfunction

  // Follow the beats taken in this cycle
  function automatic void follow_beats();
    job_record job;
    kernel_record kernel;
    previous_kind = BEAT_NONE;
    previous_expect = 1'b0;
    previous_row_end = 1'b0;

    // Open a packet
    if (header_take === 1'b1) begin
      if (kernel_open)
        close_kernel();
      if (jobs.size() > 0 && !jobs[$].cut && row_position != 0)
        jobs[$].partial = row_position;
      row_position = 0;
      row_writes = 0;
      if (kernel_header === 1'b1) begin
        kernel = '{taps: -WEIGHT_BEATS, low_writes: 0, high_writes: 0, start_at: now};
        kernels.push_back(kernel);
        kernel_open = 1'b1;
        tap = -WEIGHT_BEATS;
      end
      if (job_start === 1'b1) begin
        job = '{row16_at: -1, last_row_at: -1, load_at: -1, pass_at: -1, tlast_at: -1, default: 0};
        jobs.push_back(job);
      end
    end

    // Place a kernel beat
    if (kernel_take === 1'b1) begin
      previous_kind = BEAT_KERNEL;
      previous_position = tap;
      if (tap >= 0 && tap < TAP_BEATS && tap % 2 == 1) begin
        previous_expect = 1'b1;
        previous_bank = tap / BANK_TAP_BEATS;
        previous_address = (tap % BANK_TAP_BEATS) / 2;
      end
      tap++;
      if (kernel_open)
        kernels[$].taps = tap;
    end

    // Place a row beat
    if (job_take === 1'b1) begin
      previous_kind = BEAT_JOB;
      previous_position = row_position;
      if (row_position % 2 == 1) begin
        previous_expect = 1'b1;
        previous_address = (ring_row % 128) * 2 + row_position / 2;
      end
      if (row_position == ROW_BEATS - 1) begin
        previous_row_end = 1'b1;
        row_position = 0;
        ring_row = (ring_row + 1) % 256;
        jobs[$].rows++;
      end else begin
        row_position++;
      end
    end
  endfunction

  // Count the mask reads of each window load
  function automatic void follow_loads();
    bit read;
    bit write;
    window_record window;
    read = mask_enable === 1'b1 && mask_write === 1'b0;
    write = mask_enable === 1'b1 && mask_write === 1'b1;

    if (loading === 1'b1 && load_open) begin
      load_cycles++;
      load_reads += read;
      load_writes += write;
    end else if (read) begin
      fault("mask read outside a window load");
    end

    // Close the load with its window
    if (window_done === 1'b1) begin
      if (!load_open || load_job >= jobs.size()) begin
        fault("window done with no load open");
      end else begin
        loads_checked++;
        if (load_reads != window_reads)
          fault($sformatf("window load of job %0d from cycle %0d: %0d mask reads, expected %0d",
                          load_job, load_at, load_reads, window_reads));
        if (load_cycles != load_reads + load_writes)
          fault($sformatf("window load of job %0d from cycle %0d: %0d cycles for %0d reads and %0d stream writes, port idle %0d cycles",
                          load_job, load_at, load_cycles, load_reads, load_writes, load_cycles - load_reads - load_writes));
        window = '{job: load_job, first: jobs[load_job].windows == 0, last: window_last === 1'b1};
        if (window.first) begin
          jobs[load_job].load_at = load_at;
          jobs[load_job].load_reads = load_reads;
          jobs[load_job].load_writes = load_writes;
          jobs[load_job].load_cycles = load_cycles;
        end
        $display("memory-schedule: window %0d of job %0d loaded from cycle %0d to %0d: %0d reads, %0d stream writes, %0d cycles",
                 jobs[load_job].windows, load_job, load_at, now, load_reads, load_writes, load_cycles);
        jobs[load_job].windows++;
        windows.push_back(window);
      end
      load_open = 1'b0;
    end

    // Open a load
    if (load_start === 1'b1) begin
      if (load_open)
        fault("window load started while one is open");
      load_open = 1'b1;
      load_job = feeder_job;
      load_at = now;
      load_reads = 0;
      load_writes = 0;
      load_cycles = 0;
      if (feeder_job >= jobs.size())
        fault("window load started with no job received");
    end

    // Move to the next job
    if (queue_pop === 1'b1)
      feeder_job++;
  endfunction

  // Close a pass and count its kernel reads
  function automatic void close_pass();
    passes_checked++;
    if (pass_taps != PASS_TAPS || pass_reads[0] + pass_reads[1] != pass_taps / TAPS_PER_READ
        || pass_reads[0] != pass_reads[1])
      fault($sformatf("pass %0d: %0d kernel reads (%0d + %0d) for %0d taps, expected %0d + %0d for %0d",
                      passes_checked - 1, pass_reads[0] + pass_reads[1], pass_reads[0], pass_reads[1], pass_taps,
                      PASS_TAPS / TAPS_PER_READ / 2, PASS_TAPS / TAPS_PER_READ / 2, PASS_TAPS));
    pass_open = 1'b0;
  endfunction

  // Count the kernel reads of each pass and start the passes
  function automatic void follow_passes();
    window_record window;
    for (int bank = 0; bank < 2; bank++)
      if (kernel_enable[bank] === 1'b1 && kernel_write[bank] === 1'b0) begin
        if (issue_valid === 1'b1 && pass_open)
          pass_reads[bank]++;
        else
          fault($sformatf("kernel bank %0d read with no tap issued", bank));
      end
    if (issue_valid === 1'b1 && pass_open)
      pass_taps++;
    if (pass_open && pass_taps > 0 && (issue_valid !== 1'b1 || pass_start === 1'b1))
      close_pass();

    // Start a pass with the oldest window
    if (pass_start === 1'b1) begin
      if (windows.size() == 0) begin
        fault("pass started with no window loaded");
      end else begin
        window = windows.pop_front();
        if (window.first)
          jobs[window.job].pass_at = now;
        passes.push_back(window);
      end
      pass_open = 1'b1;
      pass_taps = 0;
      pass_reads = '{0, 0};
    end
  endfunction

  // Match the output rows to the passes
  function automatic void follow_output();
    window_record window;
    if (output_last === 1'b1) begin
      if (passes.size() == 0) begin
        fault("output row with no pass");
      end else begin
        window = passes.pop_front();
        if (window.last)
          jobs[window.job].tlast_at = now;
      end
    end
  endfunction

  initial begin
    kernel_open = 1'b0;
    feeder_job = 0;
    load_open = 1'b0;
    pass_open = 1'b0;
    loads_checked = 0;
    passes_checked = 0;
    row_position = 0;
    row_writes = 0;
    ring_row = 0;
    previous_kind = BEAT_NONE;
    previous_expect = 1'b0;
    previous_row_end = 1'b0;
  end

  // Step every cycle
  always @(posedge aerial_engine_tb.clk) begin
    now = aerial_engine_tb.cycle;
    if (reset_n !== 1'b1) begin
      cut_open_work();
    end else begin
      check_writes();
      follow_beats();
      follow_loads();
      follow_passes();
      follow_output();
    end
  end

  // Report each job and give the verdict
  final begin
    int free_jobs;
    int worst_idle;
    int worst_writing;
    int worst_output;
    int latency;
    int bound;
    int due_windows;
    int due_writes;
    string kind;

    if (kernel_open)
      close_kernel();
    if (jobs.size() > 0 && !jobs[$].cut && row_position != 0)
      jobs[$].partial = row_position;
    if (pass_open && pass_taps > 0)
      close_pass();

    free_jobs = 0;
    worst_idle = -1;
    worst_writing = -1;
    worst_output = -1;
    $display("memory-schedule: job  rows  writes  windows  row 16 at  load  reads  writes  cycles  stream   row 16 to pass  bound  last row to TLAST");
    foreach (jobs[index]) begin
      job_record job;
      job = jobs[index];

      // Count the writes and windows that the rows give
      due_writes = 2 * job.rows + job.partial / 2;
      due_windows = job.rows >= WINDOW_ROWS ? job.rows - WINDOW_ROWS + 1 : 0;
      if (job.writes != due_writes)
        fault($sformatf("job %0d: %0d mask writes for %0d rows and %0d beats, expected %0d", index, job.writes,
                        job.rows, job.partial, due_writes));
      if (!job.cut && job.windows != due_windows)
        fault($sformatf("job %0d: %0d windows for %0d rows, expected %0d", index, job.windows, job.rows, due_windows));

      // Bound the first pass of a job that found the engine free
      kind = "";
      latency = -1;
      bound = -1;
      if (job.pass_at >= 0 && job.row16_at >= 0) begin
        latency = int'(job.pass_at - job.row16_at);
        kind = job.load_writes == 0 ? "idle" : "writing";
        if (job.busy) begin
          kind = {kind, ", queued"};
        end else begin
          free_jobs++;
          bound = job.load_writes == 0 ? idle_bound : writing_bound;
          if (latency > bound)
            fault($sformatf("job %0d: first pass %0d cycles after row 16, above %0d with the stream %s",
                            index, latency, bound, job.load_writes == 0 ? "idle" : "writing"));

          // Each stream write during the load may cost one cycle and no more
          if (job.load_writes != 0 && latency > idle_bound + job.load_writes)
            fault($sformatf("job %0d: first pass %0d cycles after row 16, above %0d for %0d stream writes in the load",
                            index, latency, idle_bound + job.load_writes, job.load_writes));
          if (job.load_writes == 0 && latency > worst_idle)
            worst_idle = latency;
          if (job.load_writes != 0 && latency > worst_writing)
            worst_writing = latency;
        end
      end else if (!job.cut && due_windows > 0) begin
        fault($sformatf("job %0d: no first pass seen", index));
      end
      if (job.tlast_at >= 0 && job.last_row_at >= 0 && int'(job.tlast_at - job.last_row_at) > worst_output)
        worst_output = int'(job.tlast_at - job.last_row_at);
      $display("memory-schedule: %3d  %4d  %6d  %7d  %9s  %4s  %5s  %6s  %6s  %s %6s  %5s  %6s%s",
               index, job.rows, job.writes, job.windows,
               job.row16_at < 0 ? "-" : $sformatf("%0d", job.row16_at),
               job.load_at < 0 || job.row16_at < 0 ? "-" : $sformatf("+%0d", job.load_at - job.row16_at),
               job.load_at < 0 ? "-" : $sformatf("%0d", job.load_reads),
               job.load_at < 0 ? "-" : $sformatf("%0d", job.load_writes),
               job.load_at < 0 ? "-" : $sformatf("%0d", job.load_cycles),
               padded(kind == "" ? "-" : kind, 16),
               latency < 0 ? "-" : $sformatf("%0d", latency),
               bound < 0 ? "-" : $sformatf("%0d", bound),
               job.tlast_at < 0 || job.last_row_at < 0 ? "-" : $sformatf("%0d", job.tlast_at - job.last_row_at),
               job.cut ? "  cut by a reset" : "");
    end
    $display("memory-schedule: %0d kernel packets, %0d jobs, %0d window loads, %0d passes checked",
             kernels.size(), jobs.size(), loads_checked, passes_checked);
    $display("memory-schedule: worst row 16 to first pass: %s with the stream idle (bound %0d), %s with it writing (bound %0d)",
             worst_idle < 0 ? "no job" : $sformatf("%0d cycles", worst_idle), idle_bound,
             worst_writing < 0 ? "no job" : $sformatf("%0d cycles", worst_writing), writing_bound);
    $display("memory-schedule: worst last row written to last TLAST: %s",
             worst_output < 0 ? "no job" : $sformatf("%0d cycles", worst_output));

    // Fail a run that checked nothing
    if (kernels.size() == 0 || loads_checked == 0 || passes_checked == 0 || free_jobs == 0)
      fault("no kernel packet, window load, pass or job on a free engine seen");

    if (faults == 0) begin
      $display("memory-schedule: passed");
    end else begin
      $display("memory-schedule: FAILED, %0d faults", faults);
      $error("memory-schedule: FAILED");
    end
  end

endmodule

bind aerial_engine_tb memory_schedule_check memory_schedule ();
