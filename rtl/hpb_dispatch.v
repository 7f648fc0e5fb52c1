// ------------------------------------------------------------------
// hpb_dispatch.v
// Entry slice and queue write selection
// ------------------------------------------------------------------

`default_nettype none

module hpb_dispatch #(
    parameter DEPTH = 6
) (
    input  wire        clk,
    input  wire        rst_n,

    // Slots from the geometry
    input  wire        entry_valid,
    input  wire [49:0] entry_a,
    input  wire [3:0]  target_a,
    input  wire [49:0] entry_b,
    input  wire [3:0]  target_b,

    // Queue space in this cycle
    input  wire [3:0]  space_one,
    input  wire [3:0]  space_two,

    // Queue writes
    output wire [3:0]  write_a,
    output wire [3:0]  write_b,
    output wire [49:0] head_entry_a,
    output wire [49:0] head_entry_b,

    // Slot freed, returned to the intake as a credit
    output reg         credit_pop
);

    localparam POINTER_BITS = (DEPTH > 8) ? 4 : 3;

    localparam integer LAST = DEPTH - 1;

    localparam [POINTER_BITS-1:0] LAST_ENTRY = LAST[POINTER_BITS-1:0];

    // ============================================================
    // Slot storage
    // ============================================================

    // The intake issues a slot only against a credit, so a slot that
    // arrives here always finds a free entry.
    reg [107:0] slot_store [0:DEPTH-1];

    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS-1:0] data_pointer_a;
    reg [POINTER_BITS-1:0] data_pointer_b;
    reg [POINTER_BITS:0]   count;
    reg                    done_a;
    reg                    done_b;

    always @(posedge clk) begin
        if (entry_valid) begin
            slot_store[write_pointer] <= {target_b, entry_b, target_a, entry_a};
        end
    end

    wire head_valid = (count != {(POINTER_BITS + 1){1'b0}});

    // The head is read through three copies of the read pointer: one for
    // the targets, which decide the queue writes and their clock gates in
    // the same cycle, and one for each entry's data.
    wire [3:0] head_target_a = slot_store[read_pointer][53:50];
    wire [3:0] head_target_b = slot_store[read_pointer][107:104];

    assign head_entry_a = slot_store[data_pointer_a][49:0];
    assign head_entry_b = slot_store[data_pointer_b][103:54];

    // ============================================================
    // Write selection
    // ============================================================

    // Entry a precedes entry b in the word order. Entry b may go first
    // only to a different queue, so each queue still sees word order.
    wire pending_a = head_valid & (head_target_a != 4'd0) & ~done_a;
    wire pending_b = head_valid & (head_target_b != 4'd0) & ~done_b;

    wire fits_a = &(~head_target_a | space_one);

    wire shared_queue = pending_a & ((head_target_a & head_target_b) != 4'd0);

    wire fits_b_alone = &(~head_target_b | space_one);
    wire fits_b_after = &(~head_target_b | space_two);

    wire go_a = pending_a & fits_a;
    wire go_b = pending_b & (shared_queue ? (go_a & fits_b_after) : fits_b_alone);

    assign write_a = go_a ? head_target_a : 4'd0;
    assign write_b = go_b ? head_target_b : 4'd0;

    wire finished_a = ~pending_a | go_a;
    wire finished_b = ~pending_b | go_b;
    wire pop        = head_valid & finished_a & finished_b;

    // ============================================================
    // Pointers
    // ============================================================

    wire [POINTER_BITS-1:0] write_pointer_inc = (write_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
    wire [POINTER_BITS-1:0] read_pointer_inc  = (read_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;

    // Each copy advances from its own value, so synthesis cannot merge it
    // with read_pointer.
    wire [POINTER_BITS-1:0] data_pointer_a_inc = (data_pointer_a == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : data_pointer_a + 1'b1;
    wire [POINTER_BITS-1:0] data_pointer_b_inc = (data_pointer_b == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : data_pointer_b + 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer  <= {POINTER_BITS{1'b0}};
            read_pointer   <= {POINTER_BITS{1'b0}};
            data_pointer_a <= {POINTER_BITS{1'b0}};
            data_pointer_b <= {POINTER_BITS{1'b0}};
            count          <= {(POINTER_BITS + 1){1'b0}};
            done_a         <= 1'b0;
            done_b         <= 1'b0;
            credit_pop     <= 1'b0;
        end else begin
            if (entry_valid) begin
                write_pointer <= write_pointer_inc;
            end
            if (pop) begin
                read_pointer   <= read_pointer_inc;
                data_pointer_a <= data_pointer_a_inc;
                data_pointer_b <= data_pointer_b_inc;
            end
            count      <= count + {{POINTER_BITS{1'b0}}, entry_valid} - {{POINTER_BITS{1'b0}}, pop};
            done_a     <= ~pop & (done_a | go_a);
            done_b     <= ~pop & (done_b | go_b);
            credit_pop <= pop;
        end
    end

endmodule

`default_nettype wire
