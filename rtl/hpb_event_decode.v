// ------------------------------------------------------------------
// hpb_event_decode.v
// View group, orientation and slab window test
// ------------------------------------------------------------------

`default_nettype none

module hpb_event_decode (
    input  wire [61:15] word,
    input  wire [7:0]  ring_sum_min,
    input  wire [7:0]  ring_sum_max,
    input  wire [6:0]  ring_diff_max,
    output wire [3:0]  view,
    output wire [1:0]  quadrant_a,
    output wire [1:0]  quadrant_b,
    output wire [12:0] tof,
    output wire        window_ok
);

    // Coincidence fields
    wire [9:0]  crystal_a = word[61:52];
    wire [6:0]  ring_a    = word[51:45];
    wire [9:0]  crystal_b = word[44:35];
    wire [6:0]  ring_b    = word[34:28];
    wire [12:0] tof_raw   = word[27:15];

    // View group and orientation
    wire [10:0] crystal_sum = {1'b0, crystal_a} + {1'b0, crystal_b};
    wire        orientation = (crystal_a > crystal_b) ^ crystal_sum[10];

    assign view       = crystal_sum[9:6];
    assign quadrant_a = crystal_a[9:8];
    assign quadrant_b = crystal_b[9:8];

    // -4096 marks an unmeasured TOF, placed as 0 in either orientation
    wire        tof_most_negative = (tof_raw == 13'h1000);
    wire [12:0] tof_negated       = ~tof_raw + 13'd1;

    assign tof = tof_most_negative ? 13'd0 : (orientation ? tof_negated : tof_raw);

    // Slab window
    wire [7:0] ring_sum  = {1'b0, ring_a} + {1'b0, ring_b};
    wire [6:0] ring_diff = (ring_a >= ring_b) ? (ring_a - ring_b) : (ring_b - ring_a);

    assign window_ok = (ring_sum >= ring_sum_min) &
                       (ring_sum <= ring_sum_max) &
                       (ring_diff <= ring_diff_max);

endmodule

`default_nettype wire
