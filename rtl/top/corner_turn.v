module corner_turn (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [3:0]   link_reset_n,

  // FFT output
  input  wire         fft_valid,
  input  wire [31:0]  fft_data,
  input  wire [8:0]   fft_index,

  // symbol descriptors from the sample input, flushed with the FFT
  input  wire         descriptor_valid,
  input  wire [7:0]   descriptor_number,
  input  wire         descriptor_pilot,
  input  wire [1:0]   descriptor_rotation,
  input  wire         descriptor_restart,
  input  wire         descriptor_drop,
  input  wire         fft_clear,
  output reg          abandoned_valid,
  output reg  [1:0]   abandoned_count,

  // configuration
  output reg          shadow_load,
  input  wire [11:0]  shadow_noise,
  input  wire [7:0]   shadow_gain,
  input  wire [11:0]  shadow_level,
  input  wire         shadow_enable,

  // data symbol numbers for the result merge
  output reg          queue_push,
  output reg  [7:0]   queue_number,

  output reg  [15:0]  busy_drops,

  // partitions, partition p in the p-th field of each bus
  output wire [3:0]   tone_valid,
  output wire [3:0]   tone_first,
  output wire [3:0]   tone_pilot,
  output wire [3:0]   tone_restart,
  output wire [7:0]   tone_column,
  output wire [19:0]  tone_index,
  output wire [127:0] tone_data,
  output wire [47:0]  cfg_noise,
  output wire [31:0]  cfg_gain,
  output wire [47:0]  cfg_level,
  output wire [3:0]   cfg_enable,
  input  wire [3:0]   tone_ready
);

  // FFT output register
  reg        in_valid;
  reg [31:0] in_data;
  reg [8:0]  in_index;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_data <= 32'd0;
      in_index <= 9'd0;
    end else begin
      in_valid <= fft_valid;
      in_data <= fft_data;
      in_index <= fft_index;
    end
  end

  // descriptors
  wire [12:0] descriptor_head;
  wire        descriptor_empty;
  wire        descriptor_full;
  wire [2:0]  descriptor_count;
  wire        first_word = in_valid & (in_index == 9'd0) & ~fft_clear;
  wire        descriptor_pop = first_word & ~descriptor_empty;

  register_fifo #(
    .WIDTH      (13),
    .DEPTH_LOG2 (2)
  ) u_descriptor_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .flush     (fft_clear),
    .push      (descriptor_valid),
    .push_data ({descriptor_drop, descriptor_restart, descriptor_rotation, descriptor_pilot, descriptor_number}),
    .pop       (descriptor_pop),
    .head      (descriptor_head),
    .empty     (descriptor_empty),
    .full      (descriptor_full),
    .count     (descriptor_count)
  );

  wire [7:0] head_number = descriptor_head[7:0];
  wire       head_pilot = descriptor_head[8];
  wire [1:0] head_rotation = descriptor_head[10:9];
  wire       head_restart = descriptor_head[11];
  wire       head_drop = descriptor_head[12];

  // symbols in the FFT that would be written, lost if it is cleared
  reg [2:0] waiting_symbols;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      waiting_symbols <= 3'd0;
    end else if (fft_clear) begin
      waiting_symbols <= 3'd0;
    end else begin
      waiting_symbols <= waiting_symbols + {2'd0, descriptor_valid & ~descriptor_drop} - {2'd0, descriptor_pop & ~head_drop};
    end
  end

  // banks
  reg [1:0] bank_busy;
  reg [1:0] bank_complete;
  reg       last_written;
  reg [7:0] bank0_number;
  reg [7:0] bank1_number;
  reg [1:0] bank_pilot;
  reg [1:0] bank_restart;
  reg [3:0] bank_rotation;

  // write side
  reg       write_active;
  reg       write_bank;
  reg       restart_carry;

  wire older_free = ~bank_busy[~last_written];
  wire newer_free = ~bank_busy[last_written];
  wire target_bank = older_free ? ~last_written : last_written;
  wire accept = descriptor_pop & ~head_drop & (older_free | newer_free);
  wire busy_drop = descriptor_pop & ~head_drop & ~older_free & ~newer_free;
  wire write_word = in_valid & ~fft_clear & (write_active | accept);
  wire write_to = accept ? target_bank : write_bank;
  wire write_last = write_word & (in_index == 9'd511);
  wire abandon = fft_clear & write_active;

  // dispatch side, declared here for the bank release
  reg       dispatch_active;
  reg       dispatch_bank;
  wire      dispatch_done;

  wire [7:0] position = in_index[8:1];
  wire [7:0] bin = {position[0], position[1], position[2], position[3], position[4], position[5], position[6], position[7]};

  reg [3:0]  write_enable;
  reg [7:0]  write_address;
  reg [31:0] write_data;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_active <= 1'b0;
      write_bank <= 1'b0;
      last_written <= 1'b1;
      write_enable <= 4'd0;
      write_address <= 8'd0;
      write_data <= 32'd0;
    end else begin
      if (abandon) begin
        write_active <= 1'b0;
        last_written <= ~write_bank;
      end else if (accept) begin
        write_active <= ~write_last;
        write_bank <= target_bank;
        last_written <= target_bank;
      end else if (write_last) begin
        write_active <= 1'b0;
      end

      write_enable[0] <= write_word & ~write_to & ~in_index[0];
      write_enable[1] <= write_word & ~write_to & in_index[0];
      write_enable[2] <= write_word & write_to & ~in_index[0];
      write_enable[3] <= write_word & write_to & in_index[0];
      write_address <= bin;
      write_data <= in_data;
    end
  end

  // bank state
  wire [1:0] release_mask = {dispatch_done & dispatch_bank, dispatch_done & ~dispatch_bank};
  wire [1:0] abandon_mask = {abandon & write_bank, abandon & ~write_bank};
  wire [1:0] accept_mask = {accept & target_bank, accept & ~target_bank};
  wire [1:0] complete_mask = {write_last & write_to, write_last & ~write_to};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_busy <= 2'd0;
      bank_complete <= 2'd0;
      bank0_number <= 8'd0;
      bank1_number <= 8'd0;
      bank_pilot <= 2'd0;
      bank_restart <= 2'd0;
      bank_rotation <= 4'd0;
    end else begin
      bank_busy <= (bank_busy | accept_mask) & ~release_mask & ~abandon_mask;
      bank_complete <= (bank_complete | complete_mask) & ~release_mask;
      if (accept && !target_bank) begin
        bank0_number <= head_number;
        bank_pilot[0] <= head_pilot;
        bank_restart[0] <= head_restart;
        bank_rotation[1:0] <= head_rotation;
      end
      if (accept && target_bank) begin
        bank1_number <= head_number;
        bank_pilot[1] <= head_pilot;
        bank_restart[1] <= head_restart;
        bank_rotation[3:2] <= head_rotation;
      end
    end
  end

  // drops
  wire [2:0] lost = waiting_symbols + {2'd0, write_active};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy_drops <= 16'd0;
      abandoned_valid <= 1'b0;
      abandoned_count <= 2'd0;
    end else begin
      if (busy_drop && busy_drops != 16'hffff) begin
        busy_drops <= busy_drops + 16'd1;
      end
      abandoned_valid <= fft_clear;
      abandoned_count <= lost[2] ? 2'd3 : lost[1:0];
    end
  end

  // dispatch
  reg [6:0] tone;
  reg       second_read;
  reg       first_tone;
  reg       dispatch_pilot;
  reg       dispatch_restart;
  reg [1:0] dispatch_rotation;
  reg [1:0] credits0;
  reg [1:0] credits1;
  reg [1:0] credits2;
  reg [1:0] credits3;

  wire [3:0] link_done;
  wire [1:0] link = tone[1:0];
  wire       link_free = (link == 2'd0) ? (credits0 != 2'd0) :
                         (link == 2'd1) ? (credits1 != 2'd0) :
                         (link == 2'd2) ? (credits2 != 2'd0) : (credits3 != 2'd0);
  wire       start_bank = (bank_complete == 2'b11) ? ~last_written : bank_complete[1];
  wire       start = ~dispatch_active & (bank_complete != 2'b00);
  wire       start_pilot = start_bank ? bank_pilot[1] : bank_pilot[0];
  wire       launch = dispatch_active & ~second_read & link_free;
  assign     dispatch_done = dispatch_active & second_read & (tone == 7'd127);
  wire [3:0] launched = {launch & (link == 2'd3), launch & (link == 2'd2), launch & (link == 2'd1), launch & (link == 2'd0)};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dispatch_active <= 1'b0;
      dispatch_bank <= 1'b0;
      tone <= 7'd0;
      second_read <= 1'b0;
      first_tone <= 1'b0;
      dispatch_pilot <= 1'b0;
      dispatch_restart <= 1'b0;
      dispatch_rotation <= 2'd0;
      restart_carry <= 1'b0;
      queue_push <= 1'b0;
      queue_number <= 8'd0;
      shadow_load <= 1'b0;
    end else begin
      queue_push <= start & ~start_pilot;
      queue_number <= start_bank ? bank1_number : bank0_number;
      shadow_load <= launch & first_tone & dispatch_pilot;

      if (start) begin
        dispatch_active <= 1'b1;
        dispatch_bank <= start_bank;
        tone <= {6'd0, start_pilot};
        second_read <= 1'b0;
        first_tone <= 1'b1;
        dispatch_pilot <= start_pilot;
        dispatch_restart <= start_pilot & (restart_carry | (start_bank ? bank_restart[1] : bank_restart[0]));
        dispatch_rotation <= start_bank ? bank_rotation[3:2] : bank_rotation[1:0];
      end else if (launch) begin
        second_read <= 1'b1;
        first_tone <= 1'b0;
      end else if (dispatch_done) begin
        dispatch_active <= 1'b0;
        second_read <= 1'b0;
      end else if (second_read) begin
        second_read <= 1'b0;
        tone <= tone + 7'd1;
      end

      // a restart that could not be dispatched moves to the next pilot symbol
      if (start && start_pilot) begin
        restart_carry <= 1'b0;
      end else if ((busy_drop && head_pilot && head_restart) || (abandon && (write_bank ? bank_pilot[1] & bank_restart[1] : bank_pilot[0] & bank_restart[0]))) begin
        restart_carry <= 1'b1;
      end
    end
  end

  // link credits, two tones each
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits0 <= 2'd2;
      credits1 <= 2'd2;
      credits2 <= 2'd2;
      credits3 <= 2'd2;
    end else begin
      credits0 <= credits0 + link_done[0] - launched[0];
      credits1 <= credits1 + link_done[1] - launched[1];
      credits2 <= credits2 + link_done[2] - launched[2];
      credits3 <= credits3 + link_done[3] - launched[3];
    end
  end

  // read requests and the tag that follows them
  reg [1:0]  read_enable;
  reg [7:0]  read_address;
  reg [13:0] tag1;
  reg [13:0] tag2;
  reg [13:0] tag3;

  wire [1:0]  column = tone[3:2] + dispatch_rotation;
  // the first tone of each partition (tones 1 to 4) carries the restart
  wire        tone_restart_now = dispatch_restart & (tone < 7'd5);
  wire [13:0] tag_now = {1'b1, second_read, dispatch_bank, tone[1:0], tone[6:2], dispatch_pilot, tone_restart_now, column};
  wire        read_now = launch | (dispatch_active & second_read);

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable <= 2'd0;
      read_address <= 8'd0;
      tag1 <= 14'd0;
      tag2 <= 14'd0;
      tag3 <= 14'd0;
    end else begin
      read_enable <= {read_now & dispatch_bank, read_now & ~dispatch_bank};
      read_address <= second_read ? 8'd0 - {1'b0, tone} : {1'b0, tone};
      tag1 <= read_now ? tag_now : 14'd0;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // memories, bank b frame f is u_bank<b>_frame_<f>
  wire [31:0] read_bank0_a;
  wire [31:0] read_bank0_b;
  wire [31:0] read_bank1_a;
  wire [31:0] read_bank1_b;

  sram_2p_256x32 u_bank0_frame_a (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_bank0_a)
  );

  sram_2p_256x32 u_bank0_frame_b (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_bank0_b)
  );

  sram_2p_256x32 u_bank1_frame_a (
    .clk           (clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_bank1_a)
  );

  sram_2p_256x32 u_bank1_frame_b (
    .clk           (clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_bank1_b)
  );

  // read data straight into registers
  reg [31:0] data_bank0_a;
  reg [31:0] data_bank0_b;
  reg [31:0] data_bank1_a;
  reg [31:0] data_bank1_b;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_bank0_a <= 32'd0;
      data_bank0_b <= 32'd0;
      data_bank1_a <= 32'd0;
      data_bank1_b <= 32'd0;
    end else begin
      data_bank0_a <= read_bank0_a;
      data_bank0_b <= read_bank0_b;
      data_bank1_a <= read_bank1_a;
      data_bank1_b <= read_bank1_b;
    end
  end

  // Z(k) is held while Z(256 - k) is read
  wire        tag_valid = tag3[13];
  wire        tag_second = tag3[12];
  wire        tag_bank = tag3[11];
  wire [31:0] word_a = tag_bank ? data_bank1_a : data_bank0_a;
  wire [31:0] word_b = tag_bank ? data_bank1_b : data_bank0_b;

  reg [31:0] first_a;
  reg [31:0] first_b;
  reg [31:0] second_a;
  reg [31:0] second_b;
  reg [13:0] tag4;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_a <= 32'd0;
      first_b <= 32'd0;
      second_a <= 32'd0;
      second_b <= 32'd0;
      tag4 <= 14'd0;
    end else begin
      if (tag_valid && !tag_second) begin
        first_a <= word_a;
        first_b <= word_b;
      end
      if (tag_valid && tag_second) begin
        second_a <= word_a;
        second_b <= word_b;
      end
      tag4 <= tag3;
    end
  end

  // even and odd streams of each frame
  wire [31:0] stream0;
  wire [31:0] stream1;
  wire [31:0] stream2;
  wire [31:0] stream3;

  tone_split u_split_a (
    .first  (first_a),
    .second (second_a),
    .even   (stream0),
    .odd    (stream1)
  );

  tone_split u_split_b (
    .first  (first_b),
    .second (second_b),
    .even   (stream2),
    .odd    (stream3)
  );

  wire        load = tag4[13] & tag4[12];
  wire [1:0]  tag_link = tag4[10:9];
  wire [4:0]  tag_index = tag4[8:4];
  wire        tag_pilot = tag4[3];
  wire        tag_restart = tag4[2];
  wire [1:0]  tag_column = tag4[1:0];

  // links
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : partition_link
      tone_link u_link (
        .clk           (clk),
        .reset_n       (link_reset_n[p]),
        .load          (load & (tag_link == p)),
        .load_data     ({stream3, stream2, stream1, stream0}),
        .load_pilot    (tag_pilot),
        .load_restart  (tag_restart),
        .load_column   (tag_column),
        .load_index    (tag_index),
        .tone_done     (link_done[p]),
        .shadow_noise  (shadow_noise),
        .shadow_gain   (shadow_gain),
        .shadow_level  (shadow_level),
        .shadow_enable (shadow_enable),
        .tone_valid    (tone_valid[p]),
        .tone_first    (tone_first[p]),
        .tone_pilot    (tone_pilot[p]),
        .tone_restart  (tone_restart[p]),
        .tone_column   (tone_column[2*p +: 2]),
        .tone_index    (tone_index[5*p +: 5]),
        .tone_data     (tone_data[32*p +: 32]),
        .cfg_noise     (cfg_noise[12*p +: 12]),
        .cfg_gain      (cfg_gain[8*p +: 8]),
        .cfg_level     (cfg_level[12*p +: 12]),
        .cfg_enable    (cfg_enable[p]),
        .tone_ready    (tone_ready[p])
      );
    end
  endgenerate

endmodule
