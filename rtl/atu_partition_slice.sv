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
  input  logic              err_mask_format,

  input  logic              miss_valid,
  output logic              miss_ready,
  input  logic [49:0]       miss_addr,
  input  logic [1:0]        miss_slot,
  output logic              spine_miss_valid,
  output logic [49:0]       spine_miss_addr,
  output logic [1:0]        spine_miss_slot,
  input  logic              spine_miss_taken,

  input  logic              wb_valid,
  output logic              wb_ready,
  input  logic [49:0]       wb_addr,
  input  logic [511:0]      wb_data,
  output logic              spine_wb_valid,
  output logic [49:0]       spine_wb_addr,
  output logic [511:0]      spine_wb_data,
  input  logic              spine_wb_taken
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

  // miss and writeback hold registers
  // Each holds one transfer from the partition until the spine reports it taken. The spine's
  // take is registered here before it frees the register, so the wires to the spine start and
  // end at flops. While a register is empty it samples the partition's payload on every edge,
  // which keeps the partition's late valid out of the clock gate enable.
  logic miss_held_q;
  logic miss_ready_q;
  logic miss_taken_q;
  logic miss_held_next;
  logic wb_held_q;
  logic wb_ready_q;
  logic wb_taken_q;
  logic wb_held_next;

  assign miss_held_next = (miss_held_q && !miss_taken_q) || (miss_valid && miss_ready_q);
  assign wb_held_next = (wb_held_q && !wb_taken_q) || (wb_valid && wb_ready_q);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      miss_held_q <= 1'b0;
      miss_ready_q <= 1'b0;
      miss_taken_q <= 1'b0;
      wb_held_q <= 1'b0;
      wb_ready_q <= 1'b0;
      wb_taken_q <= 1'b0;
    end else begin
      miss_held_q <= miss_held_next;
      miss_ready_q <= !miss_held_next;
      miss_taken_q <= spine_miss_taken;
      wb_held_q <= wb_held_next;
      wb_ready_q <= !wb_held_next;
      wb_taken_q <= spine_wb_taken;
    end
  end

  logic        miss_clock;
  logic [49:0] miss_addr_q;
  logic [1:0]  miss_slot_q;

  atu_clock_gate u_miss_gate (
    .clk       (clk),
    .enable    (miss_ready_q),
    .test_en   (scan_en),
    .gated_clk (miss_clock)
  );

  always_ff @(posedge miss_clock) begin
    miss_addr_q <= miss_addr;
    miss_slot_q <= miss_slot;
  end

  logic         wb_clock;
  logic [49:0]  wb_addr_q;
  logic [511:0] wb_data_q;

  atu_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (wb_ready_q),
    .test_en   (scan_en),
    .gated_clk (wb_clock)
  );

  always_ff @(posedge wb_clock) begin
    wb_addr_q <= wb_addr;
    wb_data_q <= wb_data;
  end

  assign miss_ready = miss_ready_q;
  assign spine_miss_valid = miss_held_q;
  assign spine_miss_addr = miss_addr_q;
  assign spine_miss_slot = miss_slot_q;
  assign wb_ready = wb_ready_q;
  assign spine_wb_valid = wb_held_q;
  assign spine_wb_addr = wb_addr_q;
  assign spine_wb_data = wb_data_q;

endmodule
