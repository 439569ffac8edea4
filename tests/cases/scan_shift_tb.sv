// Scan shift testbench for the stitched tile netlist
//
// Every chain is shifted with random bits until the longest chain is full
// and then for CHECKED_CYCLES more, in which every flop of the chain map
// must hold the bit that entered its chain as many cycles ago as its
// position, inverted where the map says so. The chain data and the flop
// checks come from scan_shift_chains.svh, which scripts/scan_shift_check
// writes from the map.

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD_NS = 10.0;
    localparam int CHECKED_CYCLES = 64;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [63:0] in_data = '0;
    logic        in_valid = 1'b0;
    logic        in_sof = 1'b0;
    logic [63:0] out_data;
    logic        out_valid;
    logic        out_sof;
    logic [15:0] out_status;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        ring_in = 1'b0;
    logic        ring_out;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    ldpc_tile dut (.*);

    `include "scan_shift_chains.svh"

    localparam int TOTAL_CYCLES = LONGEST_CHAIN + CHECKED_CYCLES;

    bit history [CHAIN_COUNT][TOTAL_CYCLES];
    int errors = 0;
    int checks = 0;

    // xorshift32, so that every simulator draws the same bits
    bit [31:0] state = SEED;
    function automatic bit next_bit();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[0];
    endfunction

    function automatic void check_flop(int chain, int position, bit inverted, int cycle,
                                       logic observed, string name);
        logic expected;
        expected = ~(history[chain][cycle - position] ^ inverted);
        checks++;
        if (observed !== expected) begin
            errors++;
            if (errors <= 20) begin
                $display("SCAN MISMATCH cycle %0d chain %0d position %0d %s: QN %b, expected %b",
                         cycle, chain, position, name, observed, expected);
            end
        end
    endfunction

    function automatic void check_output(int chain, int cycle);
        logic expected;
        expected = ~(history[chain][cycle - (CHAIN_LENGTH[chain] - 1)]
                     ^ LAST_INVERTED[chain]);
        checks++;
        if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
                $display("SCAN MISMATCH cycle %0d scan_out[%0d]: %b, expected %b",
                         cycle, chain, scan_out[chain], expected);
            end
        end
    endfunction

    initial begin
        for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                history[chain][cycle] = next_bit();
                scan_in[chain] = history[chain][cycle];
            end
            #(PERIOD_NS / 2);
            clk = 1'b1;
            ring_clk = 1'b1;
            #(PERIOD_NS / 2);
            clk = 1'b0;
            ring_clk = 1'b0;
            if (cycle >= LONGEST_CHAIN) begin
                check_chains(cycle);
                for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                    check_output(chain, cycle);
                end
            end
        end

        $display("SCAN SHIFT %0d chains, %0d cycles, %0d checks, %0d errors",
                 CHAIN_COUNT, TOTAL_CYCLES, checks, errors);
        if (errors == 0 && checks > 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
