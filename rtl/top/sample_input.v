module sample_input (
  input  wire        clk,
  input  wire        reset_n,

  // sample port
  input  wire        sample_valid,
  input  wire        sample_sync,
  input  wire        sample_frame,
  input  wire [47:0] sample_data,

  // FFT input
  output reg         fft_clear,
  output reg         fft_push,
  output reg  [31:0] fft_push_data,

  // one descriptor for every 512 words that the FFT will put out
  output reg         descriptor_valid,
  output reg  [7:0]  descriptor_number,
  output reg         descriptor_pilot,
  output reg  [1:0]  descriptor_rotation,
  output reg         descriptor_restart,
  output reg         descriptor_drop,

  // symbols that the corner turn lost when the FFT was cleared
  input  wire        abandoned_valid,
  input  wire [1:0]  abandoned_count,

  // status
  output reg         framed,
  output reg  [1:0]  rotation,
  output reg  [31:0] symbol_count,
  output reg  [15:0] cut_drops,
  output reg  [15:0] resync_count
);

  localparam LAST_POSITION = 9'd287;
  localparam FIRST_USEFUL = 9'd32;
  localparam STOP_CYCLES = 10'd576;
  localparam [4:0] DRAIN_CYCLES = 5'd31;

  // pin registers
  reg        valid_in;
  reg        sync_in;
  reg        frame_in;
  reg [47:0] data_in;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_in <= 1'b0;
      sync_in <= 1'b0;
      frame_in <= 1'b0;
      data_in <= 48'd0;
    end else begin
      valid_in <= sample_valid;
      sync_in <= sample_sync;
      frame_in <= sample_frame;
      data_in <= sample_data;
    end
  end

  // framing state
  reg [8:0]  position;
  reg [1:0]  slot;
  reg [7:0]  symbol_number;
  reg        symbol_dropped;
  reg        restart_pending;
  reg [9:0]  idle_cycles;
  reg        stop_armed;
  reg        flush_active;
  reg [8:0]  fft_words;
  reg        fft_loaded;
  reg        b_pending;
  reg [31:0] b_word;

  // the count is decoded a cycle ahead. a sample never follows another in the
  // next cycle, so these flags always describe the coming sample.
  reg [8:0] coming_position;
  reg [1:0] coming_slot;
  reg       coming_boundary;
  reg       coming_pilot;
  reg       coming_useful;
  reg       coming_last;
  reg       current_complete;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coming_position <= 9'd0;
      coming_slot <= 2'd0;
      coming_boundary <= 1'b1;
      coming_pilot <= 1'b1;
      coming_useful <= 1'b0;
      coming_last <= 1'b0;
      current_complete <= 1'b1;
    end else begin
      coming_position <= (position == LAST_POSITION) ? 9'd0 : position + 9'd1;
      coming_slot <= (position == LAST_POSITION) ? slot + 2'd1 : slot;
      coming_boundary <= (position == LAST_POSITION);
      coming_pilot <= (position == LAST_POSITION) & (slot == 2'd3);
      coming_useful <= (position >= FIRST_USEFUL - 9'd1) & (position != LAST_POSITION);
      coming_last <= (position == LAST_POSITION - 9'd1);
      current_complete <= (position == LAST_POSITION);
    end
  end

  // classify the sample
  wire [1:0] next_rotation = rotation + 2'd1;

  wire framed_sample = valid_in & framed;
  wire start_framing = valid_in & ~framed & sync_in;
  wire misplaced_sync = framed_sample & sync_in & (~coming_pilot | flush_active);
  wire wrong_frame = framed_sample & sync_in & frame_in & coming_pilot & (next_rotation != 2'd0);
  wire resync = misplaced_sync | wrong_frame;
  wire restart_here = start_framing | misplaced_sync;
  wire symbol_start = restart_here | (framed_sample & coming_boundary);
  wire pilot_start = restart_here | (framed_sample & coming_pilot);
  wire partial = ~current_complete & ~symbol_dropped;

  // a useful sample of a symbol that is still wanted
  wire useful = framed_sample & ~restart_here & coming_useful;
  wire live = useful & ~symbol_dropped;
  wire collides = live & flush_active;
  wire push_a = live & ~flush_active;
  wire completes = push_a & coming_last;

  // stop detection
  wire stop = ~valid_in & stop_armed & (idle_cycles == STOP_CYCLES - 10'd1);
  wire start_flush = stop & fft_loaded;
  wire clear = misplaced_sync | (stop & ~fft_loaded & (fft_words != 9'd0));

  // FFT pushes
  wire flush_push = flush_active & ~clear;
  wire any_push = push_a | b_pending | flush_push;
  wire frame_done = any_push & (fft_words == 9'd511) & ~clear;
  wire flush_done = frame_done & flush_push;

  // packing as 16-bit parts, stream 0 and 2 real
  wire [15:0] part0 = {data_in[11], data_in[11:0], 3'b000};
  wire [15:0] part1 = {data_in[23], data_in[23:12], 3'b000};
  wire [15:0] part2 = {data_in[35], data_in[35:24], 3'b000};
  wire [15:0] part3 = {data_in[47], data_in[47:36], 3'b000};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      framed <= 1'b0;
      position <= LAST_POSITION;
      slot <= 2'd3;
      rotation <= 2'd0;
      symbol_count <= 32'd0;
      symbol_number <= 8'd0;
      symbol_dropped <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      if (start_framing) begin
        framed <= 1'b1;
      end

      // count
      if (restart_here) begin
        position <= 9'd0;
        slot <= 2'd0;
      end else if (framed_sample) begin
        position <= coming_position;
        slot <= coming_slot;
      end

      if (pilot_start) begin
        if (start_framing || (sync_in && frame_in)) begin
          rotation <= 2'd0;
        end else begin
          rotation <= next_rotation;
        end
      end

      if (symbol_start) begin
        symbol_number <= symbol_count[7:0];
        symbol_count <= symbol_count + 32'd1;
      end

      // drops
      if (symbol_start) begin
        symbol_dropped <= 1'b0;
      end else if (collides || (stop && partial)) begin
        symbol_dropped <= 1'b1;
      end

      // the first pilot symbol after a resynchronisation restarts the partitions
      if (restart_here || resync) begin
        restart_pending <= 1'b1;
      end else if (completes && slot == 2'd0) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // stop and flush
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle_cycles <= 10'd0;
      stop_armed <= 1'b0;
      flush_active <= 1'b0;
      fft_loaded <= 1'b0;
      fft_words <= 9'd0;
    end else begin
      if (valid_in) begin
        idle_cycles <= 10'd0;
        stop_armed <= framed | start_framing;
      end else if (stop) begin
        idle_cycles <= 10'd0;
        stop_armed <= 1'b0;
      end else if (stop_armed) begin
        idle_cycles <= idle_cycles + 10'd1;
      end

      if (clear || flush_done) begin
        flush_active <= 1'b0;
      end else if (start_flush) begin
        flush_active <= 1'b1;
      end

      if (clear || flush_done) begin
        fft_loaded <= 1'b0;
      end else if (frame_done) begin
        fft_loaded <= 1'b1;
      end

      if (clear) begin
        fft_words <= 9'd0;
      end else if (any_push) begin
        fft_words <= fft_words + 9'd1;
      end
    end
  end

  // The FFT is cleared a fixed time after a resynchronisation, so that the words
  // that earlier pushes released leave its register pipeline first and the symbol
  // they complete is kept. No push comes meanwhile, because the first useful
  // sample of the new symbol is 32 samples away.
  reg [4:0] drain_count;
  reg       draining;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= 5'd0;
      draining <= 1'b0;
    end else if (clear) begin
      drain_count <= DRAIN_CYCLES;
      draining <= 1'b1;
    end else if (draining) begin
      drain_count <= drain_count - 5'd1;
      if (drain_count == 5'd0)
        draining <= 1'b0;
    end
  end

  wire drained = draining & (drain_count == 5'd0) & ~clear;

  // FFT input and descriptors
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fft_clear <= 1'b0;
      fft_push <= 1'b0;
      fft_push_data <= 32'd0;
      b_pending <= 1'b0;
      b_word <= 32'd0;
      descriptor_valid <= 1'b0;
      descriptor_number <= 8'd0;
      descriptor_pilot <= 1'b0;
      descriptor_rotation <= 2'd0;
      descriptor_restart <= 1'b0;
      descriptor_drop <= 1'b0;
    end else begin
      fft_clear <= drained;
      fft_push <= any_push & ~clear;
      b_pending <= push_a;

      if (push_a) begin
        fft_push_data <= {part1, part0};
        b_word <= {part3, part2};
      end else if (b_pending) begin
        fft_push_data <= b_word;
      end else begin
        fft_push_data <= 32'd0;
      end

      descriptor_valid <= frame_done;
      if (completes) begin
        descriptor_number <= symbol_number;
        descriptor_pilot <= (slot == 2'd0);
        descriptor_rotation <= rotation;
        descriptor_restart <= (slot == 2'd0) & restart_pending;
        descriptor_drop <= 1'b0;
      end else if (flush_done) begin
        descriptor_drop <= 1'b1;
      end
    end
  end

  // counters, the drops added a cycle late
  reg  [2:0]  cut_increment;
  wire        cut_here = (misplaced_sync & partial) | collides | (stop & partial);
  wire [1:0]  abandoned = abandoned_valid ? abandoned_count : 2'd0;
  wire [16:0] cut_sum = {1'b0, cut_drops} + {14'd0, cut_increment};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cut_increment <= 3'd0;
      cut_drops <= 16'd0;
      resync_count <= 16'd0;
    end else begin
      cut_increment <= {1'b0, abandoned} + {2'd0, cut_here};
      if (cut_sum[16]) begin
        cut_drops <= 16'hffff;
      end else begin
        cut_drops <= cut_sum[15:0];
      end

      if (resync && resync_count != 16'hffff) begin
        resync_count <= resync_count + 16'd1;
      end
    end
  end

endmodule
