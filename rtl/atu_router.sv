module atu_router (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        grant_valid,
  input  logic [1:0]        grant_error,
  input  logic [1:0][1:0]   grant_partition,
  output logic [3:0]        credit_available,
  output logic              credits_home,

  input  logic [1:0]        issue_valid,
  input  logic [1:0]        issue_error,
  input  logic [1:0][6:0]   issue_rob,
  input  logic [1:0][255:0] issue_operand,
  input  logic [1:0][255:0] issue_compare,
  input  logic [1:0][47:0]  issue_address,
  input  logic [1:0][1:0]   issue_surface,
  input  logic [1:0][2:0]   issue_opcode,
  input  logic [1:0][7:0]   issue_mask,

  output logic [3:0][1:0]   partition_route,
  output logic [1:0][255:0] spine_operand,
  output logic [1:0][255:0] spine_compare,
  output logic [1:0][47:0]  spine_address,
  output logic [1:0][1:0]   spine_surface,
  output logic [1:0][2:0]   spine_opcode,
  output logic [1:0][7:0]   spine_mask,
  output logic [1:0][6:0]   spine_rob,
  input  logic [3:0]        partition_req_credit
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // credits
  logic [3:0]      credit_return_q;
  logic [3:0][6:0] credit_count_q;
  logic [3:0][1:0] hit;
  logic [3:0]      spend;
  logic [3:0]      full;

  for (genvar part = 0; part < 4; part++) begin : gen_credit
    assign hit[part][0] = grant_valid[0] && !grant_error[0] && grant_partition[0] == part;
    assign hit[part][1] = grant_valid[1] && !grant_error[1] && grant_partition[1] == part;
    assign spend[part] = |hit[part];
    assign credit_available[part] = credit_count_q[part] != 7'd0;
    assign full[part] = credit_count_q[part] == 7'd64;

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        credit_count_q[part] <= 7'd64;
      end else begin
        credit_count_q[part] <= credit_count_q[part] - {6'd0, spend[part]} + {6'd0, credit_return_q[part]};
      end
    end
  end

  assign credits_home = &full;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= partition_req_credit;
    end
  end

  // spine registers, one shared bus per port
  logic [1:0]        routed;
  logic [1:0][255:0] spine_operand_q;
  logic [1:0][255:0] spine_compare_q;
  logic [1:0][47:0]  spine_address_q;
  logic [1:0][1:0]   spine_surface_q;
  logic [1:0][2:0]   spine_opcode_q;
  logic [1:0][7:0]   spine_mask_q;
  logic [1:0][6:0]   spine_rob_q;

  assign routed = issue_valid & ~issue_error;

  for (genvar port = 0; port < 2; port++) begin : gen_spine
    logic spine_clock;

    atu_clock_gate u_spine_gate (
      .clk       (clk),
      .enable    (routed[port]),
      .test_en   (scan_en),
      .gated_clk (spine_clock)
    );

    always_ff @(posedge spine_clock) begin
      spine_operand_q[port] <= issue_operand[port];
      spine_compare_q[port] <= issue_compare[port];
      spine_address_q[port] <= issue_address[port];
      spine_surface_q[port] <= issue_surface[port];
      spine_opcode_q[port] <= issue_opcode[port];
      spine_mask_q[port] <= issue_mask[port];
      spine_rob_q[port] <= issue_rob[port];
    end
  end

  // The port that each partition's capture slice takes is registered at the grant, a cycle
  // ahead of the spine registers, so it reaches the slice from a flop before the payload does.
  logic [3:0][1:0] route_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      route_q <= '0;
    end else begin
      route_q <= hit;
    end
  end

  assign partition_route = route_q;
  assign spine_operand = spine_operand_q;
  assign spine_compare = spine_compare_q;
  assign spine_address = spine_address_q;
  assign spine_surface = spine_surface_q;
  assign spine_opcode = spine_opcode_q;
  assign spine_mask = spine_mask_q;
  assign spine_rob = spine_rob_q;

  assert property (@(posedge clk) disable iff (!reset_n_q)
    !(routed[0] && routed[1] && issue_address[0][2:1] == issue_address[1][2:1]));

endmodule
