module atu_alu_lane (
  input  logic [255:0] fragments,
  input  logic [255:0] forward_fragments,
  input  logic [7:0]   select,
  input  logic [7:0]   forward_select,
  input  logic         selected,
  input  logic [2:0]   opcode,
  input  logic         minmax_unsigned,
  input  logic [31:0]  operand,
  input  logic [31:0]  compare,
  output logic [31:0]  old_value,
  output logic [31:0]  new_value,
  output logic         status
);

  localparam logic [2:0] OP_ADD     = 3'd0;
  localparam logic [2:0] OP_MIN     = 3'd1;
  localparam logic [2:0] OP_MAX     = 3'd2;
  localparam logic [2:0] OP_AND     = 3'd3;
  localparam logic [2:0] OP_OR      = 3'd4;
  localparam logic [2:0] OP_XOR     = 3'd5;
  localparam logic [2:0] OP_XCHG    = 3'd6;
  localparam logic [2:0] OP_CMPXCHG = 3'd7;

  logic [31:0] value;
  logic        less;
  logic        equal;

  // fragment select, one-hot over the registered and the forwarded fragments
  always_comb begin
    value = '0;
    for (int f = 0; f < 8; f++) begin
      value = value | (fragments[32*f +: 32] & {32{select[f]}})
                    | (forward_fragments[32*f +: 32] & {32{forward_select[f]}});
    end
  end

  assign old_value = value;

  // flip the sign bits so one unsigned compare serves both modes
  assign less = {value[31] ^ !minmax_unsigned, value[30:0]} < {operand[31] ^ !minmax_unsigned, operand[30:0]};
  assign equal = value == compare;

  always_comb begin
    case (opcode)
      OP_ADD:     new_value = value + operand;
      OP_MIN:     new_value = less ? value : operand;
      OP_MAX:     new_value = less ? operand : value;
      OP_AND:     new_value = value & operand;
      OP_OR:      new_value = value | operand;
      OP_XOR:     new_value = value ^ operand;
      OP_XCHG:    new_value = operand;
      default:    new_value = equal ? operand : value;
    endcase
  end

  assign status = selected && (opcode != OP_CMPXCHG || equal);

endmodule
