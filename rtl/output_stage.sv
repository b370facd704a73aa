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

  sync_bit u_stop_sync (
    .clk      (clk),
    .rst_n    (chip_rst_n),
    .data_in  (stop_request),
    .data_out (stop_seen)
  );

  assign pin_ready = pin_valid & ~(skip_pilots & read_data[21]);
  assign pin_drop = pin_valid & skip_pilots & read_data[21];
  assign advance = (~sym_valid | sym_ready) & ~stop_seen;
  assign pin_moves = pin_ready & (advance | ~skid_valid);

  // read ahead
  assign held = {1'b0, read_pending} + {1'b0, pin_valid} + {1'b0, skid_valid};
  assign read_enable = read_available & ~stop_seen & (held <= 2'd1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (read_clear) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      pin_valid <= read_pending | (pin_valid & ~pin_moves & ~pin_drop);

      if (advance) begin
        if (skid_valid) begin
          skid_valid <= pin_ready;
          skid_data <= read_data;
        end
      end else if (~skid_valid & pin_ready) begin
        skid_valid <= 1'b1;
        skid_data <= read_data;
      end
    end
  end

  // port registers; an offered symbol stays through a flush until it is taken
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_i <= '0;
      sym_q <= '0;
      sym_sof <= 1'b0;
      sym_pilot <= 1'b0;
    end else if (~sym_valid | sym_ready) begin
      sym_valid <= 1'b0;
      if (~stop_seen & skid_valid & ~read_blocked) begin
        sym_valid <= 1'b1;
        {sym_pilot, sym_sof, sym_q, sym_i} <= skid_data;
      end else if (~stop_seen & pin_ready & ~read_blocked) begin
        sym_valid <= 1'b1;
        {sym_pilot, sym_sof, sym_q, sym_i} <= read_data;
      end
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
