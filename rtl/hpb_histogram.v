// ------------------------------------------------------------------
// hpb_histogram.v
// Histogram banks, bin update, drain and clear
// ------------------------------------------------------------------

`default_nettype none

module hpb_histogram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        bin_valid,
    input  wire        bin_drop,
    input  wire        bin_frame_end,
    input  wire        bin_parity,
    input  wire        bin_bank,
    input  wire [8:0]  bin_word,
    input  wire        bin_half,
    input  wire        ahead_valid,
    input  wire        ahead_parity,

    input  wire        drain_space,
    output wire        drain_issue,
    output wire        word_push,
    output wire [31:0] word_data,
    output wire        drain_done,
    output reg         clear_done
);

    // ----------------------------------------------------------------
    // Bank clear after reset
    // ----------------------------------------------------------------

    reg       clear_active;
    reg [8:0] clear_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active  <= 1'b1;
            clear_address <= 9'd0;
            clear_done    <= 1'b0;
        end else begin
            if (clear_active) begin
                clear_address <= clear_address + 9'd1;
            end
            if (clear_address == 9'd511) begin
                clear_active <= 1'b0;
            end
            clear_done <= ~clear_active;
        end
    end

    // ----------------------------------------------------------------
    // Update pipeline, E1
    // ----------------------------------------------------------------

    reg        e1_valid;
    reg        e1_frame_end;
    reg        e1_parity;
    reg        e1_bank;
    reg [8:0]  e1_word;
    reg        e1_half;

    reg        e2_valid;
    reg        e2_frame_end;
    reg        e2_parity;
    reg        e2_bank;
    reg [8:0]  e2_word;
    reg        e2_half;
    reg        e2_hit1;
    reg        e2_hit2;
    reg        e2_hit3;

    reg        e3_valid;
    reg        e3_parity;
    reg        e3_bank;
    reg [8:0]  e3_word;
    reg [31:0] e3_data;

    reg        forward2_valid;
    reg        forward2_parity;
    reg        forward2_bank;
    reg [8:0]  forward2_word;
    reg [31:0] forward2_data;

    reg        forward3_valid;
    reg        forward3_parity;
    reg        forward3_bank;
    reg [8:0]  forward3_word;
    reg [31:0] forward3_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_valid     <= 1'b0;
            e1_frame_end <= 1'b0;
        end else begin
            e1_valid     <= bin_valid;
            e1_frame_end <= bin_frame_end;
        end
    end

    always @(posedge clk) begin
        e1_parity <= bin_parity;
        e1_bank   <= bin_bank;
        e1_word   <= bin_word;
        e1_half   <= bin_half;
    end

    // ----------------------------------------------------------------
    // E2, forwarding compares
    // ----------------------------------------------------------------

    // The compares for the E3 select are made here, one cycle early,
    // against the updates that will then be one, two and three cycles
    // older.
    wire [10:0] e1_key       = {e1_parity, e1_bank, e1_word};
    wire [10:0] e2_key       = {e2_parity, e2_bank, e2_word};
    wire [10:0] e3_key       = {e3_parity, e3_bank, e3_word};
    wire [10:0] forward2_key = {forward2_parity, forward2_bank, forward2_word};
    wire [10:0] forward3_key = {forward3_parity, forward3_bank, forward3_word};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e2_valid     <= 1'b0;
            e2_frame_end <= 1'b0;
        end else begin
            e2_valid     <= e1_valid;
            e2_frame_end <= e1_frame_end;
        end
    end

    always @(posedge clk) begin
        e2_parity <= e1_parity;
        e2_bank   <= e1_bank;
        e2_word   <= e1_word;
        e2_half   <= e1_half;
        e2_hit1   <= e2_valid & (e1_key == e2_key);
        e2_hit2   <= e3_valid & (e1_key == e3_key);
        e2_hit3   <= forward2_valid & (e1_key == forward2_key);
    end

    // ----------------------------------------------------------------
    // Drain sequencer
    // ----------------------------------------------------------------

    // Words 0 to 1023 are read from the draining pair, bank 0 first, and
    // word 1024 is the out-of-tile drop count. The drain starts as the
    // frame end leaves E2, so its first read comes two edges after the
    // last older update is written.
    reg        drain_active;
    reg        drain_pair;
    reg [10:0] drain_count;
    reg        d0_valid;
    reg        d0_drop;
    reg        d0_bank;
    reg [8:0]  d0_address;
    reg        d1_valid;
    reg        d1_drop;
    reg        d1_bank;
    reg        d2_valid;
    reg        d2_drop;
    reg        d2_bank;

    wire last_count = drain_count[10];

    assign drain_issue = drain_active & drain_space;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_active <= 1'b0;
            drain_pair   <= 1'b0;
            drain_count  <= 11'd0;
        end else if (e2_frame_end) begin
            drain_active <= 1'b1;
            drain_pair   <= e2_parity;
            drain_count  <= 11'd0;
        end else if (drain_issue) begin
            drain_active <= ~last_count;
            drain_count  <= drain_count + 11'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d0_valid <= 1'b0;
            d1_valid <= 1'b0;
            d2_valid <= 1'b0;
        end else begin
            d0_valid <= drain_issue;
            d1_valid <= d0_valid;
            d2_valid <= d1_valid;
        end
    end

    always @(posedge clk) begin
        d0_drop    <= last_count;
        d0_bank    <= drain_count[9];
        d0_address <= drain_count[8:0];
        d1_drop    <= d0_drop;
        d1_bank    <= d0_bank;
        d2_drop    <= d1_drop;
        d2_bank    <= d1_bank;
    end

    wire d0_read = d0_valid & ~d0_drop;

    // ----------------------------------------------------------------
    // Zero writes
    // ----------------------------------------------------------------

    // A drained word is zeroed on port A one edge after port B reads it.
    reg [3:0] zero_enable;
    reg [8:0] zero_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_enable <= 4'd0;
        end else if (clear_active) begin
            zero_enable <= 4'b1111;
        end else begin
            zero_enable[0] <= d0_read & (drain_pair == 1'b0) & (d0_bank == 1'b0);
            zero_enable[1] <= d0_read & (drain_pair == 1'b0) & (d0_bank == 1'b1);
            zero_enable[2] <= d0_read & (drain_pair == 1'b1) & (d0_bank == 1'b0);
            zero_enable[3] <= d0_read & (drain_pair == 1'b1) & (d0_bank == 1'b1);
        end
    end

    always @(posedge clk) begin
        if (clear_active) begin
            zero_address <= clear_address;
        end else begin
            zero_address <= d0_address;
        end
    end

    // ----------------------------------------------------------------
    // Banks and read capture
    // ----------------------------------------------------------------

    wire [31:0] capture [0:3];
    wire [1:0]  pair_clock;

    // Drain read and draining pair of the next cycle
    wire drain_read_ahead = drain_issue & ~last_count;
    wire drain_pair_ahead = e2_frame_end ? e2_parity : drain_pair;

    genvar pair;
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : g_pair
            wire [1:0]  read_enable;
            wire [1:0]  write_enable;
            wire        drain_reads = d0_read & (drain_pair == pair);
            wire        zero_writes = zero_enable[2 * pair] | zero_enable[2 * pair + 1];
            wire [8:0]  read_address;
            wire [8:0]  write_address;
            wire [31:0] write_data;

            assign read_enable[0]  = (bin_valid & (bin_parity == pair) & ~bin_bank) | (d0_read & (drain_pair == pair) & ~d0_bank);
            assign read_enable[1]  = (bin_valid & (bin_parity == pair) & bin_bank) | (d0_read & (drain_pair == pair) & d0_bank);
            assign write_enable[0] = (e3_valid & (e3_parity == pair) & ~e3_bank) | zero_enable[2 * pair];
            assign write_enable[1] = (e3_valid & (e3_parity == pair) & e3_bank) | zero_enable[2 * pair + 1];
            assign read_address    = drain_reads ? d0_address : bin_word;
            assign write_address   = zero_writes ? zero_address : e3_word;
            assign write_data      = zero_writes ? 32'd0 : e3_data;

            // Pair clock runs in cycles that may access either port. The
            // enable is registered a cycle ahead, beside the gate, as the
            // union of the next cycle's possible accesses: a bin read (a
            // coincidence leaving M3 with this parity, in the tile or not),
            // the E3 write-back, a drain read of this pair and its zero
            // write, and the clear. It resets open, because the clear
            // starts at the release of rst_n with nothing to predict it.
            reg pair_enable;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair_enable <= 1'b1;
                end else begin
                    pair_enable <= clear_active
                                 | (ahead_valid & (ahead_parity == pair))
                                 | (e2_valid & (e2_parity == pair))
                                 | (drain_read_ahead & (drain_pair_ahead == pair))
                                 | (d0_read & (drain_pair == pair));
                end
            end

            hpb_clock_gate u_gate (
                .clk         (clk),
                .enable      (pair_enable),
                .test_enable (test_enable),
                .gated_clk   (pair_clock[pair])
            );

            genvar bank;
            for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
                wire [31:0] read_data;
                reg  [31:0] capture_reg;

                hpb_ram_2p512x32 u_ram (
                    .clk           (pair_clock[pair]),
                    .write_enable  (write_enable[bank]),
                    .write_address (write_address),
                    .write_data    (write_data),
                    .read_enable   (read_enable[bank]),
                    .read_address  (read_address),
                    .read_data     (read_data)
                );

                // Capture register sits at the DOUT pins with no logic in
                // between. The clock tree must balance the gated pair clock
                // with these flops, because a late SRAM clock eats into the
                // read path, the tightest in the partition.
                always @(posedge clk) begin
                    capture_reg <= read_data;
                end

                assign capture[2 * pair + bank] = capture_reg;
            end
        end
    endgenerate

    // ----------------------------------------------------------------
    // E3, select newest value and increment
    // ----------------------------------------------------------------

    wire [31:0] read_word = capture[{e2_parity, e2_bank}];

    wire [31:0] newest_word = e2_hit1 ? e3_data :
                              e2_hit2 ? forward2_data :
                              e2_hit3 ? forward3_data :
                              read_word;

    wire [15:0] low_count   = newest_word[15:0];
    wire [15:0] high_count  = newest_word[31:16];
    wire [15:0] low_next    = (&low_count) ? low_count : low_count + 16'd1;
    wire [15:0] high_next   = (&high_count) ? high_count : high_count + 16'd1;
    wire [31:0] update_word = e2_half ? {high_next, low_count} : {high_count, low_next};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e3_valid       <= 1'b0;
            forward2_valid <= 1'b0;
            forward3_valid <= 1'b0;
        end else begin
            e3_valid       <= e2_valid;
            forward2_valid <= e3_valid;
            forward3_valid <= forward2_valid;
        end
    end

    always @(posedge clk) begin
        e3_parity       <= e2_parity;
        e3_bank         <= e2_bank;
        e3_word         <= e2_word;
        e3_data         <= update_word;
        forward2_parity <= e3_parity;
        forward2_bank   <= e3_bank;
        forward2_word   <= e3_word;
        forward2_data   <= e3_data;
        forward3_parity <= forward2_parity;
        forward3_bank   <= forward2_bank;
        forward3_word   <= forward2_word;
        forward3_data   <= forward2_data;
    end

    // Forwarding hazard check
    wire e3_same       = e3_valid & (e3_key == e2_key);
    wire forward2_same = forward2_valid & (forward2_key == e2_key);
    wire forward3_same = forward3_valid & (forward3_key == e2_key);

    always @(posedge clk) begin
        if (e2_valid & ~e2_hit1 & ~e2_hit2 & ~e2_hit3) begin
            assert (~e3_same & ~forward2_same & ~forward3_same);
        end
    end

    // ----------------------------------------------------------------
    // Drop counts
    // ----------------------------------------------------------------

    wire [31:0] drop_count [0:1];

    assign drain_done = d2_valid & d2_drop;

    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : g_drop
            reg [31:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 32'd0;
                end else if (drain_done & (drain_pair == pair)) begin
                    count <= 32'd0;
                end else if (bin_drop & (bin_parity == pair) & ~(&count)) begin
                    count <= count + 32'd1;
                end
            end

            assign drop_count[pair] = count;
        end
    endgenerate

    // ----------------------------------------------------------------
    // Drained words
    // ----------------------------------------------------------------

    assign word_push = d2_valid;
    assign word_data = d2_drop ? drop_count[drain_pair] : capture[{drain_pair, d2_bank}];

endmodule

`default_nettype wire
