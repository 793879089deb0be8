module result_merge (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [3:0]   queue_reset_n,

  // partitions, partition p in the p-th field of each bus
  input  wire [3:0]   part_valid,
  input  wire [3:0]   part_last,
  input  wire [159:0] part_data,
  output wire [3:0]   part_ready,

  // data symbol numbers in dispatch order
  input  wire         queue_push,
  input  wire [7:0]   queue_number,

  // result port
  output reg          result_valid,
  input  wire         result_ready,
  output reg          result_last,
  output reg  [7:0]   result_symbol,
  output reg  [39:0]  result_data
);

  // partition words, registered at the boundary and queued
  // The words need no reset, since a queue takes one only with its taken flag. Each partition's flag
  // and queue are cleared by a reset copy of their own beside that partition.
  wire [3:0]  taken;
  reg [3:0]   taken_last;
  reg [159:0] taken_data;

  always @(posedge clk) begin
    taken_last <= part_last;
    taken_data <= part_data;
  end

  wire [3:0]   queue_empty;
  // two words a partition: a partition gives a word every 16 cycles at most, and
  // the strip east of the partitions has room for no more
  localparam QUEUE_LOG2 = 1;
  localparam [3:0] QUEUE_LAST = (1 << QUEUE_LOG2) - 1;

  wire [163:0] queue_head;
  wire [3:0]   queue_pop;
  wire [QUEUE_LOG2:0] queue_count [0:3];

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : partition_queue
      wire local_reset_n = queue_reset_n[p];
      reg  word_taken;
      wire full;

      always @(posedge clk or negedge local_reset_n) begin
        if (!local_reset_n) begin
          word_taken <= 1'b0;
        end else begin
          word_taken <= part_valid[p] & part_ready[p];
        end
      end

      assign taken[p] = word_taken;

      register_fifo #(
        .WIDTH      (41),
        .DEPTH_LOG2 (QUEUE_LOG2)
      ) u_fifo (
        .clk       (clk),
        .reset_n   (local_reset_n),
        .flush     (1'b0),
        .push      (taken[p]),
        .push_data ({taken_last[p], taken_data[40*p +: 40]}),
        .pop       (queue_pop[p]),
        .head      (queue_head[41*p +: 41]),
        .empty     (queue_empty[p]),
        .full      (full),
        .count     (queue_count[p])
      );

      // ready comes from a register here and is registered in the partition, so
      // it stays high only while a word taken now and one more still fit.
      reg        ready;
      wire [3:0] committed = {{(3 - QUEUE_LOG2){1'b0}}, queue_count[p]} + {3'd0, taken[p]} + {3'd0, ready};

      always @(posedge clk or negedge local_reset_n) begin
        if (!local_reset_n) begin
          ready <= 1'b0;
        end else begin
          ready <= (committed <= QUEUE_LAST);
        end
      end

      assign part_ready[p] = ready;
    end
  endgenerate

  // symbol numbers
  wire [7:0] symbol_head;
  wire       symbol_empty;
  wire       symbol_full;
  wire [2:0] symbol_count;

  // merge in tone order
  reg  [1:0]  turn;
  reg         skid_valid;
  wire        merge_ready = ~skid_valid;
  wire [40:0] turn_word = queue_head[41*turn +: 41];
  wire        merge_valid = ~queue_empty[turn];
  wire        merge = merge_valid & merge_ready;
  wire        merge_last = (turn == 2'd3) & turn_word[40];

  assign queue_pop = {merge & (turn == 2'd3), merge & (turn == 2'd2), merge & (turn == 2'd1), merge & (turn == 2'd0)};

  register_fifo #(
    .WIDTH      (8),
    .DEPTH_LOG2 (2)
  ) u_symbol_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .flush     (1'b0),
    .push      (queue_push),
    .push_data (queue_number),
    .pop       (merge & merge_last),
    .head      (symbol_head),
    .empty     (symbol_empty),
    .full      (symbol_full),
    .count     (symbol_count)
  );

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      turn <= 2'd0;
    end else if (merge) begin
      turn <= turn + 2'd1;
    end
  end

  // two-entry skid buffer, the only logic that sees result_ready
  reg        skid_last;
  reg [7:0]  skid_symbol;
  reg [39:0] skid_data;

  wire output_free = ~result_valid | result_ready;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      result_symbol <= 8'd0;
      result_data <= 40'd0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_symbol <= 8'd0;
      skid_data <= 40'd0;
    end else if (output_free) begin
      if (skid_valid) begin
        result_valid <= 1'b1;
        result_last <= skid_last;
        result_symbol <= skid_symbol;
        result_data <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        result_valid <= merge;
        result_last <= merge_last;
        result_symbol <= symbol_head;
        result_data <= turn_word[39:0];
      end
    end else if (merge) begin
      skid_valid <= 1'b1;
      skid_last <= merge_last;
      skid_symbol <= symbol_head;
      skid_data <= turn_word[39:0];
    end
  end

endmodule
