// Register ring node with the offset and the counter snapshot crossing to and from clk.
// A packet is collected bit by bit and, when its 30th bit arrives, loaded changed or unchanged
// into the output shift register, so every bit leaves exactly 30 ring_clk cycles after it came.
// One four-phase handshake carries the offset to clk and a counter snapshot back, over and over.
module ldpc_ring_node #(
    parameter CNU_COUNT = 4
) (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        ring_in,
    output wire        ring_out,

    input  wire        clk,
    input  wire        rst,
    output reg  [1:0]  offset_clk,

    input  wire [15:0] frames_decoded,
    input  wire [15:0] frames_converged,
    input  wire [15:0] frames_dropped,
    input  wire [15:0] beats_dropped,
    input  wire [15:0] hazard_count,
    input  wire [15:0] saturation_count,
    input  wire [13:0] syndrome,
    input  wire [15:0] last_status
);

    localparam [15:0] ID_VALUE = 16'h4C00 + 16'(CNU_COUNT);

    // Packet collection
    reg        receiving;
    reg [4:0]  bit_count;
    reg [28:0] packet_bits;

    wire last_bit = receiving & (bit_count == 5'd29);

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            receiving <= 1'b0;
            bit_count <= 5'd0;
            packet_bits <= 29'd0;
        end else begin
            if (!receiving) begin
                if (ring_in) begin
                    receiving <= 1'b1;
                    bit_count <= 5'd1;
                    packet_bits <= {1'b1, 28'd0};
                end
            end else if (last_bit) begin
                receiving <= 1'b0;
                bit_count <= 5'd0;
            end else begin
                bit_count <= bit_count + 5'd1;
                packet_bits <= {ring_in, packet_bits[28:1]};
            end
        end
    end

    // Packet fields
    wire        packet_write = packet_bits[1];
    wire [6:0]  packet_hops = packet_bits[8:2];
    wire [3:0]  packet_address = packet_bits[12:9];
    wire [15:0] packet_data = packet_bits[28:13];

    // Register file
    reg  [1:0]  control_offset;
    reg  [15:0] copy_frames_decoded;
    reg  [15:0] copy_frames_converged;
    reg  [15:0] copy_frames_dropped;
    reg  [15:0] copy_beats_dropped;
    reg  [15:0] copy_hazard_count;
    reg  [15:0] copy_saturation_count;
    reg  [13:0] copy_syndrome;
    reg  [15:0] copy_last_status;
    reg  [15:0] read_value;

    always @(*) begin
        case (packet_address)
            4'h0:    read_value = ID_VALUE;
            4'h1:    read_value = {14'd0, control_offset};
            4'h2:    read_value = copy_frames_decoded;
            4'h3:    read_value = copy_frames_converged;
            4'h4:    read_value = copy_frames_dropped;
            4'h5:    read_value = copy_beats_dropped;
            4'h6:    read_value = copy_hazard_count;
            4'h7:    read_value = copy_saturation_count;
            4'h8:    read_value = {2'd0, copy_syndrome};
            4'h9:    read_value = copy_last_status;
            default: read_value = 16'd0;
        endcase
    end

    // Packet as it leaves, chosen by the done bit that arrives last
    wire        target = (packet_hops == 7'd0);
    wire [29:0] packet_passed = {1'b0, packet_data, packet_address, packet_hops - 7'd1, packet_write, 1'b1};
    wire [29:0] packet_served = {1'b1, packet_write ? packet_data : read_value, packet_address, packet_hops, packet_write, 1'b1};
    wire [29:0] packet_done = {1'b1, packet_bits};
    wire [29:0] packet_out = ring_in ? packet_done : target ? packet_served : packet_passed;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            control_offset <= 2'd1;
        end else if (last_bit & !ring_in & target & packet_write & (packet_address == 4'h1)) begin
            control_offset <= packet_data[1:0];
        end
    end

    // Output shift register
    reg [29:0] out_shift;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            out_shift <= 30'd0;
        end else if (last_bit) begin
            out_shift <= packet_out;
        end else begin
            out_shift <= {1'b0, out_shift[29:1]};
        end
    end

    assign ring_out = out_shift[0];

    // Handshake, ring side
    reg        request;
    reg [1:0]  offset_held;
    wire       acknowledge_ring;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            request <= 1'b0;
        end else if (!request & !acknowledge_ring) begin
            request <= 1'b1;
        end else if (request & acknowledge_ring) begin
            request <= 1'b0;
        end
    end

    // Held while the request is high, so no reset
    always @(posedge ring_clk) begin
        if (!request & !acknowledge_ring) begin
            offset_held <= control_offset;
        end
    end

    // Handshake, clk side
    reg         acknowledge;
    wire        request_clk;
    reg  [15:0] snap_frames_decoded;
    reg  [15:0] snap_frames_converged;
    reg  [15:0] snap_frames_dropped;
    reg  [15:0] snap_beats_dropped;
    reg  [15:0] snap_hazard_count;
    reg  [15:0] snap_saturation_count;
    reg  [13:0] snap_syndrome;
    reg  [15:0] snap_last_status;

    ldpc_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_clk)
    );

    ldpc_sync u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_ring)
    );

    always @(posedge clk) begin
        if (rst) begin
            acknowledge <= 1'b0;
            offset_clk <= 2'd1;
        end else if (request_clk & !acknowledge) begin
            acknowledge <= 1'b1;
            offset_clk <= offset_held;
        end else if (!request_clk & acknowledge) begin
            acknowledge <= 1'b0;
        end
    end

    // Snapshot registers hold still while the ring copies them, so no reset
    always @(posedge clk) begin
        if (request_clk & !acknowledge) begin
            snap_frames_decoded <= frames_decoded;
            snap_frames_converged <= frames_converged;
            snap_frames_dropped <= frames_dropped;
            snap_beats_dropped <= beats_dropped;
            snap_hazard_count <= hazard_count;
            snap_saturation_count <= saturation_count;
            snap_syndrome <= syndrome;
            snap_last_status <= last_status;
        end
    end

    // Counter copies in the ring domain
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            copy_frames_decoded <= 16'd0;
            copy_frames_converged <= 16'd0;
            copy_frames_dropped <= 16'd0;
            copy_beats_dropped <= 16'd0;
            copy_hazard_count <= 16'd0;
            copy_saturation_count <= 16'd0;
            copy_syndrome <= 14'd0;
            copy_last_status <= 16'd0;
        end else if (request & acknowledge_ring) begin
            copy_frames_decoded <= snap_frames_decoded;
            copy_frames_converged <= snap_frames_converged;
            copy_frames_dropped <= snap_frames_dropped;
            copy_beats_dropped <= snap_beats_dropped;
            copy_hazard_count <= snap_hazard_count;
            copy_saturation_count <= snap_saturation_count;
            copy_syndrome <= snap_syndrome;
            copy_last_status <= snap_last_status;
        end
    end

endmodule
