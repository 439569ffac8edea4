// Column lane of a check-node pipeline. It reads the pieces of its column's
// words into three word registers in turn, feeds one group of P posteriors a
// step to the CNUs, takes the updated group back into the same slots three
// steps later and writes each word once all of its groups have returned. The
// plan of the next step is computed one cycle ahead, so the next read can be
// shown for the hazard compare and every memory request leaves from registers.
module ldpc_lane #(
    parameter integer CNU_COUNT = 4,
    parameter integer PIPE = 0,
    parameter integer COLUMN = 0
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     scan_en,
    input  wire                     restart,
    input  wire                     phase,
    input  wire                     advance,
    input  wire                     plan_boundary,
    input  wire                     plan_last,
    input  wire                     plan_feed,
    input  wire                     plan_next_valid,
    input  wire                     current_term,
    input  wire [3:0]               current_check,
    input  wire [1:0]               current_row,
    input  wire [1:0]               current_tag,
    input  wire                     next_term,
    input  wire [3:0]               next_check,
    input  wire [1:0]               next_row,
    input  wire [1:0]               next_tag,
    input  wire                     read_arm,
    input  wire                     read_kill,
    input  wire                     write_block,
    input  wire                     present,
    input  wire                     return_valid,
    input  wire                     return_due,
    input  wire [8*CNU_COUNT-1:0]   return_data,
    input  wire [3:0]               write_ok,
    input  wire [3:0]               drop,
    input  wire                     flush,
    output wire [8*CNU_COUNT-1:0]   feed_data,
    output wire                     feed_in_b,
    output wire                     next_rd_valid,
    output wire [3:0]               next_rd_pos,
    output wire [2:0]               next_rd_word,
    input  wire                     other_rd_valid,
    input  wire [3:0]               other_rd_pos,
    input  wire [2:0]               other_rd_word,
    output wire                     read_hazard,
    output wire                     post_req,
    output wire                     post_we,
    output wire [3:0]               post_pos,
    output wire [2:0]               post_word,
    output wire                     post_overflow,
    output wire [5:0]               post_address,
    output wire [255:0]             post_wdata,
    input  wire [255:0]             post_rdata,
    input  wire                     post_grant,
    output wire                     occupied
);

    `include "ldpc_shift_table.vh"

    localparam integer P = CNU_COUNT;
    localparam integer G = 32 / P;
    localparam integer S = 192 / P;
    localparam integer GROUP_BITS = (G == 8) ? 3 : ((G == 4) ? 2 : 1);
    localparam integer CNU_BITS = (P == 4) ? 2 : ((P == 8) ? 3 : 4);
    localparam integer WIDTH = 8 * P;
    localparam integer CLASS = COLUMN % 3;
    localparam [1:0] COLUMN_CLASS = CLASS[1:0];
    localparam [3:0] COLUMN_INDEX = COLUMN[3:0];
    localparam integer LAST = S - 1;
    localparam integer LAST_IN_WORD = G - 1;
    localparam [5:0] LAST_INDEX = LAST[5:0];
    localparam [GROUP_BITS-1:0] LAST_GROUP = LAST_IN_WORD[GROUP_BITS-1:0];

    // row parameters: {in_b, position, start group}
    function automatic [10:0] row_parameters;
        input       term;
        input [3:0] check;
        input [1:0] row;
        reg   [2:0] sum;
        reg   [1:0] u;
        reg   [1:0] shift_row;
        reg   [3:0] position;
        reg         in_b;
        reg   [8:0] shift;
        begin
            sum = {1'b0, row} + {1'b0, COLUMN_CLASS};
            u = (sum >= 3'd3) ? sum[1:0] + 2'd1 : sum[1:0];
            shift_row = row;
            position = check - {2'b00, u};
            in_b = 1'b1;
            if (term && PIPE == 0) begin
                position = (u == 2'd1) ? 4'd1 : 4'd0;
                shift_row = (u == 2'd0) ? row : ((row == 2'd0) ? 2'd2 : row - 2'd1);
                in_b = (u != 2'd0);
            end
            if (term && PIPE != 0) begin
                position = (u == 2'd1) ? 4'd10 : 4'd11;
                shift_row = (u == 2'd2) ? row : ((row == 2'd2) ? 2'd0 : row + 2'd1);
                in_b = (u != 2'd2);
            end
            shift = {1'b0, ldpc_shift(shift_row, COLUMN_INDEX)};
            row_parameters = {in_b, position, shift[CNU_BITS +: 6]};
        end
    endfunction

    function automatic [2:0] rotate;
        input [2:0] value;
        begin
            rotate = {value[1:0], value[2]};
        end
    endfunction

    wire [10:0] current_parameters = row_parameters(current_term, current_check, current_row);
    wire [10:0] next_parameters = row_parameters(next_term, next_check, next_row);
    wire [5:0]  next_start = next_parameters[5:0];

    // plan of the next step
    reg                  plan_read;
    reg [3:0]            plan_position;
    reg [2:0]            plan_word;
    reg [1:0]            plan_tag;
    reg [2:0]            plan_register;
    reg [GROUP_BITS-1:0] plan_group;
    reg                  plan_piece_last;
    reg [5:0]            plan_index;
    reg                  plan_in_b;

    wire [10:0] step_parameters = plan_boundary ? next_parameters : current_parameters;
    wire [5:0]  index_next = plan_boundary ? next_start : ((plan_index == LAST_INDEX) ? 6'd0 : plan_index + 6'd1);
    wire [GROUP_BITS-1:0] group_next = index_next[GROUP_BITS-1:0];
    wire [5:0]  word_index = index_next >> GROUP_BITS;
    wire [5:0]  first_word = next_start >> GROUP_BITS;
    wire [2:0]  word_after = (word_index[2:0] == 3'd5) ? 3'd0 : word_index[2:0] + 3'd1;
    wire        piece_start = plan_boundary | (group_next == 0);

    always @(posedge clk) begin
        if (rst) begin
            plan_read <= 1'b0;
            plan_register <= 3'b100;
            plan_index <= 6'd0;
        end else if (advance) begin
            plan_index <= index_next;
            plan_group <= group_next;
            plan_piece_last <= plan_last | (group_next == LAST_GROUP);
            plan_in_b <= step_parameters[10];
            if (restart) begin
                plan_register <= 3'b100;
            end else if (plan_feed & piece_start) begin
                plan_register <= rotate(plan_register);
            end
            if (plan_last) begin
                plan_read <= plan_next_valid;
                plan_position <= next_parameters[9:6];
                plan_word <= first_word[2:0];
                plan_tag <= next_tag;
            end else begin
                plan_read <= plan_feed & (group_next == LAST_GROUP);
                plan_position <= step_parameters[9:6];
                plan_word <= word_after;
                plan_tag <= plan_boundary ? next_tag : current_tag;
            end
        end
    end

    // feed select and return history
    reg [2:0]            feed_register;
    reg [GROUP_BITS-1:0] feed_group;
    reg                  feed_last;
    reg                  feed_b;
    reg [2:0]            history_register [0:2];
    reg [GROUP_BITS-1:0] history_group [0:2];
    reg                  history_last [0:2];

    always @(posedge clk) begin
        if (~phase) begin
            if (advance) begin
                feed_register <= plan_register;
                feed_group <= plan_group;
                feed_last <= plan_piece_last;
                feed_b <= plan_in_b;
            end
            history_register[0] <= feed_register;
            history_group[0] <= feed_group;
            history_last[0] <= feed_last;
            history_register[1] <= history_register[0];
            history_group[1] <= history_group[0];
            history_last[1] <= history_last[0];
            history_register[2] <= history_register[1];
            history_group[2] <= history_group[1];
            history_last[2] <= history_last[1];
        end
    end

    assign feed_in_b = feed_b;

    // The CNUs take a group only after an advance, so the fed group is
    // selected by the plan alone.
    wire [2:0]            feed_register_load = plan_register;
    wire [GROUP_BITS-1:0] feed_group_load = plan_group;

    wire [2:0]            return_register = history_register[2];
    wire [GROUP_BITS-1:0] return_group = history_group[2];
    reg  [2:0]            load_select;
    wire                  capturing = |load_select;

    // A return that meets a read capture in the lane is taken one cycle later,
    // at the end of phase 0, while the CNU still holds it. The word registers
    // then share one input select per lane instead of one per register.
    reg                   deferred;
    wire                  return_now = (return_valid & ~capturing) | deferred;
    wire                  return_last = return_now & history_last[2];

    // word registers
    reg  [2:0] busy;
    reg  [2:0] complete;
    reg  [3:0] tag_position [0:2];
    reg  [2:0] tag_word [0:2];
    reg  [1:0] tag_slot [0:2];
    reg  [2:0] read_pointer;
    reg  [2:0] write_pointer;
    reg        read_armed;
    reg        request_write;

    wire [255:0]     lane_input = capturing ? post_rdata : {G{return_data}};
    wire [WIDTH-1:0] group_value [0:3*G-1];
    wire [WIDTH-1:0] feed_terms [0:3*G];

    assign feed_terms[0] = {WIDTH{1'b0}};

    genvar slot;
    genvar group;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_register
            for (group = 0; group < G; group = group + 1) begin : g_group
                wire       return_hit = return_now & return_register[slot] & (return_group == group);
                wire       group_clock;
                reg [WIDTH-1:0] value;

                ldpc_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load_select[slot] | return_hit | rst),
                    .test_enable (scan_en),
                    .gclk        (group_clock)
                );

                always @(posedge group_clock) begin
                    value <= lane_input[WIDTH * group +: WIDTH];
                end

                assign group_value[G * slot + group] = value;
                assign feed_terms[G * slot + group + 1] = feed_terms[G * slot + group]
                    | ({WIDTH{feed_register_load[slot] & (feed_group_load == group)}} & value);
            end
        end
    endgenerate

    // The fed group is registered at the end of phase 0, so the wire to the
    // CNUs starts at a flop. A return that lands at that edge goes to an older
    // group, never to the one fed in this step.
    wire             feed_clock;
    reg  [WIDTH-1:0] feed_value;

    ldpc_clock_gate u_feed_gate (
        .clk         (clk),
        .enable      (~phase),
        .test_enable (scan_en),
        .gclk        (feed_clock)
    );

    always @(posedge feed_clock) begin
        feed_value <= feed_terms[3 * G];
    end

    assign feed_data = feed_value;

    // write candidate
    wire [255:0] register_word [0:2];

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_word
            for (group = 0; group < G; group = group + 1) begin : g_part
                assign register_word[slot][WIDTH * group +: WIDTH] = group_value[G * slot + group];
            end
        end
    endgenerate

    // The memory registers its inputs, so the lane offers the word as it will
    // be after this edge, with a return that lands in the head now. The head
    // select is replicated per group to keep its fanout low. The word is zero
    // in phase 0, so the memory can merge the lanes of A and B with an OR.
    (* keep *) reg [2:0] head_select [0:G-1];
    wire [2:0] write_pointer_load;
    wire       return_to_head = phase & return_now & (|(return_register & write_pointer));

    generate
        for (group = 0; group < G; group = group + 1) begin : g_head
            wire [2:0]       head_enable = head_select[group] & {3{phase}};
            wire [WIDTH-1:0] head_value = ({WIDTH{head_enable[0]}} & group_value[group])
                                        | ({WIDTH{head_enable[1]}} & group_value[G + group])
                                        | ({WIDTH{head_enable[2]}} & group_value[2 * G + group]);

            always @(posedge clk) begin
                head_select[group] <= write_pointer_load;
            end

            assign post_wdata[WIDTH * group +: WIDTH] = (return_to_head & (return_group == group)) ? return_data : head_value;
        end
    endgenerate

    wire [1:0] head_slot = ({2{write_pointer[0]}} & tag_slot[0])
                         | ({2{write_pointer[1]}} & tag_slot[1])
                         | ({2{write_pointer[2]}} & tag_slot[2]);
    wire       head_busy = |(busy & write_pointer);
    // A flush comes with an empty CNU pipeline, so no return can complete the
    // head in that cycle and the registered flags are enough here.
    wire       head_held = |(complete & write_pointer);
    reg        head_return_last;
    wire       head_drop = head_busy & (drop[head_slot] | (flush & ~head_held));
    wire [2:0] write_pointer_next = head_drop ? rotate(write_pointer) : write_pointer;

    // Memory access, set up in phase 1 and registered at the memory, so the
    // macro pins see registers and the access stays in phase 0.
    // A read that a hold or a stop cancels in phase 0 still reaches the macro
    // and its data is ignored. A waiting write then goes at a later phase 0.
    // No write is set up in the cycle of a stop, so the drops of the stop
    // apply from the next phase 1 and the stop slot stays off this path.
    wire read_now = read_armed & ~read_kill;
    wire write_now = request_write;
    wire read_next = plan_read & read_arm;
    wire write_next = head_busy & (head_held | head_return_last) & write_ok[head_slot] & ~head_drop & ~write_block;

    integer index;

    // The memory resets its own request registers, so the reset stays off the
    // offered request.
    wire       request_clear = rst | restart;
    wire       request_valid_load = ~restart & phase & (read_next | write_next);
    wire       request_write_load = ~restart & phase & write_next & ~read_next;

    assign write_pointer_load = request_clear ? 3'b001 :
                                ~phase ? ((write_now & post_grant) ? rotate(write_pointer) : write_pointer) :
                                write_pointer_next;

    // The return that completes the head in phase 1 is known at the end of
    // phase 0 from the CNU pipeline's return stage, the history and the next
    // write pointer, so the write request waits for no return logic.
    always @(posedge clk) begin
        if (rst) begin
            head_return_last <= 1'b0;
        end else if (~phase) begin
            head_return_last <= return_due & ~read_now & history_last[1] & (|(history_register[1] & write_pointer_load));
        end
    end

    always @(posedge clk) begin
        write_pointer <= write_pointer_load;
        request_write <= ~rst & request_write_load;
        if (request_clear) begin
            deferred <= 1'b0;
            busy <= 3'b000;
            complete <= 3'b000;
            read_pointer <= 3'b001;
            load_select <= 3'b000;
            read_armed <= 1'b0;
        end else if (~phase) begin
            deferred <= 1'b0;
            read_armed <= 1'b0;
            load_select <= read_now ? read_pointer : 3'b000;
            if (read_now) begin
                read_pointer <= rotate(read_pointer);
            end
            for (index = 0; index < 3; index = index + 1) begin
                if (return_last & return_register[index]) begin
                    complete[index] <= 1'b1;
                end
                if (read_now & read_pointer[index]) begin
                    busy[index] <= 1'b1;
                    complete[index] <= 1'b0;
                end else if (write_now & post_grant & write_pointer[index]) begin
                    busy[index] <= 1'b0;
                end
            end
        end else begin
            deferred <= return_valid & capturing;
            load_select <= 3'b000;
            read_armed <= read_next;
            for (index = 0; index < 3; index = index + 1) begin
                if (return_last & return_register[index]) begin
                    complete[index] <= 1'b1;
                end
                if (head_drop & write_pointer[index]) begin
                    busy[index] <= 1'b0;
                end
            end
        end
    end

    // Request of the next phase 0, with the word's column macro address. A
    // head that is dropped is never written, so the write takes the current
    // head and not the pointer after the drop.
    wire [3:0] head_position = ({4{write_pointer[0]}} & tag_position[0])
                             | ({4{write_pointer[1]}} & tag_position[1])
                             | ({4{write_pointer[2]}} & tag_position[2]);
    wire [2:0] head_word = ({3{write_pointer[0]}} & tag_word[0])
                         | ({3{write_pointer[1]}} & tag_word[1])
                         | ({3{write_pointer[2]}} & tag_word[2]);
    wire [3:0] position_next = read_next ? plan_position : head_position;
    wire [2:0] word_next = read_next ? plan_word : head_word;

    function automatic [5:0] column_address;
        input [3:0] position;
        input [2:0] word;
        begin
            if (position[3]) begin
                column_address = 6'd40 + 6'd6 * {3'd0, position[2:0]} + {3'd0, word};
            end else begin
                column_address = 6'd5 * {3'd0, position[2:0]} + {3'd0, word};
            end
        end
    endfunction

    // Requests leave as the next cycle's values, which the memory registers.
    assign post_req = request_valid_load;
    assign post_we = request_write_load;
    assign post_pos = position_next;
    assign post_word = word_next;
    assign post_overflow = (word_next == 3'd5) & ~position_next[3];
    assign post_address = column_address(position_next, word_next);

    // tags of the piece in each register, free of the reset
    integer entry;

    always @(posedge clk) begin
        for (entry = 0; entry < 3; entry = entry + 1) begin
            if (~phase & read_now & read_pointer[entry]) begin
                tag_position[entry] <= plan_position;
                tag_word[entry] <= plan_word;
                tag_slot[entry] <= plan_tag;
            end
        end
    end


    // hazard compare view
    assign next_rd_valid = present & plan_read;
    assign next_rd_pos = plan_position;
    assign next_rd_word = plan_word;

    // Next reads of both pipelines' lanes of this column against the words
    // held here for a write
    wire [2:0] own_hit;
    wire [2:0] other_hit;

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_hazard
            assign own_hit[slot] = next_rd_valid & (plan_position == tag_position[slot]) & (plan_word == tag_word[slot]);
            assign other_hit[slot] = other_rd_valid & (other_rd_pos == tag_position[slot]) & (other_rd_word == tag_word[slot]);
        end
    endgenerate

    assign read_hazard = |(busy & (own_hit | other_hit));
    assign occupied = |busy;

`ifndef SYNTHESIS
    // a read must find its register free, a return must find its piece
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(read_now && |(busy & read_pointer)));
            if (phase && head_busy && (head_return_last != (return_last && |(return_register & write_pointer)))) begin
                $error("ldpc_lane: early head completion differs from the return");
            end
            assert (!(return_now && !(|(busy & return_register)) && !flush && drop == 4'd0));
        end
    end
`endif

endmodule
