module atu_response_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_old,
  input  logic [7:0]   in_status,
  input  logic [6:0]   in_rob,
  input  logic         in_port,

  output logic         out_valid,
  output logic [255:0] out_old,
  output logic [7:0]   out_status,
  output logic [6:0]   out_rob,
  output logic         out_port,
  input  logic         out_pop
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  logic [1:0] count_q;
  logic       ready_q;

  logic       push;
  logic       pop;
  logic [1:0] count_next;
  logic       head_open;
  logic       head_load;
  logic       head_from_spare;
  logic       spare_load;

  assign push = in_valid && ready_q;
  assign pop = out_pop && out_valid;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  // the head register drives the outputs, and the spare holds a second response behind it
  assign head_open = count_q == 2'd0 || pop;
  assign head_from_spare = count_q == 2'd2;
  assign head_load = head_open && (head_from_spare || push);
  assign spare_load = push && !head_open;

  // spare register
  logic         spare_clock;
  logic [255:0] spare_old_q;
  logic [7:0]   spare_status_q;
  logic [6:0]   spare_rob_q;
  logic         spare_port_q;

  atu_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .test_en   (scan_en),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_old_q <= in_old;
    spare_status_q <= in_status;
    spare_rob_q <= in_rob;
    spare_port_q <= in_port;
  end

  // head register
  logic         head_clock;
  logic [255:0] head_old_q;
  logic [7:0]   head_status_q;
  logic [6:0]   head_rob_q;
  logic         head_port_q;

  atu_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_old_q <= head_from_spare ? spare_old_q : in_old;
    head_status_q <= head_from_spare ? spare_status_q : in_status;
    head_rob_q <= head_from_spare ? spare_rob_q : in_rob;
    head_port_q <= head_from_spare ? spare_port_q : in_port;
  end

  // offer a slot only if one stays free whatever is popped, because ready is registered
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = count_q != 2'd0;
  assign out_old = head_old_q;
  assign out_status = head_status_q;
  assign out_rob = head_rob_q;
  assign out_port = head_port_q;

endmodule
