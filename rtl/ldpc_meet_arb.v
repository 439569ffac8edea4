// Meeting-point arbiter and frame sequencer.
// Every accepted frame gets a timer that runs from its in_sof beat (cycle 0) and fires the
// pipeline starts, the unpacker start and the output count at fixed cycles. Two timers are enough
// because a frame's output ends before the frame after next arrives. The arbiter also decides
// early finish, holds both pipelines on a hazard, and keeps the counters for the ring.
module ldpc_meet_arb #(
    parameter CNU_COUNT = 4
) (
    input  wire         clk,
    input  wire         rst,

    // Input side
    input  wire         frame_accept,
    input  wire         frame_abort,
    input  wire         drop_beat,
    input  wire [1:0]   drop_frames,

    // Posterior hand-over between unpacker and loader
    input  wire         pos_loaded,
    input  wire [3:0]   pos_loaded_index,
    input  wire         pos_unpacked,
    input  wire [3:0]   pos_unpacked_index,
    output wire [11:0]  pos_free,

    input  wire         load_error,
    input  wire         unpack_error,
    input  wire         port_error,
    input  wire [1:0]   offset_in,

    // Pipeline control
    output reg          pa_start,
    output reg          pb_start,
    output reg  [1:0]   offset,
    output reg  [11:0]  hold,
    output reg  [11:0]  stop,
    output reg  [5:0]   stop_slot,

    // Pipeline A
    input  wire         pa_slot_done,
    input  wire [5:0]   pa_slot_index,
    input  wire         pa_slot_clean,
    input  wire [13:0]  pa_slot_odd,
    input  wire         pa_sat_step,
    input  wire         pa_busy,
    input  wire [15:0]  pa_read_hazard,

    // Pipeline B
    input  wire         pb_slot_done,
    input  wire [5:0]   pb_slot_index,
    input  wire         pb_slot_clean,
    input  wire [13:0]  pb_slot_odd,
    input  wire         pb_sat_step,
    input  wire         pb_busy,
    input  wire [15:0]  pb_read_hazard,

    // Unpacker
    output reg          unpack_start,
    output reg  [15:0]  unpack_status,

    // Counters for the ring
    output reg  [15:0]  frames_decoded,
    output reg  [15:0]  frames_converged,
    output reg  [15:0]  frames_dropped,
    output reg  [15:0]  beats_dropped,
    output reg  [15:0]  hazard_count,
    output reg  [15:0]  saturation_count,
    output reg  [13:0]  syndrome,
    output reg  [15:0]  last_status
);

    localparam T = 1152 / CNU_COUNT;
    localparam A0 = 3136 - 2 * T;
    localparam B0 = 3137;
    localparam F = 3256 + 48 * T;

    // Timer values one cycle ahead of each event
    localparam [14:0] A_START_DUE = 15'(A0 - 5);
    localparam [14:0] B_START_DUE = 15'(B0 - 5);
    localparam [14:0] UNPACK_DUE = 15'(F - 10);
    localparam [14:0] OUTPUT_DUE = 15'(F - 1);

    // Frame timers, counting cycles from the in_sof beat
    reg [1:0]  frame_active;
    reg [14:0] frame_timer [0:1];
    reg [7:0]  frame_number [0:1];
    reg        newest;
    reg [7:0]  accept_count;

    wire [1:0] a_start_due;
    wire [1:0] b_start_due;
    wire [1:0] unpack_due;
    wire [1:0] output_due;
    wire [1:0] a_started;

    genvar f;
    generate
        for (f = 0; f < 2; f = f + 1) begin : g_frame
            assign a_start_due[f] = frame_active[f] & (frame_timer[f] == A_START_DUE);
            assign b_start_due[f] = frame_active[f] & (frame_timer[f] == B_START_DUE);
            assign unpack_due[f] = frame_active[f] & (frame_timer[f] == UNPACK_DUE);
            assign output_due[f] = frame_active[f] & (frame_timer[f] == OUTPUT_DUE);
            assign a_started[f] = frame_active[f] & (frame_timer[f] > A_START_DUE);

            always @(posedge clk) begin
                if (rst) begin
                    frame_active[f] <= 1'b0;
                    frame_timer[f] <= 15'd0;
                    frame_number[f] <= 8'd0;
                end else if (frame_accept & (newest != f)) begin
                    frame_active[f] <= 1'b1;
                    frame_timer[f] <= 15'd3;
                    frame_number[f] <= accept_count;
                end else if ((frame_abort & (newest == f)) | output_due[f]) begin
                    frame_active[f] <= 1'b0;
                end else if (frame_active[f]) begin
                    frame_timer[f] <= frame_timer[f] + 15'd1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            newest <= 1'b1;
            accept_count <= 8'd0;
        end else if (frame_accept) begin
            newest <= !newest;
            accept_count <= accept_count + 8'd1;
        end
    end

    // Early finish over six clean slots of both pipelines
    reg       a_result_new;
    reg [5:0] a_result_slot;
    reg       a_result_clean;
    reg       b_result_new;
    reg [5:0] b_result_slot;
    reg       b_result_clean;
    reg [2:0] clean_run;
    reg       finished;
    reg [5:0] finish_slot;

    wire       a_new = pa_slot_done | a_result_new;
    wire [5:0] a_slot = pa_slot_done ? pa_slot_index : a_result_slot;
    wire       a_clean = pa_slot_done ? pa_slot_clean : a_result_clean;
    wire       b_new = pb_slot_done | b_result_new;
    wire [5:0] b_slot = pb_slot_done ? pb_slot_index : b_result_slot;
    wire       b_clean = pb_slot_done ? pb_slot_clean : b_result_clean;
    wire       pair_ready = (pa_slot_done | pb_slot_done) & a_new & b_new & (a_slot == b_slot);
    wire       pair_clean = a_clean & b_clean;
    wire [2:0] clean_run_next = !pair_clean ? 3'd0 : (clean_run == 3'd6) ? 3'd6 : clean_run + 3'd1;
    wire       finish_now = pair_ready & !finished & (clean_run_next == 3'd6) & (a_slot >= 6'd7) & (a_slot <= 6'd47);

    always @(posedge clk) begin
        if (rst | pa_start) begin
            a_result_new <= 1'b0;
            a_result_slot <= 6'd0;
            a_result_clean <= 1'b0;
            b_result_new <= 1'b0;
            b_result_slot <= 6'd0;
            b_result_clean <= 1'b0;
            clean_run <= 3'd0;
        end else begin
            a_result_new <= a_new & !pair_ready;
            a_result_slot <= a_slot;
            a_result_clean <= a_clean;
            b_result_new <= b_new & !pair_ready;
            b_result_slot <= b_slot;
            b_result_clean <= b_clean;
            if (pair_ready) begin
                clean_run <= clean_run_next;
            end
        end
    end

    // Stop for early finish, or for a frame aborted after pipeline A started
    wire abort_running = frame_abort & a_started[newest];

    always @(posedge clk) begin
        if (rst) begin
            stop <= 12'd0;
            stop_slot <= 6'd0;
            finished <= 1'b0;
            finish_slot <= 6'd0;
        end else begin
            stop <= {12{finish_now | abort_running}};
            stop_slot <= finish_now ? a_slot : 6'd0;
            if (pa_start) begin
                finished <= 1'b0;
            end else if (finish_now) begin
                finished <= 1'b1;
                finish_slot <= a_slot;
            end
        end
    end

    // Per-position syndrome of the frame
    function automatic [13:0] a_positions(input [5:0] slot);
        reg [2:0] group;
        begin
            group = 3'(slot % 6'd6);
            a_positions = (group == 3'd0) ? 14'b00000000000011 : (14'd1 << (group + 3'd1));
        end
    endfunction

    function automatic [13:0] b_positions(input [5:0] slot);
        reg [2:0] group;
        begin
            group = 3'((slot - 6'd2) % 6'd6);
            b_positions = (group == 3'd0) ? 14'b11000000000000 : (14'd1 << (4'd12 - group));
        end
    endfunction

    reg  [13:0] frame_syndrome;
    wire        a_counts = pa_slot_done & (!finished | (pa_slot_index <= finish_slot));
    wire        b_counts = pb_slot_done & (!finished | (pb_slot_index <= finish_slot));
    wire [13:0] a_mask = a_counts ? a_positions(pa_slot_index) : 14'd0;
    wire [13:0] b_mask = b_counts ? b_positions(pb_slot_index) : 14'd0;

    always @(posedge clk) begin
        if (rst | pa_start) begin
            frame_syndrome <= 14'd0;
        end else begin
            frame_syndrome <= (frame_syndrome & ~a_mask & ~b_mask) | (pa_slot_odd & a_mask) | (pb_slot_odd & b_mask);
        end
    end

    // Saturated extrinsics of the frame, taken from kept slots only
    reg a_slot_saturated;
    reg b_slot_saturated;
    reg frame_saturated;

    always @(posedge clk) begin
        if (rst | pa_start) begin
            a_slot_saturated <= 1'b0;
            b_slot_saturated <= 1'b0;
            frame_saturated <= 1'b0;
        end else begin
            a_slot_saturated <= !pa_slot_done & (a_slot_saturated | pa_sat_step);
            b_slot_saturated <= !pb_slot_done & (b_slot_saturated | pb_sat_step);
            if ((a_counts & (a_slot_saturated | pa_sat_step)) | (b_counts & (b_slot_saturated | pb_sat_step))) begin
                frame_saturated <= 1'b1;
            end
        end
    end

    // Pipeline starts, offset latched with pipeline A's start
    always @(posedge clk) begin
        if (rst) begin
            pa_start <= 1'b0;
            pb_start <= 1'b0;
            offset <= 2'd1;
        end else begin
            pa_start <= |a_start_due;
            pb_start <= |b_start_due;
            if (|a_start_due) begin
                offset <= offset_in;
            end
        end
    end

    // Status and output start
    wire [2:0] sweep_index = 3'(finish_slot / 6'd6);
    wire [3:0] sweeps_kept = finished ? ({1'b0, sweep_index} + 4'd1) : 4'd8;
    wire       unpack_frame = unpack_due[1];

    always @(posedge clk) begin
        if (rst) begin
            unpack_start <= 1'b0;
            unpack_status <= 16'd0;
        end else begin
            unpack_start <= |unpack_due;
            if (|unpack_due) begin
                unpack_status <= {finished, 3'd0, sweeps_kept, frame_number[unpack_frame]};
            end
        end
    end

    // Hazard compare, made per column next to the lanes, registered once and
    // held for two cycles
    wire [15:0] column_hazard = pa_read_hazard | pb_read_hazard;

    // Hold and stop go out as six equal copies per pipeline, each placed near its users.
    reg hazard;

    always @(posedge clk) begin
        if (rst) begin
            hazard <= 1'b0;
            hold <= 12'd0;
        end else begin
            hazard <= |column_hazard;
            hold <= {12{(|column_hazard) | hazard}};
        end
    end

    // Posterior positions still holding a frame for the unpacker
    reg [11:0] pos_owned;
    reg [11:0] pos_loaded_newest;

    always @(posedge clk) begin
        if (rst) begin
            pos_owned <= 12'd0;
            pos_loaded_newest <= 12'd0;
        end else begin
            if (frame_abort) begin
                pos_owned <= pos_owned & ~pos_loaded_newest;
            end else begin
                pos_owned <= (pos_owned | (pos_loaded ? (12'd1 << pos_loaded_index) : 12'd0)) & ~(pos_unpacked ? (12'd1 << pos_unpacked_index) : 12'd0);
            end
            if (frame_accept) begin
                pos_loaded_newest <= 12'd0;
            end else if (pos_loaded) begin
                pos_loaded_newest <= pos_loaded_newest | (12'd1 << pos_loaded_index);
            end
        end
    end

    assign pos_free = ~pos_owned;

    // Counters
    wire output_started = |output_due;
    wire schedule_error = hazard | port_error | load_error | unpack_error;

    always @(posedge clk) begin
        if (rst) begin
            frames_decoded <= 16'd0;
            frames_converged <= 16'd0;
            frames_dropped <= 16'd0;
            beats_dropped <= 16'd0;
            hazard_count <= 16'd0;
            saturation_count <= 16'd0;
            syndrome <= 14'd0;
            last_status <= 16'd0;
        end else begin
            if (output_started) begin
                frames_decoded <= frames_decoded + 16'd1;
                frames_converged <= frames_converged + {15'd0, unpack_status[15]};
                saturation_count <= saturation_count + {15'd0, frame_saturated};
                syndrome <= frame_syndrome;
                last_status <= unpack_status;
            end
            frames_dropped <= frames_dropped + {14'd0, drop_frames};
            if (drop_beat & (beats_dropped != 16'hFFFF)) begin
                beats_dropped <= beats_dropped + 16'd1;
            end
            if (schedule_error & (hazard_count != 16'hFFFF)) begin
                hazard_count <= hazard_count + 16'd1;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (!rst && (hazard || port_error)) begin
            $error("ldpc_meet_arb: posterior schedule breach (hazard %b, port %b)", hazard, port_error);
        end
        if (!rst && ((pa_start && pa_busy) || (pb_start && pb_busy))) begin
            $error("ldpc_meet_arb: pipeline started before it drained");
        end
    end
`endif

endmodule
