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

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // output register and skid register
  // rsp_ready from the pin loads only the valid flops and the output clock gate, and free is a
  // flop, so the reorder buffer never waits on the port
  logic         valid_q;
  logic         skid_valid_q;
  logic [279:0] data_q;
  logic [279:0] skid_data_q;
  logic         output_open;
  logic         output_load;

  assign output_open = !valid_q || rsp_ready;
  assign output_load = output_open && (skid_valid_q || load);
  assign free = !skid_valid_q;

  logic skid_clock;

  atu_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load),
    .test_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data_q <= load_data;
  end

  logic data_clock;

  atu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (output_load),
    .test_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= skid_valid_q ? skid_data_q : load_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      valid_q <= skid_valid_q || load || !output_open;
      skid_valid_q <= skid_valid_q ? (!output_open || load) : (load && !output_open);
    end
  end

  assign rsp_valid = valid_q;
  assign rsp_data = data_q;

endmodule
