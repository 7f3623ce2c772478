module atu_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic release_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_q;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= '0;
    end else begin
      stage_q[0] <= release_in;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_q[stage] <= stage_q[stage-1];
      end
    end
  end

  // scan drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage_q[STAGES-1];

endmodule
