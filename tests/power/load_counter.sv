// Register load counters

// Count the cycles in which a register group takes a new value, and the edges of its clock.
// The group is sampled on the free clock of its domain, so a value that changes at an edge is
// seen one cycle later, which does not change the totals of a run.
module load_counter #(
  parameter int WIDTH = 1,
  parameter string GROUP = "group"
) (
  input logic             clk,
  input logic             group_clk,
  input logic [WIDTH-1:0] value
);

  longint cycles = 0;
  longint loads = 0;
  longint edges = 0;
  logic [WIDTH-1:0] previous;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (value !== previous)
      loads <= loads + 1;
    previous <= value;
  end

  always @(posedge group_clk)
    edges <= edges + 1;

  final
    $display("load-count %m %s width %0d cycles %0d loads %0d edges %0d", GROUP, WIDTH, cycles, loads, edges);

endmodule

// Count each slice of a bus as a group of its own, with its own clock
module slice_load_counter #(
  parameter int COUNT = 1,
  parameter int WIDTH = 1,
  parameter string GROUP = "group"
) (
  input logic                   clk,
  input logic [COUNT-1:0]       group_clks,
  input logic [COUNT*WIDTH-1:0] value
);

  for (genvar slice = 0; slice < COUNT; slice++) begin : gen_slice
    load_counter #(
      .WIDTH(WIDTH),
      .GROUP(GROUP)
    ) counter (
      .clk      (clk),
      .group_clk(group_clks[slice]),
      .value    (value[slice*WIDTH +: WIDTH])
    );
  end

endmodule
