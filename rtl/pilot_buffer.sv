// Pilot buffer: a delay line of exactly 1,536 symbols in six 256-word single-port strips.
// One pointer addresses both accesses of a slot: the old word is read in phase 0 and the
// new one written in phase 1. Read data is caught by a register beside each strip at the
// end of phase 1, and the bank multiplexer's register loads at the end of phase 2.
module pilot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot_phase,
  input  logic [31:0] write_word,
  output logic [31:0] read_word,
  output logic [10:0] pointer,
  output logic [10:0] pointer_next
);

  localparam logic [10:0] LAST_WORD = 11'd1535;

  logic       primed;
  logic [5:0] strip_enable;
  logic       strip_write;

  assign pointer_next = (pointer == LAST_WORD) ? 11'd0 : pointer + 11'd1;

  // pointer and start-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      primed <= 1'b0;
    end else if (slot_phase == 2'd2) begin
      pointer <= pointer_next;
      if (pointer == LAST_WORD) begin
        primed <= 1'b1;
      end
    end
  end

  // strip controls: read in phase 0, write in phase 1, idle in phase 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_enable <= 6'b000001;
      strip_write <= 1'b0;
    end else begin
      case (slot_phase)
        2'd0: begin
          strip_write <= 1'b1;
        end
        2'd1: begin
          strip_enable <= '0;
          strip_write <= 1'b0;
        end
        default: begin
          strip_enable <= 6'b000001 << pointer_next[10:8];
          strip_write <= 1'b0;
        end
      endcase
    end
  end

  logic [31:0] macro_data [6];
  logic [31:0] strip_data [6];

  sram_1p_256x32 u_strip0 (
    .clk        (clk),
    .enable     (strip_enable[0]),
    .write      (strip_write),
    .address    (pointer[7:0]),
    .write_data (write_word),
    .read_data  (macro_data[0])
  );

  sram_1p_256x32 u_strip1 (
    .clk        (clk),
    .enable     (strip_enable[1]),
    .write      (strip_write),
    .address    (pointer[7:0]),
    .write_data (write_word),
    .read_data  (macro_data[1])
  );

  sram_1p_256x32 u_strip2 (
    .clk        (clk),
    .enable     (strip_enable[2]),
    .write      (strip_write),
    .address    (pointer[7:0]),
    .write_data (write_word),
    .read_data  (macro_data[2])
  );

  sram_1p_256x32 u_strip3 (
    .clk        (clk),
    .enable     (strip_enable[3]),
    .write      (strip_write),
    .address    (pointer[7:0]),
    .write_data (write_word),
    .read_data  (macro_data[3])
  );

  sram_1p_256x32 u_strip4 (
    .clk        (clk),
    .enable     (strip_enable[4]),
    .write      (strip_write),
    .address    (pointer[7:0]),
    .write_data (write_word),
    .read_data  (macro_data[4])
  );

  sram_1p_256x32 u_strip5 (
    .clk        (clk),
    .enable     (strip_enable[5]),
    .write      (strip_write),
    .address    (pointer[7:0]),
    .write_data (write_word),
    .read_data  (macro_data[5])
  );

  // The read access leaves about 1.4 ns of the period, so each strip's data is caught
  // by its own register in the read cycle and nothing else sits on that path.
  for (genvar strip = 0; strip < 6; strip++) begin : gen_catch
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strip_data[strip] <= '0;
      end else if (slot_phase == 2'd1 && pointer[10:8] == strip) begin
        strip_data[strip] <= macro_data[strip];
      end
    end
  end

  // bank multiplexer
  logic [31:0] selected;

  always_comb begin
    case (pointer[10:8])
      3'd0: selected = strip_data[0];
      3'd1: selected = strip_data[1];
      3'd2: selected = strip_data[2];
      3'd3: selected = strip_data[3];
      3'd4: selected = strip_data[4];
      default: selected = strip_data[5];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (slot_phase == 2'd2) begin
      read_word <= primed ? selected : '0;
    end
  end

endmodule
