module atu_response_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [279:0] load_data,
  output logic         free,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [279:0] rsp_data
);

  logic         valid_q;
  logic [279:0] data_q;
  logic         data_clock;

  assign free = !valid_q || rsp_ready;

  atu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .test_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= load_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load || (valid_q && !rsp_ready);
    end
  end

  // falls as soon as the core reset asserts
  assign rsp_valid = valid_q && rst_n;
  assign rsp_data = data_q;

endmodule
