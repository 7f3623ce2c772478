module atu_partition_slice (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        route,
  input  logic [1:0][255:0] spine_operand,
  input  logic [1:0][255:0] spine_compare,
  input  logic [1:0][47:0]  spine_address,
  input  logic [1:0][1:0]   spine_surface,
  input  logic [1:0][2:0]   spine_opcode,
  input  logic [1:0][7:0]   spine_mask,
  input  logic [1:0][6:0]   spine_rob,
  output logic              credit_return,

  input  logic              flush_req_in,
  input  logic              minmax_unsigned_in,
  output logic              flush_done_out,
  output logic              err_mask_format_out,

  output logic              req_valid,
  output logic [255:0]      req_operand,
  output logic [255:0]      req_compare,
  output logic [47:0]       req_addr,
  output logic [1:0]        req_surface,
  output logic [2:0]        req_opcode,
  output logic [7:0]        req_mask,
  output logic [6:0]        req_rob,
  output logic              req_port,
  input  logic              req_credit,

  output logic              flush_req,
  output logic              cfg_minmax_unsigned,
  input  logic              flush_done,
  input  logic              err_mask_format
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // The port select arrives a cycle ahead of the spine registers, so the select of the capture
  // mux comes from a local flop and the spine wires carry no logic before the capture register.
  logic [1:0] select_q;
  logic       valid_q;
  logic       credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      select_q <= 2'b00;
      valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      select_q <= route;
      valid_q <= |select_q;
      credit_q <= req_credit;
    end
  end

  // request capture
  logic         capture_clock;
  logic [255:0] operand_q;
  logic [255:0] compare_q;
  logic [47:0]  address_q;
  logic [1:0]   surface_q;
  logic [2:0]   opcode_q;
  logic [7:0]   mask_q;
  logic [6:0]   rob_q;
  logic         port_q;

  atu_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (|select_q),
    .test_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    operand_q <= select_q[1] ? spine_operand[1] : spine_operand[0];
    compare_q <= select_q[1] ? spine_compare[1] : spine_compare[0];
    address_q <= select_q[1] ? spine_address[1] : spine_address[0];
    surface_q <= select_q[1] ? spine_surface[1] : spine_surface[0];
    opcode_q <= select_q[1] ? spine_opcode[1] : spine_opcode[0];
    mask_q <= select_q[1] ? spine_mask[1] : spine_mask[0];
    rob_q <= select_q[1] ? spine_rob[1] : spine_rob[0];
    port_q <= select_q[1];
  end

  assign req_valid = valid_q;
  assign req_operand = operand_q;
  assign req_compare = compare_q;
  assign req_addr = address_q;
  assign req_surface = surface_q;
  assign req_opcode = opcode_q;
  assign req_mask = mask_q;
  assign req_rob = rob_q;
  assign req_port = port_q;
  assign credit_return = credit_q;

  // flush, mode and error levels, registered beside the partition
  logic flush_req_q;
  logic minmax_unsigned_q;
  logic flush_done_q;
  logic err_mask_format_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      flush_req_q <= 1'b0;
      minmax_unsigned_q <= 1'b0;
      flush_done_q <= 1'b0;
      err_mask_format_q <= 1'b0;
    end else begin
      flush_req_q <= flush_req_in;
      minmax_unsigned_q <= minmax_unsigned_in;
      flush_done_q <= flush_done;
      err_mask_format_q <= err_mask_format;
    end
  end

  assign flush_req = flush_req_q;
  assign cfg_minmax_unsigned = minmax_unsigned_q;
  assign flush_done_out = flush_done_q;
  assign err_mask_format_out = err_mask_format_q;

endmodule
