module factor_input (
    input clk,
    input rst_n,

    input start,
    input [11:0] start_sigma,
    output reg pending,
    output loaded,
    output reg [11:0] pending_sigma,
    output reg pending_parity,

    input take,
    input [1:0] first_row_time,
    input [4:0] first_position,
    input advance,

    output h_req,
    output [2:0] h_word,
    input h_grant,
    input h_rvalid,
    input [47:0] h_rdata,

    input [1:0] read_row,
    input [2:0] read_entry,
    output [15:0] read_real,
    output [15:0] read_imaginary
);

    // words 0, 2, 4, 6 hold rows 0 and 1, words 1, 3, 5, 7 rows 2 and 3; the
    // first column reads row r in its row time r, so each half of the buffer
    // is free for the next tone once its second row has been read
    reg [1:0] half_busy;
    reg [3:0] request_count;
    reg [3:0] receive_count;
    reg [2:0] granted_word;
    reg [2:0] arriving_word;
    reg [47:0] channel [0:7];
    integer index;

    wire request_half = request_count[2];
    wire half_free = ~half_busy[request_half];

    assign h_req = pending & ~request_count[3] & half_free;
    assign h_word = {request_count[1:0], request_count[2]};
    assign loaded = pending & receive_count[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_sigma <= 12'd0;
            // the first tone after reset is even
            pending_parity <= 1'b1;
            request_count <= 4'd0;
            receive_count <= 4'd0;
        end else begin
            if (start) begin
                pending <= 1'b1;
                pending_sigma <= start_sigma;
                pending_parity <= ~pending_parity;
                request_count <= 4'd0;
                receive_count <= 4'd0;
            end else begin
                if (take)
                    pending <= 1'b0;
                if (h_req && h_grant)
                    request_count <= request_count + 4'd1;
                if (h_rvalid)
                    receive_count <= receive_count + 4'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_busy <= 2'b00;
        end else if (take) begin
            half_busy <= 2'b11;
        end else if (advance && first_position == 5'd10) begin
            if (first_row_time == 2'd1)
                half_busy[0] <= 1'b0;
            if (first_row_time == 2'd3)
                half_busy[1] <= 1'b0;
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

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 8; index = index + 1)
                channel[index] <= 48'd0;
        end else if (h_rvalid) begin
            channel[arriving_word] <= h_rdata;
        end
    end

    // entry of row r of 2 H, for columns 0 to 3
    wire [47:0] column_word = channel[{read_entry[1:0], read_row[1]}];
    wire [23:0] element = read_row[0] ? column_word[47:24] : column_word[23:0];

    assign read_real = {{3{element[11]}}, element[11:0], 1'b0};
    assign read_imaginary = {{3{element[23]}}, element[23:12], 1'b0};

endmodule
