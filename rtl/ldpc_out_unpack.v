// Output unpacker: reads the hard decisions of a decoded frame and sends them as 450 beats.
// Column block k (position, data column) leaves in beats 3k to 3k + 2, two posterior words per
// beat. Its six words are read one per cycle, starting seven cycles before its first beat, into one
// of two staging slots, so two column blocks are read at a time from different macros.
module ldpc_out_unpack (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         start,
    input  wire [15:0]  status,

    output wire [17:0]  up_req,
    output reg  [107:0] up_addr,
    input  wire [17:0]  up_grant,
    input  wire [575:0] post_sign,

    output reg          pos_done,
    output reg  [3:0]   pos_done_index,
    output reg          unpack_error,

    output reg  [63:0]  out_data,
    output reg          out_valid,
    output reg          out_sof,
    output reg  [15:0]  out_status
);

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

    function automatic [3:0] last_column(input [3:0] pos);
        last_column = (pos >= 4'd10) ? 4'd9 : 4'd12;
    endfunction

    // Read schedule: the head column block reads words 0 to 2 while the tail reads 3 to 5
    reg       read_active;
    reg [1:0] phase;
    reg       head_valid;
    reg [3:0] head_pos;
    reg [3:0] head_col;
    reg       head_slot;
    reg       tail_valid;
    reg [3:0] tail_pos;
    reg [3:0] tail_col;
    reg       tail_slot;

    wire head_last = (head_pos == 4'd11) & (head_col == last_column(head_pos));
    wire head_pos_end = (head_col == last_column(head_pos));

    always @(posedge clk) begin
        if (rst) begin
            read_active <= 1'b0;
            phase <= 2'd0;
            head_valid <= 1'b0;
            head_pos <= 4'd0;
            head_col <= 4'd0;
            head_slot <= 1'b0;
            tail_valid <= 1'b0;
            tail_pos <= 4'd0;
            tail_col <= 4'd0;
            tail_slot <= 1'b0;
        end else if (start) begin
            read_active <= 1'b1;
            phase <= 2'd0;
            head_valid <= 1'b1;
            head_pos <= 4'd0;
            head_col <= 4'd0;
            head_slot <= 1'b0;
            tail_valid <= 1'b0;
        end else if (read_active) begin
            if (phase == 2'd2) begin
                phase <= 2'd0;
                tail_valid <= head_valid;
                tail_pos <= head_pos;
                tail_col <= head_col;
                tail_slot <= head_slot;
                head_valid <= head_valid & !head_last;
                head_pos <= head_pos_end ? head_pos + 4'd1 : head_pos;
                head_col <= head_pos_end ? 4'd0 : head_col + 4'd1;
                head_slot <= !head_slot;
                if (!head_valid) begin
                    read_active <= 1'b0;
                end
            end else begin
                phase <= phase + 2'd1;
            end
        end
    end

    // Next cycle's reads
    wire       head_read = read_active & head_valid;
    wire       tail_read = read_active & tail_valid;
    wire [2:0] tail_word = {1'b0, phase} + 3'd3;
    wire       tail_overflow = (phase == 2'd2) & !tail_pos[3];
    wire [4:0] tail_macro = tail_overflow ? {4'b1000, tail_col[3]} : {1'b0, tail_col};
    wire [5:0] head_address = column_address(head_pos, {1'b0, phase});
    wire [5:0] tail_address = tail_overflow ? {tail_col[2:0], tail_pos[2:0]} : column_address(tail_pos, tail_word);
    wire [17:0] head_onehot = head_read ? (18'd1 << head_col) : 18'd0;
    wire [17:0] tail_onehot = tail_read ? (18'd1 << tail_macro) : 18'd0;

    // The memory registers the requests, so they leave as the next cycle's.
    integer m;
    always @(*) begin
        for (m = 0; m < 18; m = m + 1) begin
            up_addr[m*6 +: 6] = head_onehot[m] ? head_address : tail_address;
        end
    end

    assign up_req = head_onehot | tail_onehot;

    reg [17:0] issue_request;

    always @(posedge clk) begin
        if (rst) begin
            issue_request <= 18'd0;
        end else begin
            issue_request <= up_req;
        end
    end

    // Hand-over of a position once its last word is read
    always @(posedge clk) begin
        if (rst) begin
            pos_done <= 1'b0;
            pos_done_index <= 4'd0;
        end else begin
            pos_done <= tail_read & (phase == 2'd2) & (tail_col == last_column(tail_pos));
            pos_done_index <= tail_pos;
        end
    end

    // Capture bookkeeping, one stage per read cycle
    reg [17:0] issue_head_macro;
    reg [17:0] issue_tail_macro;
    reg [2:0]  issue_head_word;
    reg [2:0]  issue_tail_word;
    reg        issue_head_slot;
    reg        issue_tail_slot;
    reg [17:0] capture_head_macro;
    reg [17:0] capture_tail_macro;
    reg [2:0]  capture_head_word;
    reg [2:0]  capture_tail_word;
    reg        capture_head_slot;
    reg        capture_tail_slot;

    always @(posedge clk) begin
        if (rst) begin
            issue_head_macro <= 18'd0;
            issue_tail_macro <= 18'd0;
            issue_head_word <= 3'd0;
            issue_tail_word <= 3'd0;
            issue_head_slot <= 1'b0;
            issue_tail_slot <= 1'b0;
            capture_head_macro <= 18'd0;
            capture_tail_macro <= 18'd0;
            capture_head_word <= 3'd0;
            capture_tail_word <= 3'd0;
            capture_head_slot <= 1'b0;
            capture_tail_slot <= 1'b0;
        end else begin
            issue_head_macro <= head_onehot;
            issue_tail_macro <= tail_onehot;
            issue_head_word <= {1'b0, phase};
            issue_tail_word <= tail_word;
            issue_head_slot <= head_slot;
            issue_tail_slot <= tail_slot;
            capture_head_macro <= issue_head_macro;
            capture_tail_macro <= issue_tail_macro;
            capture_head_word <= issue_head_word;
            capture_tail_word <= issue_tail_word;
            capture_head_slot <= issue_head_slot;
            capture_tail_slot <= issue_tail_slot;
        end
    end

    // Sign bits are captured per macro straight from its outputs and selected
    // a cycle later. The head and the tail never read the same macro at once.
    wire [575:0] macro_sign;

    genvar macro;
    generate
        for (macro = 0; macro < 18; macro = macro + 1) begin : g_macro
            wire       sign_clk;
            reg [31:0] sign;

            ldpc_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | capture_head_macro[macro] | capture_tail_macro[macro]),
                .test_enable (scan_en),
                .gclk        (sign_clk)
            );

            always @(posedge sign_clk) begin
                if (rst) begin
                    sign <= 32'd0;
                end else begin
                    sign <= post_sign[macro*32 +: 32];
                end
            end

            assign macro_sign[macro*32 +: 32] = sign;
        end
    endgenerate

    reg [17:0] select_head_macro;
    reg [17:0] select_tail_macro;
    reg [2:0]  select_head_word;
    reg [2:0]  select_tail_word;
    reg        select_head_slot;
    reg        select_tail_slot;

    always @(posedge clk) begin
        if (rst) begin
            select_head_macro <= 18'd0;
            select_tail_macro <= 18'd0;
            select_head_word <= 3'd0;
            select_tail_word <= 3'd0;
            select_head_slot <= 1'b0;
            select_tail_slot <= 1'b0;
        end else begin
            select_head_macro <= capture_head_macro;
            select_tail_macro <= capture_tail_macro;
            select_head_word <= capture_head_word;
            select_tail_word <= capture_tail_word;
            select_head_slot <= capture_head_slot;
            select_tail_slot <= capture_tail_slot;
        end
    end

    // Macro sign select
    reg [31:0] head_sign;
    reg [31:0] tail_sign;

    always @(*) begin
        head_sign = 32'd0;
        tail_sign = 32'd0;
        for (m = 0; m < 18; m = m + 1) begin
            head_sign = head_sign | ({32{select_head_macro[m]}} & macro_sign[m*32 +: 32]);
            tail_sign = tail_sign | ({32{select_tail_macro[m]}} & macro_sign[m*32 +: 32]);
        end
    end

    // Staging slots, each word clocked only when it captures
    wire [383:0] slot_words;
    wire         head_capture = |select_head_macro;
    wire         tail_capture = |select_tail_macro;

    genvar slot;
    genvar word;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            for (word = 0; word < 6; word = word + 1) begin : g_word
                wire       word_clk;
                wire       word_capture;
                reg [31:0] word_sign;

                if (word < 3) begin : g_head
                    assign word_capture = head_capture & (select_head_slot == slot[0]) & (select_head_word == word[2:0]);
                end else begin : g_tail
                    assign word_capture = tail_capture & (select_tail_slot == slot) & (select_tail_word == word);
                end

                ldpc_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (rst | word_capture),
                    .test_enable (scan_en),
                    .gclk        (word_clk)
                );

                always @(posedge word_clk) begin
                    if (rst) begin
                        word_sign <= 32'd0;
                    end else begin
                        word_sign <= (word < 3) ? head_sign : tail_sign;
                    end
                end

                assign slot_words[(slot*6 + word)*32 +: 32] = word_sign;
            end
        end
    endgenerate

    // Beat schedule, first beat loaded eight cycles after start
    reg [8:0]  tick;
    reg        beat_active;
    reg [8:0]  beat_count;
    reg [1:0]  beat_part;
    reg        beat_slot;
    reg [15:0] frame_status;

    always @(posedge clk) begin
        if (rst) begin
            tick <= 9'd0;
            beat_active <= 1'b0;
            beat_count <= 9'd0;
            beat_part <= 2'd0;
            beat_slot <= 1'b0;
            frame_status <= 16'd0;
        end else if (start) begin
            tick <= 9'd1;
            beat_active <= 1'b0;
            frame_status <= status;
        end else begin
            if (tick != 9'd0) begin
                tick <= (tick == 9'd7) ? 9'd0 : tick + 9'd1;
            end
            if (tick == 9'd7) begin
                beat_active <= 1'b1;
                beat_count <= 9'd0;
                beat_part <= 2'd0;
                beat_slot <= 1'b0;
            end else if (beat_active) begin
                beat_count <= beat_count + 9'd1;
                beat_part <= (beat_part == 2'd2) ? 2'd0 : beat_part + 2'd1;
                beat_slot <= (beat_part == 2'd2) ? !beat_slot : beat_slot;
                if (beat_count == 9'd449) begin
                    beat_active <= 1'b0;
                end
            end
        end
    end

    // Output registers
    always @(posedge clk) begin
        if (rst) begin
            out_data <= 64'd0;
            out_valid <= 1'b0;
            out_sof <= 1'b0;
            out_status <= 16'd0;
        end else begin
            out_data <= beat_active ? slot_words[(beat_slot ? 192 : 0) + beat_part*64 +: 64] : 64'd0;
            out_valid <= beat_active;
            out_sof <= beat_active & (beat_count == 9'd0);
            out_status <= beat_active ? frame_status : 16'd0;
        end
    end

    // A refused read would leave a hole in the stream
    always @(posedge clk) begin
        if (rst) begin
            unpack_error <= 1'b0;
        end else begin
            unpack_error <= |(issue_request & ~up_grant);
        end
    end

endmodule
