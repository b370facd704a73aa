// Sample feeder between the input FIFO and the timing loop
//
// Words read from the input FIFO go into a ring of four words (eight samples). The three head
// samples are registers, loaded at the edge that ends slot phase 2 and at every edge between
// slots, from the ring or straight from a word that lands at that edge. A slot starts only with
// three samples present, so the heads never change inside a slot. A read is issued only while
// the ring has room for it and every read in flight.
module sample_feeder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        slot_phase,
  input  logic              slot_end,
  input  logic              slot_idle,
  input  logic [1:0]        consume,
  input  logic              clear,

  input  logic              read_available,
  input  logic              read_strobe,
  input  logic [31:0]       read_data,
  output logic              read_enable,

  output logic signed [7:0] head_i0,
  output logic signed [7:0] head_q0,
  output logic signed [7:0] head_i1,
  output logic signed [7:0] head_q1,
  output logic signed [7:0] head_i2,
  output logic signed [7:0] head_q2,
  output logic [3:0]        sample_count
);

  localparam int DEPTH = 8;

  logic [15:0] ring [DEPTH];
  logic [15:0] head [3];
  logic [15:0] head_next [3];
  logic [1:0]  write_word;
  logic [2:0]  read_index;
  logic [2:0]  read_index_next;
  logic [1:0]  consume_held;
  logic [2:0]  pop;
  logic        issued;
  logic [3:0]  in_flight;

  // consume is taken in phase 1 so that the pop starts at a local register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_held <= '0;
    end else if (slot_phase == 2'd1) begin
      consume_held <= consume;
    end
  end

  assign pop = slot_end ? {1'b0, consume_held} : 3'd0;
  assign read_index_next = read_index + pop;

  // ring and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        ring[index] <= '0;
      end
      write_word <= '0;
      read_index <= '0;
      sample_count <= '0;
    end else if (clear) begin
      write_word <= '0;
      read_index <= '0;
      sample_count <= '0;
    end else begin
      if (read_strobe) begin
        ring[{write_word, 1'b0}] <= read_data[15:0];
        ring[{write_word, 1'b1}] <= read_data[31:16];
        write_word <= write_word + 2'd1;
      end
      read_index <= read_index_next;
      sample_count <= sample_count - {1'b0, pop} + (read_strobe ? 4'd2 : 4'd0);
    end
  end

  // heads, with the landing word passed straight through
  always_comb begin
    for (int position = 0; position < 3; position++) begin
      logic [2:0] slot;
      slot = read_index_next + 3'(position);
      head_next[position] = ring[slot];
      if (read_strobe && slot[2:1] == write_word) begin
        head_next[position] = slot[0] ? read_data[31:16] : read_data[15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 3; position++) begin
        head[position] <= '0;
      end
    end else if (slot_end | slot_idle) begin
      head <= head_next;
    end
  end

  // read ahead
  assign in_flight = {2'b00, issued, 1'b0} + {2'b00, read_strobe, 1'b0};
  assign read_enable = read_available & (sample_count + in_flight <= 4'(DEPTH - 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else if (clear) begin
      issued <= 1'b0;
    end else begin
      issued <= read_enable;
    end
  end

  assign head_i0 = head[0][7:0];
  assign head_q0 = head[0][15:8];
  assign head_i1 = head[1][7:0];
  assign head_q1 = head[1][15:8];
  assign head_i2 = head[2][7:0];
  assign head_q2 = head[2][15:8];

endmodule
