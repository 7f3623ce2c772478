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

  logic [1:0]   count_q;
  logic         write_slot_q;
  logic [1:0]   read_select_q;
  logic         ready_q;
  wire  [255:0] entry_old [2];
  wire  [7:0]   entry_status [2];
  wire  [6:0]   entry_rob [2];
  wire          entry_port [2];

  logic       push;
  logic       pop;
  logic [1:0] count_next;

  assign push = in_valid && ready_q;
  assign pop = out_pop && out_valid;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  // entries
  for (genvar slot = 0; slot < 2; slot++) begin : gen_entry
    logic entry_load;
    logic entry_clock;

    assign entry_load = push && write_slot_q == slot;

    atu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .test_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [255:0] old_q;
    logic [7:0]   status_q;
    logic [6:0]   rob_q;
    logic         port_q;

    always_ff @(posedge entry_clock) begin
      old_q <= in_old;
      status_q <= in_status;
      rob_q <= in_rob;
      port_q <= in_port;
    end

    assign entry_old[slot] = old_q;
    assign entry_status[slot] = status_q;
    assign entry_rob[slot] = rob_q;
    assign entry_port[slot] = port_q;
  end

  // offer a slot only if one stays free whatever is popped, because ready is registered
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      count_q <= 2'd0;
      write_slot_q <= 1'b0;
      read_select_q <= 2'b01;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      write_slot_q <= write_slot_q ^ push;
      if (pop) begin
        read_select_q <= {read_select_q[0], read_select_q[1]};
      end
      ready_q <= count_next != 2'd2;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = count_q != 2'd0;
  assign out_old = (entry_old[0] & {256{read_select_q[0]}}) | (entry_old[1] & {256{read_select_q[1]}});
  assign out_status = (entry_status[0] & {8{read_select_q[0]}}) | (entry_status[1] & {8{read_select_q[1]}});
  assign out_rob = (entry_rob[0] & {7{read_select_q[0]}}) | (entry_rob[1] & {7{read_select_q[1]}});
  assign out_port = (entry_port[0] && read_select_q[0]) || (entry_port[1] && read_select_q[1]);

endmodule
