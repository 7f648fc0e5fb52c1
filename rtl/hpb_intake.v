// ------------------------------------------------------------------
// hpb_intake.v
// Lane intake, slot issue and word classes
// ------------------------------------------------------------------

`default_nettype none

module hpb_intake #(
    parameter CREDITS = 6
) (
    input  wire        clk,
    input  wire        rst_n,

    // Event lanes
    input  wire        ev0_valid,
    input  wire [63:0] ev0_data,
    input  wire        ev1_valid,
    input  wire [63:0] ev1_data,
    output wire        ev_ready,

    // Partition start-up and flow control
    input  wire [3:0]  part_ready,
    input  wire        credit_pop,
    input  wire        credit_drop,
    input  wire        trailer_done,

    // Issued slot
    output reg         slot_valid,
    output reg  [61:0] slot_word0,
    output reg  [61:15] slot_word1,
    output reg         slot_event0,
    output reg         slot_event1,
    output reg         slot_outside0,
    output reg         slot_outside1,
    output reg         slot_discard0,
    output reg         slot_discard1,
    output reg         slot_marker_discard,
    output reg         slot_coordinate,
    output reg         slot_view,
    output reg         slot_slab,
    output reg         slot_tof_scale,
    output reg         slot_frame_end,
    output reg         slot_parity
);

    // ============================================================
    // Start-up gate
    // ============================================================

    reg [3:0] part_seen;
    reg       lanes_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_seen  <= 4'd0;
            lanes_open <= 1'b0;
        end else begin
            part_seen  <= part_seen | part_ready;
            lanes_open <= &part_seen;
        end
    end

    // ============================================================
    // Port-cycle skid buffer
    // ============================================================

    // The split and frame-end decodes are made on the lane words and stored
    // in the header of each port cycle, which keeps them off the path from
    // the skid's read pointer to issue.
    wire config_in0 = (ev0_data[63:62] == 2'd1);
    wire config_in1 = (ev1_data[63:62] == 2'd1);
    wire split_in   = ev0_valid & ev1_valid & (config_in0 | config_in1);
    wire end_in0    = config_in0 & (ev0_data[61:58] == 4'd5);
    wire end_in1    = config_in1 & (ev1_data[61:58] == 4'd5);

    wire         head_valid;
    wire [132:0] head;
    wire         head_pop;

    hpb_slice #(
        .WIDTH        (133),
        .HEADER_WIDTH (17)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .flush     (1'b0),
        .allow     (lanes_open),
        .in_valid  (ev0_valid | ev1_valid),
        .in_ready  (ev_ready),
        .in_data   ({split_in, end_in1, end_in0,
                     ev1_valid, ev1_data[63:58], ev0_valid, ev0_data[63:58],
                     ev1_data[57:0], ev0_data[57:0]}),
        .out_valid (head_valid),
        .out_ready (head_pop),
        .out_data  (head)
    );

    // Header fields
    wire split       = head[132];
    wire lane1_end   = head[131];
    wire lane0_end   = head[130];
    wire lane1_valid = head[129];
    wire lane0_valid = head[122];

    wire [63:0] lane1_word = {head[128:123], head[115:58]};
    wire [63:0] lane0_word = {head[121:116], head[57:0]};

    // ============================================================
    // Slot selection
    // ============================================================

    // A port cycle with a configuration word is issued as two slots,
    // lane 0 first. Single words always travel in position 0.
    reg second_half;

    wire        use_lane1 = (split & second_half) | ~lane0_valid;
    wire [63:0] word0     = use_lane1 ? lane1_word : lane0_word;
    wire        pair      = lane0_valid & lane1_valid & ~split;

    wire [1:0] kind0 = word0[63:62];
    wire [3:0] code0 = word0[61:58];
    wire [1:0] kind1 = lane1_word[63:62];

    wire is_config0 = (kind0 == 2'd1);
    wire is_start   = is_config0 & (code0 == 4'd4);
    wire is_end     = use_lane1 ? lane1_end : lane0_end;

    // ============================================================
    // Issue
    // ============================================================

    reg [3:0] credits;
    reg       frame_open;
    reg       parity;
    reg       trailer_busy;

    wire [3:0] credits_available = credits + {3'd0, credit_pop} + {3'd0, credit_drop};

    // A frame end waits here while the last trailer is still pending
    wire hold  = is_end & trailer_busy;
    wire issue = head_valid & (credits_available != 4'd0) & ~hold;

    assign head_pop = issue & (~split | second_half);

    wire end_counted   = is_end & frame_open;
    wire start_counted = is_start & ~frame_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_half  <= 1'b0;
            credits      <= CREDITS[3:0];
            frame_open   <= 1'b0;
            parity       <= 1'b0;
            trailer_busy <= 1'b0;
        end else begin
            credits <= credits_available - {3'd0, issue};
            if (issue) begin
                second_half <= split & ~second_half;
            end
            if (issue && start_counted) begin
                frame_open <= 1'b1;
            end
            if (issue && end_counted) begin
                frame_open <= 1'b0;
                parity     <= ~parity;
            end
            if (issue && end_counted) begin
                trailer_busy <= 1'b1;
            end else if (trailer_done) begin
                trailer_busy <= 1'b0;
            end
        end
    end

    // ============================================================
    // Slot register
    // ============================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid          <= 1'b0;
            slot_event0         <= 1'b0;
            slot_event1         <= 1'b0;
            slot_outside0       <= 1'b0;
            slot_outside1       <= 1'b0;
            slot_discard0       <= 1'b0;
            slot_discard1       <= 1'b0;
            slot_marker_discard <= 1'b0;
            slot_coordinate     <= 1'b0;
            slot_view           <= 1'b0;
            slot_slab           <= 1'b0;
            slot_tof_scale      <= 1'b0;
            slot_frame_end      <= 1'b0;
            slot_parity         <= 1'b0;
        end else begin
            slot_valid          <= issue;
            slot_event0         <= issue & (kind0 == 2'd0) & frame_open;
            slot_event1         <= issue & pair & (kind1 == 2'd0) & frame_open;
            slot_outside0       <= issue & (kind0 == 2'd0) & ~frame_open;
            slot_outside1       <= issue & pair & (kind1 == 2'd0) & ~frame_open;
            slot_discard0       <= issue & (kind0[1] | (is_config0 & (code0 > 4'd5)));
            slot_discard1       <= issue & pair & kind1[1];
            slot_marker_discard <= issue & ((is_start & frame_open) | (is_end & ~frame_open));
            slot_coordinate     <= issue & is_config0 & (code0 == 4'd0);
            slot_view           <= issue & is_config0 & (code0 == 4'd1);
            slot_slab           <= issue & is_config0 & (code0 == 4'd2);
            slot_tof_scale      <= issue & is_config0 & (code0 == 4'd3);
            slot_frame_end      <= issue & end_counted;
            slot_parity         <= parity;
        end
    end

    always @(posedge clk) begin
        slot_word0 <= word0[61:0];
        slot_word1 <= lane1_word[61:15];
    end

endmodule

`default_nettype wire
