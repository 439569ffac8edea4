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
    input  wire         load_offset,
    input  wire [127:0] posterior,
    input  wire [27:0]  old_state_a,
    input  wire [27:0]  old_state_b,
    input  wire [15:0]  mask,
    input  wire [1:0]   offset,
    output wire [127:0] update,
    output wire [27:0]  new_state_a,
    output wire [27:0]  new_state_b,
    output wire         odd_a,
    output wire         odd_b,
    output wire         sign_change,
    output wire         saturated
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

    function automatic [3:0] least;
        input [3:0] first;
        input [3:0] second;
        input [3:0] third;
        reg         below_1_2;
        reg         below_1_3;
        reg         below_2_3;
        begin
            below_1_2 = first <= second;
            below_1_3 = first <= third;
            below_2_3 = second <= third;
            least = ({4{below_1_2 & below_1_3}} & first)
                  | ({4{~below_1_2 & below_2_3}} & second)
                  | ({4{~below_1_3 & ~below_2_3}} & third);
        end
    endfunction

    // Merge of three (min1, min2, idx) triples in column order. The new min2 is
    // the lesser of the winner's min2 and the least min1 of the other two.
    function automatic [11:0] merge;
        input [11:0] first;
        input [11:0] second;
        input [11:0] third;
        reg         below_1_2;
        reg         below_1_3;
        reg         below_2_3;
        reg   [2:0] wins;
        reg   [11:0] winner;
        reg   [3:0] runner;
        begin
            below_1_2 = first[3:0] <= second[3:0];
            below_1_3 = first[3:0] <= third[3:0];
            below_2_3 = second[3:0] <= third[3:0];
            wins = {~below_1_3 & ~below_2_3, ~below_1_2 & below_2_3, below_1_2 & below_1_3};
            winner = ({12{wins[0]}} & first) | ({12{wins[1]}} & second) | ({12{wins[2]}} & third);
            runner = ({4{wins[0]}} & (below_2_3 ? second[3:0] : third[3:0]))
                   | ({4{wins[1]}} & (below_1_3 ? first[3:0] : third[3:0]))
                   | ({4{wins[2]}} & (below_1_2 ? first[3:0] : second[3:0]));
            merge = {winner[11:8], minimum(winner[7:4], runner), winner[3:0]};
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
    reg [15:0]  input_mask;

    always @(posedge clock_input) begin
        input_posterior <= posterior;
        input_mask <= mask;
    end

    // Both candidate extrinsics are formed while the index compare settles, so
    // the compare only drives the final select.
    wire [143:0] extrinsic_next;
    wire [15:0]  hard;

    genvar column;
    generate
        for (column = 0; column < 16; column = column + 1) begin : g_extrinsic
            wire       in_b = input_mask[column];
            wire [3:0] old_index = in_b ? old_state_b[11:8] : old_state_a[11:8];
            wire [3:0] old_min1 = in_b ? old_state_b[3:0] : old_state_a[3:0];
            wire [3:0] old_min2 = in_b ? old_state_b[7:4] : old_state_a[7:4];
            wire       old_sign = in_b ? old_state_b[12 + column] : old_state_a[12 + column];
            wire [8:0] value = {input_posterior[8 * column + 7], input_posterior[8 * column +: 8]};
            wire [8:0] with_min1 = add_small(value, ~old_sign, old_min1);
            wire [8:0] with_min2 = add_small(value, ~old_sign, old_min2);

            assign extrinsic_next[9 * column +: 9] = (old_index == column) ? with_min2 : with_min1;
            assign hard[column] = input_posterior[8 * column + 7];
        end
    endgenerate

    reg [143:0] extrinsic_first;
    reg [15:0]  hard_first;
    reg [1:0]   odd_first;
    reg [15:0]  mask_first;

    always @(posedge clock_extrinsic) begin
        extrinsic_first <= extrinsic_next;
        hard_first <= hard;
        odd_first <= {^(hard & input_mask), ^(hard & ~input_mask)};
        mask_first <= input_mask;
    end

    // magnitudes and column pairs
    wire [63:0] magnitude_all;
    wire [15:0] outside;

    generate
        for (column = 0; column < 16; column = column + 1) begin : g_magnitude
            wire [8:0] q = extrinsic_first[9 * column +: 9];
            wire [3:0] negated = ~q[3:0] + 4'd1;
            wire       small_positive = ~q[8] & (q[7:4] == 4'd0);
            wire       small_negative = q[8] & (q[7:4] == 4'hF) & (q[3:0] != 4'd0);

            assign magnitude_all[4 * column +: 4] = small_positive ? q[3:0] : (small_negative ? negated : MAX);
            assign outside[column] = ~small_positive & ~small_negative;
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
    reg        saturated_pairs;

    always @(posedge clock_pairs) begin
        pairs <= pairs_next;
        singles <= {magnitude_all[59:56], magnitude_all[55:52]};
        saturated_pairs <= |outside;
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

    wire [11:0] class_0_next = merge(pair_0_3, pair_6_9, pair_12_15);
    wire [11:0] class_1_next = merge(pair_1_4, pair_7_10, single_13);
    wire [11:0] class_2_next = merge(pair_2_5, pair_8_11, single_14);

    reg [11:0]  class_0;
    reg [11:0]  class_1;
    reg [11:0]  class_2;
    reg [143:0] extrinsic_second;
    reg [15:0]  hard_second;
    reg [1:0]   odd_second;
    reg [15:0]  mask_second;

    always @(posedge clock_classes) begin
        class_0 <= class_0_next;
        class_1 <= class_1_next;
        class_2 <= class_2_next;
        extrinsic_second <= extrinsic_first;
        hard_second <= hard_first;
        odd_second <= odd_first;
        mask_second <= mask_first;
    end

    // offset, held for the whole decode
    reg [1:0] beta;

    always @(posedge clk) begin
        if (rst) begin
            beta <= 2'd1;
        end else if (load_offset) begin
            beta <= offset;
        end
    end

    // group minima: group A is one class, group B the other classes
    // The offset is taken off the class minima before the group select. It is
    // monotonic, so the least offset value is the offset of the least value,
    // and the index still comes from the raw minima.
    wire [2:0] class_in_b = mask_second[2:0];
    wire [8:0] key_0 = {~class_in_b[0], class_0[3:0], class_0[11:8]};
    wire [8:0] key_1 = {~class_in_b[1], class_1[3:0], class_1[11:8]};
    wire [8:0] key_2 = {~class_in_b[2], class_2[3:0], class_2[11:8]};
    wire       less_0_1 = key_0 < key_1;
    wire       less_0_2 = key_0 < key_2;
    wire       less_1_2 = key_1 < key_2;
    wire [2:0] wins = {~less_0_2 & ~less_1_2, ~less_0_1 & less_1_2, less_0_1 & less_0_2};

    wire [3:0] first_0 = offset_minimum(class_0[3:0], beta);
    wire [3:0] first_1 = offset_minimum(class_1[3:0], beta);
    wire [3:0] first_2 = offset_minimum(class_2[3:0], beta);
    wire [3:0] second_0 = offset_minimum(class_0[7:4], beta);
    wire [3:0] second_1 = offset_minimum(class_1[7:4], beta);
    wire [3:0] second_2 = offset_minimum(class_2[7:4], beta);

    // second minimum of group B for each class as the winner, chosen by the compare
    wire [3:0] other_0 = class_in_b[0] ? first_0 : MAX;
    wire [3:0] other_1 = class_in_b[1] ? first_1 : MAX;
    wire [3:0] other_2 = class_in_b[2] ? first_2 : MAX;
    wire [3:0] second_if_0 = least(second_0, other_1, other_2);
    wire [3:0] second_if_1 = least(other_0, second_1, other_2);
    wire [3:0] second_if_2 = least(other_0, other_1, second_2);
    wire [3:0] second_b = ({4{wins[0]}} & second_if_0) | ({4{wins[1]}} & second_if_1) | ({4{wins[2]}} & second_if_2);

    wire [3:0] first_b = ({4{wins[0]}} & first_0) | ({4{wins[1]}} & first_1) | ({4{wins[2]}} & first_2);
    wire [3:0] index_b = ({4{wins[0]}} & class_0[11:8]) | ({4{wins[1]}} & class_1[11:8]) | ({4{wins[2]}} & class_2[11:8]);
    wire [3:0] first_a = ({4{~class_in_b[0]}} & first_0) | ({4{~class_in_b[1]}} & first_1) | ({4{~class_in_b[2]}} & first_2);
    wire [3:0] second_a = ({4{~class_in_b[0]}} & second_0) | ({4{~class_in_b[1]}} & second_1) | ({4{~class_in_b[2]}} & second_2);
    wire [3:0] index_a = ({4{~class_in_b[0]}} & class_0[11:8]) | ({4{~class_in_b[1]}} & class_1[11:8]) | ({4{~class_in_b[2]}} & class_2[11:8]);

    // per column: holder of the group minimum and sign of the new message
    wire [15:0] sign_second;
    wire        product_a = ^(sign_second & ~mask_second);
    wire        product_b = ^(sign_second & mask_second);
    wire [15:0] holder_next;
    wire [15:0] negative_next;
    wire [11:0] class_index [0:2];

    assign class_index[0] = class_0;
    assign class_index[1] = class_1;
    assign class_index[2] = class_2;

    generate
        for (column = 0; column < 16; column = column + 1) begin : g_sign
            localparam integer CLASS = column % 3;

            assign sign_second[column] = extrinsic_second[9 * column + 8];
            assign holder_next[column] = (class_index[CLASS][11:8] == column) & (~mask_second[column] | wins[CLASS]);
            assign negative_next[column] = (mask_second[column] ? product_b : product_a) ^ sign_second[column];
        end
    endgenerate

    reg [3:0]  min1_a;
    reg [3:0]  min2_a;
    reg [3:0]  index_a_group;
    reg [3:0]  min1_b;
    reg [3:0]  min2_b;
    reg [3:0]  index_b_group;
    reg [15:0] holder;
    reg [15:0] new_sign;
    reg [15:0] mask_third;
    reg        saturated_groups;

    always @(posedge clock_groups) begin
        min1_a <= first_a;
        min2_a <= second_a;
        index_a_group <= index_a;
        min1_b <= first_b;
        min2_b <= second_b;
        index_b_group <= index_b;
        holder <= holder_next;
        new_sign <= negative_next;
        mask_third <= mask_second;
        saturated_groups <= saturated_pairs;
    end

    // new messages and posterior sums
    wire [143:0] sum_next;

    generate
        for (column = 0; column < 16; column = column + 1) begin : g_sum
            wire       in_b = mask_third[column];
            wire [3:0] magnitude = in_b ? (holder[column] ? min2_b : min1_b) : (holder[column] ? min2_a : min1_a);

            assign sum_next[9 * column +: 9] = add_small(extrinsic_second[9 * column +: 9], new_sign[column], magnitude);
        end
    endgenerate

    assign new_state_a = {new_sign & ~mask_third, index_a_group, min2_a, min1_a};
    assign new_state_b = {new_sign & mask_third, index_b_group, min2_b, min1_b};

    reg [143:0] sum;
    reg [15:0]  hard_third;
    reg [1:0]   odd_third;

    always @(posedge clock_sums) begin
        sum <= sum_next;
        hard_third <= hard_second;
        odd_third <= odd_second;
    end

    // Posteriors stay within -60 to 60, so the low byte of the sum is the update.
    wire [15:0] change;

    generate
        for (column = 0; column < 16; column = column + 1) begin : g_update
            assign update[8 * column +: 8] = sum[9 * column +: 8];
            assign change[column] = sum[9 * column + 8] ^ hard_third[column];
        end
    endgenerate

    assign odd_a = odd_third[0];
    assign odd_b = odd_third[1];
    assign sign_change = |change;
    assign saturated = saturated_groups;

endmodule
