// ------------------------------------------------------------------
// gating_check.sv
// Entry clock gate checks, bound into the design
// ------------------------------------------------------------------

`timescale 1ns/1ps

// ==================================================================
// Common check
// ==================================================================

module gating_entry_check #(
    parameter int QUEUE   = 0,
    parameter int ENTRIES = 4,
    parameter int WIDTH   = 50,
    parameter int STAGED  = 0
) (
    input wire                     clk,
    input wire                     rst_n,
    input wire                     first_write,
    input wire                     second_write,
    input wire [WIDTH-1:0]         first_data,
    input wire [WIDTH-1:0]         second_data,
    input wire                     read,
    input wire [ENTRIES-1:0]       gate_enable,
    input wire [ENTRIES*WIDTH-1:0] entry_values
);

    localparam int       REPORTED       = 2;
    localparam bit [1:0] KIND_FRAME_END = 2'd3;

    initial gating_tb.gate_entries_checked += ENTRIES;

    // The pointer counts writes from the module's inputs, never from its
    // own pointer. The intake writes an entry one edge after the queue
    // handshake, so its requests pass through a stage first.
    int               pointer      = 0;
    int               occupancy    = 0;
    bit               armed        = 1'b0;
    bit               staged_write = 1'b0;
    logic [WIDTH-1:0] staged_data;
    int               errors       = 0;

    bit   [ENTRIES-1:0] last_enable;
    bit   [ENTRIES-1:0] last_expected;
    logic [WIDTH-1:0]   last_value [ENTRIES];
    logic [WIDTH-1:0]   last_data  [ENTRIES];

    string scope;

    initial scope = $sformatf("%m");

    function automatic void report(string message);
        errors++;
        gating_tb.gate_errors++;
        if (errors <= REPORTED)
            $error("gate check %s: %s", scope, message);
    endfunction

    // Inputs and enables are settled at the falling edge. An entry's value
    // there is compared with the one a cycle earlier, so a change must come
    // from the rising edge between, whose gate was open.
    always @(negedge clk) begin
        bit                 write_one;
        bit                 write_two;
        logic [WIDTH-1:0]   data_one;
        bit   [ENTRIES-1:0] expected;
        logic [WIDTH-1:0]   data [ENTRIES];
        logic [WIDTH-1:0]   value;

        // Write conditions of this cycle
        if (STAGED != 0) begin
            write_one = staged_write;
            write_two = 1'b0;
            data_one  = staged_data;
        end else begin
            write_one = first_write;
            write_two = second_write;
            data_one  = first_data;
        end
        if (!rst_n) begin
            write_one = 1'b0;
            write_two = 1'b0;
        end

        expected = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            data[e] = data_one;
            if (write_one && pointer == e)
                expected[e] = 1'b1;
            if (write_two && (pointer + 1) % ENTRIES == e) begin
                expected[e] = 1'b1;
                data[e] = second_data;
            end
        end

        // Entry registers against the previous cycle
        if (armed) begin
            for (int e = 0; e < ENTRIES; e++) begin
                value = entry_values[e * WIDTH +: WIDTH];
                if (value !== last_value[e] && !last_enable[e])
                    report($sformatf("entry %0d changed from %h to %h in a cycle whose gate was closed",
                                     e, last_value[e], value));
                if (last_expected[e]) begin
                    gating_tb.gate_loads_checked++;
                    if (value !== last_data[e])
                        report($sformatf("entry %0d holds %h after its write of %h", e, value, last_data[e]));
                end
            end
            assert (gate_enable === expected)
                else report($sformatf("gate enables %b, write conditions %b (pointer %0d, writes %0d)",
                                      gate_enable, expected, pointer, int'(write_one) + int'(write_two)));
        end

        // Frame-end statistics
        if (QUEUE != 0 && rst_n) begin
            gating_tb.queue_gates_open += $countones(gate_enable);
            if (write_one && data_one[WIDTH-1 -: 2] == KIND_FRAME_END && occupancy >= ENTRIES - 1)
                gating_tb.full_queue_frame_ends++;
        end

        last_enable   = gate_enable;
        last_expected = expected;
        for (int e = 0; e < ENTRIES; e++) begin
            last_value[e] = entry_values[e * WIDTH +: WIDTH];
            last_data[e]  = data[e];
        end

        // Shadow pointer
        if (!rst_n) begin
            armed        = 1'b1;
            pointer      = 0;
            occupancy    = 0;
            staged_write = 1'b0;
        end else begin
            pointer      = (pointer + int'(write_one) + int'(write_two)) % ENTRIES;
            occupancy    = occupancy + int'(write_one) + int'(write_two) - int'(read);
            staged_write = first_write;
            staged_data  = first_data;
        end
    end

endmodule

// ==================================================================
// Taps
// ==================================================================

// Each tap is bound into one module and names its entry generate blocks,
// which resolve upwards from the tap's own scope.

module gating_queue_tap #(
    parameter int DEPTH = 4
) (
    input wire        clk,
    input wire        rst_n,
    input wire        write_a,
    input wire        write_b,
    input wire [49:0] entry_a,
    input wire [49:0] entry_b,
    input wire        pop
);

    wire [DEPTH-1:0]    gate_enable;
    wire [DEPTH*50-1:0] entry_values;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i++) begin : g_tap
            assign gate_enable[i]             = g_entry[i].u_gate.enable;
            assign entry_values[i * 50 +: 50] = g_entry[i].entry;
        end
    endgenerate

    gating_entry_check #(
        .QUEUE   (1),
        .ENTRIES (DEPTH),
        .WIDTH   (50),
        .STAGED  (0)
    ) u_check (
        .clk          (clk),
        .rst_n        (rst_n),
        .first_write  (write_a | write_b),
        .second_write (write_a & write_b),
        .first_data   (write_a ? entry_a : entry_b),
        .second_data  (entry_b),
        .read         (pop),
        .gate_enable  (gate_enable),
        .entry_values (entry_values)
    );

endmodule

module gating_intake_tap (
    input wire        clk,
    input wire        rst_n,
    input wire        accept,
    input wire [49:0] data
);

    wire [3:0]   gate_enable;
    wire [199:0] entry_values;

    genvar i;
    generate
        for (i = 0; i < 4; i++) begin : g_tap
            assign gate_enable[i]             = g_fifo_entry[i].u_gate.enable;
            assign entry_values[i * 50 +: 50] = g_fifo_entry[i].entry;
        end
    endgenerate

    gating_entry_check #(
        .QUEUE   (0),
        .ENTRIES (4),
        .WIDTH   (50),
        .STAGED  (1)
    ) u_check (
        .clk          (clk),
        .rst_n        (rst_n),
        .first_write  (accept),
        .second_write (1'b0),
        .first_data   (data),
        .second_data  (50'd0),
        .read         (1'b0),
        .gate_enable  (gate_enable),
        .entry_values (entry_values)
    );

endmodule

module gating_drain_tap (
    input wire        clk,
    input wire        rst_n,
    input wire        push,
    input wire [31:0] data
);

    wire [3:0]   gate_enable;
    wire [127:0] entry_values;

    genvar i;
    generate
        for (i = 0; i < 4; i++) begin : g_tap
            assign gate_enable[i]             = g_buffer_entry[i].u_gate.enable;
            assign entry_values[i * 32 +: 32] = g_buffer_entry[i].entry;
        end
    endgenerate

    gating_entry_check #(
        .QUEUE   (0),
        .ENTRIES (4),
        .WIDTH   (32),
        .STAGED  (0)
    ) u_check (
        .clk          (clk),
        .rst_n        (rst_n),
        .first_write  (push),
        .second_write (1'b0),
        .first_data   (data),
        .second_data  (32'd0),
        .read         (1'b0),
        .gate_enable  (gate_enable),
        .entry_values (entry_values)
    );

endmodule

// ==================================================================
// Binds
// ==================================================================

// Queue entries, written by either dispatch port in word order
bind hpb_queue gating_queue_tap #(
    .DEPTH (QUEUE_DEPTH)
) u_gate_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .write_a (write_a),
    .write_b (write_b),
    .entry_a (entry_a),
    .entry_b (entry_b),
    .pop     (q_valid & q_ready)
);

// Partition intake skid FIFO, written one edge after the queue handshake
bind hpb_part_intake gating_intake_tap u_gate_check (
    .clk    (clk),
    .rst_n  (rst_n),
    .accept (q_valid & q_ready),
    .data   (q_data)
);

// Partition drain buffer, written by each drained word
bind hpb_drain gating_drain_tap u_gate_check (
    .clk   (clk),
    .rst_n (rst_n),
    .push  (word_push),
    .data  (word_data)
);
