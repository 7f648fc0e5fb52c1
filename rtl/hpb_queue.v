// ------------------------------------------------------------------
// hpb_queue.v
// Partition queue, two writes and one read, an entry a clock gate
// ------------------------------------------------------------------

`default_nettype none

module hpb_queue #(
    parameter QUEUE_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    // Writes from the dispatch
    input  wire        write_a,
    input  wire        write_b,
    input  wire [49:0] entry_a,
    input  wire [49:0] entry_b,
    output wire        space_one,
    output wire        space_two,

    // Partition side
    output reg         q_valid,
    input  wire        q_ready,
    output wire [49:0] q_data
);

    localparam POINTER_BITS = (QUEUE_DEPTH > 8) ? 4 : 3;

    localparam integer LAST = QUEUE_DEPTH - 1;

    localparam [POINTER_BITS-1:0] LAST_ENTRY = LAST[POINTER_BITS-1:0];
    localparam [POINTER_BITS:0]   FULL_COUNT = QUEUE_DEPTH[POINTER_BITS:0];
    localparam [POINTER_BITS:0]   NEAR_FULL  = LAST[POINTER_BITS:0];

    // Entry registers, QUEUE_DEPTH words of 50 bits side by side
    wire [50*QUEUE_DEPTH-1:0] entry_words;

    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS:0]   count;

    wire pop = q_valid & q_ready;

    assign q_data = entry_words[read_pointer * 50 +: 50];

    // ============================================================
    // Space in this cycle
    // ============================================================

    // An entry read in this cycle frees its place for a write in the
    // same cycle, so a full queue with a reader never stalls a slot.
    assign space_one = (count != FULL_COUNT) | pop;
    assign space_two = (count < NEAR_FULL) | ((count == NEAR_FULL) & pop);

    // ============================================================
    // Writes
    // ============================================================

    wire        write_first  = write_a | write_b;
    wire        write_second = write_a & write_b;
    wire [49:0] first_entry  = write_a ? entry_a : entry_b;

    wire [POINTER_BITS-1:0] write_pointer_one = (write_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
    wire [POINTER_BITS-1:0] write_pointer_two = (write_pointer_one == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : write_pointer_one + 1'b1;
    wire [POINTER_BITS-1:0] read_pointer_one  = (read_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;

    // Each entry has its own clock gate, enabled in exactly the cycle that
    // writes it, so an entry register is clocked only when it is loaded and
    // needs no hold multiplexer. A configuration entry is written into all
    // four queues in one cycle, so up to four gates, one a queue, open
    // together. The test enable opens every gate in shift.
    genvar i;

    generate
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : g_entry
            localparam [POINTER_BITS-1:0] INDEX = i;

            wire load_first  = write_first & (write_pointer == INDEX);
            wire load_second = write_second & (write_pointer_one == INDEX);
            wire entry_clock;
            reg  [49:0] entry;

            hpb_clock_gate u_gate (
                .clk         (clk),
                .enable      (load_first | load_second),
                .test_enable (test_enable),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= load_second ? entry_b : first_entry;
            end

            assign entry_words[i * 50 +: 50] = entry;
        end
    endgenerate

    // ============================================================
    // Pointers and count
    // ============================================================

    wire [POINTER_BITS:0] count_next = count + {{POINTER_BITS{1'b0}}, write_first}
                                             + {{POINTER_BITS{1'b0}}, write_second}
                                             - {{POINTER_BITS{1'b0}}, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer  <= {POINTER_BITS{1'b0}};
            count         <= {(POINTER_BITS + 1){1'b0}};
            q_valid       <= 1'b0;
        end else begin
            if (write_second) begin
                write_pointer <= write_pointer_two;
            end else if (write_first) begin
                write_pointer <= write_pointer_one;
            end
            if (pop) begin
                read_pointer <= read_pointer_one;
            end
            count   <= count_next;
            q_valid <= (count_next != {(POINTER_BITS + 1){1'b0}});
        end
    end

endmodule

`default_nettype wire
