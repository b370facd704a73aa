// Output FIFO read side on DCLK: pin register, skid register and symbol port registers
//
// Reads are issued only while the pin register, the skid register and the read in flight hold
// at most one symbol between them, so nothing is lost whatever sym_ready does. The port
// registers load from the skid register first, then from the pin register. A DCLK stop request
// stops reads and new offers; the gate enable falls once the offered symbol has been taken and
// no read is in flight. Pilot symbols are dropped at the pin register when skipping is set.
// While a flush blocks the FIFO's read side, nothing moves from the pin or skid register to the
// port, so a word read before a stop never leaves after a flush that the stop held up.
module output_stage (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        stop_request,
  input  logic        skip_pilots,
  input  logic        scan_en,

  input  logic        read_available,
  input  logic        read_pending,
  input  logic        read_blocked,
  input  logic        read_clear,
  input  logic [21:0] read_data,
  output logic        read_enable,

  input  logic        sym_ready,
  output logic        sym_valid,
  output logic [9:0]  sym_i,
  output logic [9:0]  sym_q,
  output logic        sym_sof,
  output logic        sym_pilot,
  output logic        gate_closed
);

  logic        stop_seen;
  logic        pin_valid;
  logic        skid_valid;
  logic [21:0] skid_data;
  logic        pin_ready;
  logic        pin_drop;
  logic        pin_moves;
  logic        advance;
  logic [1:0]  held;
  logic        skid_refill;
  logic        skid_fill;
  logic        skid_load;
  logic        skid_clk;
  logic        port_accept;
  logic        port_offer;
  logic        port_load;
  logic [21:0] port_word;
  logic        port_i_clk;
  logic        port_q_clk;
  logic        port_flag_clk;

  sync_bit u_stop_sync (
    .clk      (clk),
    .rst_n    (chip_rst_n),
    .data_in  (stop_request),
    .data_out (stop_seen)
  );

  assign pin_ready = pin_valid & ~(skip_pilots & read_data[21]);
  assign pin_drop = pin_valid & skip_pilots & read_data[21];
  assign port_accept = ~sym_valid | sym_ready;
  assign advance = port_accept & ~stop_seen;
  assign pin_moves = pin_ready & (advance | ~skid_valid);

  // read ahead
  assign held = {1'b0, read_pending} + {1'b0, pin_valid} + {1'b0, skid_valid};
  assign read_enable = read_available & ~stop_seen & (held <= 2'd1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (read_clear) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      pin_valid <= read_pending | (pin_valid & ~pin_moves & ~pin_drop);

      if (advance) begin
        if (skid_valid) begin
          skid_valid <= pin_ready;
        end
      end else if (~skid_valid & pin_ready) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Skid and port registers load through clock gates. sym_ready comes late from the pin, so
  // it enters each enable in the last gate or two before the gate cell.
  assign skid_refill = ~read_clear & skid_valid;
  assign skid_fill = ~read_clear & ~skid_valid & pin_ready;
  assign skid_load = advance ? skid_refill : skid_fill;

  clock_gate u_skid_gate (
    .clk         (gated_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= read_data;
    end
  end

  // port registers; an offered symbol stays through a flush until it is taken
  assign port_offer = ~stop_seen & ~read_blocked & (skid_valid | pin_ready);
  assign port_load = port_accept & port_offer;
  assign port_word = skid_valid ? skid_data : read_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (port_accept) begin
      sym_valid <= port_offer;
    end
  end

  clock_gate u_port_i_gate (
    .clk         (gated_clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_i_clk)
  );

  clock_gate u_port_q_gate (
    .clk         (gated_clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_q_clk)
  );

  clock_gate u_port_flag_gate (
    .clk         (gated_clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_flag_clk)
  );

  always_ff @(posedge port_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_i <= '0;
    end else begin
      sym_i <= port_word[9:0];
    end
  end

  always_ff @(posedge port_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_q <= '0;
    end else begin
      sym_q <= port_word[19:10];
    end
  end

  always_ff @(posedge port_flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_sof <= 1'b0;
      sym_pilot <= 1'b0;
    end else begin
      sym_sof <= port_word[20];
      sym_pilot <= port_word[21];
    end
  end

  // Graceful stop: the enable register on the ungated clock closes the gate once the port is
  // idle; a restart written before that withdraws the stop.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      gate_closed <= 1'b0;
    end else if (~stop_seen) begin
      gate_closed <= 1'b0;
    end else if (~sym_valid & ~read_pending) begin
      gate_closed <= 1'b1;
    end
  end

endmodule
