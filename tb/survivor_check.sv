// ------------------------------------------------------------------
// survivor_check.sv
// Bank pair gate check, bound into the histogram
// ------------------------------------------------------------------

`timescale 1ns/1ps

// ==================================================================
// Pair gate check
// ==================================================================

// A pair's SRAM clock may rise only at an edge where the pair is accessed
// on either port, or where an out-of-tile coincidence of the pair's parity
// stands at E0 in place of the bin read that was predicted for it. An edge
// with an access must never be gated off. The first edge after the reset
// is released is exempt, since the enable resets open.
module survivor_pair_gate_check (
    input wire clk,
    input wire rst_n,
    input wire test_enable,
    input wire bin_drop,
    input wire bin_parity,
    input wire pair_clock_0,
    input wire pair_clock_1
);

    localparam int REPORTED = 3;

    wire [1:0] access;
    wire [1:0] enable;

    assign access[0] = (|g_pair[0].read_enable) | (|g_pair[0].write_enable);
    assign access[1] = (|g_pair[1].read_enable) | (|g_pair[1].write_enable);
    assign enable[0] = g_pair[0].pair_enable;
    assign enable[1] = g_pair[1].pair_enable;

    bit       released = 1'b0;
    bit       judged   = 1'b0;
    bit [1:0] edge_access;
    bit [1:0] edge_possible;
    bit [1:0] edge_enable;
    bit       edge_test_enable;
    bit [1:0] passed   = 2'b00;
    int       errors   = 0;
    string    scope;

    initial scope = $sformatf("%m");

    function automatic void report(string message);
        errors++;
        survivor_tb.gate_errors++;
        if (errors <= REPORTED)
            $display("ERROR at %0t ps: pair gate %s: %s", $time, scope, message);
    endfunction

    // Values ahead of the rising edge
    always @(posedge clk) begin
        judged           = rst_n && released;
        released         = rst_n;
        edge_access      = access;
        edge_possible[0] = bin_drop & ~bin_parity;
        edge_possible[1] = bin_drop & bin_parity;
        edge_enable      = enable;
        edge_test_enable = test_enable;
    end

    always @(posedge pair_clock_0) passed[0] = 1'b1;
    always @(posedge pair_clock_1) passed[1] = 1'b1;

    // The gated clock is low again at the falling edge, so the rising
    // edge before it is judged here
    always @(negedge clk) begin
        if (judged) begin
            for (int pair = 0; pair < 2; pair++) begin
                survivor_tb.gate_edges_judged++;
                if (passed[pair])
                    survivor_tb.gate_edges_open++;
                if (edge_access[pair] && !passed[pair])
                    report($sformatf("pair %0d accessed at an edge that its gate held off (enable %b, test enable %b)",
                                     pair, edge_enable[pair], edge_test_enable));
                if (passed[pair] && !edge_access[pair] && !edge_possible[pair])
                    report($sformatf("pair %0d clocked at an edge with no access that the cycle could make (enable %b, test enable %b)",
                                     pair, edge_enable[pair], edge_test_enable));
            end
        end
        passed = 2'b00;
    end

endmodule

// ==================================================================
// Bind
// ==================================================================

bind hpb_histogram survivor_pair_gate_check u_survivor_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .bin_drop     (bin_drop),
    .bin_parity   (bin_parity),
    .pair_clock_0 (pair_clock[0]),
    .pair_clock_1 (pair_clock[1])
);
