// Held register whose load enable contains rst, next to a clean synchronous reset
module ldpc_tile (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       load,
    input  wire [7:0] in_data,
    output wire [7:0] held_out,
    output wire [7:0] clean_out
);

    wire rst;

    ldpc_reset_sync u_rst_sync (
        .clk      (clk),
        .rst_n_in (rst_n),
        .rst_out  (rst)
    );

    reg [7:0] held;
    reg [7:0] clean;

    always @(posedge clk) begin
        if (load & !rst) begin
            held <= in_data;
        end
        if (rst) begin
            clean <= 8'd0;
        end else if (load) begin
            clean <= in_data;
        end
    end

    assign held_out = held;
    assign clean_out = clean;

endmodule
