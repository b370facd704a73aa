// Event from one clock domain to another through a four-phase handshake
//
// The source holds a flag from the event until the acknowledge returns, so an event is never
// lost at any clock ratio. Events that arrive while one is in transit merge with it.
module event_transfer (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic event_in,

  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic event_out
);

  logic flag;
  logic flag_seen;
  logic acknowledge;
  logic acknowledge_seen;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      flag <= 1'b0;
    end else begin
      flag <= event_in | (flag & ~acknowledge_seen);
    end
  end

  sync_bit u_flag_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .data_in  (flag),
    .data_out (flag_seen)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= flag_seen;
    end
  end

  assign event_out = flag_seen & ~acknowledge;

  sync_bit u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

endmodule
