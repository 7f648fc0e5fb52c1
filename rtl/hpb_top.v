// ------------------------------------------------------------------
// hpb_top.v
// Histo-projection binner top level
// ------------------------------------------------------------------

`default_nettype none

module hpb_top #(
    parameter QUEUE_DEPTH = 4
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_rd,
    input  wire        rst_rd_n,

    // Event lanes
    input  wire        ev0_valid,
    output wire        ev0_ready,
    input  wire [63:0] ev0_data,
    input  wire        ev1_valid,
    output wire        ev1_ready,
    input  wire [63:0] ev1_data,

    // Readout
    output wire        ro_valid,
    input  wire        ro_ready,
    output wire [63:0] ro_data,
    output wire        ro_last,

    // Test
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [11:0] scan_in,
    output wire [11:0] scan_out
);

    // Slots in flight between the intake and the dispatch
    localparam SLOT_CREDITS = 6;

    // ============================================================
    // Resets
    // ============================================================

    wire core_rst_n;
    wire rd_rst_n;
    wire rd_flag_core_n;
    wire core_flag_rd_n;

    hpb_reset_sync u_core_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    hpb_reset_sync u_read_reset_read (
        .clk       (clk_rd),
        .rst_in_n  (rst_rd_n),
        .test_mode (test_mode),
        .rst_out_n (rd_rst_n)
    );

    // The other domain's reset arrives only as a synchronized flag, so no
    // flop sees a reset edge from the other clock.
    // Timing exception: reset pins into two-flop synchronizers
    hpb_sync u_read_flag_core (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (rst_rd_n),
        .q     (rd_flag_core_n)
    );

    hpb_sync u_core_flag_read (
        .clk   (clk_rd),
        .rst_n (rd_rst_n),
        .d     (rst_core_n),
        .q     (core_flag_rd_n)
    );

    // ============================================================
    // Intake
    // ============================================================

    wire [3:0] q_ready;
    wire       credit_pop;
    wire       credit_drop;
    wire       trailer_done;
    wire       ev_ready;

    wire        slot_valid;
    wire [61:0] slot_word0;
    wire [61:15] slot_word1;
    wire        slot_event0;
    wire        slot_event1;
    wire        slot_outside0;
    wire        slot_outside1;
    wire        slot_discard0;
    wire        slot_discard1;
    wire        slot_marker_discard;
    wire        slot_coordinate;
    wire        slot_view;
    wire        slot_slab;
    wire        slot_tof_scale;
    wire        slot_frame_end;
    wire        slot_parity;

    hpb_intake #(
        .CREDITS (SLOT_CREDITS)
    ) u_intake (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .ev0_valid           (ev0_valid),
        .ev0_data            (ev0_data),
        .ev1_valid           (ev1_valid),
        .ev1_data            (ev1_data),
        .ev_ready            (ev_ready),
        .part_ready          (q_ready),
        .credit_pop          (credit_pop),
        .credit_drop         (credit_drop),
        .trailer_done        (trailer_done),
        .slot_valid          (slot_valid),
        .slot_word0          (slot_word0),
        .slot_word1          (slot_word1),
        .slot_event0         (slot_event0),
        .slot_event1         (slot_event1),
        .slot_outside0       (slot_outside0),
        .slot_outside1       (slot_outside1),
        .slot_discard0       (slot_discard0),
        .slot_discard1       (slot_discard1),
        .slot_marker_discard (slot_marker_discard),
        .slot_coordinate     (slot_coordinate),
        .slot_view           (slot_view),
        .slot_slab           (slot_slab),
        .slot_tof_scale      (slot_tof_scale),
        .slot_frame_end      (slot_frame_end),
        .slot_parity         (slot_parity)
    );

    // Both lanes share one ready register
    assign ev0_ready = ev_ready;
    assign ev1_ready = ev_ready;

    // ============================================================
    // Geometry and counts
    // ============================================================

    wire [1:0]  count_binned;
    wire [1:0]  count_window;
    wire [1:0]  count_discard;
    wire [1:0]  count_outside;
    wire        count_marker;
    wire        count_frame_end;
    wire        entry_valid;
    wire [49:0] entry_a;
    wire [3:0]  target_a;
    wire [49:0] entry_b;
    wire [3:0]  target_b;

    hpb_geometry u_geometry (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .slot_valid          (slot_valid),
        .slot_word0          (slot_word0),
        .slot_word1          (slot_word1),
        .slot_event0         (slot_event0),
        .slot_event1         (slot_event1),
        .slot_outside0       (slot_outside0),
        .slot_outside1       (slot_outside1),
        .slot_discard0       (slot_discard0),
        .slot_discard1       (slot_discard1),
        .slot_marker_discard (slot_marker_discard),
        .slot_coordinate     (slot_coordinate),
        .slot_view           (slot_view),
        .slot_slab           (slot_slab),
        .slot_tof_scale      (slot_tof_scale),
        .slot_frame_end      (slot_frame_end),
        .slot_parity         (slot_parity),
        .count_binned        (count_binned),
        .count_window        (count_window),
        .count_discard       (count_discard),
        .count_outside       (count_outside),
        .count_marker        (count_marker),
        .count_frame_end     (count_frame_end),
        .entry_valid         (entry_valid),
        .entry_a             (entry_a),
        .target_a            (target_a),
        .entry_b             (entry_b),
        .target_b            (target_b),
        .credit_drop         (credit_drop)
    );

    wire [31:0] frame_binned;
    wire [31:0] frame_window;
    wire [31:0] frame_discard;
    wire [31:0] frame_outside;
    wire [31:0] frame_marker;

    hpb_counts u_counts (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .count_binned    (count_binned),
        .count_window    (count_window),
        .count_discard   (count_discard),
        .count_outside   (count_outside),
        .count_marker    (count_marker),
        .count_frame_end (count_frame_end),
        .frame_binned    (frame_binned),
        .frame_window    (frame_window),
        .frame_discard   (frame_discard),
        .frame_outside   (frame_outside),
        .frame_marker    (frame_marker)
    );

    // ============================================================
    // Dispatch and queues
    // ============================================================

    wire [3:0]  space_one;
    wire [3:0]  space_two;
    wire [3:0]  write_a;
    wire [3:0]  write_b;
    wire [49:0] head_entry_a;
    wire [49:0] head_entry_b;

    hpb_dispatch #(
        .DEPTH (SLOT_CREDITS)
    ) u_dispatch (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .entry_valid  (entry_valid),
        .entry_a      (entry_a),
        .target_a     (target_a),
        .entry_b      (entry_b),
        .target_b     (target_b),
        .space_one    (space_one),
        .space_two    (space_two),
        .write_a      (write_a),
        .write_b      (write_b),
        .head_entry_a (head_entry_a),
        .head_entry_b (head_entry_b),
        .credit_pop   (credit_pop)
    );

    wire [3:0]  q_valid;
    wire [49:0] q_data0;
    wire [49:0] q_data1;
    wire [49:0] q_data2;
    wire [49:0] q_data3;

    hpb_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue0 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .write_a     (write_a[0]),
        .write_b     (write_b[0]),
        .entry_a     (head_entry_a),
        .entry_b     (head_entry_b),
        .space_one   (space_one[0]),
        .space_two   (space_two[0]),
        .q_valid     (q_valid[0]),
        .q_ready     (q_ready[0]),
        .q_data      (q_data0)
    );

    hpb_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue1 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .write_a     (write_a[1]),
        .write_b     (write_b[1]),
        .entry_a     (head_entry_a),
        .entry_b     (head_entry_b),
        .space_one   (space_one[1]),
        .space_two   (space_two[1]),
        .q_valid     (q_valid[1]),
        .q_ready     (q_ready[1]),
        .q_data      (q_data1)
    );

    hpb_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue2 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .write_a     (write_a[2]),
        .write_b     (write_b[2]),
        .entry_a     (head_entry_a),
        .entry_b     (head_entry_b),
        .space_one   (space_one[2]),
        .space_two   (space_two[2]),
        .q_valid     (q_valid[2]),
        .q_ready     (q_ready[2]),
        .q_data      (q_data2)
    );

    hpb_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_queue3 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .test_enable (scan_en),
        .write_a     (write_a[3]),
        .write_b     (write_b[3]),
        .entry_a     (head_entry_a),
        .entry_b     (head_entry_b),
        .space_one   (space_one[3]),
        .space_two   (space_two[3]),
        .q_valid     (q_valid[3]),
        .q_ready     (q_ready[3]),
        .q_data      (q_data3)
    );

    // ============================================================
    // Partitions
    // ============================================================

    wire [3:0]  dr_valid;
    wire [3:0]  dr_ready;
    wire [31:0] dr_data0;
    wire [31:0] dr_data1;
    wire [31:0] dr_data2;
    wire [31:0] dr_data3;

    hpb_part u_part0 (
        .clk_core   (clk_core),
        .rst_core_n (core_rst_n),
        .q_valid    (q_valid[0]),
        .q_ready    (q_ready[0]),
        .q_data     (q_data0),
        .dr_valid   (dr_valid[0]),
        .dr_ready   (dr_ready[0]),
        .dr_data    (dr_data0),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0])
    );

    hpb_part u_part1 (
        .clk_core   (clk_core),
        .rst_core_n (core_rst_n),
        .q_valid    (q_valid[1]),
        .q_ready    (q_ready[1]),
        .q_data     (q_data1),
        .dr_valid   (dr_valid[1]),
        .dr_ready   (dr_ready[1]),
        .dr_data    (dr_data1),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2])
    );

    hpb_part u_part2 (
        .clk_core   (clk_core),
        .rst_core_n (core_rst_n),
        .q_valid    (q_valid[2]),
        .q_ready    (q_ready[2]),
        .q_data     (q_data2),
        .dr_valid   (dr_valid[2]),
        .dr_ready   (dr_ready[2]),
        .dr_data    (dr_data2),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4])
    );

    hpb_part u_part3 (
        .clk_core   (clk_core),
        .rst_core_n (core_rst_n),
        .q_valid    (q_valid[3]),
        .q_ready    (q_ready[3]),
        .q_data     (q_data3),
        .dr_valid   (dr_valid[3]),
        .dr_ready   (dr_ready[3]),
        .dr_data    (dr_data3),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6])
    );

    // Top chains are inserted by the flow
    assign scan_out[11:8] = 4'd0;

    // ============================================================
    // Readout
    // ============================================================

    wire        fifo_flush;
    wire        fifo_wrote_last;
    wire        beat_valid;
    wire        beat_ready;
    wire [63:0] beat_data;
    wire        beat_last;

    hpb_merger u_merger (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .dr_valid        (dr_valid),
        .dr_ready        (dr_ready),
        .dr_data         ({dr_data3, dr_data2, dr_data1, dr_data0}),
        .frame_binned    (frame_binned),
        .frame_window    (frame_window),
        .frame_discard   (frame_discard),
        .frame_outside   (frame_outside),
        .frame_marker    (frame_marker),
        .flush           (fifo_flush),
        .fifo_wrote_last (fifo_wrote_last),
        .beat_valid      (beat_valid),
        .beat_ready      (beat_ready),
        .beat_data       (beat_data),
        .beat_last       (beat_last),
        .trailer_done    (trailer_done)
    );

    wire        fifo_valid;
    wire        fifo_ready;
    wire [64:0] fifo_beat;

    hpb_slice #(
        .WIDTH (65)
    ) u_beat_slice (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .flush     (fifo_flush),
        .allow     (1'b1),
        .in_valid  (beat_valid),
        .in_ready  (beat_ready),
        .in_data   ({beat_last, beat_data}),
        .out_valid (fifo_valid),
        .out_ready (fifo_ready),
        .out_data  (fifo_beat)
    );

    hpb_readout_fifo u_readout_fifo (
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .rd_flag_core_n (rd_flag_core_n),
        .wr_valid       (fifo_valid),
        .wr_ready       (fifo_ready),
        .wr_data        (fifo_beat[63:0]),
        .wr_last        (fifo_beat[64]),
        .flush          (fifo_flush),
        .wrote_last     (fifo_wrote_last),
        .clk_rd         (clk_rd),
        .rd_rst_n       (rd_rst_n),
        .core_flag_rd_n (core_flag_rd_n),
        .ro_valid       (ro_valid),
        .ro_ready       (ro_ready),
        .ro_data        (ro_data),
        .ro_last        (ro_last)
    );

endmodule

`default_nettype wire
