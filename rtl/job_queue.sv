// Job queue

module job_queue (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       push,
  input  logic [7:0] push_end,
  input  logic       pop,
  output logic       head_valid,
  output logic [7:0] head_end
);

  logic [1:0][7:0] end_row;
  logic            write_index;
  logic            read_index;
  logic [1:0]      count;

  assign head_valid = count != 2'd0;
  assign head_end = end_row[read_index];

  // Store the end row of a received job
  always_ff @(posedge clk) begin
    if (push) begin
      end_row[write_index] <= push_end;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

endmodule
