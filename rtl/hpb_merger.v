// ------------------------------------------------------------------
// hpb_merger.v
// Tile and trailer records from drained words
// ------------------------------------------------------------------

`default_nettype none

module hpb_merger (
    input  wire         clk,
    input  wire         rst_n,

    // Drained words from partitions 0 to 3
    input  wire [3:0]   dr_valid,
    output wire [3:0]   dr_ready,
    input  wire [127:0] dr_data,

    // Frame counts
    input  wire [31:0]  frame_binned,
    input  wire [31:0]  frame_window,
    input  wire [31:0]  frame_discard,
    input  wire [31:0]  frame_outside,
    input  wire [31:0]  frame_marker,

    // Readout FIFO
    input  wire         flush,
    input  wire         fifo_wrote_last,
    output reg          beat_valid,
    input  wire         beat_ready,
    output reg  [63:0]  beat_data,
    output reg          beat_last,

    output reg          trailer_done
);

    localparam STATE_HEADER  = 3'd0;
    localparam STATE_DATA    = 3'd1;
    localparam STATE_STATUS  = 3'd2;
    localparam STATE_COUNT   = 3'd3;
    localparam STATE_TRAILER = 3'd4;

    localparam TYPE_HEADER  = 4'd1;
    localparam TYPE_STATUS  = 4'd2;
    localparam TYPE_TRAILER = 4'd3;

    reg [2:0]  state;
    reg [1:0]  part;
    reg [1:0]  tile;
    reg [6:0]  beat;
    reg        half;
    reg [2:0]  trailer_beat;
    reg        dropping;
    reg [31:0] low_word;
    reg [15:0] frame_number;
    reg [7:0]  dropped_records;
    reg        record_open;
    reg        trailer_open;
    reg [31:0] part_drops0;
    reg [31:0] part_drops1;
    reg [31:0] part_drops2;
    reg [31:0] part_drops3;

    // ============================================================
    // Word selection
    // ============================================================

    reg [31:0] word;
    reg        word_valid;

    always @(*) begin
        case (part)
            2'd0:    word = dr_data[31:0];
            2'd1:    word = dr_data[63:32];
            2'd2:    word = dr_data[95:64];
            default: word = dr_data[127:96];
        endcase
        word_valid = dr_valid[part];
    end

    wire [3:0] view_group = {tile, part};

    // ============================================================
    // Beat emission
    // ============================================================

    // Nothing is written while the FIFO flushes
    wire out_free = ~beat_valid | beat_ready;
    wire can_emit = out_free & ~flush;

    wire in_data    = (state == STATE_DATA);
    wire in_status  = (state == STATE_STATUS);
    wire in_count   = (state == STATE_COUNT);
    wire in_trailer = (state == STATE_TRAILER);

    wire word_wanted = (in_data & (~half | dropping | can_emit)) | in_count;
    wire take        = word_wanted & word_valid;

    assign dr_ready = word_wanted ? (4'd1 << part) : 4'd0;

    // A record starts only once the last beat of the one before has entered
    // the FIFO, so that a readout reset finds at most one record under way
    // and drops no beat of a later one.
    wire start_header  = (state == STATE_HEADER) & word_valid & can_emit & ~record_open;
    wire start_trailer = in_trailer & (trailer_beat == 3'd0) & can_emit & ~record_open;
    wire record_start  = start_header | start_trailer;

    wire data_beat     = in_data & take & half;
    wire emit_data     = data_beat & ~dropping;
    wire status_step   = in_status & (dropping | can_emit);
    wire trailer_step  = start_trailer | (in_trailer & (trailer_beat != 3'd0) & (dropping | can_emit));
    wire trailer_final = trailer_step & (trailer_beat == 3'd5);

    wire emit = start_header | emit_data | (status_step & ~dropping) | (trailer_step & ~dropping);

    reg [63:0] next_beat;

    always @(*) begin
        next_beat = 64'd0;
        if (state == STATE_HEADER) begin
            next_beat = {TYPE_HEADER, view_group, frame_number, 40'd0};
        end else if (in_data) begin
            next_beat = {word, low_word};
        end else if (in_status) begin
            next_beat = {TYPE_STATUS, view_group, frame_number, 40'd0};
        end else begin
            case (trailer_beat)
                3'd0:    next_beat = {TYPE_TRAILER, 4'd0, frame_number, dropped_records, frame_binned};
                3'd1:    next_beat = {frame_window, frame_discard};
                3'd2:    next_beat = {frame_outside, frame_marker};
                3'd3:    next_beat = {part_drops1, part_drops0};
                3'd4:    next_beat = {part_drops3, part_drops2};
                default: next_beat = {TYPE_STATUS, 4'd0, frame_number, 40'd0};
            endcase
        end
    end

    wire next_last = in_status | in_trailer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_last  <= 1'b0;
        end else if (flush) begin
            beat_valid <= 1'b0;
        end else if (emit) begin
            beat_valid <= 1'b1;
            beat_last  <= next_last & ~(in_trailer & (trailer_beat != 3'd5));
        end else if (beat_ready) begin
            beat_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            beat_data <= next_beat;
        end
    end

    // ============================================================
    // Record sequence
    // ============================================================

    wire mid_record = in_data | in_status | (in_trailer & (trailer_beat != 3'd0));

    wire [8:0] dropped_sum = {1'b0, dropped_records} + {8'd0, record_open};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= STATE_HEADER;
            part            <= 2'd0;
            tile            <= 2'd0;
            beat            <= 7'd0;
            half            <= 1'b0;
            trailer_beat    <= 3'd0;
            dropping        <= 1'b0;
            frame_number    <= 16'd0;
            dropped_records <= 8'd0;
            record_open     <= 1'b0;
            trailer_open    <= 1'b0;
            trailer_done    <= 1'b0;
        end else begin
            trailer_done <= trailer_final;

            // Readout reset: the record under way is dropped to its end.
            // The count is cleared only once the trailer carrying it has
            // entered the FIFO whole, so a dropped trailer passes it on.
            if (flush) begin
                dropped_records <= dropped_sum[8] ? 8'hff : dropped_sum[7:0];
                record_open     <= 1'b0;
                trailer_open    <= 1'b0;
            end else if (record_start) begin
                record_open  <= 1'b1;
                trailer_open <= start_trailer;
            end else if (fifo_wrote_last) begin
                if (trailer_open) begin
                    dropped_records <= 8'd0;
                end
                record_open  <= 1'b0;
                trailer_open <= 1'b0;
            end
            if (status_step || trailer_final) begin
                dropping <= 1'b0;
            end else if (flush && mid_record) begin
                dropping <= 1'b1;
            end

            case (state)
                STATE_HEADER: begin
                    if (start_header) begin
                        state <= STATE_DATA;
                        beat  <= 7'd0;
                        half  <= 1'b0;
                    end
                end
                STATE_DATA: begin
                    if (take) begin
                        half <= ~half;
                    end
                    if (data_beat) begin
                        beat <= beat + 7'd1;
                    end
                    if (data_beat && (beat == 7'd127)) begin
                        state <= STATE_STATUS;
                    end
                end
                STATE_STATUS: begin
                    if (status_step) begin
                        tile  <= tile + 2'd1;
                        state <= (tile == 2'd3) ? STATE_COUNT : STATE_HEADER;
                    end
                end
                STATE_COUNT: begin
                    if (take) begin
                        part  <= part + 2'd1;
                        state <= (part == 2'd3) ? STATE_TRAILER : STATE_HEADER;
                    end
                end
                default: begin
                    if (trailer_step) begin
                        trailer_beat <= trailer_beat + 3'd1;
                    end
                    if (trailer_final) begin
                        trailer_beat <= 3'd0;
                        frame_number <= frame_number + 16'd1;
                        state        <= STATE_HEADER;
                    end
                end
            endcase
        end
    end

    // ============================================================
    // Word and count registers
    // ============================================================

    always @(posedge clk) begin
        if (in_data && take && !half) begin
            low_word <= word;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_drops0 <= 32'd0;
            part_drops1 <= 32'd0;
            part_drops2 <= 32'd0;
            part_drops3 <= 32'd0;
        end else if (in_count && take) begin
            case (part)
                2'd0:    part_drops0 <= word;
                2'd1:    part_drops1 <= word;
                2'd2:    part_drops2 <= word;
                default: part_drops3 <= word;
            endcase
        end
    end

endmodule

`default_nettype wire
