module factor_matrix (
    input clk,
    input rst_n,

    input [5:0] u_address,
    output [15:0] u_value,
    input [5:0] v_address,
    output [15:0] v_value,

    input u_write,
    input [5:0] u_write_address,
    input [15:0] u_write_value,
    input v_write,
    input [5:0] v_write_address,
    input [15:0] v_write_value,

    input identity,
    input load,
    input [2:0] load_word,
    input [47:0] load_data
);

    // four working rows of eight complex entries; an address is {row, column, part}
    // with the imaginary part odd. A loaded word of the channel store holds rows
    // 2h and 2h + 1 of column c for word {c, h}, and M takes twice the estimate.
    // Every column keeps its norm through the rotations, so an entry of columns 0
    // to 3 stays within 14,300 and one of columns 4 to 7 within 2,100, and they are
    // kept in 15 and 13 bits.
    wire [15:0] entry [0:63];

    genvar word;
    generate
        for (word = 0; word < 64; word = word + 1) begin : words
            localparam integer ROW = word / 16;
            localparam integer COLUMN = (word / 2) % 8;
            localparam integer PART = word % 2;
            localparam integer WIDTH = (COLUMN < 4) ? 15 : 13;
            localparam [15:0] IDENTITY = (COLUMN == ROW + 4 && PART == 0) ? 16'd2048 : 16'd0;
            localparam [2:0] SOURCE = 2 * (COLUMN % 4) + ROW / 2;

            wire [11:0] estimate = load_data[24 * (ROW % 2) + 12 * PART +: 12];
            wire [15:0] loaded = {{3{estimate[11]}}, estimate, 1'b0};
            wire load_hit = load && COLUMN < 4 && load_word == SOURCE;
            wire identity_hit = identity && COLUMN >= 4;

            reg [WIDTH-1:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    value <= {WIDTH{1'b0}};
                else if (u_write && u_write_address == word)
                    value <= u_write_value[WIDTH-1:0];
                else if (v_write && v_write_address == word)
                    value <= v_write_value[WIDTH-1:0];
                else if (load_hit)
                    value <= loaded[WIDTH-1:0];
                else if (identity_hit)
                    value <= IDENTITY[WIDTH-1:0];
            end

            assign entry[word] = {{(16 - WIDTH){value[WIDTH-1]}}, value};
        end
    endgenerate

    assign u_value = entry[u_address];
    assign v_value = entry[v_address];

endmodule
