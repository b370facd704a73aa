// Release 1.1's SRAM wrapper against the current one, each on its own copy of the kit's model
`timescale 1ns/10ps
module tb_sram;

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [31:0] write_data = '0;
  logic [31:0] reference_data;
  logic [31:0] current_data;

  always #5 clk = ~clk;

  sram_1p_256x32_release_1_1 u_reference (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (reference_data)
  );

  sram_1p_256x32 u_current (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (current_data)
  );

  longint mismatches = 0;
  longint reads = 0;
  longint writes = 0;
  longint idle = 0;
  longint cycles;
  longint limit;
  int     seed;

  always @(negedge clk) begin
    if (reference_data !== current_data) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("MISMATCH t=%0t read data %h against %h", $time, reference_data, current_data);
      end
    end
  end

  // Both memories are filled first, so that no unknown word hides a difference. Then the
  // accesses go to a few hot addresses or anywhere, and write and its data also change while
  // the memory is not selected.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 200000;
    end
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      enable = 1'b1;
      write = 1'b1;
      address = 8'(word);
      write_data = $urandom;
    end
    for (cycles = 0; cycles < limit; cycles++) begin
      @(negedge clk);
      enable = $urandom % 3 == 0;
      write = $urandom % 2 == 0;
      address = ($urandom % 2 == 0) ? 8'($urandom % 4) : 8'($urandom);
      write_data = $urandom;
      if (!enable) begin
        idle++;
      end else if (write) begin
        writes++;
      end else begin
        reads++;
      end
    end
    @(negedge clk);
    $display("seed %0d: %0d reads, %0d writes, %0d idle cycles, %0d mismatches", seed, reads, writes, idle,
             mismatches);
    if (mismatches == 0 && reads > 0 && writes > 0 && idle > 0) begin
      $display("SRAM PASS");
    end else begin
      $display("SRAM FAIL");
    end
    $finish;
  end

endmodule
