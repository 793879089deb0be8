module register_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH_LOG2 = 2
) (
  input  wire                  clk,
  input  wire                  reset_n,
  input  wire                  flush,
  input  wire                  push,
  input  wire [WIDTH-1:0]      push_data,
  input  wire                  pop,
  output wire [WIDTH-1:0]      head,
  output wire                  empty,
  output wire                  full,
  output reg  [DEPTH_LOG2:0]   count
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  reg [DEPTH_LOG2-1:0] write_pointer;
  reg [DEPTH_LOG2-1:0] read_pointer;

  wire do_push = push & ~full;
  wire do_pop = pop & ~empty;

  // storage
  genvar entry;
  wire [WIDTH-1:0] stored [0:DEPTH-1];

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
      reg [WIDTH-1:0] word;

      always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          word <= {WIDTH{1'b0}};
        end else if (do_push && write_pointer == entry) begin
          word <= push_data;
        end
      end

      assign stored[entry] = word;
    end
  endgenerate

  // pointers
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= {DEPTH_LOG2{1'b0}};
      read_pointer <= {DEPTH_LOG2{1'b0}};
      count <= {(DEPTH_LOG2 + 1){1'b0}};
    end else if (flush) begin
      write_pointer <= {DEPTH_LOG2{1'b0}};
      read_pointer <= {DEPTH_LOG2{1'b0}};
      count <= {(DEPTH_LOG2 + 1){1'b0}};
    end else begin
      if (do_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + do_push - do_pop;
    end
  end

  assign head = stored[read_pointer];
  assign empty = (count == 0);
  assign full = (count == DEPTH);

endmodule
