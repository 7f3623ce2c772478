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
  output logic [3:0]   held,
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
  logic             output_load;
  logic             pop;
  logic             bypass;
  logic             store;
  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] output_word;

  assign push_word = {push_port, push_rob, push_status, push_old};

  // the output register moves whenever it is empty or transferring
  assign output_load = !rsp_valid || rsp_ready;
  assign pop = output_load && count != 0;
  assign bypass = output_load && count == 0 && push;
  assign store = push && !bypass;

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

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (output_load) begin
      rsp_valid <= pop || bypass;
    end
  end

  logic output_gated_clk;

  atu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop || bypass),
    .test_en   (scan_en),
    .gated_clk (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    output_word <= pop ? entry[head] : push_word;
  end

  assign {rsp_port, rsp_rob, rsp_status, rsp_old} = output_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= rsp_valid && rsp_ready;
    end
  end

  assign held = count + {3'b000, rsp_valid};

endmodule
