// Posted configuration transfer from PCLK into a shadow register of another domain
//
// A write marks the set dirty. When no transfer is pending, the register value is copied into
// a hold register and a request toggle is sent. The destination copies the hold register into
// its shadow when land_enable allows it and toggles the acknowledge back. A write made while
// a transfer is pending is sent after the acknowledge, so the last write wins.
module config_transfer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_value,
  input  logic             source_write,
  output logic             busy,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  input  logic             land_enable,
  output logic [WIDTH-1:0] shadow,
  output logic             landed
);

  logic [WIDTH-1:0] hold;
  logic request;
  logic dirty;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;
  logic pending;
  logic send;

  // source side
  assign pending = request ^ acknowledge_seen;
  assign send = dirty & ~pending;
  assign busy = dirty | pending;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      hold <= RESET_VALUE;
      request <= 1'b0;
      dirty <= 1'b0;
    end else begin
      if (send) begin
        hold <= source_value;
        request <= ~request;
      end
      if (source_write) begin
        dirty <= 1'b1;
      end else if (send) begin
        dirty <= 1'b0;
      end
    end
  end

  sync_bit u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // destination side
  sync_bit u_request_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign landed = (request_seen ^ acknowledge) & land_enable;

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      shadow <= RESET_VALUE;
      acknowledge <= 1'b0;
    end else if (landed) begin
      shadow <= hold;
      acknowledge <= request_seen;
    end
  end

endmodule
