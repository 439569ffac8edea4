// Fagnano-LDPC decoder tile
module ldpc_tile #(
    parameter CNU_COUNT = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] in_data,
    input  wire        in_valid,
    input  wire        in_sof,
    output wire [63:0] out_data,
    output wire        out_valid,
    output wire        out_sof,
    output wire [15:0] out_status,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in,
    output wire        ring_out,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Scan chains are stitched after placement
    assign scan_out = 16'd0;

    // Not read by the logic: the test pins until scan insertion, and the spare input bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] unused_inputs = {test_mode, scan_in, in_data[63:60]};
    /* verilator lint_on UNUSEDSIGNAL */

    // Resets
    wire rst;
    wire ring_rst;

    ldpc_reset_sync u_rst_sync (
        .clk      (clk),
        .rst_n_in (rst_n),
        .rst_out  (rst)
    );

    ldpc_reset_sync u_ring_rst_sync (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .rst_out  (ring_rst)
    );

    // Packer and loader
    wire         frame_accept;
    wire         frame_abort;
    wire         drop_beat;
    wire [1:0]   drop_frames;
    wire [11:0]  pos_free;
    wire         pos_loaded;
    wire [3:0]   pos_loaded_index;
    wire         load_error;
    wire         ld_req;
    wire [17:0]  ld_macro;
    wire [5:0]   ld_addr;
    wire [255:0] ld_wdata;
    wire         ld_grant;

    ldpc_in_packer #(
        .CNU_COUNT (CNU_COUNT)
    ) u_in_packer (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .in_data          (in_data[59:0]),
        .in_valid         (in_valid),
        .in_sof           (in_sof),
        .frame_accept     (frame_accept),
        .frame_abort      (frame_abort),
        .drop_beat        (drop_beat),
        .drop_frames      (drop_frames),
        .pos_free         (pos_free),
        .pos_loaded       (pos_loaded),
        .pos_loaded_index (pos_loaded_index),
        .ld_req           (ld_req),
        .ld_macro         (ld_macro),
        .ld_addr          (ld_addr),
        .ld_wdata         (ld_wdata),
        .ld_grant         (ld_grant),
        .load_error       (load_error)
    );

    // Pipeline control
    wire       pa_start;
    wire       pb_start;
    wire [1:0] offset;
    wire [11:0] hold;
    wire [11:0] stop;
    wire [5:0] stop_slot;

    // Pipeline A
    wire          pa_slot_done;
    wire [5:0]    pa_slot_index;
    wire          pa_slot_clean;
    wire [13:0]   pa_slot_odd;
    wire          pa_sat_step;
    wire          pa_busy;
    wire [15:0]   pa_next_rd_valid;
    wire [63:0]   pa_next_rd_pos;
    wire [47:0]   pa_next_rd_word;
    wire [15:0]   pa_read_hazard;
    wire [15:0]   pa_post_req;
    wire [15:0]   pa_post_we;
    wire [63:0]   pa_post_pos;
    wire [47:0]   pa_post_word;
    wire [15:0]   pa_post_overflow;
    wire [95:0]   pa_post_address;
    wire [4095:0] pa_post_wdata;
    wire [4095:0] pa_post_rdata;
    wire [15:0]   pa_post_grant;
    wire [7:0]    pa_st_ce;
    wire [7:0]    pa_st_we;
    wire [63:0]   pa_st_addr;
    wire [511:0]  pa_st_wdata;
    wire [511:0]  pa_st_rdata;

    ldpc_cn_pipe #(
        .CNU_COUNT (CNU_COUNT),
        .PIPE      (0)
    ) u_pipe_a (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .start         (pa_start),
        .offset        (offset),
        .hold          (hold[5:0]),
        .stop          (stop[5:0]),
        .stop_slot     (stop_slot),
        .slot_done     (pa_slot_done),
        .slot_index    (pa_slot_index),
        .slot_clean    (pa_slot_clean),
        .slot_odd      (pa_slot_odd),
        .sat_step      (pa_sat_step),
        .busy          (pa_busy),
        .next_rd_valid (pa_next_rd_valid),
        .next_rd_pos   (pa_next_rd_pos),
        .next_rd_word  (pa_next_rd_word),
        .other_rd_valid (pb_next_rd_valid),
        .other_rd_pos  (pb_next_rd_pos),
        .other_rd_word (pb_next_rd_word),
        .read_hazard   (pa_read_hazard),
        .post_req      (pa_post_req),
        .post_we       (pa_post_we),
        .post_pos      (pa_post_pos),
        .post_word     (pa_post_word),
        .post_overflow (pa_post_overflow),
        .post_address  (pa_post_address),
        .post_wdata    (pa_post_wdata),
        .post_rdata    (pa_post_rdata),
        .post_grant    (pa_post_grant),
        .st_ce         (pa_st_ce),
        .st_we         (pa_st_we),
        .st_addr       (pa_st_addr),
        .st_wdata      (pa_st_wdata),
        .st_rdata      (pa_st_rdata)
    );

    // Pipeline B
    wire          pb_slot_done;
    wire [5:0]    pb_slot_index;
    wire          pb_slot_clean;
    wire [13:0]   pb_slot_odd;
    wire          pb_sat_step;
    wire          pb_busy;
    wire [15:0]   pb_next_rd_valid;
    wire [63:0]   pb_next_rd_pos;
    wire [47:0]   pb_next_rd_word;
    wire [15:0]   pb_read_hazard;
    wire [15:0]   pb_post_req;
    wire [15:0]   pb_post_we;
    wire [63:0]   pb_post_pos;
    wire [47:0]   pb_post_word;
    wire [15:0]   pb_post_overflow;
    wire [95:0]   pb_post_address;
    wire [4095:0] pb_post_wdata;
    wire [4095:0] pb_post_rdata;
    wire [15:0]   pb_post_grant;
    wire [7:0]    pb_st_ce;
    wire [7:0]    pb_st_we;
    wire [63:0]   pb_st_addr;
    wire [511:0]  pb_st_wdata;
    wire [511:0]  pb_st_rdata;

    ldpc_cn_pipe #(
        .CNU_COUNT (CNU_COUNT),
        .PIPE      (1)
    ) u_pipe_b (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .start         (pb_start),
        .offset        (offset),
        .hold          (hold[11:6]),
        .stop          (stop[11:6]),
        .stop_slot     (stop_slot),
        .slot_done     (pb_slot_done),
        .slot_index    (pb_slot_index),
        .slot_clean    (pb_slot_clean),
        .slot_odd      (pb_slot_odd),
        .sat_step      (pb_sat_step),
        .busy          (pb_busy),
        .next_rd_valid (pb_next_rd_valid),
        .next_rd_pos   (pb_next_rd_pos),
        .next_rd_word  (pb_next_rd_word),
        .other_rd_valid (pa_next_rd_valid),
        .other_rd_pos  (pa_next_rd_pos),
        .other_rd_word (pa_next_rd_word),
        .read_hazard   (pb_read_hazard),
        .post_req      (pb_post_req),
        .post_we       (pb_post_we),
        .post_pos      (pb_post_pos),
        .post_word     (pb_post_word),
        .post_overflow (pb_post_overflow),
        .post_address  (pb_post_address),
        .post_wdata    (pb_post_wdata),
        .post_rdata    (pb_post_rdata),
        .post_grant    (pb_post_grant),
        .st_ce         (pb_st_ce),
        .st_we         (pb_st_we),
        .st_addr       (pb_st_addr),
        .st_wdata      (pb_st_wdata),
        .st_rdata      (pb_st_rdata)
    );

    // Edge memory
    wire [17:0]  up_req;
    wire [107:0] up_addr;
    wire [17:0]  up_grant;
    wire [575:0] post_sign;
    wire         port_error;

    ldpc_edge_mem u_edge_mem (
        .clk           (clk),
        .rst           (rst),
        .pa_post_req   (pa_post_req),
        .pa_post_we    (pa_post_we),
        .pa_post_pos   (pa_post_pos),
        .pa_post_word  (pa_post_word),
        .pa_post_overflow (pa_post_overflow),
        .pa_post_address (pa_post_address),
        .pa_post_wdata (pa_post_wdata),
        .pa_post_rdata (pa_post_rdata),
        .pa_post_grant (pa_post_grant),
        .pa_st_ce      (pa_st_ce),
        .pa_st_we      (pa_st_we),
        .pa_st_addr    (pa_st_addr),
        .pa_st_wdata   (pa_st_wdata),
        .pa_st_rdata   (pa_st_rdata),
        .pb_post_req   (pb_post_req),
        .pb_post_we    (pb_post_we),
        .pb_post_pos   (pb_post_pos),
        .pb_post_word  (pb_post_word),
        .pb_post_overflow (pb_post_overflow),
        .pb_post_address (pb_post_address),
        .pb_post_wdata (pb_post_wdata),
        .pb_post_rdata (pb_post_rdata),
        .pb_post_grant (pb_post_grant),
        .pb_st_ce      (pb_st_ce),
        .pb_st_we      (pb_st_we),
        .pb_st_addr    (pb_st_addr),
        .pb_st_wdata   (pb_st_wdata),
        .pb_st_rdata   (pb_st_rdata),
        .up_req        (up_req),
        .up_addr       (up_addr),
        .up_grant      (up_grant),
        .post_sign     (post_sign),
        .ld_req        (ld_req),
        .ld_macro      (ld_macro),
        .ld_addr       (ld_addr),
        .ld_wdata      (ld_wdata),
        .ld_grant      (ld_grant),
        .port_error    (port_error)
    );

    // Meeting-point arbiter
    wire        unpack_start;
    wire [15:0] unpack_status;
    wire        pos_unpacked;
    wire [3:0]  pos_unpacked_index;
    wire        unpack_error;
    wire [1:0]  offset_clk;
    wire [15:0] frames_decoded;
    wire [15:0] frames_converged;
    wire [15:0] frames_dropped;
    wire [15:0] beats_dropped;
    wire [15:0] hazard_count;
    wire [15:0] saturation_count;
    wire [13:0] syndrome;
    wire [15:0] last_status;

    ldpc_meet_arb #(
        .CNU_COUNT (CNU_COUNT)
    ) u_meet_arb (
        .clk                (clk),
        .rst                (rst),
        .frame_accept       (frame_accept),
        .frame_abort        (frame_abort),
        .drop_beat          (drop_beat),
        .drop_frames        (drop_frames),
        .pos_loaded         (pos_loaded),
        .pos_loaded_index   (pos_loaded_index),
        .pos_unpacked       (pos_unpacked),
        .pos_unpacked_index (pos_unpacked_index),
        .pos_free           (pos_free),
        .load_error         (load_error),
        .unpack_error       (unpack_error),
        .port_error         (port_error),
        .offset_in          (offset_clk),
        .pa_start           (pa_start),
        .pb_start           (pb_start),
        .offset             (offset),
        .hold               (hold),
        .stop               (stop),
        .stop_slot          (stop_slot),
        .pa_slot_done       (pa_slot_done),
        .pa_slot_index      (pa_slot_index),
        .pa_slot_clean      (pa_slot_clean),
        .pa_slot_odd        (pa_slot_odd),
        .pa_sat_step        (pa_sat_step),
        .pa_busy            (pa_busy),
        .pa_read_hazard     (pa_read_hazard),
        .pb_slot_done       (pb_slot_done),
        .pb_slot_index      (pb_slot_index),
        .pb_slot_clean      (pb_slot_clean),
        .pb_slot_odd        (pb_slot_odd),
        .pb_sat_step        (pb_sat_step),
        .pb_busy            (pb_busy),
        .pb_read_hazard     (pb_read_hazard),
        .unpack_start       (unpack_start),
        .unpack_status      (unpack_status),
        .frames_decoded     (frames_decoded),
        .frames_converged   (frames_converged),
        .frames_dropped     (frames_dropped),
        .beats_dropped      (beats_dropped),
        .hazard_count       (hazard_count),
        .saturation_count   (saturation_count),
        .syndrome           (syndrome),
        .last_status        (last_status)
    );

    // Output unpacker
    ldpc_out_unpack u_out_unpack (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .start          (unpack_start),
        .status         (unpack_status),
        .up_req         (up_req),
        .up_addr        (up_addr),
        .up_grant       (up_grant),
        .post_sign      (post_sign),
        .pos_done       (pos_unpacked),
        .pos_done_index (pos_unpacked_index),
        .unpack_error   (unpack_error),
        .out_data       (out_data),
        .out_valid      (out_valid),
        .out_sof        (out_sof),
        .out_status     (out_status)
    );

    // Register ring node
    ldpc_ring_node #(
        .CNU_COUNT (CNU_COUNT)
    ) u_ring_node (
        .ring_clk         (ring_clk),
        .ring_rst         (ring_rst),
        .ring_in          (ring_in),
        .ring_out         (ring_out),
        .clk              (clk),
        .rst              (rst),
        .offset_clk       (offset_clk),
        .frames_decoded   (frames_decoded),
        .frames_converged (frames_converged),
        .frames_dropped   (frames_dropped),
        .beats_dropped    (beats_dropped),
        .hazard_count     (hazard_count),
        .saturation_count (saturation_count),
        .syndrome         (syndrome),
        .last_status      (last_status)
    );

endmodule
