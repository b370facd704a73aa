// Dual-clock FIFO of 256 words on a two-port SRAM with Gray-coded pointers
//
// Port A writes on the write clock and port B reads on the read clock. Each side keeps a binary
// and a Gray pointer of 9 bits and sees the other's Gray pointer through one sync_bit a bit.
// Read data is registered at the macro's pins in the cycle after the read. Both pointers of a
// side and the read data load through clock gates below the side's clock. A flush blocks both
// sides first and clears the pointers in a second step, as flush_control requests, and each side
// returns with its block and clear the flush generation that it acted on. Every synchronizer runs
// on its side's ungated clock, so a side that restarts after a stop acts on the current flush
// request, generation and pointer from its first gated edge.
module dual_clock_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clk,
  input  logic             write_ungated_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [8:0]       write_level,
  output logic             write_blocked,
  output logic             write_cleared,
  output logic             write_block_acknowledge,
  output logic             write_block_generation,
  output logic             write_clear_generation,

  input  logic             read_clk,
  input  logic             read_ungated_clk,
  input  logic             read_rst_n,
  input  logic             read_clear_enable,
  input  logic             read_enable,
  output logic             read_available,
  output logic             read_pending,
  output logic             read_strobe,
  output logic [WIDTH-1:0] read_data,
  output logic             read_blocked,
  output logic             read_clear,
  output logic             read_block_acknowledge,
  output logic             read_block_generation,
  output logic             read_clear_generation,

  input  logic             block_request,
  input  logic             clear_request,
  input  logic             flush_generation,
  input  logic             scan_en
);

  logic [8:0] write_binary;
  logic [8:0] write_gray;
  logic [8:0] write_binary_next;
  logic [8:0] read_gray_seen;
  logic [8:0] read_binary_seen;
  logic [8:0] read_binary_seen_q;
  logic write_block_seen;
  logic write_clear_seen;
  logic write_generation_seen;
  logic write_do;
  logic write_clear;
  logic write_step;
  logic write_binary_clk;
  logic write_gray_clk;

  logic [8:0] read_binary;
  logic [8:0] read_gray;
  logic [8:0] read_binary_next;
  logic [8:0] write_gray_seen;
  logic read_block_seen;
  logic read_clear_seen;
  logic read_generation_seen;
  logic read_block_next;
  logic read_empty;
  logic read_do;
  logic read_issued;
  logic read_step;
  logic read_binary_clk;
  logic read_gray_clk;
  logic read_data_clk;
  logic [31:0] macro_read_data;
  logic [31:0] macro_write_data;

  // write side
  sync_bit u_write_block_sync (
    .clk      (write_ungated_clk),
    .rst_n    (write_rst_n),
    .data_in  (block_request),
    .data_out (write_block_seen)
  );

  sync_bit u_write_clear_sync (
    .clk      (write_ungated_clk),
    .rst_n    (write_rst_n),
    .data_in  (clear_request),
    .data_out (write_clear_seen)
  );

  sync_bit u_write_generation_sync (
    .clk      (write_ungated_clk),
    .rst_n    (write_rst_n),
    .data_in  (flush_generation),
    .data_out (write_generation_seen)
  );

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk      (write_ungated_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_seen[bit_index])
    );
  end

  assign write_blocked = write_block_seen;
  assign write_full = (write_gray == {~read_gray_seen[8:7], read_gray_seen[6:0]});
  assign write_do = write_enable & ~write_full & ~write_block_seen;
  assign write_clear = write_block_seen & write_clear_seen & write_block_acknowledge;
  assign write_binary_next = write_binary + 9'd1;

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      read_binary_seen[index] = ^(read_gray_seen >> index);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_binary_seen_q <= '0;
      write_level <= '0;
      write_block_acknowledge <= 1'b0;
      write_block_generation <= 1'b0;
      write_clear_generation <= 1'b0;
      write_cleared <= 1'b0;
    end else begin
      read_binary_seen_q <= read_binary_seen;
      write_level <= write_binary - read_binary_seen_q;
      write_block_acknowledge <= write_block_seen;
      write_cleared <= write_block_seen & (write_cleared | write_clear);

      if (write_block_seen) begin
        write_block_generation <= write_generation_seen;
      end

      if (write_clear) begin
        write_clear_generation <= write_generation_seen;
      end
    end
  end

  // write pointer gates, open in scan shift
  assign write_step = write_clear | write_do;

  clock_gate u_write_binary_gate (
    .clk         (write_clk),
    .enable      (write_step),
    .test_enable (scan_en),
    .gated_clk   (write_binary_clk)
  );

  clock_gate u_write_gray_gate (
    .clk         (write_clk),
    .enable      (write_step),
    .test_enable (scan_en),
    .gated_clk   (write_gray_clk)
  );

  always_ff @(posedge write_binary_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
    end else begin
      write_binary <= write_binary_next;
    end
  end

  always_ff @(posedge write_gray_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else if (write_clear) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // read side
  sync_bit u_read_block_sync (
    .clk      (read_ungated_clk),
    .rst_n    (read_rst_n),
    .data_in  (block_request),
    .data_out (read_block_seen)
  );

  sync_bit u_read_clear_sync (
    .clk      (read_ungated_clk),
    .rst_n    (read_rst_n),
    .data_in  (clear_request),
    .data_out (read_clear_seen)
  );

  sync_bit u_read_generation_sync (
    .clk      (read_ungated_clk),
    .rst_n    (read_rst_n),
    .data_in  (flush_generation),
    .data_out (read_generation_seen)
  );

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk      (read_ungated_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_seen[bit_index])
    );
  end

  assign read_blocked = read_block_seen;
  assign read_empty = (read_gray == write_gray_seen);
  assign read_available = ~read_empty & ~read_block_seen;
  assign read_do = read_enable & read_available;
  assign read_clear = read_block_seen & read_clear_seen & read_block_acknowledge;
  assign read_block_next = read_block_seen & (read_block_acknowledge | read_clear_enable);
  assign read_binary_next = read_binary + 9'd1;
  assign read_pending = read_issued;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_issued <= 1'b0;
      read_strobe <= 1'b0;
      read_block_acknowledge <= 1'b0;
      read_block_generation <= 1'b0;
      read_clear_generation <= 1'b0;
    end else begin
      read_block_acknowledge <= read_block_next;

      if (read_block_next) begin
        read_block_generation <= read_generation_seen;
      end

      if (read_clear) begin
        read_clear_generation <= read_generation_seen;
      end

      if (read_clear) begin
        read_issued <= 1'b0;
        read_strobe <= 1'b0;
      end else begin
        read_issued <= read_do;
        read_strobe <= read_issued;
      end
    end
  end

  // read pointer gates, open in scan shift
  assign read_step = read_clear | read_do;

  clock_gate u_read_binary_gate (
    .clk         (read_clk),
    .enable      (read_step),
    .test_enable (scan_en),
    .gated_clk   (read_binary_clk)
  );

  clock_gate u_read_gray_gate (
    .clk         (read_clk),
    .enable      (read_step),
    .test_enable (scan_en),
    .gated_clk   (read_gray_clk)
  );

  always_ff @(posedge read_binary_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
    end else begin
      read_binary <= read_binary_next;
    end
  end

  always_ff @(posedge read_gray_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
    end else if (read_clear) begin
      read_gray <= '0;
    end else begin
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Read data is registered right at the macro because its access leaves about 1.4 ns of the
  // period; no logic may sit between the macro's output and this register, so its load
  // enable is a clock gate.
  clock_gate u_read_data_gate (
    .clk         (read_clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data[WIDTH-1:0];
    end
  end

  assign macro_write_data = 32'(write_data);

  sram_2p_256x32 u_sram (
    .write_clk     (write_clk),
    .write_enable  (write_do),
    .write_address (write_binary[7:0]),
    .write_data    (macro_write_data),
    .read_clk      (read_clk),
    .read_enable   (read_do),
    .read_address  (read_binary[7:0]),
    .read_data     (macro_read_data)
  );

endmodule
