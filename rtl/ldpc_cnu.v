// One check-node unit: an offset min-sum update of one check of 16 columns, or
// of two checks at once in a termination row, where mask bit c = 1 puts column c
// in group B (the only group of a middle row) and 0 in group A. A check arrives
// every second cycle and leaves six cycles later, so every register bank loads
// once per step and each extrinsic bank serves two cycles. The minimum search
// runs per class of column mod 3 first, because the termination groups are
// unions of these classes.
module ldpc_cnu (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         load_input,
    input  wire         load_extrinsic,
    input  wire         load_pairs,
    input  wire         load_classes,
    input  wire         load_groups,
    input  wire         load_sums,
    input  wire [127:0] posterior,
    input  wire [27:0]  old_state_a,
    input  wire [27:0]  old_state_b,
    input  wire         fresh,
    input  wire [15:0]  mask_input,
    input  wire [15:0]  mask_output,
    input  wire [1:0]   offset,
    output wire [127:0] update,
    output wire [27:0]  new_state_a,
    output wire [27:0]  new_state_b,
    output wire         odd_a,
    output wire         odd_b,
    output wire         sign_change,
    output wire         clipped
);

    localparam [3:0] MAX = 4'd15;

    // bank clocks
    wire clock_input;
    wire clock_extrinsic;
    wire clock_pairs;
    wire clock_classes;
    wire clock_groups;
    wire clock_sums;

    ldpc_clock_gate u_gate_input (
        .clk         (clk),
        .enable      (load_input | rst),
        .test_enable (scan_en),
        .gclk        (clock_input)
    );

    ldpc_clock_gate u_gate_extrinsic (
        .clk         (clk),
        .enable      (load_extrinsic | rst),
        .test_enable (scan_en),
        .gclk        (clock_extrinsic)
    );

    ldpc_clock_gate u_gate_pairs (
        .clk         (clk),
        .enable      (load_pairs | rst),
        .test_enable (scan_en),
        .gclk        (clock_pairs)
    );

    ldpc_clock_gate u_gate_classes (
        .clk         (clk),
        .enable      (load_classes | rst),
        .test_enable (scan_en),
        .gclk        (clock_classes)
    );

    ldpc_clock_gate u_gate_groups (
        .clk         (clk),
        .enable      (load_groups | rst),
        .test_enable (scan_en),
        .gclk        (clock_groups)
    );

    ldpc_clock_gate u_gate_sums (
        .clk         (clk),
        .enable      (load_sums | rst),
        .test_enable (scan_en),
        .gclk        (clock_sums)
    );

    // minimum search helpers
    function automatic [3:0] minimum;
        input [3:0] first;
        input [3:0] second;
        begin
            minimum = (first <= second) ? first : second;
        end
    endfunction

    // merge of two (min1, min2, idx) triples, first holds the lower columns
    function automatic [11:0] merge;
        input [11:0] first;
        input [11:0] second;
        reg first_wins;
        begin
            first_wins = first[3:0] <= second[3:0];
            if (first_wins) begin
                merge = {first[11:8], minimum(first[7:4], second[3:0]), first[3:0]};
            end else begin
                merge = {second[11:8], minimum(first[3:0], second[7:4]), second[3:0]};
            end
        end
    endfunction

    // value + (negative ? -magnitude : magnitude) for a 4-bit magnitude: a short
    // add on the low nibble and a select of value[8:4] - 1, + 0 or + 1
    function automatic [8:0] add_small;
        input [8:0] value;
        input       negative;
        input [3:0] magnitude;
        reg   [4:0] low;
        reg   [4:0] up;
        reg   [4:0] down;
        reg   [4:0] high;
        begin
            low = {1'b0, value[3:0]} + {1'b0, magnitude ^ {4{negative}}} + {4'd0, negative};
            up = value[8:4] + 5'd1;
            down = value[8:4] - 5'd1;
            high = value[8:4];
            if (low[4] & ~negative) begin
                high = up;
            end
            if (~low[4] & negative) begin
                high = down;
            end
            add_small = {high, low[3:0]};
        end
    endfunction

    function automatic [3:0] offset_minimum;
        input [3:0] value;
        input [1:0] beta;
        begin
            offset_minimum = (value > {2'b00, beta}) ? value - {2'b00, beta} : 4'd0;
        end
    endfunction

    // input stage
    reg [127:0] input_posterior;

    always @(posedge clock_input) begin
        input_posterior <= posterior;
    end

    // old messages and extrinsics
    wire [143:0] extrinsic_next;
    wire [15:0]  hard;

    genvar column;
    generate
        for (column = 0; column < 16; column = column + 1) begin : g_extrinsic
            wire       in_b = mask_input[column];
            wire [3:0] old_index = in_b ? old_state_b[11:8] : old_state_a[11:8];
            wire [3:0] old_min1 = in_b ? old_state_b[3:0] : old_state_a[3:0];
            wire [3:0] old_min2 = in_b ? old_state_b[7:4] : old_state_a[7:4];
            wire       old_sign = in_b ? old_state_b[12 + column] : old_state_a[12 + column];
            wire [3:0] magnitude = fresh ? 4'd0 : ((old_index == column) ? old_min2 : old_min1);
            wire       negative = old_sign & ~fresh;
            wire [8:0] value = {input_posterior[8 * column + 7], input_posterior[8 * column +: 8]};

            assign extrinsic_next[9 * column +: 9] = add_small(value, ~negative, magnitude);
            assign hard[column] = input_posterior[8 * column + 7];
        end
    endgenerate

    reg [143:0] extrinsic_first;
    reg [15:0]  hard_first;
    reg [1:0]   odd_first;

    always @(posedge clock_extrinsic) begin
        extrinsic_first <= extrinsic_next;
        hard_first <= hard;
        odd_first <= {^(hard & mask_input), ^(hard & ~mask_input)};
    end

    // magnitudes and column pairs
    wire [63:0] magnitude_all;

    generate
        for (column = 0; column < 16; column = column + 1) begin : g_magnitude
            wire [8:0] q = extrinsic_first[9 * column +: 9];
            wire [3:0] negated = ~q[3:0] + 4'd1;
            wire       small_positive = ~q[8] & (q[7:4] == 4'd0);
            wire       small_negative = q[8] & (q[7:4] == 4'hF) & (q[3:0] != 4'd0);

            assign magnitude_all[4 * column +: 4] = small_positive ? q[3:0] : (small_negative ? negated : MAX);
        end
    endgenerate

    // pairs (0,3) (6,9) (12,15) (1,4) (7,10) (2,5) (8,11), singles 13 and 14
    localparam [27:0] PAIR_LOW  = {4'd8, 4'd2, 4'd7, 4'd1, 4'd12, 4'd6, 4'd0};
    localparam [27:0] PAIR_HIGH = {4'd11, 4'd5, 4'd10, 4'd4, 4'd15, 4'd9, 4'd3};

    wire [62:0] pairs_next;

    genvar pair;
    generate
        for (pair = 0; pair < 7; pair = pair + 1) begin : g_pair
            localparam integer LOW = {28'd0, PAIR_LOW[4 * pair +: 4]};
            localparam integer HIGH = {28'd0, PAIR_HIGH[4 * pair +: 4]};
            wire [3:0] low = magnitude_all[4 * LOW +: 4];
            wire [3:0] high = magnitude_all[4 * HIGH +: 4];
            wire       low_wins = low <= high;

            assign pairs_next[9 * pair +: 9] = low_wins ? {1'b0, high, low} : {1'b1, low, high};
        end
    endgenerate

    reg [62:0] pairs;
    reg [7:0]  singles;

    always @(posedge clock_pairs) begin
        pairs <= pairs_next;
        singles <= {magnitude_all[59:56], magnitude_all[55:52]};
    end

    // class minima
    function automatic [11:0] pair_triple;
        input [8:0] value;
        input [3:0] low;
        input [3:0] high;
        begin
            pair_triple = {value[8] ? high : low, value[7:0]};
        end
    endfunction

    wire [11:0] pair_0_3   = pair_triple(pairs[8:0], 4'd0, 4'd3);
    wire [11:0] pair_6_9   = pair_triple(pairs[17:9], 4'd6, 4'd9);
    wire [11:0] pair_12_15 = pair_triple(pairs[26:18], 4'd12, 4'd15);
    wire [11:0] pair_1_4   = pair_triple(pairs[35:27], 4'd1, 4'd4);
    wire [11:0] pair_7_10  = pair_triple(pairs[44:36], 4'd7, 4'd10);
    wire [11:0] pair_2_5   = pair_triple(pairs[53:45], 4'd2, 4'd5);
    wire [11:0] pair_8_11  = pair_triple(pairs[62:54], 4'd8, 4'd11);
    wire [11:0] single_13  = {4'd13, MAX, singles[3:0]};
    wire [11:0] single_14  = {4'd14, MAX, singles[7:4]};

    wire [11:0] class_0_next = merge(merge(pair_0_3, pair_6_9), pair_12_15);
    wire [11:0] class_1_next = merge(merge(pair_1_4, pair_7_10), single_13);
    wire [11:0] class_2_next = merge(merge(pair_2_5, pair_8_11), single_14);

    reg [11:0]  class_0;
    reg [11:0]  class_1;
    reg [11:0]  class_2;
    reg [143:0] extrinsic_second;
    reg [15:0]  hard_second;
    reg [1:0]   odd_second;

    always @(posedge clock_classes) begin
        class_0 <= class_0_next;
        class_1 <= class_1_next;
        class_2 <= class_2_next;
        extrinsic_second <= extrinsic_first;
        hard_second <= hard_first;
        odd_second <= odd_first;
    end

    // group minima: group A is one class, group B the other classes
    wire [2:0] class_in_b = mask_output[2:0];
    wire [8:0] key_0 = {~class_in_b[0], class_0[3:0], class_0[11:8]};
    wire [8:0] key_1 = {~class_in_b[1], class_1[3:0], class_1[11:8]};
    wire [8:0] key_2 = {~class_in_b[2], class_2[3:0], class_2[11:8]};
    wire       less_0_1 = key_0 < key_1;
    wire       less_0_2 = key_0 < key_2;
    wire       less_1_2 = key_1 < key_2;
    wire       wins_0 = less_0_1 & less_0_2;
    wire       wins_1 = ~less_0_1 & less_1_2;
    wire       wins_2 = ~less_0_2 & ~less_1_2;

    wire [3:0] candidate_0 = wins_0 ? class_0[7:4] : (class_in_b[0] ? class_0[3:0] : MAX);
    wire [3:0] candidate_1 = wins_1 ? class_1[7:4] : (class_in_b[1] ? class_1[3:0] : MAX);
    wire [3:0] candidate_2 = wins_2 ? class_2[7:4] : (class_in_b[2] ? class_2[3:0] : MAX);

    wire [11:0] winner = ({12{wins_0}} & class_0) | ({12{wins_1}} & class_1) | ({12{wins_2}} & class_2);
    wire [11:0] group_b_next = {winner[11:8], minimum(minimum(candidate_0, candidate_1), candidate_2), winner[3:0]};
    wire [11:0] group_a_next = ({12{~class_in_b[0]}} & class_0) | ({12{~class_in_b[1]}} & class_1) | ({12{~class_in_b[2]}} & class_2);

    wire [15:0] sign_second;

    generate
        for (column = 0; column < 16; column = column + 1) begin : g_sign
            assign sign_second[column] = extrinsic_second[9 * column + 8];
        end
    endgenerate

    reg [11:0] group_a;
    reg [11:0] group_b;
    reg [1:0]  beta;
    reg        product_a;
    reg        product_b;

    always @(posedge clock_groups) begin
        group_a <= group_a_next;
        group_b <= group_b_next;
        beta <= offset;
        product_a <= ^(sign_second & ~mask_output);
        product_b <= ^(sign_second & mask_output);
    end

    // new messages and posterior sums
    wire [3:0] min1_a = offset_minimum(group_a[3:0], beta);
    wire [3:0] min2_a = offset_minimum(group_a[7:4], beta);
    wire [3:0] min1_b = offset_minimum(group_b[3:0], beta);
    wire [3:0] min2_b = offset_minimum(group_b[7:4], beta);

    wire [143:0] sum_next;
    wire [15:0]  new_sign;

    generate
        for (column = 0; column < 16; column = column + 1) begin : g_sum
            wire       in_b = mask_output[column];
            wire       is_index = in_b ? (group_b[11:8] == column) : (group_a[11:8] == column);
            wire [3:0] magnitude = in_b ? (is_index ? min2_b : min1_b) : (is_index ? min2_a : min1_a);
            wire       negative = (in_b ? product_b : product_a) ^ sign_second[column];

            assign sum_next[9 * column +: 9] = add_small(extrinsic_second[9 * column +: 9], negative, magnitude);
            assign new_sign[column] = negative;
        end
    endgenerate

    assign new_state_a = {new_sign & ~mask_output, group_a[11:8], min2_a, min1_a};
    assign new_state_b = {new_sign & mask_output, group_b[11:8], min2_b, min1_b};

    reg [143:0] sum;
    reg [15:0]  hard_third;
    reg [1:0]   odd_third;

    always @(posedge clock_sums) begin
        sum <= sum_next;
        hard_third <= hard_second;
        odd_third <= odd_second;
    end

    // clipped posteriors and flags
    wire [15:0] clip;
    wire [15:0] change;

    generate
        for (column = 0; column < 16; column = column + 1) begin : g_clip
            wire [8:0] value = sum[9 * column +: 9];
            wire       above = ~value[8] & value[7];
            wire       below = value[8] & ~(value[7] & (value[6:0] != 7'd0));

            assign update[8 * column +: 8] = above ? 8'd127 : (below ? 8'h81 : value[7:0]);
            assign clip[column] = above | below;
            assign change[column] = value[8] ^ hard_third[column];
        end
    endgenerate

    assign odd_a = odd_third[0];
    assign odd_b = odd_third[1];
    assign sign_change = |change;
    assign clipped = |clip;

endmodule
