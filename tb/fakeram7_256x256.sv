`timescale 1ns/1ps
// Kernel and mask SRAM model, from the pins and the read timing of the kit's Liberty and LEF views of
// fakeram7_256x256: a read in one cycle, and a write of the whole word, since the macro has no write mask

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];
  logic [15:0]  scramble = 16'hACE1;

  // Write and read in one access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {16{scramble}};
    end
  end

  // Step the idle pattern
  // The output is not defined while not read, so it takes a new value on every idle edge.
  // That shows any use of a word later than the cycle after its read.
  always @(posedge clk) begin
    if (!ce_in) begin
      scramble <= {scramble[14:0], scramble[15] ^ scramble[13] ^ scramble[12] ^ scramble[10]};
    end
  end

endmodule
