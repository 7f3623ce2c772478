module atu_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // lowest set bit
  function automatic logic [WIDTH-1:0] first (input logic [WIDTH-1:0] bits);
    logic below;
    below = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      first[index] = bits[index] && !below;
      below = below || bits[index];
    end
  endfunction

  // requesters above the last grant go first, then the search wraps
  logic [WIDTH-1:0] above_q;
  logic [WIDTH-1:0] above_next;
  logic [WIDTH-1:0] masked;

  assign masked = request & above_q;
  assign grant = (|masked) ? first(masked) : first(request);

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      above_next[index] = passed;
      passed = passed || grant[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance && |request) begin
      above_q <= above_next;
    end
  end

endmodule
