// ------------------------------------------------------------------
// hpb_part_intake.v
// Queue entry intake, skid FIFO and decode
// ------------------------------------------------------------------

`default_nettype none

module hpb_part_intake (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        q_valid,
    output wire        q_ready,
    input  wire [49:0] q_data,

    input  wire        clear_done,
    input  wire        drain_done,

    output reg         entry_coincidence,
    output reg         entry_view,
    output reg         entry_scale,
    output reg         entry_frame_end,
    output reg         entry_parity,
    output reg  [1:0]  entry_local_view,
    output reg  [15:0] entry_x,
    output reg  [15:0] entry_y,
    output reg  [12:0] entry_tof
);

    localparam [1:0] KIND_COINCIDENCE = 2'd0;
    localparam [1:0] KIND_VIEW        = 2'd1;
    localparam [1:0] KIND_SCALE       = 2'd2;
    localparam [1:0] KIND_FRAME_END   = 2'd3;

    // ----------------------------------------------------------------
    // Pin registers
    // ----------------------------------------------------------------

    reg        ready_reg;
    reg        input_valid;
    reg [49:0] input_data;

    assign q_ready = ready_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= q_valid & ready_reg;
        end
    end

    always @(posedge clk) begin
        input_data <= q_data;
    end

    // ----------------------------------------------------------------
    // Skid FIFO
    // ----------------------------------------------------------------

    wire [199:0] entry_words;
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  fifo_count;
    reg        drain_busy;

    wire [49:0] head       = entry_words[read_pointer * 50 +: 50];
    wire        head_valid = (fifo_count != 3'd0);
    wire [1:0]  head_kind  = head[49:48];

    // A frame end waits while the other pair is still being drained
    wire head_blocked = (head_kind == KIND_FRAME_END) & drain_busy;
    wire pop          = head_valid & ~head_blocked;

    wire [2:0] count_next = fifo_count + {2'd0, input_valid} - {2'd0, pop};

    // Room for the entry in the pin register and one more transfer
    wire [3:0] committed  = {1'b0, count_next} + {3'd0, ready_reg};
    wire       ready_next = clear_done & (committed <= 4'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fifo_count    <= 3'd0;
            ready_reg     <= 1'b0;
        end else begin
            if (input_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fifo_count <= count_next;
            ready_reg  <= ready_next;
        end
    end

    // Each entry has its own clock gate, enabled in the cycle that writes
    // it, so an entry is clocked only when it is loaded. The test enable
    // opens every gate in shift and in test mode.
    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_fifo_entry
            localparam [1:0] INDEX = i;

            wire       entry_clock;
            reg [49:0] entry;

            hpb_clock_gate u_gate (
                .clk         (clk),
                .enable      (input_valid & (write_pointer == INDEX)),
                .test_enable (test_enable),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= input_data;
            end

            assign entry_words[i * 50 +: 50] = entry;
        end
    endgenerate

    // ----------------------------------------------------------------
    // Drain interlock
    // ----------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_busy <= 1'b0;
        end else if (pop & (head_kind == KIND_FRAME_END)) begin
            drain_busy <= 1'b1;
        end else if (drain_done) begin
            drain_busy <= 1'b0;
        end
    end

    // ----------------------------------------------------------------
    // Decode
    // ----------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_coincidence <= 1'b0;
            entry_view        <= 1'b0;
            entry_scale       <= 1'b0;
            entry_frame_end   <= 1'b0;
        end else begin
            entry_coincidence <= pop & (head_kind == KIND_COINCIDENCE);
            entry_view        <= pop & (head_kind == KIND_VIEW);
            entry_scale       <= pop & (head_kind == KIND_SCALE);
            entry_frame_end   <= pop & (head_kind == KIND_FRAME_END);
        end
    end

    always @(posedge clk) begin
        entry_parity     <= head[47];
        entry_local_view <= head[46:45];
        entry_x          <= head[44:29];
        entry_y          <= head[28:13];
        entry_tof        <= head[12:0];
    end

endmodule

`default_nettype wire
