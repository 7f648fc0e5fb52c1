// ------------------------------------------------------------------
// xprop_outputs.sv
// Unknown samples by output beside the four-state bench
// ------------------------------------------------------------------

`timescale 1ns / 1ps
`default_nettype none

// In a netlist scan_out is the last flop of each chain, which need not be
// reset, while the RTL ties it to 0. The bench's samples are counted again
// with scan_out apart, and its verdict is repeated on the control outputs
// alone.
module xprop_outputs;

    // The bench's figures of a whole frame
    localparam int RECORDS = 17;

    int control;
    int scan;

    always @(posedge xprop_tb.clk_core) begin
        if (xprop_tb.checking) begin
            if ($isunknown(xprop_tb.ev0_ready)) control++;
            if ($isunknown(xprop_tb.ev1_ready)) control++;
            if ($isunknown(xprop_tb.scan_out)) scan++;
        end
    end

    always @(posedge xprop_tb.clk_rd) begin
        if (xprop_tb.checking) begin
            if ($isunknown(xprop_tb.ro_valid)) control++;
            if ($isunknown(xprop_tb.ro_last)) control++;
            if (xprop_tb.ro_valid === 1'b1 && $isunknown(xprop_tb.ro_data)) control++;
            if ($isunknown(xprop_tb.scan_out)) scan++;
        end
    end

    final begin
        $display("unknown control samples %0d", control);
        $display("unknown scan_out samples %0d", scan);
        if (control == 0 && control + scan == xprop_tb.unknowns && xprop_tb.beats == xprop_tb.FRAME_BEATS
                && xprop_tb.records == RECORDS)
            $display("XPROP CONTROL PASS");
        else
            $display("XPROP CONTROL FAIL");
    end

endmodule

`default_nettype wire
