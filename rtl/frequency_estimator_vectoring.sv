// Final sum and argument of the frequency estimator.
// During readout the real and imaginary parts collect the lag chain, which delivers the sums
// A1, A2 and A3 of every lag in turn. The 54 cycles after it normalize them, turn the vector
// into the right half plane and run 16 vectoring iterations whose angle steps are already in
// frequency-word units.
module frequency_estimator_vectoring #(
  parameter int LAGS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot_phase,
  input  logic signed [29:0] chain,
  input  logic               readout,
  input  logic               readout_first,
  input  logic               post,
  output logic signed [15:0] fe_correction,
  output logic               fe_strobe
);

  // angle steps scaled by the mean lag
  localparam int WEIGHT = 36 * LAGS - LAGS * (LAGS + 1) / 2;
  localparam int MOMENT = 36 * LAGS * (LAGS + 1) / 2 - LAGS * (LAGS + 1) * (2 * LAGS + 1) / 6;

  function automatic logic signed [31:0] scaled(input longint turns);
    return 32'((turns * WEIGHT + 8 * MOMENT) / (16 * MOMENT));
  endfunction

  localparam logic signed [31:0] QUARTER = scaled(64'd1073741824);
  localparam logic signed [31:0] STEP [16] = '{
    scaled(64'd536870912), scaled(64'd316933406), scaled(64'd167458907), scaled(64'd85004756),
    scaled(64'd42667331), scaled(64'd21354465), scaled(64'd10679838), scaled(64'd5340245),
    scaled(64'd2670163), scaled(64'd1335087), scaled(64'd667544), scaled(64'd333772),
    scaled(64'd166886), scaled(64'd83443), scaled(64'd41722), scaled(64'd20861)
  };

  // step counter over the 54 cycles
  logic [5:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (post) begin
      cycle <= cycle + 6'd1;
    end else begin
      cycle <= '0;
    end
  end

  logic normalize;
  logic start;
  logic iterate;
  logic finish;
  logic [3:0] iteration;

  assign normalize = post && cycle <= 6'd35;
  assign start = post && cycle == 6'd36;
  assign iterate = post && cycle >= 6'd37 && cycle <= 6'd52;
  assign finish = post && cycle == 6'd53;
  assign iteration = 4'(cycle - 6'd37);

  // real part A1 - A3 and imaginary part A1 + A2 collected from the chain, then normalized
  logic signed [35:0] real_part;
  logic signed [35:0] imaginary_part;
  logic signed [35:0] chain_wide;
  logic               within_range;

  assign chain_wide = 36'(chain);
  assign within_range = (real_part[35] == real_part[34]) && (imaginary_part[35] == imaginary_part[34]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_part <= '0;
      imaginary_part <= '0;
    end else if (readout) begin
      case (slot_phase)
        2'd0: begin
          real_part <= (readout_first ? 36'sd0 : real_part) + chain_wide;
          imaginary_part <= (readout_first ? 36'sd0 : imaginary_part) + chain_wide;
        end
        2'd1: imaginary_part <= imaginary_part + chain_wide;
        default: real_part <= real_part - chain_wide;
      endcase
    end else if (normalize && within_range) begin
      real_part <= real_part <<< 1;
      imaginary_part <= imaginary_part <<< 1;
    end
  end

  // vectoring
  logic signed [17:0] top_x;
  logic signed [17:0] top_y;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [31:0] z;
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;

  assign top_x = real_part[35:18];
  assign top_y = imaginary_part[35:18];
  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (start) begin
      if (!top_x[17]) begin
        x <= 20'(top_x);
        y <= 20'(top_y);
        z <= '0;
      end else if (!top_y[17]) begin
        x <= 20'(top_y);
        y <= -20'(top_x);
        z <= QUARTER;
      end else begin
        x <= -20'(top_y);
        y <= 20'(top_x);
        z <= -QUARTER;
      end
    end else if (iterate) begin
      if (!y[19]) begin
        x <= x + shifted_y;
        y <= y - shifted_x;
        z <= z + STEP[iteration];
      end else begin
        x <= x - shifted_y;
        y <= y + shifted_x;
        z <= z - STEP[iteration];
      end
    end
  end

  // rounded result and strobe at the slot edge
  logic signed [27:0] rounded;

  assign rounded = 28'((33'(z) + 33'sd8) >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_correction <= '0;
      fe_strobe <= 1'b0;
    end else if (slot_phase == 2'd2) begin
      fe_strobe <= finish;
      if (finish) begin
        if (rounded > 28'sd32767) begin
          fe_correction <= 16'sd32767;
        end else if (rounded < -28'sd32768) begin
          fe_correction <= -16'sd32768;
        end else begin
          fe_correction <= 16'(rounded);
        end
      end
    end
  end

endmodule
