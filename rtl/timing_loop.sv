// Symbol-timing loop: polyphase interpolator, Gardner detector, loop filter and NCO.
// Every slot yields one on-time symbol and consumes 1, 2 or 3 samples, as the NCO decides.
// The unit keeps the two most recently consumed samples, and the feeder presents the next
// three. The error of one symbol moves the sampling instant of the symbol three slots
// later, which closes the loop in 9 cycles.
module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [7:0]  head_i0,
  input  logic signed [7:0]  head_q0,
  input  logic signed [7:0]  head_i1,
  input  logic signed [7:0]  head_q1,
  input  logic signed [7:0]  head_i2,
  input  logic signed [7:0]  head_q2,
  input  logic [3:0]         cfg_kp_shift,
  input  logic [3:0]         cfg_ki_shift,
  output logic [1:0]         consume,
  output logic signed [11:0] tl_i,
  output logic signed [11:0] tl_q
);

  logic signed [16:0] loop_word;
  logic signed [5:0]  tap0;
  logic signed [8:0]  tap1;
  logic signed [8:0]  tap2;
  logic signed [5:0]  tap3;

  timing_loop_nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .loop_word  (loop_word),
    .consume    (consume),
    .tap0       (tap0),
    .tap1       (tap1),
    .tap2       (tap2),
    .tap3       (tap3)
  );

  // sample history
  logic signed [7:0] older_i;
  logic signed [7:0] older_q;
  logic signed [7:0] old_i;
  logic signed [7:0] old_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_i <= '0;
      older_q <= '0;
      old_i <= '0;
      old_q <= '0;
    end else if (slot_phase == 2'd2) begin
      case (consume)
        2'd1: begin
          older_i <= old_i;
          older_q <= old_q;
          old_i <= head_i0;
          old_q <= head_q0;
        end
        2'd2: begin
          older_i <= head_i0;
          older_q <= head_q0;
          old_i <= head_i1;
          old_q <= head_q1;
        end
        default: begin
          older_i <= head_i1;
          older_q <= head_q1;
          old_i <= head_i2;
          old_q <= head_q2;
        end
      endcase
    end
  end

  // interpolants
  logic signed [8:0]  midpoint_i;
  logic signed [8:0]  midpoint_q;

  timing_loop_interpolator u_interpolator_i (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_phase    (slot_phase),
    .tap0          (tap0),
    .tap1          (tap1),
    .tap2          (tap2),
    .tap3          (tap3),
    .history_older (older_i),
    .history_old   (old_i),
    .head0         (head_i0),
    .head1         (head_i1),
    .head2         (head_i2),
    .midpoint      (midpoint_i),
    .ontime        (tl_i)
  );

  timing_loop_interpolator u_interpolator_q (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_phase    (slot_phase),
    .tap0          (tap0),
    .tap1          (tap1),
    .tap2          (tap2),
    .tap3          (tap3),
    .history_older (older_q),
    .history_old   (old_q),
    .head0         (head_q0),
    .head1         (head_q1),
    .head2         (head_q2),
    .midpoint      (midpoint_q),
    .ontime        (tl_q)
  );

  // detector and filter
  logic signed [17:0] error;

  timing_loop_detector u_detector (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .midpoint_i (midpoint_i),
    .midpoint_q (midpoint_q),
    .ontime_i   (tl_i),
    .ontime_q   (tl_q),
    .error      (error)
  );

  timing_loop_filter u_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .error      (error),
    .kp_shift   (cfg_kp_shift),
    .ki_shift   (cfg_ki_shift),
    .loop_word  (loop_word)
  );

endmodule
