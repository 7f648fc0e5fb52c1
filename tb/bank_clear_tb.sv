// ------------------------------------------------------------------
// bank_clear_tb.sv
// Bank clear of the partition from random SRAM contents
// ------------------------------------------------------------------

`timescale 1ns/1ps

// ==================================================================
// Bank arrays
// ==================================================================

// Memory arrays of the kit's behavioural SRAM model. The netlist keeps the
// RTL instance path as one flattened, escaped name.
`ifdef NETLIST
`define BANK0_ARRAY dut.\u_histogram/g_pair[0].g_bank[0].u_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`define BANK1_ARRAY dut.\u_histogram/g_pair[0].g_bank[1].u_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`define BANK2_ARRAY dut.\u_histogram/g_pair[1].g_bank[0].u_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`define BANK3_ARRAY dut.\u_histogram/g_pair[1].g_bank[1].u_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`else
`define BANK0_ARRAY dut.u_histogram.g_pair[0].g_bank[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define BANK1_ARRAY dut.u_histogram.g_pair[0].g_bank[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define BANK2_ARRAY dut.u_histogram.g_pair[1].g_bank[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define BANK3_ARRAY dut.u_histogram.g_pair[1].g_bank[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`endif

module bank_clear_tb;

    // ==============================================================
    // Constants
    // ==============================================================

    localparam int  BANK_WORDS    = 512;
    localparam int  DRAIN_WORDS   = 1025;
    localparam int  DROP_WORD     = 1024;

    // Six rising edges hold the reset for over 40 ns wherever in a cycle
    // it is asserted
    localparam int  RESET_CYCLES  = 6;

    // The clear takes 512 cycles, and q_ready must be high within 530
    localparam int  CLEAR_CYCLES  = 512;
    localparam int  READY_LIMIT   = 530;

    // Mid-drain reset, in cycles after the frame end is taken
    localparam int  RESET_EARLIEST = 16;
    localparam int  RESET_LATEST   = 900;

    localparam int  STALL_PERCENT = 25;
    localparam int  WORD_LIMIT    = 200;
    localparam int  PRINT_LIMIT   = 8;
    localparam real RUN_LIMIT_NS  = 400000.0;

    localparam bit [1:0] KIND_FRAME_END = 2'd3;

    // Random streams
    localparam int  STREAM_FILL   = 0;
    localparam int  STREAM_PORT   = 1;
    localparam int  STREAM_PLAN   = 2;

    // ==============================================================
    // Run options
    // ==============================================================

    real         period_ns;
    int unsigned seed;

    // Read at time 0 by the run below, ahead of the first clock edge
    function automatic void read_options();
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.47;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
    endfunction

    // ==============================================================
    // Clock and design
    // ==============================================================

    logic        clk_core   = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        q_valid    = 1'b0;
    logic [49:0] q_data     = '0;
    logic        dr_ready   = 1'b0;
    wire         q_ready;
    wire         dr_valid;
    wire  [31:0] dr_data;
    wire  [1:0]  scan_out;

    initial begin
        #0.001;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    hpb_part dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .q_valid    (q_valid),
        .q_ready    (q_ready),
        .q_data     (q_data),
        .dr_valid   (dr_valid),
        .dr_ready   (dr_ready),
        .dr_data    (dr_data),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (2'b00),
        .scan_out   (scan_out)
    );

    // ==============================================================
    // Errors and end of run
    // ==============================================================

    int unsigned error_count;
    string       first_error;

    function automatic void fail(string message);
        if (error_count == 0)
            first_error = message;
        error_count++;
        $display("ERROR at %0t ps: %s", $time, message);
    endfunction

    function automatic void end_run();
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %s (%0d errors)", first_error, error_count);
        $finish;
    endfunction

    initial begin
        #(RUN_LIMIT_NS);
        fail($sformatf("watchdog, run not finished after %0.0f ns", RUN_LIMIT_NS));
        end_run();
    end

    // ==============================================================
    // Random numbers
    // ==============================================================

    bit [63:0] random_state [3];

    function automatic void seed_random(int unsigned value);
        for (int i = 0; i < 3; i++) begin
            random_state[i] = (64'(value) + 64'(i + 1)) * 64'h9e3779b97f4a7c15;
            random_state[i] ^= random_state[i] >> 29;
            if (random_state[i] == 64'h0)
                random_state[i] = 64'h1;
        end
    endfunction

    function automatic bit [31:0] random_word(int stream);
        bit [63:0] state;
        state = random_state[stream];
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        random_state[stream] = state;
        return state[63:32];
    endfunction

    function automatic int random_range(int stream, int low, int high);
        return low + int'(random_word(stream) % 32'(high - low + 1));
    endfunction

    // ==============================================================
    // Bank contents
    // ==============================================================

    bit [31:0] filled [4][BANK_WORDS];

    // Every word gets a value with both counters non-zero, so a word that
    // is not cleared can never read back as 0
    function automatic bit [31:0] fill_value();
        bit [31:0] value;
        value = random_word(STREAM_FILL);
        if (value[15:0] == 16'h0)
            value[15:0] = 16'h0001;
        if (value[31:16] == 16'h0)
            value[31:16] = 16'h0001;
        return value;
    endfunction

    task automatic fill_banks();
        for (int word = 0; word < BANK_WORDS; word++) begin
            for (int bank = 0; bank < 4; bank++)
                filled[bank][word] = fill_value();
            `BANK0_ARRAY[word] = filled[0][word];
            `BANK1_ARRAY[word] = filled[1][word];
            `BANK2_ARRAY[word] = filled[2][word];
            `BANK3_ARRAY[word] = filled[3][word];
        end
    endtask

    // Read back once, so a path that reaches no array fails here
    task automatic check_fill();
        int wrong;
        wrong = 0;
        for (int word = 0; word < BANK_WORDS; word++) begin
            if (`BANK0_ARRAY[word] !== filled[0][word]) wrong++;
            if (`BANK1_ARRAY[word] !== filled[1][word]) wrong++;
            if (`BANK2_ARRAY[word] !== filled[2][word]) wrong++;
            if (`BANK3_ARRAY[word] !== filled[3][word]) wrong++;
        end
        if (wrong != 0)
            fail($sformatf("%0d bank words do not hold the values filled in", wrong));
    endtask

    // ==============================================================
    // Queue entries
    // ==============================================================

    int unsigned entries_taken;

    always @(posedge clk_core) begin
        if (q_valid && q_ready === 1'b1) begin
            entries_taken++;
            q_valid <= 1'b0;
        end
    end

    // Called on a falling edge, returns on the falling edge after the
    // transfer
    task automatic send_frame_end(bit parity);
        int unsigned taken_before;
        taken_before = entries_taken;
        q_data  = {KIND_FRAME_END, parity, 47'h0};
        q_valid = 1'b1;
        for (int cycle = 0; entries_taken == taken_before; cycle++) begin
            if (cycle == WORD_LIMIT) begin
                fail($sformatf("frame end of parity %0d not taken in %0d cycles", parity, WORD_LIMIT));
                end_run();
            end
            @(negedge clk_core);
        end
        q_data = '0;
    endtask

    // ==============================================================
    // Drained words
    // ==============================================================

    // Pairs whose drain is expected, oldest first. A drain either checks
    // the filled contents or that every word was cleared.
    int          drain_pairs  [$];
    bit          expect_filled;
    string       phase_name;
    int          word_index;
    int unsigned words_seen;
    int unsigned drains_seen;
    int unsigned idle_cycles;
    int unsigned wrong_words  [4];
    bit [31:0]   word_zero  [4];
    int unsigned printed;

    function automatic void reset_drain_record();
        drain_pairs.delete();
        word_index = 0;
        idle_cycles = 0;
        printed = 0;
        for (int bank = 0; bank < 4; bank++) begin
            wrong_words[bank] = 0;
            word_zero[bank] = 32'hxxxx_xxxx;
        end
    endfunction

    function automatic void check_word(bit [31:0] data);
        int        pair;
        int        bank;
        int        word;
        bit [31:0] expected;
        pair = drain_pairs[0];
        if (word_index == DROP_WORD) begin
            if (data !== 32'h0)
                fail($sformatf("%s: pair %0d drop count %h, expected 0", phase_name, pair, data));
            return;
        end
        bank = 2 * pair + word_index / BANK_WORDS;
        word = word_index % BANK_WORDS;
        expected = expect_filled ? filled[bank][word] : 32'h0;
        if (word == 0)
            word_zero[bank] = data;
        if (data !== expected) begin
            wrong_words[bank]++;
            if (word == 0 || printed < PRINT_LIMIT) begin
                printed++;
                fail($sformatf("%s: bank %0d word %0d drained as %h, expected %h",
                               phase_name, bank, word, data, expected));
            end else begin
                error_count++;
            end
        end
    endfunction

    always @(negedge clk_core) begin
        dr_ready = random_range(STREAM_PORT, 0, 99) >= STALL_PERCENT;
    end

    // Outputs are judged in reset only from the third edge, since the
    // power-up reset reaches the partition's flops through its release
    // register.
    int unsigned reset_edges;

    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            reset_edges++;
            if (reset_edges > 2 && (dr_valid !== 1'b0 || q_ready !== 1'b0))
                fail($sformatf("dr_valid %b or q_ready %b high in reset", dr_valid, q_ready));
        end else begin
            reset_edges = 0;
            if ($isunknown({dr_valid, q_ready})) begin
                fail($sformatf("dr_valid %b or q_ready %b unknown after reset", dr_valid, q_ready));
            end else if (dr_valid && dr_ready) begin
                idle_cycles = 0;
                words_seen++;
                if (drain_pairs.size() == 0) begin
                    fail($sformatf("%s: word %h with no drain pending", phase_name, dr_data));
                end else begin
                    check_word(dr_data);
                    word_index++;
                    if (word_index == DRAIN_WORDS) begin
                        word_index = 0;
                        drains_seen++;
                        void'(drain_pairs.pop_front());
                    end
                end
            end else if (drain_pairs.size() > 0) begin
                idle_cycles++;
                if (idle_cycles == WORD_LIMIT) begin
                    fail($sformatf("%s: pair %0d word %0d not drained within %0d cycles",
                                   phase_name, drain_pairs[0], word_index, WORD_LIMIT));
                    end_run();
                end
            end
        end
    end

    // ==============================================================
    // Resets and drains
    // ==============================================================

    // Release one nanosecond after a rising edge, as from the top's
    // reset synchronizer
    task automatic release_reset();
        int cycles;
        repeat (RESET_CYCLES) @(posedge clk_core);
        #1.0;
        rst_core_n = 1'b1;
        cycles = 0;
        do begin
            @(negedge clk_core);
            cycles++;
            if (cycles > READY_LIMIT) begin
                fail($sformatf("%s: q_ready still low %0d cycles after the release", phase_name, READY_LIMIT));
                end_run();
            end
        end while (q_ready !== 1'b1);
        $display("bank_clear_tb: %s: q_ready high %0d cycles after the release", phase_name, cycles);
        if (cycles < CLEAR_CYCLES)
            fail($sformatf("%s: q_ready high after %0d cycles, before the %0d-cycle clear could end",
                           phase_name, cycles, CLEAR_CYCLES));
    endtask

    // Frame ends of both parities drain pair 0, then pair 1
    task automatic drain_cleared_banks();
        expect_filled = 1'b0;
        reset_drain_record();
        drain_pairs.push_back(0);
        drain_pairs.push_back(1);
        send_frame_end(1'b0);
        send_frame_end(1'b1);
        while (drain_pairs.size() > 0)
            @(negedge clk_core);
        for (int bank = 0; bank < 4; bank++)
            $display("bank_clear_tb: %s: bank %0d word 0 drained as %h, %0d of %0d words not cleared",
                     phase_name, bank, word_zero[bank], wrong_words[bank], BANK_WORDS);
        repeat (8) @(negedge clk_core);
    endtask

    // ==============================================================
    // Run
    // ==============================================================

    initial begin
        int          pair;
        int          reset_cycle;
        real         reset_offset;
        int unsigned words_at_frame_end;
        int unsigned words_drained;

        read_options();
        seed_random(seed);
        $display("bank_clear_tb: seed %0d", seed);

        // Power-up, random contents in every bank
        phase_name = "power-up reset";
        fill_banks();
        #0.5;
        check_fill();
        release_reset();
        drain_cleared_banks();

        // The clear above zeroed every bank, so the banks are filled again,
        // as a frame that is part drained and one that is accumulating
        fill_banks();
        check_fill();

        // Drain of a random pair, cut by a reset at a random cycle and phase
        phase_name = "drain before the reset";
        pair = random_range(STREAM_PLAN, 0, 1);
        reset_cycle = random_range(STREAM_PLAN, RESET_EARLIEST, RESET_LATEST);
        reset_offset = period_ns * real'(random_range(STREAM_PLAN, 5, 95)) / 100.0;
        expect_filled = 1'b1;
        reset_drain_record();
        drain_pairs.push_back(pair);
        words_at_frame_end = words_seen;
        send_frame_end(1'(pair));
        repeat (reset_cycle) @(posedge clk_core);
        #(reset_offset);
        rst_core_n = 1'b0;
        words_drained = words_seen - words_at_frame_end;
        $display("bank_clear_tb: reset %0d cycles after the frame end of pair %0d, %0.2f ns after the edge, %0d words drained",
                 reset_cycle, pair, reset_offset, words_drained);
        if (words_drained == 0 || words_drained >= DRAIN_WORDS)
            fail($sformatf("testbench fault: reset after %0d drained words, not in mid-drain", words_drained));
        #0.5;
        if (dr_valid !== 1'b0 || q_ready !== 1'b0)
            fail($sformatf("dr_valid %b or q_ready %b high after the reset was asserted", dr_valid, q_ready));

        phase_name = "reset in mid-drain";
        reset_drain_record();
        release_reset();
        drain_cleared_banks();

        $display("bank_clear_tb: %0d drains, %0d words, %0d errors", drains_seen, words_seen, error_count);
        end_run();
    end

endmodule
