module factor_column #(
    parameter COLUMN = 0
) (
    input clk,
    input rst_n,

    input advance,
    output slot_start,
    output reg [1:0] row_time,
    output reg [4:0] position,

    input enter_valid,
    input [11:0] enter_sigma,
    input enter_parity,
    output reg current_valid,
    output reg [11:0] current_sigma,
    output reg current_parity,
    output active,

    output [2:0] row_entry,
    input [15:0] row_real,
    input [15:0] row_imaginary,
    output [15:0] row_out,

    output result_valid,
    output [2:0] result_entry,
    output result_word,
    output [11:0] result_value,
    output result_parity
);

    localparam ENTRIES = 8 - COLUMN;
    localparam [4:0] LAST_POSITION = 5'd20;

    // columns start a tone 44, 87 and 130 cycles after the first: one row time
    // and the cycles from a givens output to the phase slot that takes it
    localparam integer DELAY = (COLUMN == 0) ? 0 : 43 * COLUMN + 1;
    localparam integer INITIAL = (168 - DELAY) % 84;
    localparam integer INITIAL_ROW_TIME = INITIAL / 21;
    localparam integer INITIAL_POSITION = INITIAL % 21;

    // slot map of a row time of 21 cycles: phase entry e at 3e, givens vector at
    // 10, givens entry e at 3e + 10 (real part) and 3e + 11 (imaginary part),
    // wrapping into the next row time. The first column phases only columns 0
    // to 3 and the identity entry, which it takes at 15, and its givens entry 7
    // uses the free slots 11 and 12 of the next row time.
    function [11:0] slot_decode;
        input [1:0] time_index;
        input [4:0] slot;
        reg [4:0] phase_entry;
        reg [4:0] lag;
        reg [4:0] givens_entry;
        reg [4:0] givens_word;
        reg [1:0] givens_time;
        reg phase_slot;
        reg givens_slot;
        reg identity;
        begin
            phase_entry = slot / 3;
            identity = (COLUMN == 0) && (slot == 5'd15);
            if (COLUMN == 0)
                phase_slot = (slot % 3 == 0) && (phase_entry < 4 || identity);
            else
                phase_slot = (slot % 3 == 0) && (phase_entry < ENTRIES);
            if (slot >= 10) begin
                lag = slot - 5'd10;
                givens_time = time_index;
            end else begin
                lag = slot + 5'd11;
                givens_time = time_index - 2'd1;
            end
            givens_entry = lag / 3;
            givens_word = lag % 3;
            givens_slot = (givens_word != 5'd2) && (givens_entry < ENTRIES) && (givens_entry != 5'd0 || givens_word == 5'd0);
            if (COLUMN == 0 && (slot == 5'd11 || slot == 5'd12)) begin
                givens_slot = 1'b1;
                givens_entry = 5'd7;
                givens_word = slot - 5'd11;
                givens_time = time_index - 2'd1;
            end
            slot_decode = {identity, phase_slot, phase_entry[2:0], givens_slot, givens_entry[2:0], givens_word[0], givens_time};
        end
    endfunction

    // slot counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_time <= INITIAL_ROW_TIME[1:0];
            position <= INITIAL_POSITION[4:0];
        end else if (!advance) begin
            row_time <= INITIAL_ROW_TIME[1:0];
            position <= INITIAL_POSITION[4:0];
        end else if (position == LAST_POSITION) begin
            row_time <= row_time + 2'd1;
            position <= 5'd0;
        end else begin
            position <= position + 5'd1;
        end
    end

    assign slot_start = (row_time == 2'd0) && (position == 5'd0);

    // a tone takes four row times here: in row time 0 the phase slots take the
    // pivot row while the givens slots finish the tone before with its sigma row,
    // and row times 1 to 3 phase one row each and rotate it against the pivot
    reg previous_valid;
    reg [11:0] previous_sigma;
    reg previous_parity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_sigma <= 12'd0;
            current_parity <= 1'b0;
            previous_valid <= 1'b0;
            previous_sigma <= 12'd0;
            previous_parity <= 1'b0;
        end else if (advance && slot_start) begin
            current_valid <= enter_valid;
            current_sigma <= enter_sigma;
            current_parity <= enter_parity;
            previous_valid <= current_valid;
            previous_sigma <= current_sigma;
            previous_parity <= current_parity;
        end
    end

    assign active = current_valid | previous_valid;

    // slot issued now
    wire [11:0] issue = slot_decode(row_time, position);
    wire issue_identity = issue[11];
    wire issue_phase = issue[10];
    wire [2:0] issue_phase_entry = issue[9:7];
    wire issue_givens = issue[6];
    wire [2:0] issue_givens_entry = issue[5:3];
    wire issue_givens_word = issue[2];
    wire [1:0] issue_givens_time = issue[1:0];

    assign row_entry = issue_phase_entry;

    // slot whose result leaves the pipeline now
    wire [4:0] output_position = (position >= 5'd8) ? position - 5'd8 : position + 5'd13;
    wire [1:0] output_row_time = (position >= 5'd8) ? row_time : row_time - 2'd1;
    wire [11:0] finish = slot_decode(output_row_time, output_position);
    wire finish_identity = finish[11];
    wire finish_phase = finish[10];
    wire [2:0] finish_phase_entry = finish[9:7];
    wire finish_givens = finish[6];
    wire [2:0] finish_givens_entry = finish[5:3];
    wire finish_givens_word = finish[2];
    wire [1:0] finish_givens_time = finish[1:0];

    wire [15:0] out_u;
    wire [15:0] out_v;

    // phased row, waiting two cycles (real) and three (imaginary) for its givens slots
    reg [15:0] u_delay1;
    reg [15:0] u_delay2;
    reg [15:0] v_delay1;
    reg [15:0] v_delay2;
    reg [15:0] v_delay3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_delay1 <= 16'd0;
            u_delay2 <= 16'd0;
            v_delay1 <= 16'd0;
            v_delay2 <= 16'd0;
            v_delay3 <= 16'd0;
        end else begin
            u_delay1 <= out_u;
            u_delay2 <= u_delay1;
            v_delay1 <= out_v;
            v_delay2 <= v_delay1;
            v_delay3 <= v_delay2;
        end
    end

    // the phased pivot comes out ten cycles before its slot in the pivot loop,
    // while the loop still carries the pivot of the tone before, so it waits here
    reg [31:0] staging [0:3];
    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 4; entry = entry + 1)
                staging[entry] <= 32'd0;
        end else if (finish_phase && output_row_time == 2'd0) begin
            staging[finish_identity ? 2'd0 : finish_phase_entry[1:0]] <= {out_v, out_u};
        end
    end

    // the phased identity entry of rows 1 to 3 waits for the givens slot of
    // its column 4 + r, up to ten cycles
    reg [31:0] identity_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            identity_hold <= 32'd0;
        else if (finish_identity)
            identity_hold <= {out_v, out_u};
    end

    wire [31:0] staged = staging[finish_givens_entry[1:0]];
    wire [15:0] staged_word = finish_givens_word ? staged[31:16] : staged[15:0];

    // pivot loop: a givens output is used by the next givens one row time later,
    // 13 cycles after it leaves the pipeline
    wire sigma_row_finish = finish_givens && (finish_givens_time == 2'd0);
    wire pivot_zero = (COLUMN == 0) && (finish_givens_entry > 3'd4);
    wire [15:0] loop_in = sigma_row_finish ? (pivot_zero ? 16'd0 : staged_word) : out_u;

    reg [15:0] pivot_loop [0:12];
    integer tap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (tap = 0; tap < 13; tap = tap + 1)
                pivot_loop[tap] <= 16'd0;
        end else begin
            pivot_loop[0] <= loop_in;
            for (tap = 1; tap < 13; tap = tap + 1)
                pivot_loop[tap] <= pivot_loop[tap - 1];
        end
    end

    // operands
    wire issue_vector = (issue_phase && issue_phase_entry == 3'd0) || (issue_givens && issue_givens_entry == 3'd0);
    wire [15:0] sigma_word = {3'd0, previous_sigma, 1'b0};
    wire [15:0] phased_row = issue_givens_word ? v_delay3 : u_delay2;
    wire [15:0] identity_row = issue_givens_word ? identity_hold[31:16] : identity_hold[15:0];
    wire identity_column = issue_givens_entry == {1'b1, issue_givens_time};
    wire [15:0] first_row = (issue_givens_entry[2] == 1'b0) ? phased_row : (identity_column ? identity_row : 16'd0);
    wire [15:0] givens_row = (issue_givens_time == 2'd0) ? ((issue_givens_entry == 3'd0) ? sigma_word : 16'd0)
                                                         : ((COLUMN == 0) ? first_row : phased_row);
    wire [15:0] phase_real = issue_identity ? 16'd2048 : row_real;
    wire [15:0] phase_imaginary = issue_identity ? 16'd0 : row_imaginary;
    wire [15:0] in_u = issue_phase ? phase_real : pivot_loop[12];
    wire [15:0] in_v = issue_phase ? phase_imaginary : givens_row;
    wire issue_late = (COLUMN == 0) && issue_givens && (issue_givens_entry == 3'd7);

    factor_cordic cordic (
        .clk(clk),
        .rst_n(rst_n),
        .in_vector(issue_vector),
        .in_phase(issue_phase),
        .in_late(issue_late),
        .in_u(in_u),
        .in_v(in_v),
        .out_u(out_u),
        .out_v(out_v)
    );

    assign row_out = out_v;

    // final pivot row of the tone before: R and Q entries of row COLUMN
    wire [15:0] halved = {out_u[15], out_u[15:1]};
    wire too_high = ~halved[15] & (halved[14:11] != 4'b0000);
    wire too_low = halved[15] & (halved[14:11] != 4'b1111);

    assign result_valid = sigma_row_finish & previous_valid;
    assign result_entry = finish_givens_entry;
    assign result_word = finish_givens_word;
    assign result_value = too_high ? 12'h7ff : (too_low ? 12'h800 : halved[11:0]);
    assign result_parity = previous_parity;

endmodule
