// ------------------------------------------------------------------
// hpb_drain.v
// Drained word buffer and output skid
// ------------------------------------------------------------------

`default_nettype none

module hpb_drain (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        drain_issue,
    output wire        drain_space,
    input  wire        word_push,
    input  wire [31:0] word_data,

    output wire        dr_valid,
    input  wire        dr_ready,
    output wire [31:0] dr_data
);

    // ----------------------------------------------------------------
    // Read credit
    // ----------------------------------------------------------------

    // A word is counted from the issue of its read until it leaves the
    // buffer, so read data that arrives during a stall always finds a free
    // entry.
    wire       move;
    reg  [2:0] pending;

    assign drain_space = (pending != 3'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 3'd0;
        end else begin
            pending <= pending + {2'd0, drain_issue} - {2'd0, move};
        end
    end

    // ----------------------------------------------------------------
    // Word buffer
    // ----------------------------------------------------------------

    wire [127:0] entry_words;
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  buffer_count;
    reg        skid_valid;

    wire buffer_valid = (buffer_count != 3'd0);

    assign move = buffer_valid & ~skid_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            buffer_count  <= 3'd0;
        end else begin
            if (word_push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (move) begin
                read_pointer <= read_pointer + 2'd1;
            end
            buffer_count <= buffer_count + {2'd0, word_push} - {2'd0, move};
        end
    end

    // Each entry has its own clock gate, enabled in the cycle that writes
    // it, so an entry is clocked only when it is loaded. The test enable
    // opens every gate in shift and in test mode.
    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_buffer_entry
            localparam [1:0] INDEX = i;

            wire       entry_clock;
            reg [31:0] entry;

            hpb_clock_gate u_gate (
                .clk         (clk),
                .enable      (word_push & (write_pointer == INDEX)),
                .test_enable (test_enable),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= word_data;
            end

            assign entry_words[i * 32 +: 32] = entry;
        end
    endgenerate

    wire [31:0] head = entry_words[read_pointer * 32 +: 32];

    // ----------------------------------------------------------------
    // Output and skid registers
    // ----------------------------------------------------------------

    // dr_ready only steers the output and skid registers. Everything
    // upstream sees the registered skid state.
    reg        output_valid;
    reg [31:0] output_data;
    reg [31:0] skid_data;

    wire output_free = ~output_valid | dr_ready;
    wire output_held = output_valid & ~dr_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            skid_valid   <= 1'b0;
        end else begin
            output_valid <= output_held | skid_valid | move;
            skid_valid   <= output_held & (skid_valid | move);
        end
    end

    always @(posedge clk) begin
        if (output_free) begin
            output_data <= skid_valid ? skid_data : head;
        end
        if (move) begin
            skid_data <= head;
        end
    end

    assign dr_valid = output_valid;
    assign dr_data  = output_data;

endmodule

`default_nettype wire
