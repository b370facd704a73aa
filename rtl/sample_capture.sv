// Sample capture, spectral inversion and packing into input FIFO words
//
// The pins are registered on the ungated SCLK, so a sample offered while the root gate is
// closed is still seen and reported as dropped. On the gated clock, Q is negated when spectral
// inversion is set, with -128 saturating to +127, and two samples are paired into one word {q1, i1, q0, i0}. The first sample
// and the word sit behind their own clock gates, which open only for a sample or a whole pair.
// A word that meets a full FIFO starts an overflow: writing stops until the flush reaches this
// side.
module sample_capture (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        gate_enable,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        invert,

  input  logic        write_full,
  input  logic        write_blocked,
  output logic        write_enable,
  output logic [31:0] write_data,
  output logic        overflow_event,
  output logic        drop_event
);

  logic       valid_pin;
  logic [7:0] in_phase_pin;
  logic [7:0] quadrature_pin;
  logic [7:0] quadrature;
  logic       second;
  logic [15:0] first_sample;
  logic       word_valid;
  logic       overflow_hold;
  logic       first_load;
  logic       word_load;
  logic       first_clk;
  logic       word_clk;

  // pin registers and drop detector on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      in_phase_pin <= '0;
      quadrature_pin <= '0;
      drop_event <= 1'b0;
    end else begin
      valid_pin <= smp_valid;
      in_phase_pin <= smp_i;
      quadrature_pin <= smp_q;
      drop_event <= valid_pin & ~gate_enable;
    end
  end

  // A saturated -128 from the front end becomes +127, not -128 again, because the conjugate of
  // a sample past full scale is past full scale the other way.
  always_comb begin
    if (!invert) begin
      quadrature = quadrature_pin;
    end else if (quadrature_pin == 8'h80) begin
      quadrature = 8'h7F;
    end else begin
      quadrature = 8'd0 - quadrature_pin;
    end
  end

  // pairing
  assign first_load = ~write_blocked & valid_pin & ~second;
  assign word_load = ~write_blocked & valid_pin & second;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load;
      if (write_blocked) begin
        second <= 1'b0;
      end else if (valid_pin) begin
        second <= ~second;
      end
    end
  end

  // word gates, open in scan shift
  clock_gate u_first_gate (
    .clk         (gated_clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_word_gate (
    .clk         (gated_clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sample <= '0;
    end else begin
      first_sample <= {quadrature, in_phase_pin};
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= {quadrature, in_phase_pin, first_sample};
    end
  end

  // overflow
  assign write_enable = word_valid & ~overflow_hold;
  assign overflow_event = write_enable & write_full & ~write_blocked;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_hold <= 1'b0;
    end else if (write_blocked) begin
      overflow_hold <= 1'b0;
    end else if (overflow_event) begin
      overflow_hold <= 1'b1;
    end
  end

endmodule
