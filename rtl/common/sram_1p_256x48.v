module sram_1p_256x48 (
    input clk,
    input rst_n,
    input enable,
    input write,
    input [7:0] address,
    input [47:0] write_data,
    output reg [47:0] read_data
);

    wire [47:0] macro_data;

    RM_IHPSG13_1P_256x48_c2_bm_bist macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({48{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(48'd0),
        .A_BIST_BM(48'd0)
    );

    // the access takes most of the period, so the macro output goes straight
    // into this register every cycle, with no enable in front of it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 48'd0;
        else
            read_data <= macro_data;
    end

endmodule
