module atu_egress #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [255:0] push_old,
  input  logic [7:0]   push_status,
  input  logic [6:0]   push_rob,
  input  logic         push_port,
  output logic         transfer,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_old,
  output logic [7:0]   rsp_status,
  output logic [6:0]   rsp_rob,
  output logic         rsp_port,
  output logic         req_credit
);

  localparam int WIDTH = 256 + 8 + 7 + 1;
  localparam int INDEX = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX-1:0] head;
  logic [INDEX-1:0] tail;
  logic [3:0]       count;
  logic             pop;
  logic             bypass;
  logic             store;
  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] load_word;

  // two output registers
  logic [1:0][WIDTH-1:0] output_word;
  logic [1:0]            output_full;
  logic                  write_select;
  logic                  read_select;
  logic                  load;
  logic [1:0]            output_full_next;
  logic                  read_select_next;

  assign push_word = {push_port, push_rob, push_status, push_old};

  // rsp_ready reaches only the handshake flops below. The next word is loaded into the idle
  // output register, so no data enable waits for the top's ready.
  assign transfer = rsp_valid && rsp_ready;
  assign load = !output_full[write_select] && (count != 0 || push);
  assign pop = load && count != 0;
  assign bypass = load && count == 0;
  assign store = push && !bypass;
  assign load_word = pop ? entry[head] : push_word;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    atu_clock_gate u_gate (
      .clk       (clk),
      .enable    (store && tail == i),
      .test_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry[i] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head == INDEX'(DEPTH - 1) ? '0 : head + 1'b1;
      end
      if (store) begin
        tail <= tail == INDEX'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      count <= count + {3'b000, store} - {3'b000, pop};
    end
  end

  // output registers, presented in turn
  for (genvar k = 0; k < 2; k++) begin : g_output
    logic gated_clk;

    atu_clock_gate u_gate (
      .clk       (clk),
      .enable    (load && write_select == k),
      .test_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      output_word[k] <= load_word;
    end

    assign output_full_next[k] = (output_full[k] && !(transfer && read_select == k)) || (load && write_select == k);
  end

  assign read_select_next = read_select ^ transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_full <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      rsp_valid <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      output_full <= output_full_next;
      write_select <= write_select ^ load;
      read_select <= read_select_next;
      rsp_valid <= output_full_next[read_select_next];
      req_credit <= transfer;
    end
  end

  assign {rsp_port, rsp_rob, rsp_status, rsp_old} = output_word[read_select];

endmodule
