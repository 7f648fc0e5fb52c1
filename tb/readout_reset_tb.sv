// ------------------------------------------------------------------
// readout_reset_tb.sv
// Readout resets at record ends, dropped-record counts
// ------------------------------------------------------------------

`timescale 1ns/1ps

module readout_reset_tb;

    // ==============================================================
    // Constants
    // ==============================================================

    localparam real RD_PERIOD_NS  = 10.0;
    localparam real RD_PHASE_NS   = 2.9;
    localparam real RESET_NS      = 40.0;
    localparam real RUN_LIMIT_NS  = 2500000.0;
    localparam int  ERROR_LIMIT   = 10;
    localparam int  SLOTS         = 4;
    localparam int  TILE_BEATS    = 130;
    localparam int  TRAILER_BEATS = 6;
    localparam int  TRAILER       = 16;
    localparam int  WAIT_LIMIT    = 40000;

    // The bank clear counts from the internal release, which follows the
    // port by the reset synchronizer and the partition's release register.
    localparam int  CLEAR_CYCLES  = 540;

    // With ro_ready low, the readout path has filled and stopped 500
    // clk_core cycles after a flush. The merger first drops the rest of the
    // tile (at most 256 words), then writes the next record's first 20
    // beats (output register, FIFO, slice and merger).
    localparam int  FILL_CYCLES         = 500;
    localparam int  TRAILER_FILL_CYCLES = 300;
    localparam int  DROPPED_FRAMES      = 16;

    localparam int  READY_HIGH    = 0;
    localparam int  READY_LOW     = 1;
    localparam int  READY_BUDGET  = 2;

    localparam int  STREAM_LANES  = 0;
    localparam int  STREAM_SETUP  = 1;

    localparam int  VIEW_ORDER [16] = '{0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15};

    // ==============================================================
    // Run options
    // ==============================================================

    real         period_ns;
    string       test_name;
    int unsigned seed;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.47;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "slice_17";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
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
    // Errors and end of run
    // ==============================================================

    int unsigned error_count;
    int unsigned words_accepted;
    int unsigned beats_taken;
    int unsigned frames_read;
    int unsigned readout_resets;
    string       trailer_counts = "";

    function automatic void note_miss(string message);
        $display("MISMATCH at %0t ps: %s", $time, message);
        error_count++;
    endfunction

    function automatic void end_run();
        $display("readout_reset_tb: test %s period %0.2f ns: %0d words, %0d readout resets, %0d beats taken, %0d frames read whole",
                 test_name, period_ns, words_accepted, readout_resets, beats_taken, frames_read);
        $display("readout_reset_tb: dropped-record counts of the trailers read:%s", trailer_counts);
        if (error_count == 0)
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

    bit [63:0] random_state [2];

    function automatic void seed_random(int unsigned value);
        for (int i = 0; i < 2; i++) begin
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

    // Ended frames not yet read or passed over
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

    // Coordinates stay within 3000, so no midpoint is clamped, the slab
    // window takes every ring pair, and no TOF difference is -4096.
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
        if ((crystal_a > crystal_b) ^ crystal_sum[10])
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

    // Beats as the interface definition's record format gives them, with
    // the trailer's dropped-record count left 0 here and checked apart
    function automatic bit [64:0] expected_beat(int slot, int record, int index);
        bit [15:0] frame;
        int        view;
        int        base;
        frame = slot_frame[slot];
        if (record < TRAILER) begin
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

    function automatic string record_name(int slot, int record);
        if (record < TRAILER)
            return $sformatf("frame %0d tile of view %0d", slot_frame[slot], VIEW_ORDER[record]);
        return $sformatf("frame %0d trailer", slot_frame[slot]);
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
                if (stall_cycles == WAIT_LIMIT) begin
                    fail($sformatf("lanes stalled for %0d cycles with a word offered", WAIT_LIMIT));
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
        do
            @(negedge clk_core);
        while (taken_count == taken_before);
    endtask

    // ==============================================================
    // Readout driver and monitor
    // ==============================================================

    // Every beat taken is compared with the beat that the record format
    // and the reference model give, in frame, record and beat order. A
    // readout reset moves the expectation to the first beat of the record
    // that the test names, and each trailer read must count the records
    // dropped since the trailer before it.

    // In budget mode the DMA takes exactly ready_budget more beats and then
    // holds ro_ready low, so that a reset finds a chosen beat first in line.
    int          ready_mode = READY_LOW;
    int          ready_budget;
    int          record_index;
    int          beat_index;
    bit [7:0]    drop_carry;
    bit          readout_armed;
    bit          beat_held;
    bit [64:0]   held_beat;

    always @(posedge clk_rd) begin
        case (ready_mode)
            READY_HIGH: ro_ready <= 1'b1;
            READY_LOW:  ro_ready <= 1'b0;
            default: begin
                if (rst_rd_n === 1'b1 && ro_valid === 1'b1 && ro_ready === 1'b1 && ready_budget > 0)
                    ready_budget--;
                ro_ready <= ready_budget > 0;
            end
        endcase
    end

    function automatic void set_ready(int mode, int budget);
        ready_mode = mode;
        ready_budget = budget;
    endfunction

    function automatic void pass_record();
        beat_index = 0;
        record_index++;
        if (record_index > TRAILER) begin
            record_index = 0;
            void'(pending.pop_front());
        end
    endfunction

    // A readout reset drops the record being written, which the test names
    // by the record at which the stream resumes. Each drop is owed to the
    // next trailer read, saturating at 255.
    function automatic void resume_at(int frame, int record);
        drop_carry = (drop_carry == 8'hff) ? 8'hff : drop_carry + 8'd1;
        while (pending.size() > 0 && int'(slot_frame[pending[0]]) < frame) begin
            record_index = 0;
            void'(pending.pop_front());
        end
        if (pending.size() > 0 && int'(slot_frame[pending[0]]) == frame && record <= record_index)
            fail($sformatf("testbench fault: resume at record %0d of frame %0d, already at record %0d", record, frame,
                           record_index));
        record_index = record;
        beat_index = 0;
    endfunction

    // A record's first beat that is not the one expected is looked for
    // among the later records, so that the check goes on from there and
    // the lost records are named.
    function automatic bit resynchronize(bit [64:0] seen);
        bit [64:0] expected;
        for (int p = 0; p < pending.size(); p++) begin
            for (int r = (p == 0) ? record_index + 1 : 0; r <= TRAILER; r++) begin
                expected = expected_beat(pending[p], r, 0);
                if ({seen[64:40], seen[31:0]} === {expected[64:40], expected[31:0]}) begin
                    fail($sformatf("stream resumed at the %s, expected the %s",
                                   record_name(pending[p], r), record_name(pending[0], record_index)));
                    for (int i = 0; i < p; i++)
                        void'(pending.pop_front());
                    record_index = r;
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    function automatic void take_beat(bit [64:0] seen);
        bit [64:0] expected;
        beats_taken++;
        if (pending.size() == 0) begin
            fail($sformatf("beat with no frame pending: last %b data %h", seen[64], seen[63:0]));
            return;
        end
        expected = expected_beat(pending[0], record_index, beat_index);
        if (beat_index == 0 && {seen[64:40], seen[31:0]} !== {expected[64:40], expected[31:0]})
            if (resynchronize(seen))
                expected = expected_beat(pending[0], record_index, beat_index);
        if (record_index == TRAILER && beat_index == 0) begin
            if ({seen[64:40], seen[31:0]} !== {expected[64:40], expected[31:0]})
                fail($sformatf("%s beat 0: expected last %b data %h, seen last %b data %h (dropped-record count aside)",
                               record_name(pending[0], record_index), expected[64], expected[63:0], seen[64], seen[63:0]));
            trailer_counts = {trailer_counts, $sformatf(" frame %0d %0d", slot_frame[pending[0]], seen[39:32])};
            if (seen[39:32] !== drop_carry)
                fail($sformatf("frame %0d trailer counts %0d dropped records, expected %0d",
                               slot_frame[pending[0]], seen[39:32], drop_carry));
            drop_carry = 8'd0;
        end else if (seen !== expected) begin
            fail($sformatf("%s beat %0d: expected last %b data %h, seen last %b data %h",
                           record_name(pending[0], record_index), beat_index, expected[64], expected[63:0],
                           seen[64], seen[63:0]));
        end
        beat_index++;
        if (beat_index == ((record_index < TRAILER) ? TILE_BEATS : TRAILER_BEATS)) begin
            if (record_index == TRAILER)
                frames_read++;
            pass_record();
        end
    endfunction

    always @(posedge clk_rd) begin
        if (rst_rd_n !== 1'b1) begin
            if (readout_armed && ro_valid !== 1'b0)
                fail("ro_valid not low while rst_rd_n is asserted");
            beat_held = 1'b0;
        end else if (readout_armed) begin
            if ($isunknown({ro_valid, ro_last}))
                fail("ro_valid or ro_last unknown after reset");
            if (beat_held && (ro_valid !== 1'b1 || {ro_last, ro_data} !== held_beat))
                fail($sformatf("presented beat changed before it was taken: was last %b data %h, now valid %b last %b data %h",
                               held_beat[64], held_beat[63:0], ro_valid, ro_last, ro_data));
            if (ro_valid === 1'b1 && ro_ready === 1'b1)
                take_beat({ro_last, ro_data});
            beat_held = (ro_valid === 1'b1) && (ro_ready !== 1'b1);
            held_beat = {ro_last, ro_data};
        end
    end

    // ==============================================================
    // Stimulus
    // ==============================================================

    // Coincidence of a random view group, from a crystal pair whose index
    // sum falls in the group. Some fall outside the tile.
    function automatic bit [63:0] random_event();
        int view;
        int crystal_a;
        int crystal_b;
        view = random_below(STREAM_LANES, 16);
        crystal_a = random_below(STREAM_LANES, 1024);
        crystal_b = (64 * view + random_below(STREAM_LANES, 64) - crystal_a + 1024) % 1024;
        return coincidence_word(crystal_a, random_below(STREAM_LANES, 64), crystal_b, random_below(STREAM_LANES, 64),
                                random_range(STREAM_LANES, -4095, 4095));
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
        readout_armed = 1'b1;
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
        for (int v = 0; v < 16; v += 2) begin
            theta = 3.141592653589793 * (real'(v) + 0.5) / 16.0;
            send(1'b1, view_word(v, $rtoi(16384.0 * $cos(theta)), $rtoi(16384.0 * $sin(theta))),
                 1'b1, view_word(v + 1, $rtoi(16384.0 * $cos(theta + 3.141592653589793 / 16.0)),
                                 $rtoi(16384.0 * $sin(theta + 3.141592653589793 / 16.0))));
        end

        // The slab registers sit behind a gate that reset does not open, so
        // a simulation that starts with the reset already low never loads
        // their reset values. The window is therefore written here.
        send(1'b1, window_word(0, 255, 127), 1'b1, scale_word(16'h0200));
    endtask

    // Frame start on lane 0, frame end last, coincidences on both lanes
    task automatic send_frame(int coincidences);
        int left;
        left = coincidences;
        if (left > 0) begin
            send(1'b1, start_word(), 1'b1, random_event());
            left--;
        end else begin
            send(1'b1, start_word(), 1'b0, 64'h0);
        end
        for (; left >= 2; left -= 2)
            send(1'b1, random_event(), 1'b1, random_event());
        if (left == 1)
            send(1'b1, random_event(), 1'b1, end_word());
        else
            send(1'b1, end_word(), 1'b0, 64'h0);
        ev0_valid = 1'b0;
        ev1_valid = 1'b0;
    endtask

    task automatic core_cycles(int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    // rst_rd_n low for its minimum of 40 ns
    task automatic readout_reset(int frame, int record);
        @(negedge clk_core);
        #1.3;
        rst_rd_n = 1'b0;
        readout_resets++;
        resume_at(frame, record);
        #(RESET_NS);
        rst_rd_n = 1'b1;
    endtask

    task automatic wait_budget();
        for (int cycle = 0; ready_budget > 0 || ro_ready !== 1'b0; cycle++) begin
            if (cycle == WAIT_LIMIT) begin
                fail($sformatf("%0d beats of the DMA's budget not presented after %0d cycles", ready_budget, WAIT_LIMIT));
                end_run();
            end
            @(negedge clk_core);
        end
    endtask

    task automatic wait_frames_read(int frames);
        for (int cycle = 0; frames_read < frames; cycle++) begin
            if (cycle == WAIT_LIMIT) begin
                fail($sformatf("%0d frames read whole after %0d cycles, expected %0d", frames_read, WAIT_LIMIT, frames));
                end_run();
            end
            @(negedge clk_core);
        end
    endtask

    // ==============================================================
    // Tests
    // ==============================================================

    // The DMA stops with the tile of view 7 (frame beats 1690 to 1819)
    // ending the given number of beats after the first beat not taken,
    // so its last beats stand between the merger and the FIFO.
    task automatic test_slice(int beats_after);
        set_ready(READY_BUDGET, 14 * TILE_BEATS - 1 - beats_after);
        send_frame(50);
        wait_budget();
        core_cycles(FILL_CYCLES);
        readout_reset(0, 14);
        set_ready(READY_HIGH, 0);
        send_frame(50);
        wait_frames_read(2);
    endtask

    // Tiles dropped mid-tile, then the trailer dropped while its first
    // beat, which carries their count, is already in the FIFO
    task automatic test_dropped_trailer();
        set_ready(READY_HIGH, 0);
        send_frame(200);
        wait_frames_read(1);

        set_ready(READY_LOW, 0);
        send_frame(200);
        core_cycles(FILL_CYCLES);
        readout_reset(1, 1);
        core_cycles(FILL_CYCLES);
        readout_reset(1, 2);

        // Through beat 50 of the tile of view 9
        set_ready(READY_BUDGET, 4 * TILE_BEATS + 51);
        wait_budget();
        core_cycles(FILL_CYCLES);
        readout_reset(1, 7);

        // Through beat 115 of the tile of view 15
        set_ready(READY_BUDGET, 8 * TILE_BEATS + 116);
        wait_budget();
        core_cycles(TRAILER_FILL_CYCLES);
        readout_reset(2, 0);

        set_ready(READY_HIGH, 0);
        send_frame(200);
        wait_frames_read(2);
    endtask

    // 256 records dropped with no trailer read between: the first 15 tiles
    // and the trailer of each of 16 frames. The tile of view 15 is read to
    // beat 115 each time, so that the trailer's first beats are in the FIFO
    // and its last beat is not when the reset comes.
    task automatic test_saturation();
        for (int frame = 0; frame < DROPPED_FRAMES; frame++) begin
            send_frame(20);
            for (int record = 1; record < TRAILER; record++) begin
                core_cycles(FILL_CYCLES);
                readout_reset(frame, record);
            end
            core_cycles(FILL_CYCLES);
            set_ready(READY_BUDGET, 116);
            wait_budget();
            core_cycles(TRAILER_FILL_CYCLES);
            readout_reset(frame + 1, 0);
        end
        set_ready(READY_HIGH, 0);
        send_frame(20);
        wait_frames_read(1);
        send_frame(20);
        wait_frames_read(2);
    endtask

    initial begin
        #0.002;
        seed_random(seed);
        power_on();
        @(negedge clk_core);
        load_setup();
        case (test_name)
            "slice_17":        test_slice(17);
            "slice_18":        test_slice(18);
            "dropped_trailer": test_dropped_trailer();
            "saturation":      test_saturation();
            default: begin
                fail($sformatf("unknown test %s", test_name));
                end_run();
            end
        endcase

        // No beat may follow the last frame
        repeat (200) @(negedge clk_rd);
        if (pending.size() != 0)
            fail($sformatf("%0d frames still pending at the end", pending.size()));
        end_run();
    end

endmodule
