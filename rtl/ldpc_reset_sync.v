// Reset synchronizer: asynchronous assert, two-flop release
module ldpc_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_out
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    assign rst_out = !stable;

endmodule
