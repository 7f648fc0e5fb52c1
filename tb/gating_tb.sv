// ------------------------------------------------------------------
// gating_tb.sv
// Frame ends beside full queues, entry gates checked
// ------------------------------------------------------------------

`timescale 1ns/1ps

module gating_tb;

    // ==============================================================
    // Constants
    // ==============================================================

    localparam real RD_PERIOD_NS  = 10.0;
    localparam real RD_PHASE_NS   = 2.9;
    localparam real RESET_NS      = 40.0;
    localparam int  TILE_BEATS    = 130;
    localparam int  TRAILER_BEATS = 6;
    localparam int  SLOTS         = 4;
    localparam int  ERROR_LIMIT   = 10;
    localparam int  FRAMES        = 4;

    // The bank clear counts from the internal release, which follows the
    // port by the reset synchronizer and the partition's release register.
    localparam int  CLEAR_CYCLES  = 540;

    // A held frame end waits for the previous trailer, which needs a whole
    // frame to pass the readout at the slowest ro_ready duty used here.
    localparam int  STALL_LIMIT   = 20000;
    localparam int  DRAIN_LIMIT   = 40000;
    localparam real RUN_LIMIT_NS  = 3000000.0;

    // Four queues of four entries, and four intake and four drain entries
    // in each partition
    localparam int  GATED_ENTRIES = 48;

    localparam int  VIEW_ORDER [16] = '{0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15};

    // Port cycles of traffic in each frame. The second and fourth also run
    // on until the previous frame is read out, so their ends meet a full
    // queue with no trailer pending. The third is short, so its end is held
    // at the intake.
    localparam int  FRAME_CYCLES [FRAMES] = '{300, 1500, 120, 1500};
    localparam bit  FRAME_WAITS  [FRAMES] = '{1'b0, 1'b1, 1'b0, 1'b1};

    localparam int  STREAM_LANES = 0;
    localparam int  STREAM_READY = 1;
    localparam int  STREAM_SETUP = 2;

    // ==============================================================
    // Run options
    // ==============================================================

    real         period_ns;
    string       test_name;
    int unsigned seed;
    bit          require_gate_checks;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.47;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "full_queue";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        require_gate_checks = $test$plusargs("require_gate_checks");
    end

    // ==============================================================
    // Clocks and design
    // ==============================================================

    logic        clk_core = 1'b0;
    logic        clk_rd   = 1'b0;
    logic        rst_core_n;
    logic        rst_rd_n;
    logic        ev0_valid;
    logic [63:0] ev0_data;
    logic        ev1_valid;
    logic [63:0] ev1_data;
    logic        ro_ready;
    wire         ev0_ready;
    wire         ev1_ready;
    wire         ro_valid;
    wire  [63:0] ro_data;
    wire         ro_last;
    wire  [11:0] scan_out;

    initial begin
        #0.001;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #(RD_PHASE_NS);
        forever #(RD_PERIOD_NS / 2.0) clk_rd = ~clk_rd;
    end

    hpb_top dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .clk_rd     (clk_rd),
        .rst_rd_n   (rst_rd_n),
        .ev0_valid  (ev0_valid),
        .ev0_ready  (ev0_ready),
        .ev0_data   (ev0_data),
        .ev1_valid  (ev1_valid),
        .ev1_ready  (ev1_ready),
        .ev1_data   (ev1_data),
        .ro_valid   (ro_valid),
        .ro_ready   (ro_ready),
        .ro_data    (ro_data),
        .ro_last    (ro_last),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (12'h000),
        .scan_out   (scan_out)
    );

    // ==============================================================
    // Gate check results
    // ==============================================================

    // Written by the checkers of tb/gating_check.sv where they are bound.
    // A flattened design holds no module to bind them into, and only the
    // port checks below then run.
    int unsigned gate_entries_checked  = 0;
    int unsigned gate_loads_checked    = 0;
    int unsigned gate_errors           = 0;
    int unsigned queue_gates_open      = 0;
    int unsigned full_queue_frame_ends = 0;
    int unsigned most_queue_gates      = 0;
    int unsigned four_gate_cycles      = 0;

    always @(posedge clk_core) begin
        if (queue_gates_open > most_queue_gates)
            most_queue_gates = queue_gates_open;
        if (queue_gates_open >= 4)
            four_gate_cycles++;
        queue_gates_open = 0;
    end

    // ==============================================================
    // Errors and end of run
    // ==============================================================

    int unsigned error_count;
    int unsigned words_accepted;
    int unsigned beats_taken;
    int unsigned frames_read;
    int unsigned longest_stall;

    function automatic void note_miss(string message);
        $display("MISMATCH at %0t ps: %s", $time, message);
        error_count++;
    endfunction

    function automatic void end_run();
        $display("gating_tb: test %s seed %0d: %0d words, %0d frames read, %0d beats, longest lane stall %0d cycles",
                 test_name, seed, words_accepted, frames_read, beats_taken, longest_stall);
        $display("gating_tb: %0d gated entries checked, %0d loads, queue gates open together up to %0d (%0d cycles with 4), %0d frame ends into a full or nearly full queue, %0d gate errors",
                 gate_entries_checked, gate_loads_checked, most_queue_gates, four_gate_cycles,
                 full_queue_frame_ends, gate_errors);
        if (require_gate_checks) begin
            if (gate_entries_checked != GATED_ENTRIES)
                note_miss($sformatf("%0d gated entries checked, expected %0d", gate_entries_checked, GATED_ENTRIES));
            if (most_queue_gates < 4)
                note_miss("no cycle opened a gate in each of the four queues");
            if (full_queue_frame_ends == 0)
                note_miss("no frame end was written into a full or nearly full queue");
        end
        if (error_count == 0 && gate_errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic void fail(string message);
        note_miss(message);
        if (error_count >= ERROR_LIMIT)
            end_run();
    endfunction

    initial begin
        #(RUN_LIMIT_NS);
        fail("run exceeded its time limit");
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

    function automatic int random_below(int stream, int limit);
        bit [63:0] state;
        state = random_state[stream];
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        random_state[stream] = state;
        return int'(state[63:32] % 32'(limit));
    endfunction

    function automatic int random_range(int stream, int low, int high);
        return low + random_below(stream, high - low + 1);
    endfunction

    // ==============================================================
    // Lane words
    // ==============================================================

    function automatic bit [63:0] coincidence_word(int crystal_a, int ring_a, int crystal_b, int ring_b, int tof);
        return {2'b00, 10'(crystal_a), 7'(ring_a), 10'(crystal_b), 7'(ring_b), 13'(tof), 15'h0};
    endfunction

    function automatic bit [63:0] config_word(bit [3:0] code, bit [57:0] payload);
        return {2'b01, code, payload};
    endfunction

    function automatic bit [63:0] coordinate_word(int index, int x, int y);
        return config_word(4'd0, {2'b00, 8'(index), 16'h0000, 16'(x), 16'(y)});
    endfunction

    function automatic bit [63:0] view_word(int view, int cosine, int sine);
        return config_word(4'd1, {6'b000000, 4'(view), 16'h0000, 16'(cosine), 16'(sine)});
    endfunction

    function automatic bit [63:0] window_word(int sum_min, int sum_max, int diff_max);
        return config_word(4'd2, {10'h000, 8'(sum_min), 8'(sum_max), 1'b0, 7'(diff_max), 24'h000000});
    endfunction

    function automatic bit [63:0] scale_word(int scale);
        return config_word(4'd3, {42'h0, 16'(scale)});
    endfunction

    function automatic bit [63:0] start_word();
        return config_word(4'd4, 58'h0);
    endfunction

    function automatic bit [63:0] end_word();
        return config_word(4'd5, 58'h0);
    endfunction

    // ==============================================================
    // Reference model
    // ==============================================================

    // Settings
    bit [15:0]   coord_x  [256];
    bit [15:0]   coord_y  [256];
    bit [15:0]   view_cos [16];
    bit [15:0]   view_sin [16];
    bit [15:0]   tof_scale;

    // Open frame, counters held flat by {view, t_bin, u_bin}
    bit          frame_open;
    bit [15:0]   frame_number;
    bit [15:0]   live_hist  [8192];
    bit [31:0]   live_binned;
    bit [31:0]   live_drops [4];

    // Ended frames waiting for readout
    bit [15:0]   slot_hist   [SLOTS * 8192];
    bit [31:0]   slot_binned [SLOTS];
    bit [31:0]   slot_drops  [SLOTS][4];
    bit [15:0]   slot_frame  [SLOTS];
    int          pending [$];
    int          next_slot;

    function automatic longint extend16(bit [15:0] value);
        return {{48{value[15]}}, value};
    endfunction

    function automatic void crystal_position(bit [9:0] crystal, output longint x, output longint y);
        longint x0;
        longint y0;
        x0 = extend16(coord_x[crystal[7:0]]);
        y0 = extend16(coord_y[crystal[7:0]]);
        case (crystal[9:8])
            2'd0: begin x = x0;  y = y0;  end
            2'd1: begin x = -y0; y = x0;  end
            2'd2: begin x = -x0; y = -y0; end
            2'd3: begin x = y0;  y = -x0; end
        endcase
    endfunction

    // Coordinates stay within 3000, so no midpoint is clamped, and the
    // slab window is loaded to take every ring pair.
    function automatic void model_coincidence(bit [63:0] word);
        bit [9:0]  crystal_a;
        bit [9:0]  crystal_b;
        bit [10:0] crystal_sum;
        bit [3:0]  view;
        longint    xa;
        longint    ya;
        longint    xb;
        longint    yb;
        longint    x;
        longint    y;
        longint    tof;
        longint    u;
        longint    t;
        longint    u_bin;
        longint    t_bin;
        crystal_a = word[61:52];
        crystal_b = word[44:35];
        crystal_position(crystal_a, xa, ya);
        crystal_position(crystal_b, xb, yb);
        x = (xa + xb) >>> 1;
        y = (ya + yb) >>> 1;
        crystal_sum = {1'b0, crystal_a} + {1'b0, crystal_b};
        view = crystal_sum[9:6];
        tof = {{51{word[27]}}, word[27:15]};
        if (tof == -4096)
            tof = 0;
        else if ((crystal_a > crystal_b) ^ crystal_sum[10])
            tof = -tof;
        u = (x * extend16(view_cos[view]) + y * extend16(view_sin[view])) >>> 14;
        t = ((y * extend16(view_cos[view]) - x * extend16(view_sin[view])) >>> 14)
            + ((tof * longint'(tof_scale)) >>> 8);
        u_bin = (u >>> 9) + 16;
        t_bin = (t >>> 10) + 8;
        live_binned++;
        if (u_bin < 0 || u_bin > 31 || t_bin < 0 || t_bin > 15)
            live_drops[view[1:0]]++;
        else
            live_hist[512 * int'(view) + 32 * int'(t_bin) + int'(u_bin)]++;
    endfunction

    function automatic void model_close_frame();
        int slot;
        if (pending.size() >= SLOTS) begin
            fail("testbench fault: more ended frames pending than the model holds");
            end_run();
        end
        slot = next_slot;
        next_slot = (next_slot + 1) % SLOTS;
        for (int i = 0; i < 8192; i++) begin
            slot_hist[8192 * slot + i] = live_hist[i];
            live_hist[i] = 16'd0;
        end
        slot_binned[slot] = live_binned;
        for (int p = 0; p < 4; p++) begin
            slot_drops[slot][p] = live_drops[p];
            live_drops[p] = 32'd0;
        end
        slot_frame[slot] = frame_number;
        pending.push_back(slot);
        live_binned = 32'd0;
        frame_number++;
        frame_open = 1'b0;
    endfunction

    function automatic void model_word(bit [63:0] word);
        if (word[63:62] == 2'd0) begin
            if (!frame_open)
                fail("testbench fault: coincidence outside a frame");
            else
                model_coincidence(word);
            return;
        end
        case (word[61:58])
            4'd0: begin
                coord_x[word[55:48]] = word[31:16];
                coord_y[word[55:48]] = word[15:0];
            end
            4'd1: begin
                view_cos[word[51:48]] = word[31:16];
                view_sin[word[51:48]] = word[15:0];
            end
            4'd2:
                if (word[47:24] != {8'd0, 8'd255, 1'b0, 7'd127})
                    fail($sformatf("testbench fault: slab window %h narrower than the model's", word));
            4'd3:
                tof_scale = word[15:0];
            4'd4:
                frame_open = 1'b1;
            4'd5:
                model_close_frame();
            default:
                fail($sformatf("testbench fault: unplanned configuration word %h", word));
        endcase
    endfunction

    function automatic bit [64:0] expected_beat(int slot, int record, int index);
        bit [15:0] frame;
        int        view;
        int        base;
        frame = slot_frame[slot];
        if (record < 16) begin
            view = VIEW_ORDER[record];
            if (index == 0)
                return {1'b0, 4'h1, 4'(view), frame, 40'h0};
            if (index == TILE_BEATS - 1)
                return {1'b1, 4'h2, 4'(view), frame, 40'h0};
            base = 8192 * slot + 512 * view + 32 * ((index - 1) / 8) + 4 * ((index - 1) % 8);
            return {1'b0, slot_hist[base + 3], slot_hist[base + 2], slot_hist[base + 1], slot_hist[base]};
        end
        case (index)
            0:       return {1'b0, 4'h3, 4'h0, frame, 8'h00, slot_binned[slot]};
            1:       return 65'h0;
            2:       return 65'h0;
            3:       return {1'b0, slot_drops[slot][1], slot_drops[slot][0]};
            4:       return {1'b0, slot_drops[slot][3], slot_drops[slot][2]};
            default: return {1'b1, 4'h2, 4'h0, frame, 40'h0};
        endcase
    endfunction

    // ==============================================================
    // Lane driver and monitor
    // ==============================================================

    int unsigned taken_count;
    int unsigned stall_cycles;

    // The monitor lowers valid after a transfer with a non-blocking
    // assignment, because the design samples valid on the same edge.
    always @(posedge clk_core) begin
        if (rst_core_n === 1'b1 && (ev0_valid || ev1_valid)) begin
            if (ev0_ready !== ev1_ready || $isunknown(ev0_ready))
                fail($sformatf("ev0_ready %b and ev1_ready %b", ev0_ready, ev1_ready));
            if (ev0_ready === 1'b1) begin
                if (ev0_valid) begin
                    model_word(ev0_data);
                    words_accepted++;
                end
                if (ev1_valid) begin
                    model_word(ev1_data);
                    words_accepted++;
                end
                taken_count++;
                stall_cycles = 0;
                ev0_valid <= 1'b0;
                ev1_valid <= 1'b0;
            end else begin
                stall_cycles++;
                if (stall_cycles > longest_stall)
                    longest_stall = stall_cycles;
                if (stall_cycles == STALL_LIMIT) begin
                    fail($sformatf("lanes stalled for %0d cycles with a word offered", STALL_LIMIT));
                    end_run();
                end
            end
        end
    end

    // Called on a falling edge, returns on the falling edge after the
    // transfer, so port cycles can follow back to back.
    task automatic send(bit valid0, bit [63:0] data0, bit valid1, bit [63:0] data1);
        int unsigned taken_before;
        taken_before = taken_count;
        ev0_valid = valid0;
        ev0_data  = data0;
        ev1_valid = valid1;
        ev1_data  = data1;
        if (!(valid0 || valid1)) begin
            @(negedge clk_core);
            return;
        end
        do
            @(negedge clk_core);
        while (taken_count == taken_before);
    endtask

    // ==============================================================
    // Readout driver and monitor
    // ==============================================================

    int stall_percent;
    int hold_cycles;
    int record_index;
    int beat_index;

    // Random stalls, with an occasional long hold that backs the drained
    // words up into the partitions' buffers
    always @(posedge clk_rd) begin
        if (hold_cycles > 0) begin
            hold_cycles--;
            ro_ready <= 1'b0;
        end else if (random_below(STREAM_READY, 4000) == 0) begin
            hold_cycles = random_range(STREAM_READY, 100, 600);
            ro_ready <= 1'b0;
        end else begin
            ro_ready <= random_below(STREAM_READY, 100) >= stall_percent;
        end
    end

    always @(posedge clk_rd) begin
        bit [64:0] expected;
        if (rst_rd_n === 1'b1 && $isunknown({ro_valid, ro_last}))
            fail("ro_valid or ro_last unknown after reset");
        if (rst_rd_n === 1'b1 && ro_valid === 1'b1 && ro_ready === 1'b1) begin
            beats_taken++;
            if (pending.size() == 0) begin
                fail($sformatf("beat with no frame pending: last %b data %h", ro_last, ro_data));
            end else begin
                expected = expected_beat(pending[0], record_index, beat_index);
                if ({ro_last, ro_data} !== expected)
                    fail($sformatf("frame %0d record %0d beat %0d: expected last %b data %h, seen last %b data %h",
                                   slot_frame[pending[0]], record_index, beat_index,
                                   expected[64], expected[63:0], ro_last, ro_data));
                beat_index++;
                if (beat_index == ((record_index < 16) ? TILE_BEATS : TRAILER_BEATS)) begin
                    beat_index = 0;
                    record_index++;
                    if (record_index == 17) begin
                        record_index = 0;
                        frames_read++;
                        void'(pending.pop_front());
                    end
                end
            end
        end
    end

    // ==============================================================
    // Stimulus
    // ==============================================================

    int unsigned hot_partition;
    int          hot_percent;

    // Coincidence of one view group, from a random crystal pair whose
    // index sum falls in the group
    function automatic bit [63:0] view_event(int view);
        int crystal_a;
        int crystal_b;
        crystal_a = random_below(STREAM_LANES, 1024);
        crystal_b = (64 * view + random_below(STREAM_LANES, 64) - crystal_a + 1024) % 1024;
        return coincidence_word(crystal_a, random_below(STREAM_LANES, 64), crystal_b, random_below(STREAM_LANES, 64),
                                random_range(STREAM_LANES, -4096, 4095));
    endfunction

    // Most events go to the hot partition, whose queue fills because it
    // retires one a cycle while the lanes offer two
    function automatic bit [63:0] traffic_event();
        int view;
        if (random_below(STREAM_LANES, 100) < hot_percent)
            view = 4 * random_below(STREAM_LANES, 4) + int'(hot_partition);
        else
            view = random_below(STREAM_LANES, 16);
        return view_event(view);
    endfunction

    task automatic power_on();
        rst_core_n = 1'b0;
        rst_rd_n = 1'b0;
        ev0_valid = 1'b0;
        ev1_valid = 1'b0;
        ev0_data = 64'h0;
        ev1_data = 64'h0;
        for (int v = 0; v < 16; v++) begin
            view_cos[v] = 16'h4000;
            view_sin[v] = 16'h0000;
        end
        tof_scale = 16'h0100;
        ro_ready = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_rd_n = 1'b1;
        for (int cycle = 0; ev0_ready !== 1'b1; cycle++) begin
            if (cycle == CLEAR_CYCLES) begin
                fail($sformatf("lanes not ready %0d cycles after reset", CLEAR_CYCLES));
                end_run();
            end
            @(negedge clk_core);
        end
    endtask

    task automatic load_setup();
        real theta;
        for (int i = 0; i < 256; i += 2)
            send(1'b1, coordinate_word(i, random_range(STREAM_SETUP, -3000, 3000), random_range(STREAM_SETUP, -3000, 3000)),
                 1'b1, coordinate_word(i + 1, random_range(STREAM_SETUP, -3000, 3000), random_range(STREAM_SETUP, -3000, 3000)));
        for (int v = 0; v < 16; v++) begin
            theta = 3.141592653589793 * (real'(v) + 0.5) / 16.0;
            send(1'b1, view_word(v, $rtoi(16384.0 * $cos(theta)), $rtoi(16384.0 * $sin(theta))), 1'b0, 64'h0);
        end

        // The slab registers sit behind a gate that reset does not open, so
        // a simulation that starts with the reset already low never loads
        // their reset values. The window is therefore written here.
        send(1'b1, window_word(0, 255, 127), 1'b0, 64'h0);
    endtask

    // Frame ends alternate between the lanes. On lane 0 the next frame
    // starts beside it; on lane 1 a hot event precedes it in the same port
    // cycle. A TOF scale and a view entry land in the middle of each frame.
    task automatic run_frame(int frame);
        int view;
        if (frame == 0)
            send(1'b1, start_word(), 1'b1, traffic_event());
        for (int cycle = 0; cycle < FRAME_CYCLES[frame] || (FRAME_WAITS[frame] && pending.size() > 0); cycle++) begin
            if (cycle == FRAME_CYCLES[frame] + DRAIN_LIMIT) begin
                fail($sformatf("frame %0d not read out after %0d port cycles of frame %0d", frame - 1, cycle, frame));
                end_run();
            end
            if (cycle == FRAME_CYCLES[frame] / 2) begin
                send(1'b1, traffic_event(), 1'b1, scale_word(random_range(STREAM_SETUP, 16'h0060, 16'h0100)));
                view = 4 * random_below(STREAM_SETUP, 4) + int'(hot_partition);
                send(1'b1, view_word(view, int'(view_cos[view]), -int'(extend16(view_sin[view]))), 1'b1, traffic_event());
            end else begin
                send(1'b1, traffic_event(), 1'b1, traffic_event());
            end
        end
        if (frame % 2 == 0) begin
            send(1'b1, end_word(), frame < FRAMES - 1, start_word());
        end else begin
            send(1'b1, view_event(4 * random_below(STREAM_LANES, 4) + int'(hot_partition)), 1'b1, end_word());
            if (frame < FRAMES - 1)
                send(1'b1, start_word(), 1'b1, traffic_event());
        end
    endtask

    initial begin
        #0.002;
        seed_random(seed);
        hot_partition = seed % 4;
        case (test_name)
            "full_queue": begin
                hot_percent = 100;
                stall_percent = 20;
            end
            "near_full": begin
                hot_percent = 60;
                stall_percent = 40;
            end
            default: begin
                fail($sformatf("unknown test %s", test_name));
                end_run();
            end
        endcase

        power_on();
        @(negedge clk_core);
        load_setup();
        for (int frame = 0; frame < FRAMES; frame++)
            run_frame(frame);
        send(1'b0, 64'h0, 1'b0, 64'h0);

        for (int cycle = 0; pending.size() > 0; cycle++) begin
            if (cycle == DRAIN_LIMIT) begin
                fail($sformatf("%0d frames still pending %0d cycles after the last frame end", pending.size(), DRAIN_LIMIT));
                end_run();
            end
            @(negedge clk_core);
        end
        repeat (200) @(negedge clk_core);
        if (frames_read != FRAMES)
            fail($sformatf("%0d frames read out, expected %0d", frames_read, FRAMES));
        end_run();
    end

endmodule
