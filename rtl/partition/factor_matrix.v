module factor_matrix (
    input clk,
    input rst_n,

    input phased_valid,
    input phased_first,
    input [15:0] phased_re,
    input [15:0] phased_im,
    input odd,

    input sigma_step,
    input [15:0] sigma_value,
    input pivot_enter,
    input [14:0] pivot_waited,
    input [15:0] pivot_result,

    output [14:0] stream,
    output [15:0] pivot,
    output [15:0] row
);

    // Values between steps fit 15 bits (columns 0 to 3 within 14,300, columns 4 to 7
    // within 2,100), so the working rows keep 15.
    localparam LOOP = 8;

    // row stream: the real part of an entry comes straight from the phase lane, the
    // imaginary part a cycle later from the hold, and the real entry of the unit's
    // own column a cycle late as well
    reg [14:0] hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hold <= 15'd0;
        else if (phased_valid)
            hold <= phased_first ? phased_re[14:0] : phased_im[14:0];
    end

    wire [15:0] serial = odd ? phased_re : {hold[14], hold};

    assign stream = serial[14:0];
    assign row = sigma_step ? sigma_value : serial;

    // pivot row: out of the givens lane and back in one period later; the next
    // tone's phased pivot row arrives after its wait and takes the loop's free cycles
    reg [15*LOOP-1:0] loop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            loop <= {15*LOOP{1'b0}};
        else
            loop <= {loop[15*(LOOP-1)-1:0], pivot_enter ? pivot_waited : pivot_result[14:0]};
    end

    assign pivot = {loop[15*LOOP-1], loop[15*LOOP-1 -: 15]};

endmodule
