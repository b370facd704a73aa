// Sample feeder between the input FIFO and the timing loop
//
// Words read from the input FIFO are unpacked into a shift queue of eight samples whose first
// three entries drive the head outputs. A slot starts only with three samples present, so the
// heads never change inside a slot. The queue pops consume samples at the edge that ends slot
// phase 2, and a read is issued only while the queue has room for it and every read in flight.
module sample_feeder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              slot_end,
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

  logic [15:0] queue [DEPTH];
  logic [15:0] queue_next [DEPTH];
  logic [3:0]  pop;
  logic [3:0]  remaining;
  logic [3:0]  count_next;
  logic        issued;
  logic [3:0]  in_flight;

  assign pop = slot_end ? {2'b00, consume} : 4'd0;
  assign remaining = sample_count - pop;
  assign count_next = remaining + (read_strobe ? 4'd2 : 4'd0);

  // shift by pop, then append the new word behind the remaining samples
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      queue_next[index] = queue[index];
      if (index + int'(pop) < DEPTH) begin
        queue_next[index] = queue[index + int'(pop)];
      end
      if (read_strobe && 4'(index) == remaining) begin
        queue_next[index] = read_data[15:0];
      end
      if (read_strobe && 4'(index) == remaining + 4'd1) begin
        queue_next[index] = read_data[31:16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        queue[index] <= '0;
      end
      sample_count <= '0;
    end else if (clear) begin
      sample_count <= '0;
    end else begin
      queue <= queue_next;
      sample_count <= count_next;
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

  assign head_i0 = queue[0][7:0];
  assign head_q0 = queue[0][15:8];
  assign head_i1 = queue[1][7:0];
  assign head_q1 = queue[1][15:8];
  assign head_i2 = queue[2][7:0];
  assign head_q2 = queue[2][15:8];

endmodule
