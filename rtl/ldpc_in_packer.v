// Input packer: frame rules, channel buffer and the posterior loader.
// Beats are registered at the port, checked against the frame rules one cycle later and written
// to the channel buffer the cycle after that, beat m to macro m mod 12 at word m div 12. The
// loader reads the buffer between input writes and fills the posterior memory.
module ldpc_in_packer #(
    parameter CNU_COUNT = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [59:0]  in_data,
    input  wire         in_valid,
    input  wire         in_sof,

    output reg          frame_accept,
    output reg          frame_abort,
    output reg          drop_beat,
    output reg  [1:0]   drop_frames,

    input  wire [11:0]  pos_free,
    output wire         pos_loaded,
    output wire [3:0]   pos_loaded_index,

    output wire         ld_req,
    output wire [17:0]  ld_macro,
    output wire [5:0]   ld_addr,
    output wire [255:0] ld_wdata,
    input  wire         ld_grant,

    output wire         load_error
);

    localparam SPACING = 61440 / CNU_COUNT;

    // Port registers
    reg [59:0] beat_data;
    reg        beat_valid;
    reg        beat_sof;

    always @(posedge clk) begin
        if (rst) begin
            beat_data <= 60'd0;
            beat_valid <= 1'b0;
            beat_sof <= 1'b0;
        end else begin
            beat_data <= in_data;
            beat_valid <= in_valid;
            beat_sof <= in_sof;
        end
    end

    // The beat sampled at the third edge after reset is still ignored
    reg warm;
    reg live;

    always @(posedge clk) begin
        if (rst) begin
            warm <= 1'b0;
            live <= 1'b0;
        end else begin
            warm <= 1'b1;
            live <= warm;
        end
    end

    // Frame rules
    reg        in_frame;
    reg [11:0] beat_index;
    reg [13:0] since_accept;
    reg        spacing_done;

    wire valid = live & beat_valid;
    wire sof = valid & beat_sof;
    wire accept = sof & !in_frame & spacing_done;
    wire abort = in_frame & (!beat_valid | beat_sof);
    wire store = accept | (in_frame & !abort);
    wire last_beat = in_frame & (beat_index == 12'd3071);

    always @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
            beat_index <= 12'd0;
        end else if (accept) begin
            in_frame <= 1'b1;
            beat_index <= 12'd1;
        end else if (abort | last_beat) begin
            in_frame <= 1'b0;
        end else if (in_frame) begin
            beat_index <= beat_index + 12'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            since_accept <= 14'd0;
            spacing_done <= 1'b1;
        end else if (accept) begin
            since_accept <= 14'd1;
            spacing_done <= 1'b0;
        end else if (!spacing_done) begin
            since_accept <= since_accept + 14'd1;
            if ({18'd0, since_accept} == SPACING - 1) begin
                spacing_done <= 1'b1;
            end
        end
    end

    // Frame events
    always @(posedge clk) begin
        if (rst) begin
            frame_accept <= 1'b0;
            frame_abort <= 1'b0;
            drop_beat <= 1'b0;
            drop_frames <= 2'd0;
        end else begin
            frame_accept <= accept;
            frame_abort <= abort;
            drop_beat <= valid & !store;
            drop_frames <= {1'b0, sof & !accept} + {1'b0, abort};
        end
    end

    // Channel buffer write stage
    reg [11:0] next_macro;
    reg [7:0]  next_address;
    reg [11:0] write_macro;
    reg [7:0]  write_address;
    reg [59:0] write_data;
    reg [11:0] beats_written;

    wire [11:0] store_macro = accept ? 12'd1 : next_macro;
    wire [7:0]  store_address = accept ? 8'd0 : next_address;

    always @(posedge clk) begin
        if (rst) begin
            next_macro <= 12'd1;
            next_address <= 8'd0;
            write_macro <= 12'd0;
            write_address <= 8'd0;
            write_data <= 60'd0;
        end else begin
            if (store) begin
                next_macro <= {store_macro[10:0], store_macro[11]};
                next_address <= store_address + {7'd0, store_macro[11]};
            end
            write_macro <= store ? store_macro : 12'd0;
            write_address <= store_address;
            write_data <= beat_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            beats_written <= 12'd0;
        end else if (accept) begin
            beats_written <= 12'd0;
        end else if (|write_macro) begin
            beats_written <= beats_written + 12'd1;
        end
    end

    // Channel macros, the input write goes first
    wire [11:0]  chan_read;
    wire [95:0]  chan_read_address;
    wire [767:0] chan_rdata;

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_chan
            ldpc_sram_256x64 u_ram (
                .clk   (clk),
                .ce    (write_macro[i] | chan_read[i]),
                .we    (write_macro[i]),
                .addr  (write_macro[i] ? write_address : chan_read_address[i*8 +: 8]),
                .wdata ({4'd0, write_data}),
                .rdata (chan_rdata[i*64 +: 64])
            );
        end
    endgenerate

    // Posterior loader
    ldpc_loader #(
        .CNU_COUNT (CNU_COUNT)
    ) u_loader (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .frame_start       (frame_accept),
        .frame_abort       (frame_abort),
        .groups_written    (beats_written[11:3]),
        .input_macro       (write_macro),
        .chan_read         (chan_read),
        .chan_read_address (chan_read_address),
        .chan_rdata        (chan_rdata),
        .pos_free          (pos_free),
        .pos_loaded        (pos_loaded),
        .pos_loaded_index  (pos_loaded_index),
        .ld_req            (ld_req),
        .ld_macro          (ld_macro),
        .ld_addr           (ld_addr),
        .ld_wdata          (ld_wdata),
        .ld_grant          (ld_grant),
        .load_error        (load_error)
    );

endmodule
