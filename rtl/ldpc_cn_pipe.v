// Check-node pipeline: 16 column lanes, P check-node units and the sequencer
// that walks 48 slots of three rows of S two-cycle steps. The sequencer keeps
// the counters of the step that the lanes have planned, so every lane request
// and every check-state access is registered one cycle ahead. Updates carry a
// short control chain (F, C1, C3, C5) that selects the CNU banks, writes the
// new check states in phase 1 of step n + 3 and closes the slot flags.
module ldpc_cn_pipe #(
    parameter integer CNU_COUNT = 4,
    parameter integer PIPE = 0
) (
    input  wire           clk,
    input  wire           rst,
    input  wire           scan_en,
    input  wire           start,
    input  wire [1:0]     offset,
    input  wire [5:0]     hold,
    input  wire [5:0]     stop,
    input  wire [5:0]     stop_slot,
    output reg            slot_done,
    output reg  [5:0]     slot_index,
    output reg            slot_clean,
    output reg  [13:0]    slot_odd,
    output reg            sat_step,
    output reg            busy,
    output wire [15:0]    next_rd_valid,
    output wire [63:0]    next_rd_pos,
    output wire [47:0]    next_rd_word,
    input  wire [15:0]    other_rd_valid,
    input  wire [63:0]    other_rd_pos,
    input  wire [47:0]    other_rd_word,
    output wire [15:0]    read_hazard,
    output wire [15:0]    post_req,
    output wire [15:0]    post_we,
    output wire [63:0]    post_pos,
    output wire [47:0]    post_word,
    output wire [15:0]    post_overflow,
    output wire [95:0]    post_address,
    output wire [4095:0]  post_wdata,
    input  wire [4095:0]  post_rdata,
    input  wire [15:0]    post_grant,
    output wire [7:0]     st_ce,
    output wire [7:0]     st_we,
    output wire [63:0]    st_addr,
    output wire [511:0]   st_wdata,
    input  wire [511:0]   st_rdata
);

    localparam integer P = CNU_COUNT;
    localparam integer S = 192 / P;
    localparam integer HALF = P / 2;
    localparam integer SLOT_OFFSET = 2 * PIPE;
    localparam integer WIDTH = 8 * P;

    // A posterior write of a slot's first row waits for step RELEASE of that
    // slot, so that an early finish after the slot before can still drop it.
    localparam integer RELEASE = 6;

    localparam integer LAST = S - 1;
    localparam integer BEFORE_LAST = S - 2;
    localparam [5:0] LAST_STEP = LAST[5:0];
    localparam [5:0] PLAN_STEP = BEFORE_LAST[5:0];
    localparam integer BEFORE_PLAN = S - 3;
    localparam [5:0] BEFORE_PLAN_STEP = BEFORE_PLAN[5:0];
    localparam [5:0] RELEASE_STEP = RELEASE[5:0];
    localparam [5:0] FIRST_SLOT = SLOT_OFFSET[5:0];
    localparam [3:0] TERM_WORDS = P[3:0];
    localparam [3:0] MIDDLE_WORDS = HALF[3:0];

    // row descriptor: {fresh, term, check, row, base}
    function automatic [18:0] describe;
        input [5:0] slot;
        input [2:0] group;
        input [1:0] k;
        reg         term;
        reg   [3:0] check;
        reg   [1:0] row;
        reg   [1:0] check_class;
        reg   [2:0] sum;
        reg  [10:0] base;
        begin
            term = (group == 3'd0);
            check = (PIPE == 0) ? {1'b0, group} + 4'd1 : 4'd12 - {1'b0, group};
            check_class = (check == 4'd2 || check == 4'd5 || check == 4'd8 || check == 4'd11) ? 2'd2 :
                          ((check == 4'd3 || check == 4'd6 || check == 4'd9 || check == 4'd12) ? 2'd0 : 2'd1);
            sum = {1'b0, check_class} + {1'b0, k};
            row = (sum >= 3'd3) ? sum[1:0] + 2'd1 : sum[1:0];
            if (term && PIPE == 0) begin
                row = (k == 2'd0) ? 2'd0 : ((k == 2'd1) ? 2'd2 : 2'd1);
            end
            if (term && PIPE != 0) begin
                row = (k == 2'd0) ? 2'd1 : ((k == 2'd1) ? 2'd2 : 2'd0);
            end
            if (term) begin
                base = 11'd192 * {9'd0, row};
            end else begin
                base = 11'd576 + 11'd288 * ({8'd0, group} - 11'd1) + 11'd96 * {9'd0, row};
            end
            describe = {slot < 6'd6, term, check, row, base};
        end
    endfunction

    // pipeline clock
    reg  drained;
    wire pipe_clock;

    ldpc_clock_gate u_gate_pipe (
        .clk         (clk),
        .enable      (rst | start | busy),
        .test_enable (scan_en),
        .gclk        (pipe_clock)
    );

    // sequencer state, with a copy of phase for each lane
    reg        phase;
    reg [15:0] lane_phase;
    reg        running;
    reg        stopped;
    reg  [3:0] drop_tags;
    reg  [5:0] step;
    reg        virtual_row;
    reg  [5:0] current_slot;
    reg  [1:0] current_k;
    reg [18:0] current_row;
    reg  [5:0] next_slot;
    reg  [2:0] next_group;
    reg  [1:0] next_k;
    reg        next_valid;
    reg [18:0] next_row;

    wire        current_fresh = current_row[18];
    wire        current_term = current_row[17];
    wire [3:0]  current_check = current_row[16:13];
    wire [1:0]  current_r = current_row[12:11];
    wire [10:0] current_base = current_row[10:0];

    // step == LAST_STEP and step == PLAN_STEP, kept as registers
    reg  boundary;
    reg  plan_last;

    wire plan_feed = boundary ? next_valid : ~virtual_row;

    // Copies of hold and stop: 0 for the sequencer, 1 for the state macros,
    // 2 to 5 for the lane groups of four columns.
    wire step_hold = hold[0];
    wire step_stop = stop[0];

    wire advance = ~phase & ((running & ~step_hold & ~step_stop) | start);

    wire       last_row = (next_slot == 6'd47) & (next_k == 2'd2);
    wire [5:0] after_slot = (next_k == 2'd2) ? next_slot + 6'd1 : next_slot;
    wire [2:0] after_group = (next_k == 2'd2) ? ((next_group == 3'd5) ? 3'd0 : next_group + 3'd1) : next_group;
    wire [1:0] after_k = (next_k == 2'd2) ? 2'd0 : next_k + 2'd1;

    // row descriptors by group and row index, without the fresh flag
    wire [17:0] row_table [0:31];

    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_row_table
            localparam [4:0] INDEX = entry;
            wire [18:0] described = describe(6'd6, INDEX[4:2], INDEX[1:0]);

            assign row_table[entry] = described[17:0];
        end
    endgenerate

    // first check-state word of the planned step
    wire [10:0] step_words = {5'd0, step} * {7'd0, current_term ? TERM_WORDS : MIDDLE_WORDS};
    wire [10:0] step_base = current_base + step_words;

    // stop: tags of the live slots L - 1, L, L + 1 against the stop slot
    wire signed [7:0] stop_local = $signed({2'b00, stop_slot}) - $signed({2'b00, FIRST_SLOT});
    reg  [3:0] drop_next;
    integer tag;

    always @(*) begin
        for (tag = 0; tag < 4; tag = tag + 1) begin
            case ((tag[1:0] - current_slot[1:0]) & 2'd3)
                2'd0: drop_next[tag] = $signed({2'b00, current_slot}) > stop_local;
                2'd1: drop_next[tag] = $signed({2'b00, current_slot}) + 8'sd1 > stop_local;
                2'd2: drop_next[tag] = $signed({2'b00, current_slot}) + 8'sd2 > stop_local;
                default: drop_next[tag] = $signed({2'b00, current_slot}) - 8'sd1 > stop_local;
            endcase
        end
    end

    always @(posedge pipe_clock) begin
        if (rst) begin
            phase <= 1'b0;
            lane_phase <= 16'd0;
            running <= 1'b0;
            stopped <= 1'b0;
            drop_tags <= 4'd0;
        end else begin
            phase <= start | (busy & ~drained & ~phase);
            lane_phase <= {16{start | (busy & ~drained & ~phase)}};
            if (start) begin
                running <= 1'b1;
                stopped <= 1'b0;
                drop_tags <= 4'd0;
            end else if (step_stop & busy) begin
                running <= 1'b0;
                stopped <= 1'b1;
                drop_tags <= virtual_row ? 4'd0 : drop_next;
            end else if (advance & boundary & ~next_valid) begin
                running <= 1'b0;
            end
        end
    end

    always @(posedge pipe_clock) begin
        if (rst | (~running & ~start)) begin
            step <= PLAN_STEP;
            boundary <= 1'b0;
            plan_last <= 1'b1;
            virtual_row <= 1'b1;
            current_slot <= 6'd63;
            current_k <= 2'd0;
            current_row <= 19'd0;
            next_slot <= 6'd0;
            next_group <= 3'd0;
            next_k <= 2'd0;
            next_valid <= 1'b1;
            next_row <= describe(6'd0, 3'd0, 2'd0);
        end else if (advance) begin
            if (boundary) begin
                step <= 6'd0;
                boundary <= 1'b0;
                plan_last <= 1'b0;
                virtual_row <= ~next_valid;
                current_slot <= next_slot;
                current_k <= next_k;
                current_row <= next_row;
                next_valid <= next_valid & ~last_row;
                next_slot <= after_slot;
                next_group <= after_group;
                next_k <= after_k;
                next_row <= {after_slot < 6'd6, row_table[{after_group, after_k}]};
            end else begin
                step <= step + 6'd1;
                boundary <= plan_last;
                plan_last <= (step == BEFORE_PLAN_STEP);
            end
        end
    end

    // release gate for the first writes of a slot
    wire       early_step = ~virtual_row & (current_k == 2'd0) & (step < RELEASE_STEP)
                          & ({1'b0, current_slot} + {1'b0, FIRST_SLOT} >= 7'd8);
    wire [3:0] write_ok = ~({3'd0, early_step} << current_slot[1:0]);

    // control chain F, C1, C3, C5 (loaded at the end of phase 0)
    reg        f_valid;
    reg        f_term;
    reg        f_last;
    reg [10:0] f_base;
    reg        c1_valid;
    reg        c1_term;
    reg        c1_last;
    reg [10:0] c1_base;
    reg        c3_valid;
    reg        c3_term;
    reg        c3_last;
    reg [10:0] c3_base;
    reg        c5_valid;
    reg        c5_last;
    reg [15:0] lane_return;  // c5_valid for each lane

    wire [15:0] f_mask;

    always @(posedge pipe_clock) begin
        if (rst) begin
            f_valid <= 1'b0;
            c1_valid <= 1'b0;
            c3_valid <= 1'b0;
            c5_valid <= 1'b0;
            lane_return <= 16'd0;
        end else if (~phase) begin
            f_valid <= advance & ~virtual_row;
            f_term <= current_term;
            f_last <= boundary & (current_k == 2'd2);
            f_base <= step_base;
            c1_valid <= f_valid;
            c1_term <= f_term;
            c1_last <= f_last;
            c1_base <= f_base;
            c3_valid <= c1_valid;
            c3_term <= c1_term;
            c3_last <= c1_last;
            c3_base <= c1_base;
            c5_valid <= c3_valid;
            lane_return <= {16{c3_valid}};
            c5_last <= c3_last;
        end
    end

    wire pipe_empty = ~f_valid & ~c1_valid & ~c3_valid & ~c5_valid;

    // check-state requests: reads in phase 0, writes in phase 1
    reg [7:0]  state_ce;
    reg [7:0]  state_we;
    reg [7:0]  state_address [0:7];

    wire [10:0] request_base = phase ? step_base : c3_base;
    wire        request_term = phase ? current_term : c3_term;
    wire        request_valid = phase ? (running & ~stopped & ~step_stop & ~virtual_row & ~current_fresh) : c3_valid;

    genvar macro;
    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : g_state_request
            wire [2:0] distance = macro[2:0] - request_base[2:0];
            wire       used = request_term ? ({1'b0, distance} < TERM_WORDS) : ({1'b0, distance} < MIDDLE_WORDS);

            always @(posedge pipe_clock) begin
                if (rst) begin
                    state_ce[macro] <= 1'b0;
                    state_we[macro] <= 1'b0;
                end else begin
                    state_ce[macro] <= request_valid & used;
                    state_we[macro] <= ~phase & c3_valid & used;
                end
                state_address[macro] <= request_base[10:3] + {7'd0, {1'b0, macro[2:0]} < {1'b0, request_base[2:0]}};
            end

            assign st_addr[8 * macro +: 8] = state_address[macro];
        end
    endgenerate

    assign st_ce = state_ce & ~{8{~phase & hold[1]}};
    assign st_we = state_we;

    // Old check states, one pair of registers per CNU. The sources are chosen
    // when the reads are issued, so only an AND-OR select follows the macros.
    // A frame's first sweep reads nothing and loads zero, which is the fresh state.
    wire [27:0] old_state_a [0:P-1];
    wire [27:0] old_state_b [0:P-1];

    genvar unit;
    generate
        for (unit = 0; unit < P; unit = unit + 1) begin : g_capture
            localparam integer WORD = unit / 2;
            localparam integer HIGH = unit % 2;

            reg  [7:0]  select_a;
            reg  [15:0] select_b;
            wire [27:0] terms_a [0:8];
            wire [27:0] terms_b [0:16];
            wire        unit_clock;
            reg  [27:0] value_a;
            reg  [27:0] value_b;

            assign terms_a[0] = 28'd0;
            assign terms_b[0] = 28'd0;

            for (macro = 0; macro < 8; macro = macro + 1) begin : g_source
                localparam integer SLOT = macro % P;
                wire term_b = current_term & (SLOT == unit);
                wire middle_b = ~current_term & (HIGH == 0) & (SLOT == (step[0] ? WORD + HALF : WORD));
                wire middle_b_high = ~current_term & (HIGH == 1) & (SLOT == (step[0] ? WORD + HALF : WORD));

                always @(posedge pipe_clock) begin
                    select_a[macro] <= ~phase & st_ce[macro] & (SLOT == unit);
                    select_b[2 * macro] <= ~phase & st_ce[macro] & middle_b;
                    select_b[2 * macro + 1] <= ~phase & st_ce[macro] & (term_b | middle_b_high);
                end

                assign terms_a[macro + 1] = terms_a[macro] | ({28{select_a[macro]}} & st_rdata[64 * macro +: 28]);
                assign terms_b[2 * macro + 1] = terms_b[2 * macro] | ({28{select_b[2 * macro]}} & st_rdata[64 * macro +: 28]);
                assign terms_b[2 * macro + 2] = terms_b[2 * macro + 1] | ({28{select_b[2 * macro + 1]}} & st_rdata[64 * macro + 32 +: 28]);
            end

            ldpc_clock_gate u_gate (
                .clk         (pipe_clock),
                .enable      ((phase & f_valid) | rst),
                .test_enable (scan_en),
                .gclk        (unit_clock)
            );

            always @(posedge unit_clock) begin
                value_a <= terms_a[8];
                value_b <= terms_b[16];
            end

            assign old_state_a[unit] = value_a;
            assign old_state_b[unit] = value_b;
        end
    endgenerate

    // lanes
    wire [WIDTH-1:0] feed_data [0:15];
    wire [WIDTH-1:0] return_data [0:15];
    wire [15:0]      lane_occupied;
    wire [127:0]     cnu_update [0:P-1];
    wire             return_valid = phase & c5_valid;
    wire             flush = stopped & pipe_empty;
    wire             read_arm = phase & running & ~stopped & ~step_stop;
    wire             present = phase & running & ~stopped;
    wire [3:0]       drop = stopped ? drop_tags : 4'd0;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            for (unit = 0; unit < P; unit = unit + 1) begin : g_return
                assign return_data[lane][8 * unit +: 8] = cnu_update[unit][8 * lane +: 8];
            end

            ldpc_lane #(
                .CNU_COUNT (CNU_COUNT),
                .PIPE      (PIPE),
                .COLUMN    (lane)
            ) u_lane (
                .clk             (pipe_clock),
                .rst             (rst),
                .scan_en         (scan_en),
                .restart         (start),
                .phase           (lane_phase[lane]),
                .advance         (advance),
                .plan_boundary   (boundary),
                .plan_last       (plan_last),
                .plan_feed       (plan_feed),
                .plan_next_valid (next_valid),
                .current_term    (current_term),
                .current_check   (current_check),
                .current_row     (current_r),
                .current_tag     (current_slot[1:0]),
                .next_term       (next_row[17]),
                .next_check      (next_row[16:13]),
                .next_row        (next_row[12:11]),
                .next_tag        (next_slot[1:0]),
                .read_arm        (read_arm),
                .read_kill       (hold[2 + lane / 4] | stop[2 + lane / 4]),
                .write_block     (stop[2 + lane / 4]),
                .present         (present),
                .return_valid    (lane_phase[lane] & lane_return[lane]),
                .return_due      (c3_valid),
                .return_data     (return_data[lane]),
                .write_ok        (write_ok),
                .drop            (drop),
                .flush           (flush),
                .feed_data       (feed_data[lane]),
                .feed_in_b       (f_mask[lane]),
                .next_rd_valid   (next_rd_valid[lane]),
                .next_rd_pos     (next_rd_pos[4 * lane +: 4]),
                .next_rd_word    (next_rd_word[3 * lane +: 3]),
                .other_rd_valid  (other_rd_valid[lane]),
                .other_rd_pos    (other_rd_pos[4 * lane +: 4]),
                .other_rd_word   (other_rd_word[3 * lane +: 3]),
                .read_hazard     (read_hazard[lane]),
                .post_req        (post_req[lane]),
                .post_we         (post_we[lane]),
                .post_pos        (post_pos[4 * lane +: 4]),
                .post_word       (post_word[3 * lane +: 3]),
                .post_overflow   (post_overflow[lane]),
                .post_address    (post_address[6 * lane +: 6]),
                .post_wdata      (post_wdata[256 * lane +: 256]),
                .post_rdata      (post_rdata[256 * lane +: 256]),
                .post_grant      (post_grant[lane]),
                .occupied        (lane_occupied[lane])
            );
        end
    endgenerate

    // check-node units
    wire [27:0] new_state_a [0:P-1];
    wire [27:0] new_state_b [0:P-1];
    wire [P-1:0] unit_odd_a;
    wire [P-1:0] unit_odd_b;
    wire [P-1:0] unit_change;
    wire [P-1:0] unit_saturated;

    generate
        for (unit = 0; unit < P; unit = unit + 1) begin : g_cnu
            wire [127:0] posterior;

            for (lane = 0; lane < 16; lane = lane + 1) begin : g_feed
                assign posterior[8 * lane +: 8] = feed_data[lane][8 * unit +: 8];
            end

            ldpc_cnu u_cnu (
                .clk            (pipe_clock),
                .rst            (rst),
                .scan_en        (scan_en),
                .load_input     (phase & f_valid),
                .load_extrinsic (~phase & f_valid),
                .load_pairs     (phase & c1_valid),
                .load_classes   (~phase & c1_valid),
                .load_groups    (phase & c3_valid),
                .load_sums      (~phase & c3_valid),
                .load_offset    (start),
                .posterior      (posterior),
                .old_state_a    (old_state_a[unit]),
                .old_state_b    (old_state_b[unit]),
                .mask           (f_mask),
                .offset         (offset),
                .update         (cnu_update[unit]),
                .new_state_a    (new_state_a[unit]),
                .new_state_b    (new_state_b[unit]),
                .odd_a          (unit_odd_a[unit]),
                .odd_b          (unit_odd_b[unit]),
                .sign_change    (unit_change[unit]),
                .saturated      (unit_saturated[unit])
            );
        end
    endgenerate

    // new check states, written in phase 1
    wire write_clock;

    ldpc_clock_gate u_gate_write (
        .clk         (pipe_clock),
        .enable      ((~phase & c3_valid) | rst),
        .test_enable (scan_en),
        .gclk        (write_clock)
    );

    reg [55:0] write_word [0:P-1];

    genvar slot;
    generate
        for (slot = 0; slot < P; slot = slot + 1) begin : g_write
            localparam integer PAIR = slot % HALF;

            always @(posedge write_clock) begin
                write_word[slot] <= c3_term ? {new_state_b[slot], new_state_a[slot]}
                                            : {new_state_b[2 * PAIR + 1], new_state_b[2 * PAIR]};
            end
        end

        for (macro = 0; macro < 8; macro = macro + 1) begin : g_state_data
            assign st_wdata[64 * macro +: 64] = {4'd0, write_word[macro % P][55:28], 4'd0, write_word[macro % P][27:0]};
        end
    endgenerate

    // slot flags
    reg       odd_a_seen;
    reg       odd_b_seen;
    reg       change_seen;
    reg [5:0] done_slot;
    reg [2:0] done_group;

    wire       step_odd_a = odd_a_seen | (|unit_odd_a);
    wire       step_odd_b = odd_b_seen | (|unit_odd_b);
    wire       step_change = change_seen | (|unit_change);
    wire       closing = return_valid & c5_last;
    wire [3:0] done_check = (PIPE == 0) ? {1'b0, done_group} + 4'd1 : 4'd12 - {1'b0, done_group};
    reg [13:0] odd_bits;

    always @(*) begin
        odd_bits = 14'd0;
        if (done_group == 3'd0) begin
            odd_bits[(PIPE == 0) ? 0 : 13] = step_odd_a;
            odd_bits[(PIPE == 0) ? 1 : 12] = step_odd_b;
        end else begin
            odd_bits[done_check] = step_odd_b;
        end
    end

    always @(posedge pipe_clock) begin
        if (rst | start) begin
            odd_a_seen <= 1'b0;
            odd_b_seen <= 1'b0;
            change_seen <= 1'b0;
            done_slot <= FIRST_SLOT;
            done_group <= 3'd0;
            slot_done <= 1'b0;
            sat_step <= 1'b0;
        end else begin
            slot_done <= closing;
            sat_step <= return_valid & (|unit_saturated);
            if (return_valid) begin
                odd_a_seen <= step_odd_a & ~c5_last;
                odd_b_seen <= step_odd_b & ~c5_last;
                change_seen <= step_change & ~c5_last;
            end
            if (closing) begin
                done_slot <= done_slot + 6'd1;
                done_group <= (done_group == 3'd5) ? 3'd0 : done_group + 3'd1;
            end
        end
    end

    always @(posedge pipe_clock) begin
        if (closing) begin
            slot_index <= done_slot;
            slot_clean <= ~(step_odd_a | step_odd_b | step_change);
            slot_odd <= odd_bits;
        end
    end

    // drain
    always @(*) begin
        drained = ~running & pipe_empty & ~(|lane_occupied);
    end

    always @(posedge pipe_clock) begin
        if (rst) begin
            busy <= 1'b0;
        end else begin
            busy <= start | (busy & ~drained);
        end
    end

endmodule
