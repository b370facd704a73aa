module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // asserted at once, released on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan mode hands the chip reset straight to the reset tree
  assign rst_n_out = scan_mode ? rst_n : stage2;

endmodule
