// ------------------------------------------------------------------
// bank_clear_tb.sv
// Bank clear of the partition from random SRAM contents
// ------------------------------------------------------------------

`timescale 1ns/1ps

module bank_clear_tb;

    // ==============================================================
    // Constants
    // ==============================================================

    // Mid-drain reset, in cycles after the frame end is taken
    localparam int  RESET_EARLIEST = 16;
    localparam int  RESET_LATEST   = 900;

    localparam int  STALL_PERCENT  = 25;
    localparam real RUN_LIMIT_NS   = 400000.0;

    localparam int  STREAM_FILL    = 0;

    `include "part_bench.svh"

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
            for (int bank = 0; bank < 4; bank++) begin
                filled[bank][word] = fill_value();
                set_bank_word(bank, word, filled[bank][word]);
            end
        end
    endtask

    // Read back once, so a path that reaches no array fails here
    task automatic check_fill();
        int wrong;
        wrong = 0;
        for (int word = 0; word < BANK_WORDS; word++) begin
            for (int bank = 0; bank < 4; bank++) begin
                if (bank_word(bank, word) !== filled[bank][word])
                    wrong++;
            end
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
    // Drain checks
    // ==============================================================

    // A drain either checks the filled contents or that every word was
    // cleared
    bit          expect_filled;
    int unsigned wrong_words [4];
    bit [31:0]   word_zero   [4];

    function automatic void reset_drain_record();
        drain_parity.delete();
        word_in_drain = 0;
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
        pair = drain_parity[0];
        if (word_in_drain == DROP_WORD) begin
            if (data !== 32'h0)
                fail($sformatf("%s: pair %0d drop count %h, expected 0", phase_name, pair, data));
            return;
        end
        bank = 2 * pair + int'(word_in_drain) / BANK_WORDS;
        word = int'(word_in_drain) % BANK_WORDS;
        expected = expect_filled ? filled[bank][word] : 32'h0;
        if (word == 0)
            word_zero[bank] = data;
        if (data !== expected) begin
            wrong_words[bank]++;
            word_error($sformatf("%s: bank %0d word %0d drained as %h, expected %h",
                                 phase_name, bank, word, data, expected), word == 0);
        end
    endfunction

    function automatic void final_checks();
        $display("bank_clear_tb: %0d drains, %0d words, %0d errors", drains_seen, words_seen, error_count);
    endfunction

    // ==============================================================
    // Resets and drains
    // ==============================================================

    task automatic release_and_report();
        release_reset();
        $display("bank_clear_tb: %s: q_ready high %0d cycles after the release", phase_name, release_cycles);
    endtask

    // Frame ends of both parities drain pair 0, then pair 1
    task automatic drain_cleared_banks();
        expect_filled = 1'b0;
        reset_drain_record();
        drain_parity.push_back(0);
        drain_parity.push_back(1);
        send_frame_end(1'b0);
        send_frame_end(1'b1);
        wait_drains();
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
        release_and_report();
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
        drain_parity.push_back(pair);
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
        release_and_report();
        drain_cleared_banks();

        end_run();
    end

endmodule
