// Stream input

module stream_input (
  input  logic         clk,
  input  logic         reset_n,

  // Input stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Control and status
  input  logic         enable,
  input  logic         job_done,
  output logic         job_active,
  output logic         kernel_valid,
  output logic [5:0]   error_set,

  // Ring rows and jobs
  input  logic [7:0]   free_row,
  output logic [7:0]   receive_row,
  output logic [7:0]   written_row,
  output logic         receiving,
  output logic         job_push,

  // Write port
  output logic [127:0] write_data,
  output logic [7:0]   write_address,
  output logic [3:0]   ring_write,
  output logic [3:0]   kernel_write,
  output logic [1:0]   weight_write
);

  localparam logic [1:0]  HEADER = 2'd0;
  localparam logic [1:0]  KERNEL = 2'd1;
  localparam logic [1:0]  JOB = 2'd2;
  localparam logic [1:0]  DROP = 2'd3;
  localparam logic [23:0] SIGNATURE = 24'h414947;
  localparam logic [7:0]  KERNEL_TYPE = 8'h4B;
  localparam logic [7:0]  JOB_TYPE = 8'h4A;

  logic         input_kernel;
  logic         input_job;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_ready;
  logic         beat_take;
  logic [1:0]   state;
  logic [10:0]  kernel_count;
  logic [15:0]  rows_left;
  logic [1:0]   row_beat;
  logic [1:0]   jobs_outstanding;
  logic         kernel_header;
  logic         job_header;
  logic [15:0]  job_rows;
  logic         rows_enough;
  logic         header_ready;
  logic [7:0]   rows_held;
  logic         ring_full;
  logic         row_ready;
  logic         last_tap_beat;
  logic         row_end;
  logic         rows_complete;
  logic         header_take;
  logic         kernel_take;
  logic         job_take;
  logic         job_start;
  logic         job_finish;
  logic         long_pending;

  // Decode the packet type on the way in
  // Every beat carries the two flags, so that the header wait is decided
  // from flip-flops. They are only read in the header state.
  assign input_kernel = s_axis_tdata[31:0] == {SIGNATURE, KERNEL_TYPE};
  assign input_job = s_axis_tdata[31:0] == {SIGNATURE, JOB_TYPE};

  // Buffer the input beats
  skid_buffer #(
    .WIDTH(131)
  ) u_skid (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (s_axis_tvalid),
    .in_data   ({input_kernel, input_job, s_axis_tlast, s_axis_tdata}),
    .in_ready  (s_axis_tready),
    .out_valid (beat_valid),
    .out_data  ({kernel_header, job_header, beat_last, beat_data}),
    .out_ready (beat_ready)
  );

  // Read the row count
  assign job_rows = beat_data[47:32];
  assign rows_enough = |job_rows[15:4];

  // Hold a header until its wait is over
  assign header_ready = enable & (kernel_header ? (jobs_outstanding == 2'd0) : ~job_header | (jobs_outstanding != 2'd2));

  // Hold the first beat of a row while the ring is full
  assign row_ready = (row_beat != 2'd0) | ~ring_full;

  always_comb begin
    case (state)
      HEADER: beat_ready = header_ready;
      JOB: beat_ready = row_ready;
      default: beat_ready = 1'b1;
    endcase
  end

  // Classify the beat taken
  assign beat_take = beat_valid & beat_ready;
  assign header_take = beat_take & (state == HEADER);
  assign kernel_take = beat_take & (state == KERNEL);
  assign job_take = beat_take & (state == JOB);
  assign last_tap_beat = kernel_count == 11'h3FF;
  assign row_end = row_beat == 2'd3;
  assign rows_complete = row_end & (rows_left == 16'd1);
  assign job_start = header_take & job_header & kernel_valid & rows_enough;
  assign job_finish = (job_start & beat_last) | (job_take & (beat_last | rows_complete));

  // Raise the error flags, in ERROR bit order
  assign error_set[0] = header_take & ~kernel_header & ~job_header;
  assign error_set[1] = header_take & job_header & ~rows_enough;
  assign error_set[2] = (job_start & beat_last) | (job_take & beat_last & ~rows_complete);
  assign error_set[3] = beat_take & (state == DROP) & long_pending;
  assign error_set[4] = (header_take & kernel_header & beat_last) | (kernel_take & (beat_last ^ last_tap_beat));
  assign error_set[5] = header_take & job_header & rows_enough & ~kernel_valid;

  // Mark a job packet that runs on, for its next beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      long_pending <= 1'b0;
    end else if (job_take & rows_complete & ~beat_last) begin
      long_pending <= 1'b1;
    end else if (beat_take) begin
      long_pending <= 1'b0;
    end
  end

  // Follow the packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (header_take & ~beat_last) begin
            if (kernel_header) begin
              state <= KERNEL;
            end else if (job_start) begin
              state <= JOB;
            end else begin
              state <= DROP;
            end
          end
        end
        KERNEL: begin
          if (kernel_take & beat_last) begin
            state <= HEADER;
          end else if (kernel_take & last_tap_beat) begin
            state <= DROP;
          end
        end
        JOB: begin
          if (job_take & beat_last) begin
            state <= HEADER;
          end else if (job_take & rows_complete) begin
            state <= DROP;
          end
        end
        default: begin
          if (beat_take & beat_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // Count the kernel beats
  // The count starts at -2, so the weight beats are negative and the tap
  // beats count 0 to 1023.
  always_ff @(posedge clk) begin
    if (header_take) begin
      kernel_count <= 11'h7FE;
    end else if (kernel_take) begin
      kernel_count <= kernel_count + 11'd1;
    end
  end

  // Validate the kernel set
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kernel_valid <= 1'b0;
    end else if (header_take & kernel_header) begin
      kernel_valid <= 1'b0;
    end else if (kernel_take & beat_last & last_tap_beat) begin
      kernel_valid <= 1'b1;
    end
  end

  // Count the rows of the job
  always_ff @(posedge clk) begin
    if (job_start) begin
      rows_left <= job_rows;
      row_beat <= 2'd0;
    end else if (job_take) begin
      row_beat <= row_beat + 2'd1;
      if (row_end) begin
        rows_left <= rows_left - 16'd1;
      end
    end
  end

  // Advance the ring row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      receive_row <= 8'd0;
      receiving <= 1'b0;
    end else begin
      if (job_take & row_end) begin
        receive_row <= receive_row + 8'd1;
      end
      if (job_start & ~beat_last) begin
        receiving <= 1'b1;
      end else if (job_take & (beat_last | rows_complete)) begin
        receiving <= 1'b0;
      end
    end
  end

  // Register the ring full flag
  // It looks at the row that ends in this cycle, and at a free row that can
  // only have moved on since, so it is never late to stall.
  assign rows_held = receive_row - free_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_full <= 1'b0;
    end else if (job_take & row_end) begin
      ring_full <= rows_held == 8'd127;
    end else begin
      ring_full <= rows_held == 8'd128;
    end
  end

  // Count the outstanding jobs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      jobs_outstanding <= 2'd0;
      job_active <= 1'b0;
    end else begin
      jobs_outstanding <= jobs_outstanding + {1'b0, job_start} - {1'b0, job_done};
      job_active <= jobs_outstanding != 2'd0;
    end
  end

  // Register the write port
  // Data and address load on every cycle, the write enables say when.
  always_ff @(posedge clk) begin
    write_data <= beat_data;
    write_address <= (state == JOB) ? {receive_row[6:0], row_beat[1]} : kernel_count[7:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_write <= 4'd0;
      kernel_write <= 4'd0;
      weight_write <= 2'd0;
      job_push <= 1'b0;
      written_row <= 8'd0;
    end else begin
      ring_write <= {{2{job_take & row_beat[0]}}, {2{job_take & ~row_beat[0]}}};
      kernel_write <= (kernel_take & ~kernel_count[10]) ? 4'b0001 << kernel_count[9:8] : 4'd0;
      weight_write <= {kernel_take & kernel_count[10] & kernel_count[0], kernel_take & kernel_count[10] & ~kernel_count[0]};
      job_push <= job_finish;
      written_row <= receive_row;
    end
  end

endmodule
