// Output FIFO write side: one word per valid pilot-phase symbol
//
// The pilot-phase outputs change at the edge that ends slot phase 2, so the word is registered
// in the next cycle and written one cycle later. Symbols are discarded from the moment either
// FIFO's flush reaches this side up to the next frame start, so the first word written after a
// flush is always a frame start. After an input FIFO flush the discard also waits for a symbol
// without VALID, because the pipeline may still hold the start of the frame that was cut.
module symbol_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              chip_rst_n,
  input  logic              slot_end,

  input  logic signed [9:0] pp_i,
  input  logic signed [9:0] pp_q,
  input  logic              pp_valid,
  input  logic              pp_sof,
  input  logic              pp_pilot,

  input  logic              input_blocked,
  input  logic              write_blocked,
  output logic              write_enable,
  output logic [21:0]       write_data
);

  logic fresh;
  logic discard;
  logic await_gap;
  logic frame_start;
  logic take;

  assign frame_start = pp_sof & ~await_gap;
  assign take = fresh & pp_valid & (~discard | frame_start) & ~write_blocked & ~input_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      write_enable <= 1'b0;
      write_data <= '0;
    end else begin
      fresh <= slot_end;
      write_enable <= take;
      if (take) begin
        write_data <= {pp_pilot, pp_sof, pp_q, pp_i};
      end
    end
  end

  // Kept on the chip reset: a flush during a CCLK soft reset must still set them.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      discard <= 1'b0;
      await_gap <= 1'b0;
    end else begin
      if (write_blocked | input_blocked) begin
        discard <= 1'b1;
      end else if (take & pp_sof) begin
        discard <= 1'b0;
      end

      if (input_blocked) begin
        await_gap <= 1'b1;
      end else if (fresh & ~pp_valid) begin
        await_gap <= 1'b0;
      end
    end
  end

endmodule
