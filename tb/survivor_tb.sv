// ------------------------------------------------------------------
// survivor_tb.sv
// Partition bench for drop counts, frame ends and bank map
// ------------------------------------------------------------------

`timescale 1ns/1ps

// Memory array of one bank in the kit's behavioural SRAM model
`define BANK_ARRAY(pair, bank) dut.u_histogram.g_pair[pair].g_bank[bank].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr

module survivor_tb;

    // ==============================================================
    // Constants
    // ==============================================================

    localparam int  BANK_WORDS     = 512;
    localparam int  DRAIN_WORDS    = 1025;
    localparam int  DROP_WORD      = 1024;

    // Six rising edges hold the reset for over 40 ns wherever in a cycle
    // it is asserted
    localparam int  RESET_CYCLES   = 6;
    localparam int  CLEAR_CYCLES   = 512;
    localparam int  READY_LIMIT    = 530;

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
    localparam int  WORD_LIMIT     = 200;
    localparam int  PRINT_LIMIT    = 8;
    localparam real RUN_LIMIT_NS   = 2000000.0;

    // Mid-drain reset, in cycles after the drain of the last frame starts
    localparam int  RESET_EARLIEST = 8;
    localparam int  RESET_LATEST   = 600;

    localparam bit [1:0] KIND_COINCIDENCE = 2'd0;
    localparam bit [1:0] KIND_VIEW        = 2'd1;
    localparam bit [1:0] KIND_SCALE       = 2'd2;
    localparam bit [1:0] KIND_FRAME_END   = 2'd3;

    // Random streams
    localparam int  STREAM_EVENT   = 0;
    localparam int  STREAM_PORT    = 1;
    localparam int  STREAM_PLAN    = 2;

    // ==============================================================
    // Run options
    // ==============================================================

    real         period_ns;
    int unsigned seed;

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

    // Totals of the bound pair gate check
    int unsigned gate_errors;
    int unsigned gate_edges_judged;
    int unsigned gate_edges_open;

    function automatic void fail(string message);
        if (error_count == 0)
            first_error = message;
        error_count++;
        $display("ERROR at %0t ps: %s", $time, message);
    endfunction

    function automatic void end_run();
        $display("survivor_tb: pair gate check: %0d edges judged, %0d clocked, %0d errors",
                 gate_edges_judged, gate_edges_open, gate_errors);
        if (gate_edges_judged == 0)
            fail("the pair gate check judged no edge");
        if (gate_errors != 0 && first_error == "")
            first_error = "pair gate check";
        if (error_count == 0 && gate_errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %s (%0d errors)", first_error, error_count + gate_errors);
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
    int          drain_parity   [$];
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
    // Drained words
    // ==============================================================

    string       phase_name;
    int unsigned word_in_drain;
    int unsigned drains_seen;
    int unsigned words_seen;
    int unsigned idle_cycles;
    int unsigned printed;
    int unsigned reset_edges;

    // Each phase prints its own first errors
    function automatic void set_phase(string name);
        phase_name = name;
        printed    = 0;
    endfunction

    always @(negedge clk_core) begin
        dr_ready = random_range(STREAM_PORT, 0, 99) >= STALL_PERCENT;
    end

    function automatic void check_word(bit [31:0] data);
        bit [31:0] expected;
        int        bank;
        int        word;
        expected = expected_words.pop_front();
        if (data === expected)
            return;
        if (printed >= PRINT_LIMIT) begin
            error_count++;
            return;
        end
        printed++;
        if (word_in_drain == DROP_WORD) begin
            fail($sformatf("%s: drain %0d of parity %0d: drop count %0d, expected %0d",
                           phase_name, drains_seen, drain_parity[0], data, expected));
        end else begin
            bank = 2 * drain_parity[0] + int'(word_in_drain) / BANK_WORDS;
            word = int'(word_in_drain) % BANK_WORDS;
            fail($sformatf("%s: drain %0d of parity %0d: bank %0d word %0d drained as %h, expected %h",
                           phase_name, drains_seen, drain_parity[0], bank, word, data, expected));
        end
    endfunction

    // Outputs are judged in reset only from the third edge, since the reset
    // reaches the partition's flops through its release register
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
                if (expected_words.size() == 0) begin
                    fail($sformatf("%s: word %h with no drain pending", phase_name, dr_data));
                    end_run();
                end
                check_word(dr_data);
                word_in_drain++;
                if (word_in_drain == DRAIN_WORDS) begin
                    word_in_drain = 0;
                    drains_seen++;
                    void'(drain_parity.pop_front());
                end
            end else if (expected_words.size() > 0) begin
                idle_cycles++;
                if (idle_cycles == WORD_LIMIT) begin
                    fail($sformatf("%s: drain %0d of parity %0d word %0d not drained within %0d cycles",
                                   phase_name, drains_seen, drain_parity[0], word_in_drain, WORD_LIMIT));
                    end_run();
                end
            end else begin
                idle_cycles = 0;
            end
        end
    end

    task automatic wait_drains();
        while (expected_words.size() > 0)
            @(negedge clk_core);
    endtask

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
                case (bank)
                    0:       held = `BANK_ARRAY(0, 0)[word];
                    1:       held = `BANK_ARRAY(0, 1)[word];
                    2:       held = `BANK_ARRAY(1, 0)[word];
                    default: held = `BANK_ARRAY(1, 1)[word];
                endcase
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

    // ==============================================================
    // Reset
    // ==============================================================

    // Release one nanosecond after a rising edge, as from the top's reset
    // synchronizer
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
        if (cycles < CLEAR_CYCLES)
            fail($sformatf("%s: q_ready high %0d cycles after the release, before the clear could end",
                           phase_name, cycles));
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
