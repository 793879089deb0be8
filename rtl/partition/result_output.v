module result_output #(
    parameter PIPES = 2,
    parameter DEPTH = 4
) (
    input clk,
    input rst_n,

    input [PIPES-1:0] detect_valid,
    input [PIPES*40-1:0] detect_data,
    input [PIPES-1:0] detect_last,

    input result_ready,
    output reg result_valid,
    output reg result_last,
    output reg [39:0] result_data,
    output reg result_released
);

    localparam [PIPES-1:0] FIRST_PIPE = 1;

    // one buffer per pipe, read in turn, since tones go to the pipes in turn
    reg [PIPES-1:0] turn;
    wire [PIPES*41-1:0] head_flat;
    wire [PIPES-1:0] holding;
    reg [40:0] turn_head;
    reg [40:0] turn_result;
    integer n;

    always @(*) begin
        turn_head = 41'd0;
        turn_result = 41'd0;
        for (n = 0; n < PIPES; n = n + 1) begin
            if (turn[n]) begin
                turn_head = turn_head | head_flat[n*41 +: 41];
                turn_result = turn_result | {detect_last[n], detect_data[n*40 +: 40]};
            end
        end
    end

    wire turn_holding = |(holding & turn);
    wire turn_bypass = ~turn_holding & |(detect_valid & turn);

    wire [PIPES-1:0] rotated_turn;

    generate
        if (PIPES == 1) begin : single
            assign rotated_turn = turn;
        end else begin : several
            assign rotated_turn = {turn[PIPES-2:0], turn[PIPES-1]};
        end
    endgenerate

    // two-entry skid buffer at the pins; result_ready reaches only its registers
    reg skid_valid;
    reg skid_last;
    reg [39:0] skid_data;
    wire output_free = ~result_valid | result_ready;
    wire load = ~skid_valid & (turn_holding | turn_bypass);
    wire [40:0] incoming = turn_holding ? turn_head : turn_result;

    genvar pipe_index;
    generate
        for (pipe_index = 0; pipe_index < PIPES; pipe_index = pipe_index + 1) begin : buffer
            reg [2:0] count;
            reg [1:0] write_pointer;
            reg [1:0] read_pointer;
            reg [DEPTH*41-1:0] words;
            integer slot;

            wire selected = turn[pipe_index];
            wire push = detect_valid[pipe_index] & ~(load & turn_bypass & selected);
            wire pop = load & turn_holding & selected;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 3'd0;
                    write_pointer <= 2'd0;
                    read_pointer <= 2'd0;
                    words <= {DEPTH*41{1'b0}};
                end else begin
                    count <= count + {2'd0, push} - {2'd0, pop};
                    if (push) begin
                        for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                            if (write_pointer == slot)
                                words[slot*41 +: 41] <= {detect_last[pipe_index], detect_data[pipe_index*40 +: 40]};
                        end
                        if (write_pointer == DEPTH - 1)
                            write_pointer <= 2'd0;
                        else
                            write_pointer <= write_pointer + 2'd1;
                    end
                    if (pop) begin
                        if (read_pointer == DEPTH - 1)
                            read_pointer <= 2'd0;
                        else
                            read_pointer <= read_pointer + 2'd1;
                    end
                end
            end

            assign holding[pipe_index] = (count != 3'd0);
            assign head_flat[pipe_index*41 +: 41] = words[read_pointer*41 +: 41];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn <= FIRST_PIPE;
            result_valid <= 1'b0;
            result_last <= 1'b0;
            result_data <= 40'd0;
            skid_valid <= 1'b0;
            skid_last <= 1'b0;
            skid_data <= 40'd0;
            result_released <= 1'b0;
        end else begin
            result_released <= load;
            if (load)
                turn <= rotated_turn;
            if (output_free) begin
                if (skid_valid) begin
                    result_valid <= 1'b1;
                    result_last <= skid_last;
                    result_data <= skid_data;
                    skid_valid <= 1'b0;
                end else begin
                    result_valid <= load;
                    if (load) begin
                        result_last <= incoming[40];
                        result_data <= incoming[39:0];
                    end
                end
            end else if (load) begin
                skid_valid <= 1'b1;
                skid_last <= incoming[40];
                skid_data <= incoming[39:0];
            end
        end
    end

endmodule
