// ------------------------------------------------------------------
// hpb_part.v
// Histogram partition, four view groups
// ------------------------------------------------------------------

`default_nettype none

module hpb_part (
    input  wire        clk_core,
    input  wire        rst_core_n,

    input  wire        q_valid,
    output wire        q_ready,
    input  wire [49:0] q_data,

    output wire        dr_valid,
    input  wire        dr_ready,
    output wire [31:0] dr_data,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out
);

    // Chains are inserted by the implementation flow
    assign scan_out = 2'b00;

    // Clock gates open in shift and test mode
    wire gate_bypass = scan_en | test_mode;

    // ----------------------------------------------------------------
    // Local reset register
    // ----------------------------------------------------------------

    // The pin comes from the top's synchronizer across the channel, so its
    // release is registered once here before it fans out to every flop.
    reg  reset_release;
    wire part_rst_n = test_mode ? rst_core_n : reset_release;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            reset_release <= 1'b0;
        end else begin
            reset_release <= 1'b1;
        end
    end

    // ----------------------------------------------------------------
    // Intake
    // ----------------------------------------------------------------

    wire        clear_done;
    wire        drain_done;
    wire        entry_coincidence;
    wire        entry_view;
    wire        entry_scale;
    wire        entry_frame_end;
    wire        entry_parity;
    wire [1:0]  entry_local_view;
    wire [15:0] entry_x;
    wire [15:0] entry_y;
    wire [12:0] entry_tof;

    hpb_part_intake u_intake (
        .clk               (clk_core),
        .rst_n             (part_rst_n),
        .test_enable       (gate_bypass),
        .q_valid           (q_valid),
        .q_ready           (q_ready),
        .q_data            (q_data),
        .clear_done        (clear_done),
        .drain_done        (drain_done),
        .entry_coincidence (entry_coincidence),
        .entry_view        (entry_view),
        .entry_scale       (entry_scale),
        .entry_frame_end   (entry_frame_end),
        .entry_parity      (entry_parity),
        .entry_local_view  (entry_local_view),
        .entry_x           (entry_x),
        .entry_y           (entry_y),
        .entry_tof         (entry_tof)
    );

    // ----------------------------------------------------------------
    // View table
    // ----------------------------------------------------------------

    wire [15:0] cos_value;
    wire [15:0] sin_value;
    wire [15:0] scale_value;

    hpb_view_table u_view_table (
        .clk          (clk_core),
        .rst_n        (part_rst_n),
        .test_enable  (gate_bypass),
        .view_write   (entry_view),
        .scale_write  (entry_scale),
        .local_view   (entry_local_view),
        .write_first  (entry_x),
        .write_second (entry_y),
        .cos_value    (cos_value),
        .sin_value    (sin_value),
        .scale_value  (scale_value)
    );

    // ----------------------------------------------------------------
    // Placement
    // ----------------------------------------------------------------

    wire       bin_valid;
    wire       bin_drop;
    wire       bin_frame_end;
    wire       bin_parity;
    wire       bin_bank;
    wire [8:0] bin_word;
    wire       bin_half;
    wire       ahead_valid;
    wire       ahead_parity;

    hpb_placement u_placement (
        .clk               (clk_core),
        .rst_n             (part_rst_n),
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

    // ----------------------------------------------------------------
    // Histogram
    // ----------------------------------------------------------------

    wire        drain_space;
    wire        drain_issue;
    wire        word_push;
    wire [31:0] word_data;

    hpb_histogram u_histogram (
        .clk           (clk_core),
        .rst_n         (part_rst_n),
        .test_enable   (gate_bypass),
        .bin_valid     (bin_valid),
        .bin_drop      (bin_drop),
        .bin_frame_end (bin_frame_end),
        .bin_parity    (bin_parity),
        .bin_bank      (bin_bank),
        .bin_word      (bin_word),
        .bin_half      (bin_half),
        .ahead_valid   (ahead_valid),
        .ahead_parity  (ahead_parity),
        .drain_space   (drain_space),
        .drain_issue   (drain_issue),
        .word_push     (word_push),
        .word_data     (word_data),
        .drain_done    (drain_done),
        .clear_done    (clear_done)
    );

    // ----------------------------------------------------------------
    // Drained words
    // ----------------------------------------------------------------

    hpb_drain u_drain (
        .clk         (clk_core),
        .rst_n       (part_rst_n),
        .test_enable (gate_bypass),
        .drain_issue (drain_issue),
        .drain_space (drain_space),
        .word_push   (word_push),
        .word_data   (word_data),
        .dr_valid    (dr_valid),
        .dr_ready    (dr_ready),
        .dr_data     (dr_data)
    );

endmodule

`default_nettype wire
