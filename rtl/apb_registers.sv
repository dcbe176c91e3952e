// APB registers

module apb_registers #(
  parameter int LANES = 6
) (
  input  logic        pclk,
  input  logic        reset_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core state
  input  logic        core_ready,
  input  logic        kernel_valid,
  input  logic        job_active,
  input  logic [5:0]  error_flags,
  input  logic        clear_ack,
  input  logic [31:0] rows_done,
  input  logic [31:0] jobs_done,

  // Control
  output logic        enable,
  output logic        clear_request,
  output logic [5:0]  clear_mask
);

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] ROWS_DONE = 12'h010;
  localparam logic [11:0] JOBS_DONE = 12'h014;

  logic [8:0]  core_state;
  logic [8:0]  state_synced;
  logic        ack_synced;
  logic        core_ready_synced;
  logic [31:0] read_value;
  logic        known;
  logic        read_only;
  logic        access;
  logic        error_write;
  logic        clear_pending;
  logic        clear_issued;
  logic        clear_launch;
  logic        clear_done;
  logic        complete;

  // Synchronize the core status and flags
  assign core_state = {error_flags, core_ready, kernel_valid, job_active};

  for (genvar position = 0; position < 9; position++) begin : g_state
    sync_cell u_sync (
      .clk (pclk),
      .d   (core_state[position]),
      .q   (state_synced[position])
    );
  end

  assign core_ready_synced = state_synced[2];

  // Synchronize the clear acknowledge
  // Three stages here against two on the flags, so that the flags already
  // show the clear when the write completes.
  sync_cell #(
    .STAGES(3)
  ) u_ack_sync (
    .clk (pclk),
    .d   (clear_ack),
    .q   (ack_synced)
  );

  // Decode the address
  always_comb begin
    known = 1'b1;
    read_only = 1'b1;
    case (apb_paddr)
      ID: read_value = {24'h414947, 8'(LANES)};
      CONTROL: begin
        read_value = {31'd0, enable};
        read_only = 1'b0;
      end
      STATUS: read_value = {29'd0, state_synced[2:0]};
      ERROR: begin
        read_value = {26'd0, state_synced[8:3]};
        read_only = 1'b0;
      end
      ROWS_DONE: read_value = rows_done;
      JOBS_DONE: read_value = jobs_done;
      default: begin
        read_value = 32'd0;
        known = 1'b0;
      end
    endcase
  end

  // Hold an ERROR write until the core has cleared the flags
  // While the core is in reset its flags are clear already, so the write
  // completes at once.
  assign access = apb_psel & ~apb_pready;
  assign error_write = apb_pwrite & (apb_paddr == ERROR);
  assign clear_pending = clear_request ^ ack_synced;
  assign clear_launch = access & error_write & ~clear_issued & ~clear_pending & core_ready_synced;
  assign clear_done = ~clear_pending & (clear_issued | ~core_ready_synced);
  assign complete = access & (~error_write | clear_done);

  // Complete the access
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= complete & (~known | (apb_pwrite & read_only));
      if (complete) begin
        apb_prdata <= read_value;
      end
    end
  end

  // Write CONTROL
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      enable <= 1'b0;
    end else if (complete & apb_pwrite & (apb_paddr == CONTROL)) begin
      enable <= apb_pwdata[0];
    end
  end

  // Launch a flag clear
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      clear_request <= 1'b0;
      clear_mask <= 6'd0;
      clear_issued <= 1'b0;
    end else begin
      if (clear_launch) begin
        clear_request <= ~clear_request;
        clear_mask <= apb_pwdata[5:0];
      end
      if (clear_launch) begin
        clear_issued <= 1'b1;
      end else if (complete) begin
        clear_issued <= 1'b0;
      end
    end
  end

endmodule
