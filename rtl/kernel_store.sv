// Kernel store

module kernel_store (
  input  logic              clk,
  input  logic [3:0]        write_enable,
  input  logic [1:0]        weight_write,
  input  logic [7:0]        write_address,
  input  logic [127:0]      write_data,
  input  logic [3:0]        read_enable,
  input  logic [7:0]        read_address,
  output logic [3:0][127:0] read_data,
  output logic [15:0][15:0] weights
);

  // Write from the stream or read for the taps, never both
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [7:0] address;

    assign address = write_enable[bank] ? write_address : read_address;

    sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (write_enable[bank] | read_enable[bank]),
      .write_enable (write_enable[bank]),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[bank])
    );
  end

  // Load the weights
  always_ff @(posedge clk) begin
    if (weight_write[0]) begin
      weights[7:0] <= write_data;
    end
    if (weight_write[1]) begin
      weights[15:8] <= write_data;
    end
  end

endmodule
