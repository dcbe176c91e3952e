// Result collector

module result_collector #(
  parameter int LANES = 6
) (
  input  logic            clk,
  input  logic            reset_n,

  // Tile result ports
  input  logic [7:0]      res_full,
  input  logic [7:0]      res_valid,
  input  logic [7:0][7:0] res_data,
  input  logic [7:0]      res_last,
  output logic [7:0]      res_request,

  // Output FIFO
  input  logic            fifo_room,
  output logic            push,
  output logic [127:0]    push_data,
  output logic            push_last
);

  localparam int ROW_BEATS = 2 * LANES;

  logic [7:0]      full_seen;
  logic [7:0]      valid_seen;
  logic [7:0][7:0] data_seen;
  logic [7:0]      last_seen;
  logic [2:0]      tile;
  logic            busy;
  logic [3:0]      byte_count;
  logic [3:0]      beat_count;
  logic [119:0]    beat_bytes;
  logic            request;
  logic            byte_valid;
  logic [7:0]      byte_data;
  logic            byte_last;

  // Register the tile outputs at the spine
  always_ff @(posedge clk) begin
    full_seen <= res_full;
    valid_seen <= res_valid;
    data_seen <= res_data;
    last_seen <= res_last;
  end

  // Ask the next tile once the FIFO has room for all its results
  assign request = ~busy & full_seen[tile] & fifo_room;

  // Select the bytes of the tile being read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      byte_valid <= 1'b0;
      byte_last <= 1'b0;
    end else begin
      byte_valid <= valid_seen[tile];
      byte_last <= last_seen[tile];
    end
  end

  always_ff @(posedge clk) begin
    byte_data <= data_seen[tile];
  end

  // Push a beat on every sixteenth byte
  assign push = byte_valid & (byte_count == 4'd15);
  assign push_data = {byte_data, beat_bytes};
  assign push_last = beat_count == 4'(ROW_BEATS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_request <= 8'd0;
      busy <= 1'b0;
      tile <= 3'd0;
      byte_count <= 4'd0;
      beat_count <= 4'd0;
    end else begin
      res_request <= request ? 8'b0000_0001 << tile : 8'd0;
      if (request) begin
        busy <= 1'b1;
      end else if (byte_valid & byte_last) begin
        busy <= 1'b0;
      end
      if (byte_valid & byte_last) begin
        tile <= tile + 3'd1;
      end
      if (byte_valid) begin
        byte_count <= byte_count + 4'd1;
      end
      if (push) begin
        beat_count <= push_last ? 4'd0 : beat_count + 4'd1;
      end
    end
  end

  // Collect the bytes of a beat, low byte first
  always_ff @(posedge clk) begin
    if (byte_valid) begin
      beat_bytes <= {byte_data, beat_bytes[119:8]};
    end
  end

endmodule
