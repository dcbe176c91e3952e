// Error flags

module error_flags (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [5:0] set,

  // Clear handshake from the APB domain
  input  logic       clear_request,
  input  logic [5:0] clear_mask,
  output logic       clear_ack,

  output logic [5:0] flags
);

  logic       request_synced;
  logic       clear_strobe;
  logic [5:0] clear;

  // Synchronize the clear toggle
  sync_cell u_request_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (request_synced)
  );

  // Acknowledge every toggle
  // The acknowledge follows the request in reset too, so no clear is left
  // pending across a core reset. The mask is held by the APB side until then.
  assign clear_strobe = request_synced ^ clear_ack;
  assign clear = clear_strobe ? clear_mask : 6'd0;

  always_ff @(posedge clk) begin
    clear_ack <= request_synced;
  end

  // Keep the flags sticky, a set winning over a clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flags <= 6'd0;
    end else begin
      flags <= (flags & ~clear) | set;
    end
  end

endmodule
