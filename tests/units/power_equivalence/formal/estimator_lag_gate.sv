// Properties of the estimator's lag gate, on the current RTL with its gate open
module estimator_lag_gate
  import maloja_pkg::*;
#(
  parameter int LAGS = 8
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic signed [13:0]    cl_i,
  input logic signed [13:0]    cl_q,
  input logic [FLAG_WIDTH-1:0] cl_flags,
  input logic [7:0]            cfg_fields
);

  logic [1:0] slot_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
    end
  end

  logic signed [15:0] fe_correction;
  logic               fe_strobe;

  frequency_estimator #(.LAGS(LAGS)) u_estimator (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .slot_phase    (slot_phase),
    .cl_i          (cl_i),
    .cl_q          (cl_q),
    .cl_flags      (cl_flags),
    .cfg_fields    (cfg_fields),
    .fe_correction (fe_correction),
    .fe_strobe     (fe_strobe)
  );

  // start from reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // The enable may change only after a phase 2 edge, so the gate passes or holds whole slots.
  // A held slot must leave every lag as it was: no push into the history, no readout shift
  // and a zero operand, so that each ring would only have turned once round.
  logic       lag_enable;
  logic       past_enable;
  logic [1:0] past_phase;
  logic       past_rst_n = 1'b0;

  assign lag_enable = u_estimator.u_lag_gate.enable;

  always_ff @(posedge clk) begin
    past_enable <= lag_enable;
    past_phase <= slot_phase;
    past_rst_n <= rst_n;
  end

  always @* begin
    if (past_rst_n && rst_n && past_phase != 2'd2) begin
      assert (lag_enable == past_enable);
    end
    if (rst_n && !lag_enable) begin
      assert (!u_estimator.current_push);
      assert (!u_estimator.readout);
      assert (u_estimator.operand == 9'sd0);
    end
  end

endmodule
