module complex_multiplier (
    input clk,
    input rst_n,
    input signed [11:0] a_re,
    input signed [11:0] a_im,
    input signed [15:0] b_re,
    input signed [15:0] b_im,
    output signed [29:0] product_re,
    output signed [29:0] product_im
);

    // three real products: re = k1 - k3, im = k1 + k2
    reg signed [11:0] a_re_operand;
    reg signed [12:0] a_difference;
    reg signed [12:0] a_sum;
    reg signed [15:0] b_re_operand;
    reg signed [15:0] b_im_operand;
    reg signed [16:0] b_sum;
    reg signed [28:0] k1;
    reg signed [28:0] k2;
    reg signed [28:0] k3;

    // operands and pre-additions
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_re_operand <= 12'sd0;
            a_difference <= 13'sd0;
            a_sum <= 13'sd0;
            b_re_operand <= 16'sd0;
            b_im_operand <= 16'sd0;
            b_sum <= 17'sd0;
        end else begin
            a_re_operand <= a_re;
            a_difference <= a_im - a_re;
            a_sum <= a_re + a_im;
            b_re_operand <= b_re;
            b_im_operand <= b_im;
            b_sum <= b_re + b_im;
        end
    end

    // products
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k1 <= 29'sd0;
            k2 <= 29'sd0;
            k3 <= 29'sd0;
        end else begin
            k1 <= a_re_operand * b_sum;
            k2 <= b_re_operand * a_difference;
            k3 <= b_im_operand * a_sum;
        end
    end

    assign product_re = k1 - k3;
    assign product_im = k1 + k2;

endmodule
