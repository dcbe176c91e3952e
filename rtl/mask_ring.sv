// Mask ring

module mask_ring (
  input  logic             clk,
  input  logic [3:0]       write_enable,
  input  logic [7:0]       write_address,
  input  logic [127:0]     write_data,
  input  logic             read_request,
  input  logic [2:0]       read_word,
  input  logic [6:0]       read_slot,
  output logic             read_grant,
  output logic [3:0][63:0] read_data
);

  logic [3:0] first_bank;
  logic [3:0] read_bank;

  // Select the banks of the word and the next one
  assign first_bank = 4'b0001 << read_word[1:0];
  assign read_bank = first_bank | {first_bank[2:0], first_bank[3]};

  // Let a stream write go first
  assign read_grant = read_request & ~|(read_bank & write_enable);

  // Address each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       read_high;
    logic [7:0] address;

    // Take the next address for a bank below the first word
    assign read_high = read_word[2] ^ (bank < read_word[1:0]);
    assign address = write_enable[bank] ? write_address : {read_slot, read_high};

    sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (write_enable[bank] | (read_grant & read_bank[bank])),
      .write_enable (write_enable[bank]),
      .address      (address),
      .write_data   (write_data[64*(bank%2) +: 64]),
      .read_data    (read_data[bank])
    );
  end

endmodule
