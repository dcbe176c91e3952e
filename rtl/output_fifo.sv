// Output FIFO

module output_fifo #(
  parameter int DEPTH = 4,
  parameter int ROOM = 2
) (
  input  logic         clk,
  input  logic         reset_n,

  // Result collector
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         push_last,
  output logic         room,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // Row count
  output logic         row_sent
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][127:0]  entry_data;
  logic [DEPTH-1:0]         entry_last;
  logic [INDEX_BITS:0]      write_pointer;
  logic [INDEX_BITS:0]      read_pointer;
  logic [INDEX_BITS:0]      count;
  logic                     out_take;
  logic                     out_load;

  // Count the stored beats from the pointers, off the ready path
  assign count = write_pointer - read_pointer;
  assign room = count <= (INDEX_BITS + 1)'(DEPTH - ROOM);
  assign out_take = m_axis_tvalid & m_axis_tready;
  assign out_load = (~m_axis_tvalid | m_axis_tready) & (count != '0);

  // Store a pushed beat
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer[INDEX_BITS-1:0]] <= push_data;
      entry_last[write_pointer[INDEX_BITS-1:0]] <= push_last;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (out_load) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Drive the output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      row_sent <= 1'b0;
    end else begin
      if (out_load) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= entry_last[read_pointer[INDEX_BITS-1:0]];
      end else if (out_take) begin
        m_axis_tvalid <= 1'b0;
      end
      row_sent <= out_take & m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      m_axis_tdata <= entry_data[read_pointer[INDEX_BITS-1:0]];
    end
  end

endmodule
