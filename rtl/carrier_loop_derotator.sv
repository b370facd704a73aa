// Derotator: turns a symbol by minus the phase word and scales it from radius 256 to 1024.
// A constant prescale takes out the CORDIC gain, an exact quarter turn brings the angle within
// an eighth of a cycle, and two folded CORDIC blocks make twelve iterations. A symbol taken in
// slot t is at the output from slot t+3.
module carrier_loop_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [11:0] fs_i,
  input  logic signed [11:0] fs_q,
  input  logic [15:0]        phase,
  output logic signed [13:0] cl_i,
  output logic signed [13:0] cl_q
);

  // prescale by 19896/1024, which is 32/K
  logic signed [26:0] product_i;
  logic signed [26:0] product_q;
  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;

  assign product_i = (27'(fs_i) <<< 14) + (27'(fs_i) <<< 12) - (27'(fs_i) <<< 9)
                   - (27'(fs_i) <<< 6) - (27'(fs_i) <<< 3) + 27'sd512;
  assign product_q = (27'(fs_q) <<< 14) + (27'(fs_q) <<< 12) - (27'(fs_q) <<< 9)
                   - (27'(fs_q) <<< 6) - (27'(fs_q) <<< 3) + 27'sd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else if (slot_phase == 2'd0) begin
      scaled_i <= 17'(product_i >>> 10);
      scaled_q <= 17'(product_q >>> 10);
    end
  end

  // quadrant and residual angle
  logic [15:0]        offset_angle;
  logic [1:0]         quadrant;
  logic signed [16:0] residual;

  assign offset_angle = 16'h2000 - phase;
  assign quadrant = offset_angle[15:14];
  assign residual = {~offset_angle[13], ~offset_angle[13], offset_angle[12:0], 2'b00};

  logic signed [17:0] start_x;
  logic signed [17:0] start_y;
  logic signed [16:0] start_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_x <= '0;
      start_y <= '0;
      start_z <= '0;
    end else if (slot_phase == 2'd1) begin
      case (quadrant)
        2'd0: begin
          start_x <= 18'(scaled_i);
          start_y <= 18'(scaled_q);
        end
        2'd1: begin
          start_x <= -18'(scaled_q);
          start_y <= 18'(scaled_i);
        end
        2'd2: begin
          start_x <= -18'(scaled_i);
          start_y <= -18'(scaled_q);
        end
        default: begin
          start_x <= 18'(scaled_q);
          start_y <= -18'(scaled_i);
        end
      endcase
      start_z <= residual;
    end
  end

  // iterations 0 to 5, then 6 to 11
  logic signed [17:0] middle_x;
  logic signed [17:0] middle_y;
  logic signed [16:0] middle_z;
  logic signed [17:0] final_x;
  logic signed [17:0] final_y;
  logic signed [16:0] final_z;

  carrier_loop_cordic #(.FIRST(0)) u_first (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .in_x       (start_x),
    .in_y       (start_y),
    .in_z       (start_z),
    .out_x      (middle_x),
    .out_y      (middle_y),
    .out_z      (middle_z)
  );

  carrier_loop_cordic #(.FIRST(6)) u_second (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot_phase (slot_phase),
    .in_x       (middle_x),
    .in_y       (middle_y),
    .in_z       (middle_z),
    .out_x      (final_x),
    .out_y      (final_y),
    .out_z      (final_z)
  );

  // round and saturate to s14
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  assign rounded_i = 16'((19'(final_x) + 19'sd4) >>> 3);
  assign rounded_q = 16'((19'(final_y) + 19'sd4) >>> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_i <= '0;
      cl_q <= '0;
    end else if (slot_phase == 2'd2) begin
      if (rounded_i > 16'sd8191) begin
        cl_i <= 14'sd8191;
      end else if (rounded_i < -16'sd8192) begin
        cl_i <= -14'sd8192;
      end else begin
        cl_i <= 14'(rounded_i);
      end
      if (rounded_q > 16'sd8191) begin
        cl_q <= 14'sd8191;
      end else if (rounded_q < -16'sd8192) begin
        cl_q <= -14'sd8192;
      end else begin
        cl_q <= 14'(rounded_q);
      end
    end
  end

endmodule
