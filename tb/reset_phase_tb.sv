// ------------------------------------------------------------------
// reset_phase_tb.sv
// Readout FIFO resets at every phase of the other clock
// ------------------------------------------------------------------

`timescale 1ps / 1ps
`default_nettype none

module reset_phase_tb;

    // ================================================================== constants

    // Times in ps
    localparam int          CORE_PERIOD    = 8470;
    localparam int          RD_PERIOD      = 10000;
    localparam int          RESET_MINIMUM  = 40000;
    localparam int          RESET_EXTRA    = 40000;
    localparam int          OFFSETS        = 800;
    localparam int          PHASE_BINS     = 100;
    localparam int          FLAG_CYCLES    = 3;
    localparam int          RECORD_SHORT   = 4;
    localparam int          RECORD_LONGEST = 40;
    localparam int          RESUME_CYCLES  = 400;
    localparam int          DRAIN_CYCLES   = 4000;
    localparam int          ERROR_LIMIT    = 20;
    localparam logic [63:0] ABORT_BEAT     = 64'h2000_0000_0000_0001;
    localparam logic [3:0]  BEAT_TYPE      = 4'hA;

    localparam int          CORE           = 0;
    localparam int          READ           = 1;

    // Random streams
    localparam int          WRITER         = 0;
    localparam int          READER         = 1;
    localparam int          PLAN           = 2;

    // ================================================================== clocks

    logic clk_core = 1'b0;
    logic clk_rd   = 1'b0;

    // First rising edges, in ps
    int core_first_edge = CORE_PERIOD / 2;
    int rd_first_edge;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #1;
        #(rd_first_edge - 1);
        forever begin
            clk_rd = 1'b1;
            #(RD_PERIOD / 2);
            clk_rd = 1'b0;
            #(RD_PERIOD / 2);
        end
    end

    // ================================================================== design

    logic        rst_core_n = 1'b0;
    logic        rst_rd_n   = 1'b0;
    wire         core_rst_n;
    wire         rd_rst_n;
    wire         rd_flag_core_n;
    wire         core_flag_rd_n;

    logic        beat_valid = 1'b0;
    logic [63:0] beat_data  = '0;
    logic        beat_last  = 1'b0;
    wire         beat_ready;
    wire         fifo_valid;
    wire         fifo_ready;
    wire  [64:0] fifo_beat;
    wire         fifo_flush;
    wire         fifo_wrote_last;

    wire         ro_valid;
    logic        ro_ready   = 1'b0;
    wire  [63:0] ro_data;
    wire         ro_last;

    hpb_reset_sync u_core_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    hpb_reset_sync u_read_reset_read (
        .clk       (clk_rd),
        .rst_in_n  (rst_rd_n),
        .test_mode (1'b0),
        .rst_out_n (rd_rst_n)
    );

    hpb_sync u_read_flag_core (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (rst_rd_n),
        .q     (rd_flag_core_n)
    );

    hpb_sync u_core_flag_read (
        .clk   (clk_rd),
        .rst_n (rd_rst_n),
        .d     (rst_core_n),
        .q     (core_flag_rd_n)
    );

    hpb_slice #(
        .WIDTH (65)
    ) u_beat_slice (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .flush     (fifo_flush),
        .allow     (1'b1),
        .in_valid  (beat_valid),
        .in_ready  (beat_ready),
        .in_data   ({beat_last, beat_data}),
        .out_valid (fifo_valid),
        .out_ready (fifo_ready),
        .out_data  (fifo_beat)
    );

    hpb_readout_fifo u_readout_fifo (
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .rd_flag_core_n (rd_flag_core_n),
        .wr_valid       (fifo_valid),
        .wr_ready       (fifo_ready),
        .wr_data        (fifo_beat[63:0]),
        .wr_last        (fifo_beat[64]),
        .flush          (fifo_flush),
        .wrote_last     (fifo_wrote_last),
        .clk_rd         (clk_rd),
        .rd_rst_n       (rd_rst_n),
        .core_flag_rd_n (core_flag_rd_n),
        .ro_valid       (ro_valid),
        .ro_ready       (ro_ready),
        .ro_data        (ro_data),
        .ro_last        (ro_last)
    );

    // ================================================================== random numbers

    int unsigned random_state [3];

    function automatic int unsigned random_below(int stream, int unsigned range);
        int unsigned x;
        x = random_state[stream];
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        random_state[stream] = x;
        return x % range;
    endfunction

    // ================================================================== errors

    int unsigned seed;
    int unsigned errors;
    int unsigned early_errors;
    int unsigned failing_resets;
    int          last_failing = -1;
    int          reset_number = -1;
    bit          ended;
    int          reset_domain;
    int          reset_phase;
    int          reset_length;

    function automatic void fail(string text);
        string reset_name;
        string edge_name;
        errors++;
        if (reset_number < 0)
            early_errors++;
        else if (reset_number != last_failing)
            failing_resets++;
        last_failing = reset_number;
        if (errors > ERROR_LIMIT)
            return;
        if (ended) begin
            $display("ERROR seed %0d, at the end of the run: %s", seed, text);
            return;
        end
        if (reset_number < 0) begin
            $display("ERROR %0.3f ns, seed %0d, before the first reset: %s", $time / 1000.0, seed, text);
            return;
        end
        reset_name = reset_domain == CORE ? "rst_core_n" : "rst_rd_n";
        edge_name = reset_domain == CORE ? "clk_rd" : "clk_core";
        $display("ERROR %0.3f ns, seed %0d, after reset %0d (%s, %0d ps after %s, %0d ps long): %s",
                 $time / 1000.0, seed, reset_number, reset_name, reset_phase, edge_name, reset_length, text);
    endfunction

    // ================================================================== resets placed

    longint reset_time   [$];
    int     reset_kind   [$];
    longint last_release;

    // Latest time at which a reset was still asserted
    function automatic longint reset_seen();
        if (!rst_core_n || !rst_rd_n)
            return $time;
        return last_release;
    endfunction

    // First reset asserted at or after a write, or -1
    function automatic int first_reset_after(longint written_at);
        int found;
        found = -1;
        for (int i = reset_time.size() - 1; i >= 0 && reset_time[i] >= written_at; i--)
            found = i;
        return found;
    endfunction

    // ================================================================== writer

    // The writer stands in for the merger. It writes records of numbered
    // beats, drops the rest of a record on a flush or core reset and starts
    // the next record after it.

    logic [64:0] written      [$];
    longint      written_time [$];
    int          valid_percent = 100;
    bit          draining;
    int          record_number;
    int          record_length = 1;
    int          record_position;

    // The low bits repeat the beat number inverted, so that a stuck or
    // crossed data bit cannot match another beat.
    function automatic logic [64:0] make_beat(int beat_number, int record, int index, bit last);
        logic [23:0] field;
        field = 24'(beat_number);
        return {last, BEAT_TYPE, field, 16'(record), 8'(index), ~field[11:0]};
    endfunction

    // Half the records are short, so that resets also fall between records
    function automatic void next_record();
        record_number++;
        record_position = 0;
        if (random_below(WRITER, 2) == 0)
            record_length = 1 + int'(random_below(WRITER, RECORD_SHORT));
        else
            record_length = 1 + int'(random_below(WRITER, RECORD_LONGEST));
    endfunction

    always @(posedge clk_core) begin
        bit offer;
        offer = beat_valid;

        if (beat_valid && beat_ready) begin
            written.push_back({beat_last, beat_data});
            written_time.push_back($time);
            if (beat_last)
                next_record();
            else
                record_position++;
            offer = 1'b0;
        end

        if (!core_rst_n || fifo_flush) begin
            if (record_position != 0)
                next_record();
            offer = 1'b0;
        end else if (!offer && !(draining && record_position == 0)
                     && random_below(WRITER, 100) < valid_percent) begin
            offer = 1'b1;
            {beat_last, beat_data} <= make_beat(written.size(), record_number, record_position,
                                                record_position == record_length - 1);
        end

        beat_valid <= offer;
    end

    // ================================================================== reader

    int ready_percent = 100;

    always @(posedge clk_rd)
        ro_ready <= random_below(READER, 100) < ready_percent;

    // ================================================================== checker

    int unsigned beats_checked;
    int unsigned beats_flushed;
    int unsigned aborts_seen;
    int unsigned records_done;
    int unsigned late_loads;
    longint      latest_load;
    int          last_taken = -1;
    longint      last_written_at = -1;
    bit          record_open;
    int          open_record;
    int          next_index;

    function automatic void take_abort();
        aborts_seen++;
        if (!record_open) begin
            fail("abort beat with no record open");
            return;
        end
        if (reset_time.size() == 0 || reset_kind[reset_kind.size() - 1] != CORE
            || reset_time[reset_time.size() - 1] < last_written_at)
            fail($sformatf("abort beat closing record %0d at beat %0d with no core reset since its last beat",
                           open_record, next_index));
        record_open = 1'b0;
    endfunction

    function automatic void take_beat(bit last, logic [63:0] data, longint loaded_at);
        int     beat_number;
        int     record;
        int     index;
        int     flushed_by;
        longint written_at;

        if (last && data == ABORT_BEAT) begin
            take_abort();
            return;
        end

        // Integrity
        beat_number = int'(data[59:36]);
        if (data[63:60] != BEAT_TYPE || beat_number >= written.size() || written[beat_number] !== {last, data}) begin
            fail($sformatf("beat last %b data %h was never written", last, data));
            return;
        end
        written_at = written_time[beat_number];
        record = int'(data[35:20]);
        index = int'(data[19:12]);

        // Order
        if (beat_number <= last_taken) begin
            fail($sformatf("beat %0d (record %0d beat %0d) read after beat %0d", beat_number, record, index,
                           last_taken));
            return;
        end

        // Beats skipped must have been written before a reset ended
        for (int missing = last_taken + 1; missing < beat_number; missing++) begin
            if (written_time[missing] > reset_seen()) begin
                fail($sformatf("beat %0d written at %0.3f ns lost with no reset after it, next beat read %0d",
                               missing, written_time[missing] / 1000.0, beat_number));
                break;
            end
        end
        beats_flushed += beat_number - last_taken - 1;

        // A reset after the write must have flushed it
        flushed_by = first_reset_after(written_at);
        if (flushed_by >= 0) begin
            if (reset_kind[flushed_by] == CORE && loaded_at > reset_time[flushed_by]) begin
                late_loads++;
                if (loaded_at - reset_time[flushed_by] > latest_load)
                    latest_load = loaded_at - reset_time[flushed_by];
            end
            if (reset_kind[flushed_by] == READ)
                fail($sformatf("beat %0d written at %0.3f ns read after rst_rd_n fell at %0.3f ns",
                               beat_number, written_at / 1000.0, reset_time[flushed_by] / 1000.0));
            else if (loaded_at > reset_time[flushed_by] + FLAG_CYCLES * RD_PERIOD)
                fail($sformatf("beat %0d written at %0.3f ns loaded at %0.3f ns, over %0d clk_rd cycles after rst_core_n fell at %0.3f ns",
                               beat_number, written_at / 1000.0, loaded_at / 1000.0, FLAG_CYCLES,
                               reset_time[flushed_by] / 1000.0));
        end

        // Records whole from their first beat
        if (record_open && (record != open_record || index != next_index))
            fail($sformatf("record %0d left open before beat %0d, then record %0d beat %0d with no abort beat",
                           open_record, next_index, record, index));
        else if (!record_open && index != 0)
            fail($sformatf("record %0d read from beat %0d without its first beat", record, index));

        record_open = !last;
        open_record = record;
        next_index = index + 1;
        if (last)
            records_done++;
        last_taken = beat_number;
        last_written_at = written_at;
        beats_checked++;
    endfunction

    // ================================================================== monitor

    bit          checking;
    bit          held;
    logic [63:0] held_data;
    logic        held_last;
    longint      previous_edge;
    longint      loaded_at;
    longint      rd_reset_time = -1;

    always @(posedge clk_rd) begin
        if (checking) begin
            if ($isunknown({ro_valid, ro_last}) || (ro_valid === 1'b1 && $isunknown(ro_data)))
                fail("ro_valid, ro_last or ro_data unknown");

            if (!rst_rd_n) begin
                if (ro_valid !== 1'b0 && $time > rd_reset_time)
                    fail("ro_valid high while rst_rd_n is asserted");
                held = 1'b0;
            end else begin
                if (held && (ro_valid !== 1'b1 || ro_data !== held_data || ro_last !== held_last))
                    fail($sformatf("presented beat last %b data %h dropped or changed to valid %b last %b data %h before it was taken",
                                   held_last, held_data, ro_valid, ro_last, ro_data));
                if (ro_valid === 1'b1 && !held)
                    loaded_at = previous_edge;
                if (ro_valid === 1'b1 && ro_ready === 1'b1)
                    take_beat(ro_last, ro_data, loaded_at);
                held = ro_valid === 1'b1 && ro_ready !== 1'b1;
                held_data = ro_data;
                held_last = ro_last;
            end
        end
        previous_edge = $time;
    end

    // ================================================================== plan

    int plan_kind   [$];
    int plan_phase  [$];
    int plan_length [$];
    int alternating;

    function automatic void sweep(int period, ref int offsets [$]);
        int value;
        for (int k = 0; k < OFFSETS; k++)
            offsets.push_back((k * period + OFFSETS / 2) / OFFSETS);

        // One picosecond either side of the edge
        offsets.push_back(1);
        offsets.push_back(period - 1);

        for (int i = offsets.size() - 1; i > 0; i--) begin
            int j;
            j = int'(random_below(PLAN, i + 1));
            value = offsets[i];
            offsets[i] = offsets[j];
            offsets[j] = value;
        end
    endfunction

    function automatic void add_reset(int kind, ref int offsets [$]);
        plan_kind.push_back(kind);
        plan_phase.push_back(offsets.pop_front());
        if (plan_kind.size() % 2 == 0)
            plan_length.push_back(RESET_MINIMUM);
        else
            plan_length.push_back(RESET_MINIMUM + int'(random_below(PLAN, RESET_EXTRA + 1)));
    endfunction

    // Core resets are placed against clk_rd edges and readout resets
    // against clk_core edges. The first half alternates, the rest is drawn.
    function automatic void build_plan();
        int core_offsets [$];
        int rd_offsets   [$];
        int total;
        sweep(RD_PERIOD, core_offsets);
        sweep(CORE_PERIOD, rd_offsets);
        total = core_offsets.size() + rd_offsets.size();

        while (plan_kind.size() < total / 2) begin
            add_reset(CORE, core_offsets);
            add_reset(READ, rd_offsets);
        end
        alternating = plan_kind.size();

        while (core_offsets.size() + rd_offsets.size() > 0) begin
            if (rd_offsets.size() == 0 || (core_offsets.size() > 0 && random_below(PLAN, 2) == 0))
                add_reset(CORE, core_offsets);
            else
                add_reset(READ, rd_offsets);
        end
    endfunction

    // ================================================================== coverage

    int resets_placed   [2];
    int minimum_length  [2];
    int bins_hit        [2][PHASE_BINS];
    int offset_hits     [2][RD_PERIOD];   // the longer period
    int held_at_reset;
    int open_at_reset;
    int mid_record;
    int writer_stalled;

    function automatic void note_reset(int kind, int phase);
        int period;
        int measured;
        period = kind == CORE ? RD_PERIOD : CORE_PERIOD;
        measured = kind == CORE ? int'(($time - rd_first_edge) % RD_PERIOD)
                                : int'(($time - core_first_edge) % CORE_PERIOD);
        if (measured != phase)
            fail($sformatf("reset placed %0d ps after the edge, %0d ps planned", measured, phase));
        resets_placed[kind]++;
        bins_hit[kind][measured * PHASE_BINS / period]++;
        offset_hits[kind][measured]++;

        if (kind == CORE && ro_valid === 1'b1 && ro_ready !== 1'b1)
            held_at_reset++;
        if (kind == CORE && (record_open || (ro_valid === 1'b1 && ro_last !== 1'b1)))
            open_at_reset++;
        if (kind == READ && record_position != 0)
            mid_record++;
        if (beat_valid && !beat_ready && !fifo_flush)
            writer_stalled++;
    endfunction

    // ================================================================== resets

    // A DMA that holds ro_ready low keeps the FIFO full and a beat presented
    // through the reset.
    localparam int VALID_PERCENTS [3] = '{30, 70, 100};
    localparam int READY_PERCENTS [4] = '{0, 30, 70, 100};

    task automatic place_reset(int number, int kind, int phase, int length);
        longint released;
        int     cycles;

        valid_percent = VALID_PERCENTS[random_below(PLAN, 3)];
        ready_percent = READY_PERCENTS[random_below(PLAN, 4)];
        repeat (2 + random_below(PLAN, 40)) @(posedge clk_core);

        // Assert against the other clock
        if (kind == CORE)
            @(posedge clk_rd);
        else
            @(posedge clk_core);
        if (phase > 0)
            #(phase);
        reset_number = number;
        reset_domain = kind;
        reset_phase = phase;
        reset_length = length;
        note_reset(kind, phase);
        reset_time.push_back($time);
        reset_kind.push_back(kind);
        if (kind == CORE) begin
            rst_core_n = 1'b0;
        end else begin
            rst_rd_n = 1'b0;
            rd_reset_time = $time;
            record_open = 1'b0;
        end

        #(length);
        if (kind == CORE)
            rst_core_n = 1'b1;
        else
            rst_rd_n = 1'b1;
        released = $time;
        last_release = released;
        if (length == RESET_MINIMUM)
            minimum_length[kind]++;

        // Resume with a beat written after the release
        if (ready_percent == 0) begin
            repeat (random_below(PLAN, 8)) @(posedge clk_rd);
            ready_percent = 70;
        end
        cycles = 0;
        while (last_written_at <= released && cycles < RESUME_CYCLES) begin
            @(posedge clk_rd);
            cycles++;
        end
        if (last_written_at <= released)
            fail($sformatf("no beat written after the release was read within %0d clk_rd cycles", RESUME_CYCLES));
    endtask

    task automatic drain();
        int cycles;
        draining = 1'b1;
        ready_percent = 100;
        cycles = 0;
        while ((last_taken + 1 < written.size() || record_position != 0 || beat_valid)
               && cycles < DRAIN_CYCLES) begin
            @(posedge clk_rd);
            cycles++;
        end
        repeat (20) @(posedge clk_rd);

        for (int missing = last_taken + 1; missing < written.size(); missing++) begin
            if (written_time[missing] > reset_seen()) begin
                fail($sformatf("%0d beats from beat %0d never read", written.size() - missing, missing));
                break;
            end
        end
        if (record_open)
            fail($sformatf("record %0d still open at the end", open_record));
    endtask

    // ================================================================== report

    function automatic int bins_covered(int kind);
        int count;
        count = 0;
        for (int bin = 0; bin < PHASE_BINS; bin++)
            if (bins_hit[kind][bin] > 0)
                count++;
        return count;
    endfunction

    function automatic int offsets_covered(int kind);
        int count;
        count = 0;
        for (int offset = 0; offset < RD_PERIOD; offset++)
            if (offset_hits[kind][offset] > 0)
                count++;
        return count;
    endfunction

    function automatic void report();
        int core_bins;
        int rd_bins;
        int core_offsets;
        int rd_offsets;
        core_bins = bins_covered(CORE);
        rd_bins = bins_covered(READ);
        core_offsets = offsets_covered(CORE);
        rd_offsets = offsets_covered(READ);

        // Coverage the run must reach
        ended = 1'b1;
        if (resets_placed[CORE] + resets_placed[READ] < 1500)
            fail("fewer than 1500 resets placed");
        if (core_offsets != resets_placed[CORE] || rd_offsets != resets_placed[READ])
            fail("two resets of one domain at the same phase");
        if (core_bins != PHASE_BINS || rd_bins != PHASE_BINS)
            fail("a hundredth of a period without a reset");
        if (held_at_reset == 0 || open_at_reset == 0 || mid_record == 0 || writer_stalled == 0)
            fail("a reset state never reached");
        if (aborts_seen == 0 || beats_checked == 0)
            fail("no abort beat or no beat checked");

        $display("seed        %0d", seed);
        $display("resets      rst_core_n %0d  rst_rd_n %0d  alternating %0d  drawn %0d  at 40 ns %0d",
                 resets_placed[CORE], resets_placed[READ], alternating, plan_kind.size() - alternating,
                 minimum_length[CORE] + minimum_length[READ]);
        $display("phases      rst_core_n %0d offsets on clk_rd    %0d/%0d bins  step %0.1f ps",
                 core_offsets, core_bins, PHASE_BINS, real'(RD_PERIOD) / OFFSETS);
        $display("phases      rst_rd_n   %0d offsets on clk_core  %0d/%0d bins  step %0.1f ps",
                 rd_offsets, rd_bins, PHASE_BINS, real'(CORE_PERIOD) / OFFSETS);
        $display("states      beat held %0d  record open %0d  mid-record %0d  writer stalled %0d",
                 held_at_reset, open_at_reset, mid_record, writer_stalled);
        $display("states      old beats loaded after rst_core_n %0d, latest %0.3f ns after it",
                 late_loads, latest_load / 1000.0);
        $display("beats       written %0d  checked %0d  flushed %0d  aborts %0d  records %0d",
                 written.size(), beats_checked, beats_flushed, aborts_seen, records_done);
        $display("errors      %0d  after %0d resets  %0d before the first", errors, failing_resets, early_errors);
    endfunction

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (int stream = 0; stream < 3; stream++)
            random_state[stream] = seed * 32'h9e3779b9 + 32'(stream) * 32'h85ebca6b + 32'h1;
        rd_first_edge = 1 + int'(random_below(PLAN, RD_PERIOD));
        build_plan();

        // Power-up with both resets
        #(RESET_MINIMUM);
        checking = 1'b1;
        #(RESET_MINIMUM);
        rst_core_n = 1'b1;
        rst_rd_n = 1'b1;
        last_release = $time;
        repeat (50) @(posedge clk_rd);

        for (int i = 0; i < plan_kind.size(); i++)
            place_reset(i, plan_kind[i], plan_phase[i], plan_length[i]);

        drain();
        report();
        if (errors == 0) begin
            $display("RESET PHASE PASS");
            $finish;
        end else begin
            $display("RESET PHASE FAIL");
            $fatal(1, "reset phase check failed");
        end
    end

endmodule

`default_nettype wire
