// Spectral inversion at sample capture, over every 8-bit Q value
`timescale 1ps / 1ps

module tb_sample_capture;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic        invert = 1'b0;
  logic        write_enable;
  logic [31:0] write_data;
  logic        overflow_event;
  logic        drop_event;

  always #5000 clk = ~clk;

  sample_capture dut (
    .clk            (clk),
    .gated_clk      (clk),
    .rst_n          (rst_n),
    .gate_enable    (1'b1),
    .scan_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .invert         (invert),
    .write_full     (1'b0),
    .write_blocked  (1'b0),
    .write_enable   (write_enable),
    .write_data     (write_data),
    .overflow_event (overflow_event),
    .drop_event     (drop_event)
  );

  int errors = 0;
  int words = 0;

  // Sample n carries n in I and n in Q, so every Q value appears in each half of a word.
  function automatic logic [7:0] expected_q(logic [7:0] value, logic inverted);
    if (!inverted) return value;
    if (value == 8'h80) return 8'h7F;
    return 8'd0 - value;
  endfunction

  always @(posedge clk) begin
    if (write_enable) begin
      for (int half = 0; half < 2; half++) begin
        logic [7:0] in_phase;
        logic [7:0] quadrature;
        in_phase = write_data[16 * half +: 8];
        quadrature = write_data[16 * half + 8 +: 8];
        if (quadrature !== expected_q(in_phase, invert)) begin
          errors++;
          $display("ERROR: Q %0d with inversion %0d captured as %0d, expected %0d",
                   $signed(in_phase), invert, $signed(quadrature),
                   $signed(expected_q(in_phase, invert)));
        end
      end
      words++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      @(negedge clk);
      invert = pass[0];
      repeat (4) @(negedge clk);
      for (int value = 0; value < 256; value++) begin
        smp_valid = 1'b1;
        smp_i = 8'(value);
        smp_q = 8'(value);
        @(negedge clk);
      end
      smp_valid = 1'b0;
      repeat (6) @(negedge clk);
    end
    if (words != 256) begin
      errors++;
      $display("ERROR: %0d words written, expected 256", words);
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "sample capture test failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
