module bullace_mrx_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 6.666;
  localparam int RUN_CYCLES = 3000;
  // edges of clk from a change of rst_n to the regions acting on it, and two more for the
  // synchronizers inside the partitions to release
  localparam int CORE_RESET_EDGES = 7;
  localparam int PARTITION_RELEASE_EDGES = 9;

  logic clk;
  logic rst_n;
  logic sample_valid;
  logic sample_sync;
  logic sample_frame;
  logic [47:0] sample_data;
  logic result_valid;
  logic result_ready;
  logic result_last;
  logic [7:0] result_symbol;
  logic [39:0] result_data;
  logic axi_aclk;
  logic axi_aresetn;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic [19:0] scan_out;

  bullace_mrx dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_sync(sample_sync),
    .sample_frame(sample_frame),
    .sample_data(sample_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_last(result_last),
    .result_symbol(result_symbol),
    .result_data(result_data),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(3'd0),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arprot(3'd0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  int cycle;
  int errors;
  bit core_checked;
  bit axi_checked;

  always @(posedge clk)
    cycle <= cycle + 1;

  // control outputs, judged mid-cycle once the reset behind them has acted
  always @(negedge clk) begin
    if (core_checked && $isunknown({result_valid, result_last, axi_aclk, scan_out})) begin
      errors = errors + 1;
      $error("cycle %0d: unknown core output: result_valid %b result_last %b axi_aclk %b scan_out %b",
             cycle, result_valid, result_last, axi_aclk, scan_out);
    end
    if (axi_checked && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready,
                                   axi_rvalid})) begin
      errors = errors + 1;
      $error("cycle %0d: unknown axi output: awready %b wready %b bvalid %b arready %b rvalid %b",
             cycle, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
    end
  end

  // Every region's reset, cycle by cycle, against rst_n as sampled by the edges before: each
  // region follows it after CORE_RESET_EDGES edges, and the logic inside a partition enters
  // reset with its pin and leaves it two edges after the pin.
  logic [PARTITION_RELEASE_EDGES-1:0] rst_history;

  always @(posedge clk)
    rst_history <= {rst_history[PARTITION_RELEASE_EDGES-2:0], rst_n};

  wire region_expected = rst_history[CORE_RESET_EDGES-1];
  wire partition_expected = &rst_history[PARTITION_RELEASE_EDGES-1:CORE_RESET_EDGES-1];
  wire [13:0] region_resets = {dut.fft_reset_n, dut.sample_reset_n, dut.turn_reset_n,
                               dut.merge_reset_n, dut.axi_core_reset_n, dut.partition_rst_n};
  wire [3:0] partition_resets = {dut.u_partition3.reset_n, dut.u_partition2.reset_n,
                                 dut.u_partition1.reset_n, dut.u_partition0.reset_n};
  int region_errors;

  always @(negedge clk) begin
    if (cycle > PARTITION_RELEASE_EDGES && !$isunknown(rst_history)) begin
      if (region_resets !== {14{region_expected}}) begin
        region_errors = region_errors + 1;
        $error("cycle %0d: region resets %b, expected all %b", cycle, region_resets,
               region_expected);
      end
      if (partition_resets !== {4{partition_expected}}) begin
        region_errors = region_errors + 1;
        $error("cycle %0d: partition resets %b, expected all %b", cycle, partition_resets,
               partition_expected);
      end
    end
  end

  // Drop and resynchronisation counters, which are 0 while their region's reset acts. In revision
  // 0x02 (COUNTER_TAKE) a counter takes a written value out on an edge that the AXI write registers
  // select, and those are unknown until the AXI reset has acted, so a core reset that ends first
  // leaves the counters unknown until the next core reset. Such an unknown is reported with its
  // cycles when it began on an edge whose take was unknown and whose count without the take was
  // known; any other unknown count fails. The counters feed only the AXI read copies and the take,
  // so they can reach axi_rdata but no control output.
  wire [15:0] cut_drops = dut.u_sample_input.cut_drops;
  wire [15:0] resync_count = dut.u_sample_input.resync_count;
  wire [15:0] busy_drops = dut.u_corner_turn.busy_drops;
  wire counters_unknown = $isunknown({cut_drops, resync_count, busy_drops});
  int counter_errors;
  bit unknown_counts;
  int unknown_from;
  bit take_explains;
  bit explained;

`ifdef COUNTER_TAKE
  always @(posedge clk)
    take_explains <= $isunknown({dut.cut_taking, dut.busy_taking, dut.resync_taking}) &&
                     !$isunknown({dut.u_sample_input.cut_kept, dut.u_sample_input.resync_kept,
                                  dut.u_corner_turn.busy_kept});
`else
  initial take_explains = 1'b0;
`endif

  always @(negedge clk) begin
    if (core_checked) begin
      if (dut.u_sample_input.reset_n === 1'b0 && {cut_drops, resync_count} !== 32'd0) begin
        counter_errors = counter_errors + 1;
        $error("cycle %0d: cut_drops %h resync_count %h in reset", cycle, cut_drops, resync_count);
      end
      if (dut.u_corner_turn.reset_n === 1'b0 && busy_drops !== 16'd0) begin
        counter_errors = counter_errors + 1;
        $error("cycle %0d: busy_drops %h in reset", cycle, busy_drops);
      end
      if (counters_unknown && !unknown_counts) begin
        unknown_counts = 1'b1;
        unknown_from = cycle;
        explained = take_explains;
        if (!explained) begin
          counter_errors = counter_errors + 1;
          $error("cycle %0d: unknown counter after reset: cut_drops %h resync_count %h busy_drops %h",
                 cycle, cut_drops, resync_count, busy_drops);
        end
      end else if (!counters_unknown && unknown_counts) begin
        unknown_counts = 1'b0;
        if (explained)
          $display("RESET X NOTE: the drop and resynchronisation counters were unknown from cycle %0d",
                   unknown_from, " to %0d, their take selected by AXI write registers not yet reset",
                   cycle);
      end
    end
  end

  // a handshake output seen mid-cycle while axi_aclk is low holds at the next axi edge
  function automatic logic handshake_output(input int which);
    case (which)
      0: return axi_awready;
      1: return axi_bvalid;
      2: return axi_arready;
      default: return axi_rvalid;
    endcase
  endfunction

  task automatic wait_axi_handshake(input int which);
    while (!(axi_aclk === 1'b0 && handshake_output(which) === 1'b1))
      @(negedge clk);
    @(posedge axi_aclk);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    wait_axi_handshake(0);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    wait_axi_handshake(1);
    axi_bready = 1'b0;
  endtask

  // Read data must be known, except a counter's word during a reported unknown of the counters. The
  // handshake is judged mid-cycle while axi_aclk is low, as in wait_axi_handshake.
  logic [11:0] read_address;

  always @(negedge clk) begin
    if (axi_checked && axi_aclk === 1'b0 && axi_rvalid === 1'b1 && axi_rready === 1'b1 &&
        $isunknown(axi_rdata)) begin
      if (unknown_counts && explained && read_address inside {12'h028, 12'h02c, 12'h030})
        $display("RESET X NOTE: read of %h in cycle %0d gave %h, rresp %b", read_address, cycle,
                 axi_rdata, axi_rresp);
      else begin
        counter_errors = counter_errors + 1;
        $error("cycle %0d: read of %h gave %h", cycle, read_address, axi_rdata);
      end
    end
  end

  task automatic axi_read(input logic [11:0] address);
    @(negedge clk);
    read_address = address;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    wait_axi_handshake(2);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    wait_axi_handshake(3);
    axi_rready = 1'b0;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    region_errors = 0;
    counter_errors = 0;
    unknown_counts = 1'b0;
    unknown_from = 0;
    explained = 1'b0;
    core_checked = 1'b0;
    axi_checked = 1'b0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    sample_valid = 1'b0;
    sample_sync = 1'b0;
    sample_frame = 1'b0;
    sample_data = 48'd0;
    result_ready = 1'b1;
    axi_awaddr = 12'd0;
    axi_awvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = 12'd0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;

    // Core reset at its minimum length; the divider is known one edge after it acts. The
    // design's own assertions are judged from that edge, since the partitions run from
    // unknown registers until their reset pins are known.
    $assertoff(0, dut);
    repeat (CORE_RESET_EDGES + 1)
      @(negedge clk);
    $asserton(0, dut);
    core_checked = 1'b1;
    repeat (16 - CORE_RESET_EDGES - 1)
      @(negedge clk);
    rst_n = 1'b1;

    // axi reset for four cycles of the running axi clock
    repeat (4)
      @(negedge clk);
    repeat (3)
      @(posedge axi_aclk);
    @(negedge clk);
    axi_checked = 1'b1;
    @(posedge axi_aclk);
    @(negedge clk);
    axi_aresetn = 1'b1;

    // a little traffic on every port
    fork
      begin
        for (int n = 0; n < 600; n++) begin
          @(negedge clk);
          sample_valid = 1'b1;
          sample_sync = n == 0;
          sample_frame = n == 0;
          sample_data = {4{12'(n * 37)}};
          @(negedge clk);
          sample_valid = 1'b0;
          sample_sync = 1'b0;
          sample_frame = 1'b0;
        end
      end
      begin
        axi_write(12'h010, 32'h0000_0080);
        axi_read(12'h010);
        axi_read(12'h024);
        axi_read(12'h028);
        axi_read(12'h100);
      end
    join
    while (cycle < RUN_CYCLES)
      @(negedge clk);

    // a core reset alone in the traffic, then the axi reset alone
    rst_n = 1'b0;
    repeat (16)
      @(negedge clk);
    rst_n = 1'b1;

    // pulses shorter than the pipeline, which every region must still see in full
    for (int length = 1; length < 4; length++) begin
      repeat (PARTITION_RELEASE_EDGES + 2)
        @(negedge clk);
      rst_n = 1'b0;
      repeat (length)
        @(negedge clk);
      rst_n = 1'b1;
    end
    repeat (20)
      @(negedge clk);
    axi_aresetn = 1'b0;
    repeat (8)
      @(negedge clk);
    axi_aresetn = 1'b1;
    repeat (40)
      @(negedge clk);
    axi_read(12'h004);

    if (unknown_counts && explained)
      $display("RESET X NOTE: the drop and resynchronisation counters were unknown from cycle %0d",
               unknown_from, " to the end, their take selected by AXI write registers not yet reset");
    if (errors == 0 && region_errors == 0 && counter_errors == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d unknown outputs, %0d region reset mismatches, %0d counter errors",
               errors, region_errors, counter_errors);
    $finish;
  end

endmodule
