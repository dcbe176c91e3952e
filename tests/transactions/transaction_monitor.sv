// Transaction monitor

module transaction_monitor #(
  parameter int JOB_LIMIT = 64,
  parameter int PASS_LIMIT = 512
) (
  input logic         clk,
  input logic         pclk,
  input logic         core_reset_n,

  // Ports
  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic [127:0] m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tlast,
  input logic         m_axis_tready,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,

  // Stream input
  input logic         job_start,
  input logic         job_push,
  input logic         beat_take,
  input logic [1:0]   jobs_outstanding,
  input logic [7:0]   receive_row,
  input logic [7:0]   written_row,

  // Window feeder and sequencer
  input logic         loading,
  input logic         token_valid,
  input logic         window_done,
  input logic [7:0]   row_pointer,
  input logic         pass_start,
  input logic         issue_valid,

  // Result collector and output FIFO
  input logic         collector_busy,
  input logic [7:0]   collector_full,
  input logic [2:0]   fifo_count
);

  // An APB read is at a quiet point when it completes (psel, penable and
  // pready high at a pclk edge, pwrite low) and the core has been quiet for
  // the SETTLE clk cycles before that edge. The core is quiet in a cycle when
  // its reset input is steady and, out of reset, it holds no outstanding job,
  // no window load or pass token, no pass issuing taps, no started pass whose
  // row has not left, no beat in the collector, the output FIFO or on
  // m_axis, and takes no input beat. SETTLE covers the status synchronizers
  // and the Gray counters, about three clk and three pclk edges.
  localparam int SETTLE = 64;

  // A job's cycles are edges of clk: its sixteenth row written where
  // written_row first shows that row, its first pass at the pass_start that
  // takes its first window's token, and its last row where the TLAST beat of
  // the last row its passes made is taken.

  typedef struct {
    int     first_row;
    int     end_row;
    longint row16;
    longint first_pass;
    longint last_row;
    int     passes;
    int     rows_out;
    bit     cut;
  } job_record;

  string     log_name;
  int        log_file;
  longint    cycle;
  realtime   edge_time;
  realtime   period;
  longint    busy_cycle;
  bit        reset_seen;
  job_record jobs [JOB_LIMIT];
  int        job_count;
  int        window_job;
  int        token_job;
  int        pass_jobs [$];
  longint    passes_started;
  longint    rows_sent;
  longint    beats;
  longint    reads;
  longint    quiet_reads;
  bit        overflow;

  initial begin
    if (!$value$plusargs("transaction_log=%s", log_name)) begin
      $fatal(1, "transaction monitor: no +transaction_log given");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "transaction monitor: cannot write %s", log_name);
    end
    $fdisplay(log_file, "# Transaction log of the transaction monitor, settle %0d clk cycles", SETTLE);
    cycle = 0;
    edge_time = -1.0;
    period = 0.0;
    busy_cycle = 0;
    reset_seen = 1'b0;
    job_count = 0;
    window_job = 0;
    token_job = -1;
    passes_started = 0;
    rows_sent = 0;
    beats = 0;
    reads = 0;
    quiet_reads = 0;
    overflow = 1'b0;
  end

  // Rows a job holds, or all of the ring while it is still received
  function automatic int windows_of(input int job);
    if (jobs[job].end_row < 0) begin
      return 256;
    end
    return int'(8'(jobs[job].end_row - jobs[job].first_row)) - 15;
  endfunction

  function automatic bit holds_window(input int job, input logic [7:0] row);
    return int'(8'(row - 8'(jobs[job].first_row))) < windows_of(job);
  endfunction

  // Close the jobs that a core reset cuts
  function automatic void cut_jobs();
    for (int job = window_job; job < job_count; job++) begin
      if (jobs[job].end_row < 0 || jobs[job].rows_out < windows_of(job)) begin
        jobs[job].cut = 1'b1;
      end
    end
    window_job = job_count;
    token_job = -1;
    pass_jobs.delete();
    passes_started = 0;
    rows_sent = 0;
  endfunction

  // Track the core, a cycle at a time
  // The count is the bench's own: edges of clk before this one.
  always @(posedge clk) begin
    // Mark the core busy
    if (core_reset_n !== reset_seen
        || (core_reset_n && (jobs_outstanding != 2'd0 || loading || token_valid || issue_valid
                             || passes_started != rows_sent || collector_busy || collector_full != 8'd0
                             || fifo_count != 3'd0 || m_axis_tvalid || beat_take || (s_axis_tvalid && s_axis_tready)))) begin
      busy_cycle = cycle;
    end
    if (reset_seen && !core_reset_n) begin
      cut_jobs();
    end
    reset_seen = core_reset_n;

    if (core_reset_n) begin
      // Close the job before it at its push, which can meet the next header
      if (job_push && job_count > 0 && jobs[job_count - 1].end_row < 0) begin
        jobs[job_count - 1].end_row = int'(receive_row);
      end

      // Open a job at its header
      if (job_start) begin
        if (job_count == JOB_LIMIT) begin
          overflow = 1'b1;
        end else begin
          jobs[job_count] = '{first_row: int'(receive_row), end_row: -1, row16: -1, first_pass: -1, last_row: -1,
                              passes: 0, rows_out: 0, cut: 1'b0};
          job_count = job_count + 1;
        end
      end

      // Note the sixteenth row written
      for (int job = window_job; job < job_count; job++) begin
        if (jobs[job].row16 < 0 && 8'(written_row - 8'(jobs[job].first_row)) == 8'd16
            && (jobs[job].end_row < 0 || windows_of(job) > 0)) begin
          jobs[job].row16 = cycle;
        end
      end

      // Give each window to its job, and each pass to its window's job
      if (window_done) begin
        while (window_job < job_count && !holds_window(window_job, row_pointer)) begin
          window_job = window_job + 1;
        end
        token_job = window_job < job_count ? window_job : -1;
      end
      if (pass_start) begin
        passes_started = passes_started + 1;
        if (token_job >= 0) begin
          if (jobs[token_job].first_pass < 0) begin
            jobs[token_job].first_pass = cycle;
          end
          jobs[token_job].passes = jobs[token_job].passes + 1;
        end
        if (pass_jobs.size() < PASS_LIMIT) begin
          pass_jobs.push_back(token_job);
        end else begin
          overflow = 1'b1;
        end
      end

      // Log the output beats, and give each row to its pass's job
      if (m_axis_tvalid && m_axis_tready) begin
        $fdisplay(log_file, "beat %0d %032h %0d", cycle, m_axis_tdata, m_axis_tlast);
        beats = beats + 1;
        if (m_axis_tlast) begin
          rows_sent = rows_sent + 1;
          if (pass_jobs.size() > 0) begin
            if (pass_jobs[0] >= 0) begin
              jobs[pass_jobs[0]].last_row = cycle;
              jobs[pass_jobs[0]].rows_out = jobs[pass_jobs[0]].rows_out + 1;
            end
            void'(pass_jobs.pop_front());
          end else begin
            $fdisplay(log_file, "orphan %0d", cycle);
          end
        end
      end
    end
    cycle = cycle + 1;
    period = $realtime - edge_time;
    edge_time = $realtime;
  end

  // Log the APB reads
  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready && !apb_pwrite) begin
      reads = reads + 1;
      if (cycle - busy_cycle >= SETTLE) begin
        quiet_reads = quiet_reads + 1;
      end
      $fdisplay(log_file, "read %0d %03h %08h %0d %s", cycle, apb_paddr, apb_prdata, apb_pslverr,
                cycle - busy_cycle >= SETTLE ? "quiet" : "busy");
    end
  end

  // Close the log with the jobs and the counts
  // The bench stops at the edge that takes a wrong beat, and can do so before
  // this monitor has run at that edge, so a beat taken one period after the
  // last edge seen here is logged as well.
  final begin
    if (core_reset_n && m_axis_tvalid && m_axis_tready && edge_time >= 0.0
        && $realtime - edge_time > period - 0.001 && $realtime - edge_time < period + 0.001) begin
      $fdisplay(log_file, "beat %0d %032h %0d", cycle, m_axis_tdata, m_axis_tlast);
      beats = beats + 1;
    end
    for (int job = 0; job < job_count; job++) begin
      $fdisplay(log_file, "job %0d rows %0d passes %0d rows_out %0d row16 %0d first_pass %0d last_row %0d %s", job,
                jobs[job].end_row < 0 ? -1 : int'(8'(jobs[job].end_row - jobs[job].first_row)), jobs[job].passes,
                jobs[job].rows_out, jobs[job].row16, jobs[job].first_pass, jobs[job].last_row,
                jobs[job].cut ? "cut" : "done");
    end
    $fdisplay(log_file, "end beats %0d reads %0d quiet %0d jobs %0d overflow %0d", beats, reads, quiet_reads, job_count,
              overflow);
    $fclose(log_file);
  end

endmodule

bind aerial_engine transaction_monitor transaction_monitor (
  .clk             (clk),
  .pclk            (pclk),
  .core_reset_n    (core_reset_n),
  .s_axis_tvalid   (s_axis_tvalid),
  .s_axis_tready   (s_axis_tready),
  .m_axis_tdata    (m_axis_tdata),
  .m_axis_tvalid   (m_axis_tvalid),
  .m_axis_tlast    (m_axis_tlast),
  .m_axis_tready   (m_axis_tready),
  .apb_psel        (apb_psel),
  .apb_penable     (apb_penable),
  .apb_pwrite      (apb_pwrite),
  .apb_paddr       (apb_paddr),
  .apb_prdata      (apb_prdata),
  .apb_pready      (apb_pready),
  .apb_pslverr     (apb_pslverr),
  .job_start       (u_stream_input.job_start),
  .job_push        (job_push),
  .beat_take       (u_stream_input.beat_take),
  .jobs_outstanding(u_stream_input.jobs_outstanding),
  .receive_row     (receive_row),
  .written_row     (written_row),
  .loading         (u_window_feeder.loading),
  .token_valid     (token_valid),
  .window_done     (u_window_feeder.window_done),
  .row_pointer     (u_window_feeder.row_pointer),
  .pass_start      (pass_start),
  .issue_valid     (issue_valid),
  .collector_busy  (u_result_collector.busy),
  .collector_full  (u_result_collector.full_seen),
  .fifo_count      (u_output_fifo.count)
);
