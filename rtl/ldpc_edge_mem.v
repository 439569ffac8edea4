// Posterior and check-state memories with the posterior port selection.
// Every requester offers the request of the next cycle, and the selection is made a cycle ahead
// into one input register stage per posterior macro, so the macro pins see only registers and
// the grants reach the requesters from registers in the cycle of the access. A column macro
// serves lane c of pipeline A or B first, then the unpacker, then the loader. An overflow macro
// holds word 5 of positions 0 to 7 for eight columns and serves one lane read, else the lowest
// waiting lane write, else the unpacker, else the loader. Read data reach the lanes through one
// select per column, so macro outputs are registered only by their users.
module ldpc_edge_mem (
    input  wire          clk,
    input  wire          rst,

    // Pipeline A
    input  wire [15:0]   pa_post_req,
    input  wire [15:0]   pa_post_we,
    input  wire [63:0]   pa_post_pos,
    input  wire [47:0]   pa_post_word,
    input  wire [15:0]   pa_post_overflow,
    input  wire [95:0]   pa_post_address,
    input  wire [4095:0] pa_post_wdata,
    output wire [4095:0] pa_post_rdata,
    output wire [15:0]   pa_post_grant,
    input  wire [7:0]    pa_st_ce,
    input  wire [7:0]    pa_st_we,
    input  wire [63:0]   pa_st_addr,
    input  wire [511:0]  pa_st_wdata,
    output wire [511:0]  pa_st_rdata,

    // Pipeline B
    input  wire [15:0]   pb_post_req,
    input  wire [15:0]   pb_post_we,
    input  wire [63:0]   pb_post_pos,
    input  wire [47:0]   pb_post_word,
    input  wire [15:0]   pb_post_overflow,
    input  wire [95:0]   pb_post_address,
    input  wire [4095:0] pb_post_wdata,
    output wire [4095:0] pb_post_rdata,
    output wire [15:0]   pb_post_grant,
    input  wire [7:0]    pb_st_ce,
    input  wire [7:0]    pb_st_we,
    input  wire [63:0]   pb_st_addr,
    input  wire [511:0]  pb_st_wdata,
    output wire [511:0]  pb_st_rdata,

    // Unpacker reads, one request per macro
    input  wire [17:0]   up_req,
    input  wire [107:0]  up_addr,
    output wire [17:0]   up_grant,
    output wire [575:0]  post_sign,

    // Loader writes, one macro at a time
    input  wire          ld_req,
    input  wire [17:0]   ld_macro,
    input  wire [5:0]    ld_addr,
    input  wire [255:0]  ld_wdata,
    output wire          ld_grant,

    output reg           port_error
);

    wire [17:0]   macro_ce;
    wire [17:0]   macro_we;
    wire [107:0]  macro_addr;
    wire [4607:0] macro_wdata;
    wire [4607:0] macro_rdata;
    wire [15:0]   a_grant_next;
    wire [15:0]   b_grant_next;
    wire [17:0]   up_grant_next;
    wire          ld_grant_next;

    // Lane requests by target
    wire [15:0] a_overflow;
    wire [15:0] b_overflow;
    wire [15:0] a_column;
    wire [15:0] b_column;
    wire [15:0] collision;

    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_lane
            assign a_overflow[c] = pa_post_req[c] & pa_post_overflow[c];
            assign b_overflow[c] = pb_post_req[c] & pb_post_overflow[c];
            assign a_column[c] = pa_post_req[c] & !a_overflow[c];
            assign b_column[c] = pb_post_req[c] & !b_overflow[c];
            assign collision[c] = pa_post_req[c] & pb_post_req[c];
        end
    endgenerate

    // Column macros
    wire [15:0] lane_on_column;
    wire [15:0] loader_on_column;

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_column
            wire [5:0] a_address = pa_post_address[c*6 +: 6];
            wire [5:0] b_address = pb_post_address[c*6 +: 6];

            assign lane_on_column[c] = a_column[c] | b_column[c];
            assign up_grant_next[c] = up_req[c] & !lane_on_column[c];
            assign loader_on_column[c] = ld_req & ld_macro[c] & !lane_on_column[c] & !up_req[c];

            assign macro_ce[c] = lane_on_column[c] | up_req[c] | loader_on_column[c];
            assign macro_we[c] = (a_column[c] & pa_post_we[c]) | (b_column[c] & !a_column[c] & pb_post_we[c]) | loader_on_column[c];
            assign macro_addr[c*6 +: 6] = a_column[c] ? a_address :
                                          b_column[c] ? b_address :
                                          up_req[c] ? up_addr[c*6 +: 6] :
                                          ld_addr;
            // A lane offers data only in its own phase 1, so the two lanes merge
            // with an OR. A read ignores the data.
            assign macro_wdata[c*256 +: 256] = lane_on_column[c] ? (pa_post_wdata[c*256 +: 256] | pb_post_wdata[c*256 +: 256]) :
                                               ld_wdata;
        end
    endgenerate

    // Overflow macros
    wire [15:0] a_overflow_grant;
    wire [15:0] b_overflow_grant;
    wire [1:0]  overflow_read_error;
    wire [1:0]  loader_on_overflow;

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_overflow
            // Requests in column order, A before B
            wire [15:0] read_request;
            wire [15:0] write_request;
            genvar j;
            for (j = 0; j < 8; j = j + 1) begin : g_request
                assign read_request[2*j] = a_overflow[8*h + j] & !pa_post_we[8*h + j];
                assign read_request[2*j + 1] = b_overflow[8*h + j] & !pb_post_we[8*h + j];
                assign write_request[2*j] = a_overflow[8*h + j] & pa_post_we[8*h + j];
                assign write_request[2*j + 1] = b_overflow[8*h + j] & pb_post_we[8*h + j];
            end

            // Lowest request first, from prefix ORs of the lower requests
            reg [15:0] read_below;
            reg [15:0] write_below;
            integer n;
            always @(*) begin
                read_below[0] = 1'b0;
                write_below[0] = 1'b0;
                for (n = 1; n < 16; n = n + 1) begin
                    read_below[n] = read_below[n - 1] | read_request[n - 1];
                    write_below[n] = write_below[n - 1] | write_request[n - 1];
                end
            end

            wire        read_any = |read_request;
            wire        write_any = |write_request;
            wire [15:0] read_first = read_request & ~read_below;
            wire [15:0] write_first = write_request & ~write_below;
            wire [15:0] lane_select = read_any ? read_first : write_first;
            wire        lane_use = read_any | write_any;

            assign overflow_read_error[h] = |(read_request & read_below);

            for (j = 0; j < 8; j = j + 1) begin : g_grant
                assign a_overflow_grant[8*h + j] = lane_select[2*j];
                assign b_overflow_grant[8*h + j] = lane_select[2*j + 1];
            end

            // Lane address
            reg [5:0]   lane_address;
            integer k;
            always @(*) begin
                lane_address = 6'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    if (lane_select[2*k]) begin
                        lane_address = lane_address | {k[2:0], pa_post_pos[(8*h + k)*4 +: 3]};
                    end
                    if (lane_select[2*k + 1]) begin
                        lane_address = lane_address | {k[2:0], pb_post_pos[(8*h + k)*4 +: 3]};
                    end
                end
            end

            // Lane data of the lowest column writing, by a tree of two-way
            // selects. The select of the last level is ready first, so the
            // data wait only for one select after the write requests. The data
            // are not used in a cycle with a read.
            wire [7:0]   column_write;
            wire [255:0] column_data [0:7];
            wire [255:0] pair_data [0:3];
            wire [3:0]   pair_write;
            wire [255:0] quad_data [0:1];
            wire [1:0]   quad_write;

            for (j = 0; j < 8; j = j + 1) begin : g_column_data
                assign column_write[j] = write_request[2*j] | write_request[2*j + 1];
                assign column_data[j] = pa_post_wdata[(8*h + j)*256 +: 256] | pb_post_wdata[(8*h + j)*256 +: 256];
            end

            for (j = 0; j < 4; j = j + 1) begin : g_pair
                assign pair_data[j] = column_write[2*j] ? column_data[2*j] : column_data[2*j + 1];
                assign pair_write[j] = column_write[2*j] | column_write[2*j + 1];
            end

            for (j = 0; j < 2; j = j + 1) begin : g_quad
                assign quad_data[j] = pair_write[2*j] ? pair_data[2*j] : pair_data[2*j + 1];
                assign quad_write[j] = pair_write[2*j] | pair_write[2*j + 1];
            end

            wire [255:0] lane_wdata = quad_write[0] ? quad_data[0] : quad_data[1];

            assign up_grant_next[16 + h] = up_req[16 + h] & !lane_use;
            assign loader_on_overflow[h] = ld_req & ld_macro[16 + h] & !lane_use & !up_req[16 + h];

            assign macro_ce[16 + h] = lane_use | up_req[16 + h] | loader_on_overflow[h];
            assign macro_we[16 + h] = (!read_any & write_any) | loader_on_overflow[h];
            assign macro_addr[(16 + h)*6 +: 6] = lane_use ? lane_address :
                                                 up_req[16 + h] ? up_addr[(16 + h)*6 +: 6] :
                                                 ld_addr;
            assign macro_wdata[(16 + h)*256 +: 256] = write_any ? lane_wdata : ld_wdata;
        end
    endgenerate

    assign a_grant_next = a_column | (a_overflow & a_overflow_grant);
    assign b_grant_next = (b_column & ~collision) | (b_overflow & b_overflow_grant);
    assign ld_grant_next = (|loader_on_column) | (|loader_on_overflow);

    // Macro input stage and grants of the access cycle
    reg [17:0]   macro_ce_q;
    reg [17:0]   macro_we_q;
    reg [107:0]  macro_addr_q;
    reg [4607:0] macro_wdata_q;
    reg [15:0]   a_grant_q;
    reg [15:0]   b_grant_q;
    reg [17:0]   up_grant_q;
    reg          ld_grant_q;

    always @(posedge clk) begin
        if (rst) begin
            macro_ce_q <= 18'd0;
            macro_we_q <= 18'd0;
            a_grant_q <= 16'd0;
            b_grant_q <= 16'd0;
            up_grant_q <= 18'd0;
            ld_grant_q <= 1'b0;
        end else begin
            macro_ce_q <= macro_ce;
            macro_we_q <= macro_we;
            a_grant_q <= a_grant_next;
            b_grant_q <= b_grant_next;
            up_grant_q <= up_grant_next;
            ld_grant_q <= ld_grant_next;
        end
    end

    always @(posedge clk) begin
        macro_addr_q <= macro_addr;
        macro_wdata_q <= macro_wdata;
    end

    assign pa_post_grant = a_grant_q;
    assign pb_post_grant = b_grant_q;
    assign up_grant = up_grant_q;
    assign ld_grant = ld_grant_q;

    // Refused reads and column collisions
    wire [15:0] a_read_refused = pa_post_req & ~pa_post_we & ~a_grant_next;
    wire [15:0] b_read_refused = pb_post_req & ~pb_post_we & ~b_grant_next;

    always @(posedge clk) begin
        if (rst) begin
            port_error <= 1'b0;
        end else begin
            port_error <= (|overflow_read_error) | (|a_read_refused) | (|b_read_refused) | (|collision);
        end
    end

    // Read data select per column
    reg [15:0] overflow_read_issue;
    reg [15:0] overflow_read_last;

    always @(posedge clk) begin
        if (rst) begin
            overflow_read_issue <= 16'd0;
            overflow_read_last <= 16'd0;
        end else begin
            overflow_read_issue <= ((a_overflow & a_overflow_grant & ~pa_post_we) | (b_overflow & b_overflow_grant & ~pb_post_we));
            overflow_read_last <= overflow_read_issue;
        end
    end

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_rdata
            wire [255:0] column_rdata = macro_rdata[c*256 +: 256];
            wire [255:0] overflow_rdata = macro_rdata[(16 + c/8)*256 +: 256];
            assign pa_post_rdata[c*256 +: 256] = overflow_read_last[c] ? overflow_rdata : column_rdata;
            assign pb_post_rdata[c*256 +: 256] = overflow_read_last[c] ? overflow_rdata : column_rdata;
        end
    endgenerate

    // Hard decisions for the unpacker
    genvar m;
    genvar i;
    generate
        for (m = 0; m < 18; m = m + 1) begin : g_sign
            for (i = 0; i < 32; i = i + 1) begin : g_bit
                assign post_sign[m*32 + i] = macro_rdata[m*256 + 8*i + 7];
            end
        end
    endgenerate

    // Posterior macros
    generate
        for (m = 0; m < 18; m = m + 1) begin : g_post
            ldpc_sram_64x256 u_ram (
                .clk   (clk),
                .ce    (macro_ce_q[m]),
                .we    (macro_we_q[m]),
                .addr  (macro_addr_q[m*6 +: 6]),
                .wdata (macro_wdata_q[m*256 +: 256]),
                .rdata (macro_rdata[m*256 +: 256])
            );
        end
    endgenerate

    // Check-state macros
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_state_a
            ldpc_sram_256x64 u_ram (
                .clk   (clk),
                .ce    (pa_st_ce[m]),
                .we    (pa_st_we[m]),
                .addr  (pa_st_addr[m*8 +: 8]),
                .wdata (pa_st_wdata[m*64 +: 64]),
                .rdata (pa_st_rdata[m*64 +: 64])
            );
        end

        for (m = 0; m < 8; m = m + 1) begin : g_state_b
            ldpc_sram_256x64 u_ram (
                .clk   (clk),
                .ce    (pb_st_ce[m]),
                .we    (pb_st_we[m]),
                .addr  (pb_st_addr[m*8 +: 8]),
                .wdata (pb_st_wdata[m*64 +: 64]),
                .rdata (pb_st_rdata[m*64 +: 64])
            );
        end
    endgenerate

`ifndef SYNTHESIS
    // Pipelines A and B own alternate cycles of a column macro
    always @(posedge clk) begin
        if (!rst && (|collision)) begin
            $error("ldpc_edge_mem: pipelines A and B request column macros %h in one cycle", collision);
        end
        if (!rst && (|overflow_read_error)) begin
            $error("ldpc_edge_mem: two lane reads on an overflow macro in one cycle");
        end
    end
`endif

endmodule
