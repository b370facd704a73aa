// PL scrambling code generator: the two Gold registers and the rotation R_n(i) of the current
// symbol. The x register's starting state for code n is found during each header by computing
// x^n mod (x^18 + x^7 + 1), one bit of n a slot, and mapping that polynomial to the state.
module frame_sync_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_end,
  input  logic        tracking,
  input  logic        header,
  input  logic [6:0]  header_symbol,
  input  logic [17:0] code,
  output logic [1:0]  rotation
);

  // x(0) .. x(34) of the x sequence, x(0) in bit 0
  localparam logic [34:0] X_SEQUENCE = 35'h020040001;

  localparam logic [17:0] X_Q_TAPS = 18'h08050;
  localparam logic [17:0] Y_Q_TAPS = 18'h0FF60;

  function automatic logic [17:0] reduce(input logic [35:0] value);
    logic [35:0] folded;
    folded = value;
    for (int k = 35; k >= 18; k--) begin
      if (folded[k]) begin
        folded[k] = 1'b0;
        folded[k - 18] = ~folded[k - 18];
        folded[k - 11] = ~folded[k - 11];
      end
    end
    return folded[17:0];
  endfunction

  function automatic logic [17:0] square_step(input logic [17:0] value, input logic times_x);
    logic [35:0] spread;
    spread = '0;
    for (int k = 0; k < 18; k++) begin
      spread[2 * k] = value[k];
    end
    if (times_x) begin
      spread = spread << 1;
    end
    return reduce(spread);
  endfunction

  function automatic logic [17:0] expand(input logic [17:0] value);
    logic [17:0] state;
    for (int j = 0; j < 18; j++) begin
      state[j] = ^(value & X_SEQUENCE[j +: 18]);
    end
    return state;
  endfunction

  logic [17:0] gold_x;
  logic [17:0] gold_y;
  logic [4:0]  bit_index;
  logic [31:0] code_bits;

  assign bit_index = 5'(7'd18 - header_symbol);
  assign code_bits = {14'd0, code};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_x <= '0;
      gold_y <= '0;
    end else if (slot_end && tracking) begin
      if (!header) begin
        gold_x <= {gold_x[0] ^ gold_x[7], gold_x[17:1]};
        gold_y <= {gold_y[0] ^ gold_y[5] ^ gold_y[7] ^ gold_y[10], gold_y[17:1]};
      end else if (header_symbol == 7'd0) begin
        gold_x <= 18'd1;
      end else if (header_symbol <= 7'd18) begin
        gold_x <= square_step(gold_x, code_bits[bit_index]);
      end else if (header_symbol == 7'd19) begin
        gold_x <= expand(gold_x);
        gold_y <= '1;
      end
    end
  end

  assign rotation = {^(gold_x & X_Q_TAPS) ^ ^(gold_y & Y_Q_TAPS), gold_x[0] ^ gold_y[0]};

endmodule
