module tone_link (
  input  wire         clk,
  input  wire         reset_n,

  // tone vector from the split, streams 0 to 3 from the low word up
  input  wire         load,
  input  wire [127:0] load_data,
  input  wire         load_pilot,
  input  wire         load_restart,
  input  wire [1:0]   load_column,
  input  wire [4:0]   load_index,
  output reg          tone_done,

  // shadow copies of the configuration
  input  wire [11:0]  shadow_noise,
  input  wire [7:0]   shadow_gain,
  input  wire [11:0]  shadow_level,
  input  wire         shadow_enable,

  // partition pins
  output reg          tone_valid,
  output reg          tone_first,
  output reg          tone_pilot,
  output reg          tone_restart,
  output reg  [1:0]   tone_column,
  output reg  [4:0]   tone_index,
  output reg  [31:0]  tone_data,
  output reg  [11:0]  cfg_noise,
  output reg  [7:0]   cfg_gain,
  output reg  [11:0]  cfg_level,
  output reg          cfg_enable,
  input  wire         tone_ready
);

  // two tones: head is being sent, tail waits
  reg         head_valid;
  reg [127:0] head_data;
  reg [8:0]   head_tag;
  reg         tail_valid;
  reg [127:0] tail_data;
  reg [8:0]   tail_tag;

  wire [8:0] load_tag = {load_pilot, load_restart, load_column, load_index};

  // ready comes from a register in the partition and goes into one here, so a
  // beat is shown for one cycle and its transfer is known in the next
  reg       ready_in;
  reg       waiting;
  reg [1:0] beat;

  wire taken = waiting & ready_in;
  wire finished = taken & (beat == 2'd3);
  wire next_tone = finished & tail_valid;
  // a beat that was not taken, or the first beat of a tone, is shown only
  // once the partition's ready was seen high, so that a link that shows every
  // other cycle does not lock in step with a ready that falls every other cycle
  wire idle = ~waiting & ~tone_valid;
  wire offer = idle & head_valid & ready_in;
  wire [1:0]   show_beat = taken & ~finished ? beat + 2'd1 : (next_tone ? 2'd0 : beat);
  wire [127:0] show_data = next_tone ? tail_data : head_data;
  wire [8:0]   show_tag = next_tone ? tail_tag : head_tag;
  wire         show = offer | next_tone | (taken & ~finished);
  reg [31:0] show_word;

  always @(*) begin
    case (show_beat)
      2'd0: show_word = show_data[31:0];
      2'd1: show_word = show_data[63:32];
      2'd2: show_word = show_data[95:64];
      default: show_word = show_data[127:96];
    endcase
  end

  // sender
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_in <= 1'b0;
      waiting <= 1'b0;
      beat <= 2'd0;
      tone_done <= 1'b0;
      tone_valid <= 1'b0;
      tone_first <= 1'b0;
      tone_pilot <= 1'b0;
      tone_restart <= 1'b0;
      tone_column <= 2'd0;
      tone_index <= 5'd0;
      tone_data <= 32'd0;
    end else begin
      ready_in <= tone_ready;
      waiting <= tone_valid;
      tone_done <= finished;
      tone_valid <= show;
      if (finished && !tail_valid)
        beat <= 2'd0;
      else if (show)
        beat <= show_beat;
      if (show) begin
        tone_first <= (show_beat == 2'd0);
        tone_pilot <= show_tag[8];
        tone_restart <= show_tag[7];
        tone_column <= show_tag[6:5];
        tone_index <= show_tag[4:0];
        tone_data <= show_word;
      end
    end
  end

  // tone store
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_data <= 128'd0;
      head_tag <= 9'd0;
      tail_valid <= 1'b0;
      tail_data <= 128'd0;
      tail_tag <= 9'd0;
    end else if (finished) begin
      if (tail_valid) begin
        head_data <= tail_data;
        head_tag <= tail_tag;
        tail_valid <= load;
        tail_data <= load_data;
        tail_tag <= load_tag;
      end else begin
        head_valid <= load;
        head_data <= load_data;
        head_tag <= load_tag;
      end
    end else if (load) begin
      if (head_valid) begin
        tail_valid <= 1'b1;
        tail_data <= load_data;
        tail_tag <= load_tag;
      end else begin
        head_valid <= 1'b1;
        head_data <= load_data;
        head_tag <= load_tag;
      end
    end
  end

  // configuration, registered at the boundary
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_noise <= 12'd0;
      cfg_gain <= 8'd0;
      cfg_level <= 12'd0;
      cfg_enable <= 1'b0;
    end else begin
      cfg_noise <= shadow_noise;
      cfg_gain <= shadow_gain;
      cfg_level <= shadow_level;
      cfg_enable <= shadow_enable;
    end
  end

endmodule
