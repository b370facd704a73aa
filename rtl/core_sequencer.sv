// Slot sequencer of the core
//
// The core clock gate opens for whole slots of three cycles. A slot starts in a phase-0 cycle
// only when the feeder holds three samples, the output FIFO has room for every symbol still in
// flight behind the pilot buffer, and neither FIFO is being flushed. Once the output FIFO's write
// side has cleared, slots run again while its flush waits for the read side, because the symbol
// writer discards their symbols anyway. After an input FIFO flush restart_search is 1 for exactly
// the first slot that follows.
module core_sequencer (
  input  logic       clk,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [3:0] sample_count,
  input  logic [8:0] output_level,
  input  logic       input_blocked,
  input  logic       output_blocked,
  input  logic       output_cleared,
  input  logic       input_cleared,
  output logic [1:0] slot_phase,
  output logic       core_enable,
  output logic       slot_end,
  output logic       slot_idle,
  output logic       restart_search
);

  // Room for the symbols between the pilot buffer and the output FIFO, the symbol register
  // and the two-cycle lag of the FIFO level.
  localparam int OUTPUT_ROOM = 16;

  logic start;
  logic output_open;

  // The level means nothing while the write side is cleared and the read side is not.
  assign output_open = output_cleared | (~output_blocked & (output_level <= 9'(256 - OUTPUT_ROOM)));
  assign start = (slot_phase == 2'd0) & (sample_count >= 4'd3) & output_open & ~input_blocked;
  assign core_enable = (slot_phase != 2'd0) | start;
  assign slot_end = (slot_phase == 2'd2);
  assign slot_idle = (slot_phase == 2'd0) & ~start;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
    end else if (slot_phase == 2'd2) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  // Set while the core is held for the flush, so it changes between slots only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_search <= 1'b0;
    end else if (input_cleared) begin
      restart_search <= 1'b1;
    end else if (slot_end) begin
      restart_search <= 1'b0;
    end
  end

endmodule
