// Posterior loader: turns the buffered beats of a frame into posterior words.
// A group of eight beats holds three words of one block. Groups are fetched into two group
// buffers, reading every macro of a group in one cycle except the one the input writes, which
// is read a cycle later, so a group never takes more than two cycles. Positions 10 and 11 arrive
// last and go first, the others follow in order once the unpacker has released their position.
module ldpc_loader #(
    parameter CNU_COUNT = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         frame_start,
    input  wire         frame_abort,
    input  wire [8:0]   groups_written,
    input  wire [11:0]  input_macro,

    output wire [11:0]  chan_read,
    output wire [95:0]  chan_read_address,
    input  wire [767:0] chan_rdata,

    input  wire [11:0]  pos_free,
    output reg          pos_loaded,
    output reg  [3:0]   pos_loaded_index,

    output wire         ld_req,
    output wire [17:0]  ld_macro,
    output wire [5:0]   ld_addr,
    output wire [255:0] ld_wdata,
    input  wire         ld_grant,

    output reg          load_error
);

    localparam T = 1152 / CNU_COUNT;
    localparam A0 = 3136 - 2 * T;
    localparam B0 = 3137;

    // Column macro address of word w of position p
    function automatic [5:0] column_address(input [3:0] pos, input [2:0] word);
        reg [5:0] base;
        begin
            case (pos)
                4'd0:    base = 6'd0;
                4'd1:    base = 6'd5;
                4'd2:    base = 6'd10;
                4'd3:    base = 6'd15;
                4'd4:    base = 6'd20;
                4'd5:    base = 6'd25;
                4'd6:    base = 6'd30;
                4'd7:    base = 6'd35;
                4'd8:    base = 6'd40;
                4'd9:    base = 6'd46;
                4'd10:   base = 6'd52;
                default: base = 6'd58;
            endcase
            column_address = base + {3'd0, word};
        end
    endfunction

    // Channel macros of a group by its kind (group index mod 3)
    function automatic [11:0] kind_macros(input [1:0] kind);
        case (kind)
            2'd0:    kind_macros = 12'h0FF;
            2'd1:    kind_macros = 12'hF0F;
            default: kind_macros = 12'hFF0;
        endcase
    endfunction

    reg loader_active;

    always @(posedge clk) begin
        if (rst | frame_abort) begin
            loader_active <= 1'b0;
        end else if (frame_start) begin
            loader_active <= 1'b1;
        end
    end

    // Group cursors: backlog for positions 0 to 9, stream for positions 10 and 11
    reg [8:0] backlog_group;
    reg [1:0] backlog_kind;
    reg [7:0] backlog_row;
    reg [8:0] stream_group;
    reg [1:0] stream_kind;
    reg [7:0] stream_row;

    wire stream_ready = (stream_group != 9'd384) & (groups_written > stream_group) & pos_free[stream_group[8:5]];
    wire backlog_ready = (backlog_group != 9'd320) & (groups_written > backlog_group) & pos_free[backlog_group[8:5]];

    // Fetch of one group into a group buffer
    reg        fetch_active;
    reg [11:0] fetch_pending;
    reg [1:0]  fetch_kind;
    reg [7:0]  fetch_row;
    reg        fetch_buffer;
    reg [1:0]  buffer_busy;
    reg        alloc_buffer;

    wire fetch_clear = !fetch_active | ((fetch_pending & input_macro) == 12'd0);
    wire take_group = loader_active & fetch_clear & !buffer_busy[alloc_buffer] & (stream_ready | backlog_ready);
    wire take_stream = stream_ready;

    wire [8:0] take_index = take_stream ? stream_group : backlog_group;
    wire [1:0] take_kind = take_stream ? stream_kind : backlog_kind;
    wire [7:0] take_row = take_stream ? stream_row : backlog_row;

    always @(posedge clk) begin
        if (rst | frame_start) begin
            backlog_group <= 9'd0;
            backlog_kind <= 2'd0;
            backlog_row <= 8'd0;
            stream_group <= 9'd320;
            stream_kind <= 2'd2;
            stream_row <= 8'd213;
        end else if (take_group) begin
            if (take_stream) begin
                stream_group <= stream_group + 9'd1;
                stream_kind <= (stream_kind == 2'd2) ? 2'd0 : stream_kind + 2'd1;
                stream_row <= stream_row + {7'd0, stream_kind != 2'd0};
            end else begin
                backlog_group <= backlog_group + 9'd1;
                backlog_kind <= (backlog_kind == 2'd2) ? 2'd0 : backlog_kind + 2'd1;
                backlog_row <= backlog_row + {7'd0, backlog_kind != 2'd0};
            end
        end
    end

    always @(posedge clk) begin
        if (rst | frame_start | frame_abort) begin
            fetch_active <= 1'b0;
            fetch_pending <= 12'd0;
            fetch_kind <= 2'd0;
            fetch_row <= 8'd0;
            fetch_buffer <= 1'b0;
            alloc_buffer <= 1'b0;
        end else if (take_group) begin
            fetch_active <= 1'b1;
            fetch_pending <= kind_macros(take_kind);
            fetch_kind <= take_kind;
            fetch_row <= take_row;
            fetch_buffer <= alloc_buffer;
            alloc_buffer <= !alloc_buffer;
        end else begin
            fetch_active <= !fetch_clear;
            fetch_pending <= fetch_pending & input_macro;
        end
    end

    // Channel reads skip the macro that the input writes this cycle
    assign chan_read = fetch_active ? (fetch_pending & ~input_macro) : 12'd0;

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_read_address
            if (i < 4) begin : g_wrap
                assign chan_read_address[i*8 +: 8] = fetch_row + {7'd0, fetch_kind == 2'd1};
            end else begin : g_plain
                assign chan_read_address[i*8 +: 8] = fetch_row;
            end
        end
    endgenerate

    // Capture one cycle after the read
    reg [11:0] capture_macros;
    reg [1:0]  capture_kind;
    reg        capture_buffer;

    always @(posedge clk) begin
        if (rst) begin
            capture_macros <= 12'd0;
            capture_kind <= 2'd0;
            capture_buffer <= 1'b0;
        end else begin
            capture_macros <= chan_read;
            capture_kind <= fetch_kind;
            capture_buffer <= fetch_buffer;
        end
    end

    // Group buffers, slot s holds beat 8j + s
    wire [959:0] group_llr;
    reg [7:0]   group_valid [0:1];
    reg [3:0]   group_pos [0:1];
    reg [3:0]   group_col [0:1];
    reg         group_half [0:1];

    reg [7:0]   capture_slots;
    reg [479:0] capture_llr;
    integer s;

    always @(*) begin
        capture_slots = 8'd0;
        capture_llr = 480'd0;
        for (s = 0; s < 8; s = s + 1) begin
            case (capture_kind)
                2'd0: begin
                    capture_slots[s] = capture_macros[s];
                    capture_llr[s*60 +: 60] = chan_rdata[s*64 +: 60];
                end
                2'd1: begin
                    capture_slots[s] = capture_macros[(s + 8) % 12];
                    capture_llr[s*60 +: 60] = chan_rdata[((s + 8) % 12)*64 +: 60];
                end
                default: begin
                    capture_slots[s] = capture_macros[s + 4];
                    capture_llr[s*60 +: 60] = chan_rdata[(s + 4)*64 +: 60];
                end
            endcase
        end
    end

    // Word register feeding the posterior macros
    reg         word_valid;
    reg [159:0] word_llr;
    reg [1:0]   write_word;
    reg         write_buffer;
    reg         word_pos_end;
    reg [3:0]   word_pos;

    wire [7:0] write_slots = (write_word == 2'd0) ? 8'b00000111 :
                             (write_word == 2'd1) ? 8'b00111100 :
                             8'b11100000;
    wire       next_ready = loader_active & buffer_busy[write_buffer] & ((group_valid[write_buffer] & write_slots) == write_slots);
    wire       word_advance = !word_valid | ld_grant;
    wire       word_load = word_advance & next_ready;
    wire       word_last = (write_word == 2'd2);

    wire [3:0] next_pos = group_pos[write_buffer];
    wire [3:0] next_col = group_col[write_buffer];
    wire [2:0] next_word = (group_half[write_buffer] ? 3'd3 : 3'd0) + {1'b0, write_word};
    wire       next_overflow = (next_word == 3'd5) & !next_pos[3];

    // An LLR of -16 is taken as -15
    reg [159:0] next_llr;
    integer e;

    always @(*) begin
        next_llr = write_buffer ? group_llr[480 + write_word*160 +: 160] : group_llr[write_word*160 +: 160];
        for (e = 0; e < 32; e = e + 1) begin
            if (next_llr[e*5 +: 5] == 5'b10000) begin
                next_llr[e*5 +: 5] = 5'b10001;
            end
        end
    end

    integer b;
    always @(posedge clk) begin
        if (rst | frame_start | frame_abort) begin
            for (b = 0; b < 2; b = b + 1) begin
                group_valid[b] <= 8'd0;
                group_pos[b] <= 4'd0;
                group_col[b] <= 4'd0;
                group_half[b] <= 1'b0;
            end
            buffer_busy <= 2'b00;
        end else begin
            for (b = 0; b < 2; b = b + 1) begin
                if (take_group & (alloc_buffer == b[0])) begin
                    group_valid[b] <= 8'd0;
                    group_pos[b] <= take_index[8:5];
                    group_col[b] <= take_index[4:1];
                    group_half[b] <= take_index[0];
                    buffer_busy[b] <= 1'b1;
                end else begin
                    if (capture_buffer == b[0]) begin
                        group_valid[b] <= group_valid[b] | capture_slots;
                    end
                    if (word_load & word_last & (write_buffer == b[0])) begin
                        buffer_busy[b] <= 1'b0;
                    end
                end
            end
        end
    end

    // Slot registers are clocked only when they capture
    genvar slot;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_buffer
            for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
                wire       slot_clk;
                wire       slot_capture = capture_slots[slot] & ((i == 0) ? !capture_buffer : capture_buffer);
                reg [59:0] slot_llr;

                ldpc_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (rst | slot_capture),
                    .test_enable (scan_en),
                    .gclk        (slot_clk)
                );

                always @(posedge slot_clk) begin
                    if (rst) begin
                        slot_llr <= 60'd0;
                    end else begin
                        slot_llr <= capture_llr[slot*60 +: 60];
                    end
                end

                assign group_llr[(i*8 + slot)*60 +: 60] = slot_llr;
            end
        end
    endgenerate

    wire word_clear = rst | frame_start | frame_abort;
    wire word_valid_load = !word_clear & (word_advance ? next_ready : word_valid);

    always @(posedge clk) begin
        word_valid <= word_valid_load;
        if (word_clear) begin
            write_word <= 2'd0;
            write_buffer <= 1'b0;
        end else if (word_advance) begin
            if (word_load) begin
                write_word <= word_last ? 2'd0 : write_word + 2'd1;
                write_buffer <= word_last ? !write_buffer : write_buffer;
            end
        end
    end

    wire word_clk;

    ldpc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (rst | word_load),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    reg  [17:0] word_macro;
    reg  [5:0]  word_address;
    wire [17:0] next_macro = next_overflow ? (18'd1 << (5'd16 + {4'd0, next_col[3]})) : (18'd1 << next_col);
    wire [5:0]  next_address = next_overflow ? {next_col[2:0], next_pos[2:0]} : column_address(next_pos, next_word);

    always @(posedge word_clk) begin
        if (rst) begin
            word_llr <= 160'd0;
            word_macro <= 18'd0;
            word_address <= 6'd0;
            word_pos_end <= 1'b0;
            word_pos <= 4'd0;
        end else begin
            word_llr <= next_llr;
            word_macro <= next_macro;
            word_address <= next_address;
            word_pos_end <= (next_col == 4'd15) & group_half[write_buffer] & word_last;
            word_pos <= next_pos;
        end
    end

    // The memory registers the request, so it leaves as the next cycle's.
    wire [159:0] word_llr_load = word_load ? next_llr : word_llr;

    assign ld_req = word_valid_load;
    assign ld_macro = word_load ? next_macro : word_macro;
    assign ld_addr = word_load ? next_address : word_address;

    // Posteriors are the LLRs sign-extended to 8 bits
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_extend
            assign ld_wdata[i*8 +: 8] = {{3{word_llr_load[i*5 + 4]}}, word_llr_load[i*5 +: 5]};
        end
    endgenerate

    // Position complete
    reg [11:0] loaded_mask;

    always @(posedge clk) begin
        if (rst) begin
            pos_loaded <= 1'b0;
            pos_loaded_index <= 4'd0;
        end else begin
            // A position whose last word goes in as its frame is aborted
            // stays free for the next frame.
            pos_loaded <= word_valid & ld_grant & word_pos_end & !frame_abort;
            pos_loaded_index <= word_pos;
        end
    end

    always @(posedge clk) begin
        if (rst | frame_start) begin
            loaded_mask <= 12'd0;
        end else if (pos_loaded) begin
            loaded_mask <= loaded_mask | (12'd1 << pos_loaded_index);
        end
    end

    // Deadlines: the first lane read of each position, counted from the in_sof beat
    reg [11:0] frame_timer;
    reg        timer_active;
    reg [11:0] deadline_due;
    integer t;

    always @(*) begin
        for (t = 0; t < 12; t = t + 1) begin
            if (t <= 1) begin
                deadline_due[t] = ({20'd0, frame_timer} == A0 - 3);
            end else if (t <= 6) begin
                deadline_due[t] = ({20'd0, frame_timer} == A0 + (t - 1) * T - 3);
            end else if (t <= 9) begin
                deadline_due[t] = ({20'd0, frame_timer} == B0 + (10 - t) * T - 3);
            end else begin
                deadline_due[t] = ({20'd0, frame_timer} == B0 - 3);
            end
        end
    end

    always @(posedge clk) begin
        if (rst | frame_abort) begin
            frame_timer <= 12'd0;
            timer_active <= 1'b0;
        end else if (frame_start) begin
            frame_timer <= 12'd3;
            timer_active <= 1'b1;
        end else if (timer_active) begin
            frame_timer <= frame_timer + 12'd1;
            if (frame_timer == 12'hFFF) begin
                timer_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            load_error <= 1'b0;
        end else begin
            load_error <= timer_active & (|(deadline_due & ~loaded_mask));
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && load_error) begin
            $error("ldpc_loader: a position was not loaded before its first lane read");
        end
    end
`endif

endmodule
