module factor_engine #(
    parameter OUTPUT_DEPTH = 3
) (
    input clk,
    input rst_n,
    input start,
    input [4:0] start_tone,
    input [11:0] start_sigma,
    output ready,
    output busy,
    output h_req,
    output [2:0] h_word,
    input h_grant,
    input h_rvalid,
    input [47:0] h_rdata,
    output f_wvalid,
    output [3:0] f_word,
    output [47:0] f_wdata,
    input f_wready,
    output done,
    output reg [4:0] done_tone
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] LOAD = 2'd1;
    localparam [1:0] RUN = 2'd2;

    reg [1:0] state;
    reg [4:0] tone;
    reg [11:0] sigma;
    reg [3:0] request_count;
    reg [2:0] granted_word;
    reg [2:0] arriving_word;
    reg [2:0] receive_count;

    // operation counters: column j, operation (phases 0 to 3, givens 4 to 7)
    // and element, the vector first
    reg [1:0] column;
    reg [2:0] operation;
    reg [3:0] element;

    wire output_empty;
    wire output_busy;

    assign ready = state == IDLE;

    // channel load
    assign h_req = (state == LOAD) & ~request_count[3];
    assign h_word = request_count[2:0];

    wire load_last = h_rvalid & (receive_count == 3'd7);

    // the row that finishes a column waits for room for its three factor words
    wire last_element = operation[2] ? (element == 4'd14 - {1'b0, column, 1'b0})
                                     : (element == 4'd7 - {2'd0, column});
    wire hold = (operation == 3'd7) & (element == 4'd0) & ~output_empty;
    wire issue = (state == RUN) & ~hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            tone <= 5'd0;
            sigma <= 12'd0;
            request_count <= 4'd0;
            receive_count <= 3'd0;
            column <= 2'd0;
            operation <= 3'd0;
            element <= 4'd0;
            done_tone <= 5'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= LOAD;
                        tone <= start_tone;
                        sigma <= start_sigma;
                        request_count <= 4'd0;
                        receive_count <= 3'd0;
                    end
                end
                LOAD: begin
                    if (h_req && h_grant)
                        request_count <= request_count + 4'd1;
                    if (h_rvalid)
                        receive_count <= receive_count + 3'd1;
                    if (load_last) begin
                        state <= RUN;
                        column <= 2'd0;
                        operation <= 3'd0;
                        element <= 4'd0;
                    end
                end
                default: begin
                    if (issue) begin
                        if (!last_element) begin
                            element <= element + 4'd1;
                        end else begin
                            element <= 4'd0;
                            operation <= operation + 3'd1;
                            if (operation == 3'd7) begin
                                column <= column + 2'd1;
                                if (column == 2'd3) begin
                                    state <= IDLE;
                                    done_tone <= tone;
                                end
                            end
                        end
                    end
                end
            endcase
        end
    end

    // read data returns two cycles after the grant
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            granted_word <= 3'd0;
            arriving_word <= 3'd0;
        end else begin
            granted_word <= h_word;
            arriving_word <= granted_word;
        end
    end

    // operands of the element issued now. A phase step takes the real and
    // imaginary parts of one entry of row p = j + k; a givens step pairs the
    // pivot row j with row q = j + k + 1, one part at a time, and its last
    // operation meets the constant row 4 + j, which it leaves in row j.
    wire issue_phase = ~operation[2];
    wire [1:0] issue_row = column + operation[1:0];
    wire [1:0] issue_other = column + operation[1:0] + 2'd1;
    wire [3:0] issue_half = (element + 4'd1) >> 1;
    wire [2:0] issue_column = issue_phase ? {1'b0, column} + element[2:0] : {1'b0, column} + issue_half[2:0];
    wire issue_part = ~issue_phase & (element != 4'd0) & ~element[0];
    wire issue_sigma_row = ~issue_phase & (operation[1:0] == 2'd3);

    wire [5:0] u_address = issue_phase ? {issue_row, issue_column, 1'b0} : {column, issue_column, issue_part};
    wire [5:0] v_address = issue_phase ? {issue_row, issue_column, 1'b1} : {issue_other, issue_column, issue_part};

    wire [15:0] u_value;
    wire [15:0] v_value;
    wire [15:0] sigma_value = (element == 4'd0) ? {3'd0, sigma, 1'b0} : 16'd0;

    wire [15:0] cordic_u = issue ? u_value : 16'd0;
    wire [15:0] cordic_v = issue ? (issue_sigma_row ? sigma_value : v_value) : 16'd0;
    wire cordic_vector = issue & (element == 4'd0);
    wire cordic_phase = issue & issue_phase;

    // elements leave the cordic in the order that they entered, so a second set
    // of counters steps through the same sequence as each one leaves
    reg [7:0] in_flight;
    reg [1:0] retire_column;
    reg [2:0] retire_operation;
    reg [3:0] retire_element;

    wire retire = in_flight[7];
    wire retire_last = retire_operation[2] ? (retire_element == 4'd14 - {1'b0, retire_column, 1'b0})
                                           : (retire_element == 4'd7 - {2'd0, retire_column});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 8'd0;
            retire_column <= 2'd0;
            retire_operation <= 3'd0;
            retire_element <= 4'd0;
        end else begin
            in_flight <= {in_flight[6:0], issue};
            if (load_last) begin
                retire_column <= 2'd0;
                retire_operation <= 3'd0;
                retire_element <= 4'd0;
            end else if (retire) begin
                if (!retire_last) begin
                    retire_element <= retire_element + 4'd1;
                end else begin
                    retire_element <= 4'd0;
                    retire_operation <= retire_operation + 3'd1;
                    if (retire_operation == 3'd7)
                        retire_column <= retire_column + 2'd1;
                end
            end
        end
    end

    wire [15:0] out_u;
    wire [15:0] out_v;

    factor_cordic cordic (
        .clk(clk),
        .rst_n(rst_n),
        .in_vector(cordic_vector),
        .in_phase(cordic_phase),
        .in_u(cordic_u),
        .in_v(cordic_v),
        .out_u(out_u),
        .out_v(out_v)
    );

    // results of the element leaving the cordic now go back where they came
    // from. Rows 4 to 7 are not needed after the last column, so its givens
    // steps write only the pivot row.
    wire retire_phase = ~retire_operation[2];
    wire [1:0] retire_row = retire_column + retire_operation[1:0];
    wire [1:0] retire_other = retire_column + retire_operation[1:0] + 2'd1;
    wire [3:0] retire_half = (retire_element + 4'd1) >> 1;
    wire [2:0] retire_entry = retire_phase ? {1'b0, retire_column} + retire_element[2:0]
                                           : {1'b0, retire_column} + retire_half[2:0];
    wire retire_part = ~retire_phase & (retire_element != 4'd0) & ~retire_element[0];
    wire retire_sigma_row = ~retire_phase & (retire_operation[1:0] == 2'd3);

    wire u_write = retire & ~retire_sigma_row;
    wire v_write = retire & (retire_phase | (retire_column != 2'd3));
    wire [5:0] u_write_address = retire_phase ? {retire_row, retire_entry, 1'b0} : {retire_column, retire_entry, retire_part};
    wire [5:0] v_write_address = retire_phase ? {retire_row, retire_entry, 1'b1}
                                              : (retire_sigma_row ? {retire_column, retire_entry, retire_part}
                                                                  : {retire_other, retire_entry, retire_part});

    factor_matrix matrix (
        .clk(clk),
        .rst_n(rst_n),
        .u_address(u_address),
        .u_value(u_value),
        .v_address(v_address),
        .v_value(v_value),
        .u_write(u_write),
        .u_write_address(u_write_address),
        .u_write_value(out_u),
        .v_write(v_write),
        .v_write_address(v_write_address),
        .v_write_value(out_v),
        .identity(ready & start),
        .load(h_rvalid),
        .load_word(arriving_word),
        .load_data(h_rdata)
    );

    factor_output #(
        .DEPTH(OUTPUT_DEPTH)
    ) output_words (
        .clk(clk),
        .rst_n(rst_n),
        .strobe(retire & retire_sigma_row),
        .row(retire_column),
        .element(retire_element),
        .value(out_u),
        .empty(output_empty),
        .busy(output_busy),
        .f_wvalid(f_wvalid),
        .f_word(f_word),
        .f_wdata(f_wdata),
        .f_wready(f_wready),
        .done(done)
    );

    assign busy = (state != IDLE) | (|in_flight) | output_busy;

endmodule
