// ------------------------------------------------------------------
// hpb_placement.v
// View rotation, TOF placement and bin address
// ------------------------------------------------------------------

`default_nettype none

module hpb_placement (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        entry_coincidence,
    input  wire        entry_frame_end,
    input  wire        entry_parity,
    input  wire [1:0]  entry_local_view,
    input  wire [15:0] entry_x,
    input  wire [15:0] entry_y,
    input  wire [12:0] entry_tof,

    input  wire [15:0] cos_value,
    input  wire [15:0] sin_value,
    input  wire [15:0] scale_value,

    output wire        bin_valid,
    output wire        bin_drop,
    output wire        bin_frame_end,
    output wire        bin_parity,
    output wire        bin_bank,
    output wire [8:0]  bin_word,
    output wire        bin_half,
    output wire        ahead_valid,
    output wire        ahead_parity
);

    // The u and t paths have their own operand registers and meet only at
    // the 10-bit M3 register of u, so each can be placed in a logic band of
    // its own.
    wire [9:0] u_high;

    hpb_placement_u u_path_u (
        .clk       (clk),
        .entry_x   (entry_x),
        .entry_y   (entry_y),
        .cos_value (cos_value),
        .sin_value (sin_value),
        .u_high    (u_high)
    );

    hpb_placement_t u_path_t (
        .clk               (clk),
        .rst_n             (rst_n),
        .entry_coincidence (entry_coincidence),
        .entry_frame_end   (entry_frame_end),
        .entry_parity      (entry_parity),
        .entry_local_view  (entry_local_view),
        .entry_x           (entry_x),
        .entry_y           (entry_y),
        .entry_tof         (entry_tof),
        .cos_value         (cos_value),
        .sin_value         (sin_value),
        .scale_value       (scale_value),
        .u_high            (u_high),
        .bin_valid         (bin_valid),
        .bin_drop          (bin_drop),
        .bin_frame_end     (bin_frame_end),
        .bin_parity        (bin_parity),
        .bin_bank          (bin_bank),
        .bin_word          (bin_word),
        .bin_half          (bin_half),
        .ahead_valid       (ahead_valid),
        .ahead_parity      (ahead_parity)
    );

endmodule

`default_nettype wire
