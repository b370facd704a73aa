// frequency_estimator of release 1.1 (63e0197), kept as the reference of this check
// Fine frequency estimator: modified Luise and Reggiannini estimate over pilot fields.
// Pilot symbols are rounded to 8 bits, and every lag sums its autocorrelation over the pairs
// inside each field and over the programmed number of fields. The window's sums then run down
// the lag chain into the vectoring stage, whose angle is the correction. After the strobe the
// unit waits for the end of the known field that carries the correction before it collects
// again.
module frequency_estimator_release_1_1
  import maloja_pkg::*;
#(
  parameter int LAGS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            slot_phase,
  input  logic signed [13:0]    cl_i,
  input  logic signed [13:0]    cl_q,
  input  logic [FLAG_WIDTH-1:0] cl_flags,
  input  logic [7:0]            cfg_fields,
  output logic signed [15:0]    fe_correction,
  output logic                  fe_strobe
);

  typedef enum logic [2:0] {
    COLLECT,
    SETTLE,
    READOUT,
    POST,
    WAIT,
    FLUSH
  } state_t;

  // input rounding to radius 64
  logic signed [10:0] rounded_i;
  logic signed [10:0] rounded_q;
  logic signed [7:0]  symbol_a;
  logic signed [7:0]  symbol_b;

  assign rounded_i = 11'((15'(cl_i) + 15'sd8) >>> 4);
  assign rounded_q = 11'((15'(cl_q) + 15'sd8) >>> 4);

  always_comb begin
    if (rounded_i > 11'sd127) begin
      symbol_a = 8'sd127;
    end else if (rounded_i < -11'sd127) begin
      symbol_a = -8'sd127;
    end else begin
      symbol_a = 8'(rounded_i);
    end
    if (rounded_q > 11'sd127) begin
      symbol_b = 8'sd127;
    end else if (rounded_q < -11'sd127) begin
      symbol_b = -8'sd127;
    end else begin
      symbol_b = 8'(rounded_q);
    end
  end

  // window control
  state_t     state;
  logic [4:0] slots;
  logic [7:0] fields;
  logic       in_field;
  logic       known;
  logic       last;
  logic       locked;
  logic       pilot;
  logic       abort;
  logic       accept;
  logic       window_done;

  assign known = cl_flags[FLAG_KNOWN];
  assign last = cl_flags[FLAG_FIELD_LAST];
  assign locked = cl_flags[FLAG_LOCKED];
  assign pilot = cl_flags[FLAG_PILOT] && known && locked;
  assign abort = state == COLLECT && (fields != 8'd0 || in_field) && (!locked || (in_field && !pilot));
  assign accept = state == COLLECT && !abort && pilot;
  assign window_done = {1'b0, fields} + 9'd1 >= ((cfg_fields == 8'd0) ? 9'd1 : {1'b0, cfg_fields});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT;
      slots <= '0;
      fields <= '0;
      in_field <= 1'b0;
    end else if (slot_phase == 2'd2) begin
      case (state)
        COLLECT: begin
          if (abort) begin
            state <= FLUSH;
            slots <= '0;
            fields <= '0;
            in_field <= 1'b0;
          end else if (accept) begin
            in_field <= !last;
            if (last && window_done) begin
              state <= SETTLE;
              fields <= '0;
            end else if (last) begin
              fields <= fields + 8'd1;
            end
          end
        end
        SETTLE: begin
          state <= READOUT;
          slots <= '0;
        end
        READOUT: begin
          if (slots == 5'(LAGS - 1)) begin
            state <= POST;
            slots <= '0;
          end else begin
            slots <= slots + 5'd1;
          end
        end
        POST: begin
          if (slots == 5'd17) begin
            state <= WAIT;
          end else begin
            slots <= slots + 5'd1;
          end
        end
        WAIT: begin
          if (known && last && locked) begin
            state <= COLLECT;
          end
        end
        default: begin
          if (slots == 5'(LAGS - 1)) begin
            state <= COLLECT;
          end else begin
            slots <= slots + 5'd1;
          end
        end
      endcase
    end
  end

  // accepted symbol and broadcast operand: a + b, then a, then b
  logic signed [7:0] current_a;
  logic signed [7:0] current_b;
  logic              current_push;
  logic              current_first;
  logic              current_products;
  logic signed [8:0] operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_a <= '0;
      current_b <= '0;
      current_push <= 1'b0;
      current_first <= 1'b0;
      current_products <= 1'b0;
      operand <= '0;
    end else begin
      case (slot_phase)
        2'd0: operand <= current_products ? 9'(current_a) : 9'sd0;
        2'd1: operand <= current_products ? 9'(current_b) : 9'sd0;
        default: begin
          operand <= (accept && in_field) ? 9'(symbol_a) + 9'(symbol_b) : 9'sd0;
          current_a <= symbol_a;
          current_b <= symbol_b;
          current_push <= accept;
          current_first <= accept && !in_field;
          current_products <= accept && in_field;
        end
      endcase
    end
  end

  // lag chain
  logic              entry_valid [LAGS + 1];
  logic signed [7:0] entry_c [LAGS + 1];
  logic signed [8:0] entry_difference [LAGS + 1];
  logic signed [8:0] entry_negated [LAGS + 1];
  logic signed [29:0] chain [LAGS + 2];
  logic              readout;

  assign entry_valid[0] = 1'b1;
  assign entry_c[0] = current_a;
  assign entry_difference[0] = 9'(current_a) - 9'(current_b);
  assign entry_negated[0] = -(9'(current_a) + 9'(current_b));
  assign chain[LAGS + 1] = '0;
  assign readout = state == READOUT || state == FLUSH;

  for (genvar lag = 1; lag <= LAGS; lag++) begin : g_lag
    frequency_estimator_lag_release_1_1 u_lag (
      .clk                 (clk),
      .rst_n               (rst_n),
      .slot_phase          (slot_phase),
      .operand             (operand),
      .push                (current_push),
      .clear_valid         ((lag > 1) && current_first),
      .entry_in_valid      (entry_valid[lag - 1]),
      .entry_in_c          (entry_c[lag - 1]),
      .entry_in_difference (entry_difference[lag - 1]),
      .entry_in_negated    (entry_negated[lag - 1]),
      .entry_valid         (entry_valid[lag]),
      .entry_c             (entry_c[lag]),
      .entry_difference    (entry_difference[lag]),
      .entry_negated       (entry_negated[lag]),
      .readout             (readout),
      .chain_in            (chain[lag + 1]),
      .chain_out           (chain[lag])
    );
  end

  frequency_estimator_vectoring #(.LAGS(LAGS)) u_vectoring (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_phase    (slot_phase),
    .chain         (chain[1]),
    .readout       (readout),
    .readout_first (state == READOUT && slots == 5'd0),
    .post          (state == POST),
    .fe_correction (fe_correction),
    .fe_strobe     (fe_strobe)
  );

endmodule
