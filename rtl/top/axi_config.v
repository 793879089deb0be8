module axi_config (
  input  wire        axi_clock,
  input  wire        axi_reset_n,
  input  wire        clk,
  input  wire        core_reset_n,
  input  wire        axi_clock_high,

  // AXI4-Lite slave, protection bits ignored
  input  wire [11:0] axi_awaddr,
  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  output wire [1:0]  axi_bresp,
  output reg         axi_bvalid,
  input  wire        axi_bready,
  input  wire [11:0] axi_araddr,
  input  wire        axi_arvalid,
  output reg         axi_arready,
  output reg  [31:0] axi_rdata,
  output wire [1:0]  axi_rresp,
  output reg         axi_rvalid,
  input  wire        axi_rready,

  // status counted in the core domain
  input  wire        framed,
  input  wire [1:0]  pilot_count,
  input  wire [31:0] symbol_count,
  input  wire [15:0] cut_drops,
  input  wire [15:0] busy_drops,
  input  wire [15:0] resync_count,

  // shadow copies in the core domain
  input  wire        shadow_load,
  output reg  [11:0] shadow_noise,
  output reg  [7:0]  shadow_gain,
  output reg  [11:0] shadow_level,
  output reg         shadow_enable
);

  localparam IDENTIFIER = 32'h4d525801;
  localparam ENABLE_RESET = 1'b1;
  localparam NOISE_RESET = 12'h006;
  localparam GAIN_RESET = 8'hf0;
  localparam LEVEL_RESET = 12'h020;

  // word addresses
  localparam ID_WORD = 10'h000;
  localparam CONTROL_WORD = 10'h001;
  localparam NOISE_WORD = 10'h002;
  localparam GAIN_WORD = 10'h003;
  localparam LEVEL_WORD = 10'h004;
  localparam STATUS_WORD = 10'h008;
  localparam SYMBOL_COUNT_WORD = 10'h009;
  localparam CUT_DROPS_WORD = 10'h00a;
  localparam BUSY_DROPS_WORD = 10'h00b;
  localparam RESYNC_COUNT_WORD = 10'h00c;

  // configuration registers
  reg        detect_enable;
  reg [11:0] sigma;
  reg [7:0]  gain;
  reg [11:0] level;

  // write channel: address and data are registered at the pins, and ready rises
  // one cycle after both valids, so the accepting edge uses registered values
  reg        write_ready;
  reg        write_done;
  reg        write_error;
  reg [9:0]  write_word;
  reg [11:0] write_value;
  reg [1:0]  write_strobe;

  wire write_accept = write_ready & axi_awvalid & axi_wvalid;
  wire write_mapped = (write_word == ID_WORD) | (write_word == CONTROL_WORD) | (write_word == NOISE_WORD) |
                      (write_word == GAIN_WORD) | (write_word == LEVEL_WORD) | (write_word == STATUS_WORD) |
                      (write_word == SYMBOL_COUNT_WORD) | (write_word == CUT_DROPS_WORD) |
                      (write_word == BUSY_DROPS_WORD) | (write_word == RESYNC_COUNT_WORD);
  wire response_waiting = axi_bvalid & ~axi_bready;

  always @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
      write_done <= 1'b0;
      write_error <= 1'b0;
      write_word <= 10'd0;
      write_value <= 12'd0;
      write_strobe <= 2'd0;
      axi_bvalid <= 1'b0;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & ~write_ready & ~write_done & ~response_waiting;
      write_done <= write_accept;
      if (write_accept) begin
        write_error <= ~write_mapped;
      end
      write_word <= axi_awaddr[11:2];
      write_value <= axi_wdata[11:0];
      write_strobe <= axi_wstrb[1:0];
      axi_bvalid <= write_done | response_waiting;
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_bresp = {write_error, 1'b0};

  always @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      detect_enable <= ENABLE_RESET;
      sigma <= NOISE_RESET;
      gain <= GAIN_RESET;
      level <= LEVEL_RESET;
    end else if (write_accept) begin
      if (write_word == CONTROL_WORD && write_strobe[0]) begin
        detect_enable <= write_value[0];
      end
      if (write_word == NOISE_WORD && write_strobe[0]) begin
        sigma[7:0] <= write_value[7:0];
      end
      if (write_word == NOISE_WORD && write_strobe[1]) begin
        sigma[11:8] <= write_value[11:8];
      end
      if (write_word == GAIN_WORD && write_strobe[0]) begin
        gain <= write_value[7:0];
      end
      if (write_word == LEVEL_WORD && write_strobe[0]) begin
        level[7:0] <= write_value[7:0];
      end
      if (write_word == LEVEL_WORD && write_strobe[1]) begin
        level[11:8] <= write_value[11:8];
      end
    end
  end

  // status is copied in the core domain on the edges of clk where the AXI clock
  // falls, so that it never changes on a rising edge of the AXI clock. a read then
  // returns a count as it stood before any increment on the accepting edge.
  reg        framed_copy;
  reg [1:0]  pilot_count_copy;
  reg [31:0] symbol_count_copy;
  reg [15:0] cut_drops_copy;
  reg [15:0] busy_drops_copy;
  reg [15:0] resync_count_copy;

  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      framed_copy <= 1'b0;
      pilot_count_copy <= 2'd0;
      symbol_count_copy <= 32'd0;
      cut_drops_copy <= 16'd0;
      busy_drops_copy <= 16'd0;
      resync_count_copy <= 16'd0;
    end else if (axi_clock_high) begin
      framed_copy <= framed;
      pilot_count_copy <= pilot_count;
      symbol_count_copy <= symbol_count;
      cut_drops_copy <= cut_drops;
      busy_drops_copy <= busy_drops;
      resync_count_copy <= resync_count;
    end
  end

  // read channel: the data is taken on the accepting edge and shown from the next
  reg        read_pending;
  reg        read_error;
  reg [31:0] read_value;
  reg        read_mapped;

  wire [9:0] read_word = axi_araddr[11:2];
  wire       read_accept = axi_arready & axi_arvalid;

  always @(*) begin
    read_mapped = 1'b1;
    case (read_word)
      ID_WORD: read_value = IDENTIFIER;
      CONTROL_WORD: read_value = {31'd0, detect_enable};
      NOISE_WORD: read_value = {20'd0, sigma};
      GAIN_WORD: read_value = {24'd0, gain};
      LEVEL_WORD: read_value = {20'd0, level};
      STATUS_WORD: read_value = {29'd0, pilot_count_copy, framed_copy};
      SYMBOL_COUNT_WORD: read_value = symbol_count_copy;
      CUT_DROPS_WORD: read_value = {16'd0, cut_drops_copy};
      BUSY_DROPS_WORD: read_value = {16'd0, busy_drops_copy};
      RESYNC_COUNT_WORD: read_value = {16'd0, resync_count_copy};
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      axi_arready <= 1'b0;
      read_pending <= 1'b0;
      read_error <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_arready <= ~read_accept & ~read_pending & ~(axi_rvalid & ~axi_rready);
      read_pending <= read_accept;
      axi_rvalid <= read_pending | (axi_rvalid & ~axi_rready);
      if (read_accept) begin
        axi_rdata <= read_value;
        read_error <= ~read_mapped;
      end
    end
  end

  assign axi_rresp = {read_error, 1'b0};

  // shadow copies, loaded as a pilot symbol starts its dispatch
  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      shadow_enable <= ENABLE_RESET;
      shadow_noise <= NOISE_RESET;
      shadow_gain <= GAIN_RESET;
      shadow_level <= LEVEL_RESET;
    end else if (shadow_load) begin
      shadow_enable <= detect_enable;
      shadow_noise <= sigma;
      shadow_gain <= gain;
      shadow_level <= level;
    end
  end

endmodule
