// ------------------------------------------------------------------
// hpb_placement_t.v
// Axial coordinate t and bin address of the placement unit
// ------------------------------------------------------------------

`default_nettype none

module hpb_placement_t (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        entry_coincidence,
    input  wire        entry_frame_end,
    input  wire        entry_parity,
    input  wire [1:0]  entry_local_view,
    input  wire [15:0] entry_x,
    input  wire [15:0] entry_y,
    input  wire [12:0] entry_tof,

    input  wire [15:0] cos_value,
    input  wire [15:0] sin_value,
    input  wire [15:0] scale_value,

    input  wire [9:0]  u_high,

    output reg         bin_valid,
    output reg         bin_drop,
    output reg         bin_frame_end,
    output reg         bin_parity,
    output reg         bin_bank,
    output reg  [8:0]  bin_word,
    output reg         bin_half,

    // The coincidence that may give the next cycle's bin access, and its
    // parity, one cycle ahead of bin_valid and bin_parity
    output wire        ahead_valid,
    output wire        ahead_parity
);

    // ----------------------------------------------------------------
    // Operands
    // ----------------------------------------------------------------

    reg        operand_coincidence;
    reg        operand_frame_end;
    reg        operand_parity;
    reg [1:0]  operand_local_view;
    reg [15:0] operand_x;
    reg [15:0] operand_y;
    reg [12:0] operand_tof;
    reg [15:0] operand_cos;
    reg [15:0] operand_sin;
    reg [15:0] operand_scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_coincidence <= 1'b0;
            operand_frame_end   <= 1'b0;
        end else begin
            operand_coincidence <= entry_coincidence;
            operand_frame_end   <= entry_frame_end;
        end
    end

    always @(posedge clk) begin
        operand_parity     <= entry_parity;
        operand_local_view <= entry_local_view;
        operand_x          <= entry_x;
        operand_y          <= entry_y;
        operand_tof        <= entry_tof;
        operand_cos        <= cos_value;
        operand_sin        <= sin_value;
        operand_scale      <= scale_value;
    end

    // ----------------------------------------------------------------
    // M1 and M2, products
    // ----------------------------------------------------------------

    wire signed [31:0] ycos;
    wire signed [31:0] xsin;
    wire signed [28:0] tof_scale;

    hpb_product #(.A_WIDTH(16)) u_ycos (
        .clk     (clk),
        .a       (operand_y),
        .b       ({operand_cos[15], operand_cos}),
        .product (ycos)
    );

    hpb_product #(.A_WIDTH(16)) u_xsin (
        .clk     (clk),
        .a       (operand_x),
        .b       ({operand_sin[15], operand_sin}),
        .product (xsin)
    );

    // The scale is unsigned, so its high part is zero-extended
    hpb_product #(.A_WIDTH(13)) u_tof (
        .clk     (clk),
        .a       (operand_tof),
        .b       ({1'b0, operand_scale}),
        .product (tof_scale)
    );

    reg       m1_coincidence;
    reg       m1_frame_end;
    reg       m1_parity;
    reg [1:0] m1_local_view;
    reg       m2_coincidence;
    reg       m2_frame_end;
    reg       m2_parity;
    reg [1:0] m2_local_view;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_coincidence <= 1'b0;
            m1_frame_end   <= 1'b0;
            m2_coincidence <= 1'b0;
            m2_frame_end   <= 1'b0;
        end else begin
            m1_coincidence <= operand_coincidence;
            m1_frame_end   <= operand_frame_end;
            m2_coincidence <= m1_coincidence;
            m2_frame_end   <= m1_frame_end;
        end
    end

    always @(posedge clk) begin
        m1_parity     <= operand_parity;
        m1_local_view <= operand_local_view;
        m2_parity     <= m1_parity;
        m2_local_view <= m1_local_view;
    end

    // ----------------------------------------------------------------
    // M3, rotated coordinate
    // ----------------------------------------------------------------

    // t needs floor((y cos - x sin) / 2**14) and floor(tof * scale / 2**8),
    // so only the bits above those floors are kept.
    wire signed [32:0] v_sum = ycos - xsin;

    reg               m3_coincidence;
    reg               m3_frame_end;
    reg               m3_parity;
    reg        [1:0]  m3_local_view;
    reg signed [18:0] m3_v_high;
    reg signed [20:0] m3_tof_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m3_coincidence <= 1'b0;
            m3_frame_end   <= 1'b0;
        end else begin
            m3_coincidence <= m2_coincidence;
            m3_frame_end   <= m2_frame_end;
        end
    end

    assign ahead_valid  = m3_coincidence;
    assign ahead_parity = m3_parity;

    always @(posedge clk) begin
        m3_parity     <= m2_parity;
        m3_local_view <= m2_local_view;
        m3_v_high     <= v_sum[32:14];
        m3_tof_high   <= tof_scale[28:8];
    end

    // ----------------------------------------------------------------
    // E0, bin address
    // ----------------------------------------------------------------

    wire signed [21:0] t_sum = {{3{m3_v_high[18]}}, m3_v_high} + {m3_tof_high[20], m3_tof_high};

    wire       u_inside = (u_high[9:5] == {5{u_high[4]}});
    wire       t_inside = (t_sum[21:14] == {8{t_sum[13]}});
    wire       in_tile  = u_inside & t_inside;
    wire [4:0] u_bin    = {~u_high[4], u_high[3:0]};
    wire [3:0] t_bin    = {~t_sum[13], t_sum[12:10]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid     <= 1'b0;
            bin_drop      <= 1'b0;
            bin_frame_end <= 1'b0;
        end else begin
            bin_valid     <= m3_coincidence & in_tile;
            bin_drop      <= m3_coincidence & ~in_tile;
            bin_frame_end <= m3_frame_end;
        end
    end

    always @(posedge clk) begin
        bin_parity <= m3_parity;
        bin_bank   <= m3_local_view[1];
        bin_word   <= {m3_local_view[0], t_bin, u_bin[4:1]};
        bin_half   <= u_bin[0];
    end

endmodule

`default_nettype wire
