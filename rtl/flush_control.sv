// Flush sequencing of one dual-clock FIFO, in PCLK
//
// A flush runs in two steps so that neither side ever sees the other's pointer jump while it
// still transfers: first both sides block and acknowledge, then both clear their pointers and
// acknowledge, then both requests fall together. Each flush toggles a generation bit, and a side
// returns with each acknowledge the generation it acted on, so an acknowledge left at 1 by a
// side that stopped before it saw the last flush end never counts for the next one. A side whose
// clock gate is closed counts as blocked, so the other side clears while it is stopped and the
// stopped side clears after its restart, before any transfer; the flush ends only then. A new
// flush may start while a stopped side has not yet seen the last one end. A soft reset of either
// side's domain holds the flush in the clear step until the reset bit is released.
module flush_control (
  input  logic clk,
  input  logic rst_n,
  input  logic soft_reset,
  input  logic overflow_event,
  input  logic write_stopped,
  input  logic read_stopped,
  input  logic write_block_acknowledge,
  input  logic write_block_generation,
  input  logic write_clear_generation,
  input  logic read_block_acknowledge,
  input  logic read_block_generation,
  input  logic read_clear_generation,
  output logic block_request,
  output logic clear_request,
  output logic generation,
  output logic pending
);

  logic releasing;
  logic cause;
  logic write_block_seen;
  logic write_block_generation_seen;
  logic write_clear_generation_seen;
  logic read_block_seen;
  logic read_block_generation_seen;
  logic read_clear_generation_seen;
  logic write_blocked;
  logic read_blocked;
  logic cleared;
  logic released;
  logic startable;

  sync_bit u_write_block_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_block_acknowledge),
    .data_out (write_block_seen)
  );

  sync_bit u_write_block_generation_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_block_generation),
    .data_out (write_block_generation_seen)
  );

  sync_bit u_write_clear_generation_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_clear_generation),
    .data_out (write_clear_generation_seen)
  );

  sync_bit u_read_block_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_block_acknowledge),
    .data_out (read_block_seen)
  );

  sync_bit u_read_block_generation_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_block_generation),
    .data_out (read_block_generation_seen)
  );

  sync_bit u_read_clear_generation_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (read_clear_generation),
    .data_out (read_clear_generation_seen)
  );

  // A stopped side cannot acknowledge on its gated clock, so it is taken as blocked. It
  // transfers nothing until its gate reopens, and its synchronizer has seen the block by then.
  // A side's generation changes only at an edge where its acknowledge is 1, so the pair never
  // reads as a block of this flush that the side has not made.
  assign write_blocked = (write_block_seen & (write_block_generation_seen == generation))
                         | write_stopped;
  assign read_blocked = (read_block_seen & (read_block_generation_seen == generation))
                        | read_stopped;

  assign cleared = clear_request & (write_clear_generation_seen == generation)
                   & (read_clear_generation_seen == generation) & ~soft_reset;

  // A side that stopped before it saw the requests fall keeps its block acknowledge at 1 until
  // its restart. The flush stays pending in the status until then, but the next one may start.
  assign released = ~write_block_seen & ~read_block_seen;
  assign startable = (~write_block_seen | write_stopped) & (~read_block_seen | read_stopped);

  // Both requests and the generation are registers because each crosses into two other domains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_request <= 1'b0;
      clear_request <= 1'b0;
      generation <= 1'b0;
      releasing <= 1'b0;
      cause <= 1'b0;
    end else begin
      cause <= (cause & ~cleared) | soft_reset | overflow_event;

      if (~block_request & startable & cause) begin
        block_request <= 1'b1;
        generation <= ~generation;
      end else if (cleared) begin
        block_request <= 1'b0;
      end

      if (block_request & ~clear_request & write_blocked & read_blocked) begin
        clear_request <= 1'b1;
      end else if (cleared) begin
        clear_request <= 1'b0;
      end

      if (cleared) begin
        releasing <= 1'b1;
      end else if (released) begin
        releasing <= 1'b0;
      end
    end
  end

  assign pending = cause | block_request | releasing;

endmodule
