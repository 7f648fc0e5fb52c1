// ------------------------------------------------------------------
// survivor_tb.sv
// Partition bench for drop counts, frame ends and bank map
// ------------------------------------------------------------------

`timescale 1ns/1ps

module survivor_tb;

    // ==============================================================
    // Constants
    // ==============================================================

    localparam int  FRAME_EVENTS   = 300;
    localparam int  SHORT_EVENTS   = 60;
    localparam int  REPEAT_PERCENT = 45;
    localparam int  GAP_PERCENT    = 15;
    localparam int  STALL_PERCENT  = 30;
    localparam int  COORDINATE_MAX = 12000;

    // Intake, placement and update stages together, with margin
    localparam int  SETTLE_CYCLES  = 24;

    // A frame end may wait for a whole drain under stalls
    localparam int  ENTRY_LIMIT    = 5000;
    localparam real RUN_LIMIT_NS   = 2000000.0;

    // Mid-drain reset, in cycles after the drain of the last frame starts
    localparam int  RESET_EARLIEST = 8;
    localparam int  RESET_LATEST   = 600;

    localparam bit [1:0] KIND_COINCIDENCE = 2'd0;
    localparam bit [1:0] KIND_VIEW        = 2'd1;
    localparam bit [1:0] KIND_SCALE       = 2'd2;

    localparam int  STREAM_EVENT   = 0;

    `include "part_bench.svh"

    // ==============================================================
    // Pair gate check
    // ==============================================================

    // Totals of the bound pair gate check
    int unsigned gate_errors;
    int unsigned gate_edges_judged;
    int unsigned gate_edges_open;

    function automatic void final_checks();
        $display("survivor_tb: pair gate check: %0d edges judged, %0d clocked, %0d errors",
                 gate_edges_judged, gate_edges_open, gate_errors);
        if (gate_edges_judged == 0)
            fail("the pair gate check judged no edge");
        if (gate_errors != 0) begin
            if (first_error == "")
                first_error = "pair gate check";
            error_count += gate_errors;
        end
    endfunction

    // ==============================================================
    // Reference model
    // ==============================================================

    logic [15:0] model_cos   [4];
    logic [15:0] model_sin   [4];
    logic [15:0] model_scale;
    int unsigned model_count [8192];
    int unsigned model_drops [2];
    int unsigned model_binned;
    int unsigned model_dropped;

    bit [31:0]   expected_words [$];
    int unsigned drains_expected;
    int unsigned drains_cut;

    // Settings return to their reset values and open frames are lost
    function automatic void model_reset();
        for (int view = 0; view < 4; view++) begin
            model_cos[view] = 16'h4000;
            model_sin[view] = 16'h0000;
        end
        model_scale = 16'h0100;
        model_drops[0] = 0;
        model_drops[1] = 0;
        for (int index = 0; index < 8192; index++)
            model_count[index] = 0;
        expected_words.delete();
        drain_parity.delete();
    endfunction

    // Bin of a coincidence, from the interface definition's placement
    function automatic bit place(int view, int x, int y, int tof, output int u_bin, output int t_bin);
        longint cosine;
        longint sine;
        longint scale;
        longint u;
        longint t;
        cosine = longint'($signed(model_cos[view]));
        sine   = longint'($signed(model_sin[view]));
        scale  = longint'({48'd0, model_scale});
        u      = (longint'(x) * cosine + longint'(y) * sine) >>> 14;
        t      = ((longint'(y) * cosine - longint'(x) * sine) >>> 14) + ((longint'(tof) * scale) >>> 8);
        u_bin  = int'((u >>> 9) + 16);
        t_bin  = int'((t >>> 10) + 8);
        return u_bin >= 0 && u_bin <= 31 && t_bin >= 0 && t_bin <= 15;
    endfunction

    // Counters of both parities in one array, so that no loop over them
    // is short enough to be unrolled
    function automatic int counter(int parity, int view, int u_bin, int t_bin);
        return ((parity * 4 + view) * 32 + u_bin) * 16 + t_bin;
    endfunction

    // Word of a drain or of a bank pair, in drain order
    function automatic bit [31:0] model_word(int parity, int index);
        int view;
        int word;
        int t_bin;
        int u_pair;
        if (index == DROP_WORD)
            return model_drops[parity];
        word   = index % BANK_WORDS;
        view   = 2 * (index / BANK_WORDS) + word / 256;
        t_bin  = (word / 16) % 16;
        u_pair = word % 16;
        return {16'(model_count[counter(parity, view, 2 * u_pair + 1, t_bin)]),
                16'(model_count[counter(parity, view, 2 * u_pair, t_bin)])};
    endfunction

    // Applied in transfer order
    function automatic void model_take(bit [49:0] entry);
        bit [1:0] kind;
        int       parity;
        int       view;
        int       u_bin;
        int       t_bin;
        kind   = entry[49:48];
        parity = int'(entry[47]);
        view   = int'(entry[46:45]);
        case (kind)
            KIND_COINCIDENCE: begin
                if (place(view, int'($signed(entry[44:29])), int'($signed(entry[28:13])),
                          int'($signed(entry[12:0])), u_bin, t_bin)) begin
                    model_binned++;
                    if (model_count[counter(parity, view, u_bin, t_bin)] < 65535)
                        model_count[counter(parity, view, u_bin, t_bin)]++;
                end else begin
                    model_dropped++;
                    if (model_drops[parity] != 32'hffff_ffff)
                        model_drops[parity]++;
                end
            end
            KIND_VIEW: begin
                model_cos[view] = entry[44:29];
                model_sin[view] = entry[28:13];
            end
            KIND_SCALE: begin
                model_scale = entry[44:29];
            end
            KIND_FRAME_END: begin
                for (int index = 0; index < DRAIN_WORDS; index++)
                    expected_words.push_back(model_word(parity, index));
                drain_parity.push_back(parity);
                drains_expected++;
                model_drops[parity] = 0;
                for (int index = 0; index < 4096; index++)
                    model_count[parity * 4096 + index] = 0;
            end
        endcase
    endfunction

    // ==============================================================
    // Queue entries
    // ==============================================================

    int unsigned entries_taken;
    bit          traffic_stop;

    always @(posedge clk_core) begin
        if (rst_core_n === 1'b1 && q_valid && q_ready === 1'b1)
            entries_taken++;
    end

    // Called on a falling edge, returns on the falling edge after the
    // transfer, or at once when the traffic is stopped by a reset. An entry
    // taken just before a reset in the same cycle is lost with the frame.
    task automatic send(bit [49:0] entry);
        int unsigned taken_before;
        taken_before = entries_taken;
        q_data  = entry;
        q_valid = 1'b1;
        for (int cycle = 0; entries_taken == taken_before; cycle++) begin
            if (traffic_stop) begin
                q_valid = 1'b0;
                q_data  = '0;
                return;
            end
            if (cycle == ENTRY_LIMIT) begin
                fail($sformatf("entry %h not taken in %0d cycles", entry, ENTRY_LIMIT));
                end_run();
            end
            @(negedge clk_core);
        end
        q_valid = 1'b0;
        q_data  = '0;
        if (!traffic_stop)
            model_take(entry);
    endtask

    task automatic send_frame_end(int parity);
        send({KIND_FRAME_END, 1'(parity), 47'd0});
    endtask

    // New rotations for every view and a new TOF scale
    task automatic send_settings();
        send({KIND_SCALE, 1'b0, 2'd0, 16'(random_range(STREAM_EVENT, 16'h0040, 16'h0300)), 29'd0});
        for (int view = 0; view < 4; view++)
            send({KIND_VIEW, 1'b0, 2'(view), 16'(random_range(STREAM_EVENT, -16384, 16384)),
                  16'(random_range(STREAM_EVENT, -16384, 16384)), 13'd0});
    endtask

    // Coincidences, some repeating one of the last four to hit one word
    // at distances 1 to 4, with idle gaps between some
    int recent_view [4];
    int recent_x    [4];
    int recent_y    [4];
    int recent_tof  [4];

    task automatic send_coincidences(int parity, int count);
        int pick;
        int view;
        int x;
        int y;
        int tof;
        for (int n = 0; n < count && !traffic_stop; n++) begin
            if (random_range(STREAM_EVENT, 0, 99) < REPEAT_PERCENT) begin
                pick = random_range(STREAM_EVENT, 0, 3);
                view = recent_view[pick];
                x    = recent_x[pick];
                y    = recent_y[pick];
                tof  = recent_tof[pick];
            end else begin
                view = random_range(STREAM_EVENT, 0, 3);
                x    = random_range(STREAM_EVENT, -COORDINATE_MAX, COORDINATE_MAX);
                y    = random_range(STREAM_EVENT, -COORDINATE_MAX, COORDINATE_MAX);
                tof  = random_range(STREAM_EVENT, -4096, 4095);
            end
            for (int i = 3; i > 0; i--) begin
                recent_view[i] = recent_view[i - 1];
                recent_x[i]    = recent_x[i - 1];
                recent_y[i]    = recent_y[i - 1];
                recent_tof[i]  = recent_tof[i - 1];
            end
            recent_view[0] = view;
            recent_x[0]    = x;
            recent_y[0]    = y;
            recent_tof[0]  = tof;
            if (random_range(STREAM_EVENT, 0, 99) < GAP_PERCENT)
                repeat (random_range(STREAM_EVENT, 1, 3)) @(negedge clk_core);
            send({KIND_COINCIDENCE, 1'(parity), 2'(view), 16'(x), 16'(y), 13'(tof)});
        end
    endtask

    // ==============================================================
    // Drain checks
    // ==============================================================

    // Each phase prints its own first errors
    function automatic void set_phase(string name);
        phase_name = name;
        printed    = 0;
    endfunction

    function automatic void check_word(bit [31:0] data);
        bit [31:0] expected;
        int        bank;
        int        word;
        expected = expected_words.pop_front();
        if (data === expected)
            return;
        if (word_in_drain == DROP_WORD) begin
            word_error($sformatf("%s: drain %0d of parity %0d: drop count %0d, expected %0d",
                                 phase_name, drains_seen, drain_parity[0], data, expected));
        end else begin
            bank = 2 * drain_parity[0] + int'(word_in_drain) / BANK_WORDS;
            word = int'(word_in_drain) % BANK_WORDS;
            word_error($sformatf("%s: drain %0d of parity %0d: bank %0d word %0d drained as %h, expected %h",
                                 phase_name, drains_seen, drain_parity[0], bank, word, data, expected));
        end
    endfunction

    // ==============================================================
    // Bank map
    // ==============================================================

    // With the other pair drained and no update in flight, the open frame
    // must stand in the pair of its parity, at the word and half-word that
    // the interface definition gives, and the other pair must be clear.
    task automatic check_banks(int open_parity);
        bit [31:0] held;
        bit [31:0] expected;
        int        wrong;
        int        counters;
        wrong    = 0;
        counters = 0;
        repeat (SETTLE_CYCLES) @(negedge clk_core);
        for (int bank = 0; bank < 4; bank++) begin
            for (int word = 0; word < BANK_WORDS; word++) begin
                held = bank_word(bank, word);
                expected = 32'h0;
                if (bank / 2 == open_parity)
                    expected = model_word(open_parity, (bank % 2) * BANK_WORDS + word);
                counters += int'(expected[15:0] != 16'h0) + int'(expected[31:16] != 16'h0);
                if (held !== expected) begin
                    wrong++;
                    if (wrong <= 4)
                        fail($sformatf("%s: bank map with frame parity %0d open: bank %0d word %0d holds %h, expected %h",
                                       phase_name, open_parity, bank, word, held, expected));
                end
            end
        end
        $display("survivor_tb: %s: bank map with frame parity %0d open: %0d counters set, %0d words wrong",
                 phase_name, open_parity, counters, wrong);
        if (counters == 0)
            fail($sformatf("%s: testbench fault, the open frame set no counter", phase_name));
    endtask

    // Two frames, each checked in the banks before its frame end
    task automatic checked_frames();
        send_settings();
        send_coincidences(0, FRAME_EVENTS);
        wait_drains();
        check_banks(0);
        send_frame_end(0);

        // The next frame arrives while the last one drains
        send_coincidences(1, FRAME_EVENTS);
        wait_drains();
        check_banks(1);
        send_frame_end(1);
    endtask

    // ==============================================================
    // Mid-traffic reset
    // ==============================================================

    // Asserted at a random cycle of the last drain and a random point in
    // that cycle
    bit reset_armed;

    initial begin
        int  reset_cycle;
        real reset_offset;
        wait (reset_armed);
        reset_cycle  = random_range(STREAM_PLAN, RESET_EARLIEST, RESET_LATEST);
        reset_offset = period_ns * real'(random_range(STREAM_PLAN, 5, 95)) / 100.0;
        while (expected_words.size() > DRAIN_WORDS)
            @(posedge clk_core);
        repeat (reset_cycle) @(posedge clk_core);
        #(reset_offset);
        rst_core_n   = 1'b0;
        traffic_stop = 1'b1;
        $display("survivor_tb: %s: reset %0d cycles into the last drain, %0.2f ns after the edge, %0d words left",
                 phase_name, reset_cycle, reset_offset, expected_words.size());
        drains_cut += drain_parity.size();
        model_reset();
        word_in_drain = 0;
    end

    // ==============================================================
    // Run
    // ==============================================================

    initial begin
        int unsigned words_left;

        read_options();
        seed_random(seed);
        $display("survivor_tb: seed %0d", seed);
        for (int i = 0; i < 4; i++) begin
            recent_view[i] = i;
            recent_x[i]    = 0;
            recent_y[i]    = 0;
            recent_tof[i]  = 0;
        end

        // Power-up
        set_phase("power-up");
        model_reset();
        @(negedge clk_core);
        release_reset();

        // Drop counts of two frames in a row, each after a finished drain
        set_phase("frames");
        checked_frames();

        // A frame end sent while the other pair drains must wait for the
        // drain's end, and settings change behind it
        set_phase("frame end during a drain");
        send_coincidences(0, SHORT_EVENTS);
        send_frame_end(0);
        words_left = expected_words.size() - DRAIN_WORDS;
        $display("survivor_tb: %s: frame end taken with %0d words of the previous drain left", phase_name, words_left);
        if (words_left < 100)
            fail($sformatf("testbench fault: the previous drain had only %0d words left at the frame end", words_left));
        send_settings();
        send_coincidences(1, SHORT_EVENTS);
        send_frame_end(1);

        // Reset in mid-drain while coincidences stream in, until the
        // mid-traffic reset stops them
        set_phase("reset in mid-traffic");
        reset_armed = 1'b1;
        send_coincidences(0, 1000000);
        wait (rst_core_n === 1'b0);
        traffic_stop = 1'b0;
        @(negedge clk_core);
        release_reset();

        set_phase("after the reset");
        checked_frames();
        wait_drains();

        repeat (SETTLE_CYCLES) @(negedge clk_core);
        $display("survivor_tb: %0d drains, %0d cut by the reset, %0d words, %0d coincidences binned, %0d dropped",
                 drains_seen, drains_cut, words_seen, model_binned, model_dropped);
        if (drains_seen + drains_cut != drains_expected)
            fail($sformatf("%0d drains expected, %0d seen and %0d cut", drains_expected, drains_seen, drains_cut));
        end_run();
    end

endmodule
