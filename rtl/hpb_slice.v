// ------------------------------------------------------------------
// hpb_slice.v
// Two-entry register slice, registered ready
// ------------------------------------------------------------------

`default_nettype none

module hpb_slice #(
    parameter WIDTH        = 64,
    parameter HEADER_WIDTH = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             flush,
    input  wire             allow,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    localparam DATA_WIDTH = WIDTH - HEADER_WIDTH;

    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg             write_pointer;
    reg             read_pointer;
    reg [1:0]       count;

    wire push = in_valid & in_ready;
    wire pop  = out_valid & out_ready;

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    assign out_valid                = (count != 2'd0);
    assign out_data[DATA_WIDTH-1:0] = read_pointer ? entry1[DATA_WIDTH-1:0] : entry0[DATA_WIDTH-1:0];

    // Storage
    // The free entry is loaded in every ready cycle, pushed or not, because
    // an entry is read only after the push that counts it. This keeps
    // in_valid, a late input, off the load enable of every entry bit.
    always @(posedge clk) begin
        if (in_ready && !write_pointer) begin
            entry0 <= in_data;
        end
        if (in_ready && write_pointer) begin
            entry1 <= in_data;
        end
    end

    // Pointers and ready
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= 2'd0;
            in_ready      <= 1'b0;
        end else if (flush) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= 2'd0;
            in_ready      <= 1'b0;
        end else begin
            write_pointer <= write_pointer ^ push;
            read_pointer  <= read_pointer ^ pop;
            count         <= count_next;
            in_ready      <= allow & (count_next != 2'd2);
        end
    end

    // Header select
    // The top HEADER_WIDTH bits, which the reader decodes in the same cycle,
    // are selected by a copy of the read pointer that drives nothing else.
    // The copy toggles from its own value, so synthesis cannot merge it
    // with read_pointer.
    generate
        if (HEADER_WIDTH > 0) begin : g_header
            reg header_pointer;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    header_pointer <= 1'b0;
                end else if (flush) begin
                    header_pointer <= 1'b0;
                end else begin
                    header_pointer <= header_pointer ^ pop;
                end
            end

            assign out_data[WIDTH-1:DATA_WIDTH] = header_pointer ? entry1[WIDTH-1:DATA_WIDTH] : entry0[WIDTH-1:DATA_WIDTH];
        end
    endgenerate

endmodule

`default_nettype wire
