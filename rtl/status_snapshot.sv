// Continuous snapshot of CCLK status values for PCLK reads
//
// PCLK toggles a request, CCLK captures every value in one register and toggles the
// acknowledge, and PCLK copies the captured set once the acknowledge returns, then asks again.
// A read therefore always returns one consistent snapshot, never a mix of two.
module status_snapshot #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_value,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] captured;
  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // PCLK side
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      value <= '0;
      request <= 1'b0;
    end else if (request == acknowledge_seen) begin
      value <= captured;
      request <= ~request;
    end
  end

  sync_bit u_request_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // CCLK side
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      captured <= '0;
      acknowledge <= 1'b0;
    end else if (request_seen != acknowledge) begin
      captured <= source_value;
      acknowledge <= request_seen;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

endmodule
