// ------------------------------------------------------------------
// part_bench.svh
// Ports, drain checks and run control of partition benches
// ------------------------------------------------------------------

// Included in the body of a bench module, after the bench's own
// STALL_PERCENT and RUN_LIMIT_NS. The bench supplies check_word() for each
// drained word and final_checks() for the end of the run.

// ==================================================================
// Bank arrays
// ==================================================================

// Memory arrays of the kit's behavioural SRAM model. The netlist keeps the
// RTL instance path as one flattened, escaped name.
`ifdef NETLIST
`define PART_BANK0 dut.\u_histogram/g_pair[0].g_bank[0].u_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`define PART_BANK1 dut.\u_histogram/g_pair[0].g_bank[1].u_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`define PART_BANK2 dut.\u_histogram/g_pair[1].g_bank[0].u_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`define PART_BANK3 dut.\u_histogram/g_pair[1].g_bank[1].u_ram/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`else
`define PART_BANK0 dut.u_histogram.g_pair[0].g_bank[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define PART_BANK1 dut.u_histogram.g_pair[0].g_bank[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define PART_BANK2 dut.u_histogram.g_pair[1].g_bank[0].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define PART_BANK3 dut.u_histogram.g_pair[1].g_bank[1].u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`endif

// ==================================================================
// Constants
// ==================================================================

localparam int  BANK_WORDS     = 512;
localparam int  DRAIN_WORDS    = 1025;
localparam int  DROP_WORD      = 1024;

// Six rising edges hold the reset for over 40 ns wherever in a cycle it
// is asserted
localparam int  RESET_CYCLES   = 6;

// The clear takes 512 cycles, and q_ready must be high within 530
localparam int  CLEAR_CYCLES   = 512;
localparam int  READY_LIMIT    = 530;

localparam int  WORD_LIMIT     = 200;
localparam int  PRINT_LIMIT    = 8;

localparam bit [1:0] KIND_FRAME_END = 2'd3;

// Random streams beside the bench's own stream 0
localparam int  STREAM_PORT    = 1;
localparam int  STREAM_PLAN    = 2;

// ==================================================================
// Run options
// ==================================================================

real         period_ns;
int unsigned seed;

// Read at time 0 by the run, ahead of the first clock edge
function automatic void read_options();
    if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 8.47;
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
endfunction

// ==================================================================
// Clock and design
// ==================================================================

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

// ==================================================================
// Errors and end of run
// ==================================================================

int unsigned error_count;
string       first_error;

function automatic void fail(string message);
    if (error_count == 0)
        first_error = message;
    error_count++;
    $display("ERROR at %0t ps: %s", $time, message);
endfunction

function automatic void end_run();
    final_checks();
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

// ==================================================================
// Random numbers
// ==================================================================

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

// ==================================================================
// Bank words
// ==================================================================

// Banks 0 and 1 form pair 0, banks 2 and 3 pair 1
function automatic logic [31:0] bank_word(int bank, int word);
    case (bank)
        0:       return `PART_BANK0[word];
        1:       return `PART_BANK1[word];
        2:       return `PART_BANK2[word];
        default: return `PART_BANK3[word];
    endcase
endfunction

function automatic void set_bank_word(int bank, int word, bit [31:0] value);
    case (bank)
        0:       `PART_BANK0[word] = value;
        1:       `PART_BANK1[word] = value;
        2:       `PART_BANK2[word] = value;
        default: `PART_BANK3[word] = value;
    endcase
endfunction

// ==================================================================
// Drained words
// ==================================================================

// Pairs whose drain is expected, oldest first
int          drain_parity [$];
string       phase_name;
int unsigned word_in_drain;
int unsigned drains_seen;
int unsigned words_seen;
int unsigned idle_cycles;
int unsigned printed;
int unsigned reset_edges;

// Each phase prints only its first few word errors, and counts the rest
function automatic void word_error(string message, bit always_print = 1'b0);
    if (always_print || printed < PRINT_LIMIT) begin
        printed++;
        fail(message);
    end else begin
        error_count++;
    end
endfunction

always @(negedge clk_core) begin
    dr_ready = random_range(STREAM_PORT, 0, 99) >= STALL_PERCENT;
end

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
            if (drain_parity.size() == 0) begin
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
        end else if (drain_parity.size() > 0) begin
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
    while (drain_parity.size() > 0)
        @(negedge clk_core);
endtask

// ==================================================================
// Reset release
// ==================================================================

// Cycles from the last release to q_ready high
int release_cycles;

// Release one nanosecond after a rising edge, as from the top's reset
// synchronizer
task automatic release_reset();
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    release_cycles = 0;
    do begin
        @(negedge clk_core);
        release_cycles++;
        if (release_cycles > READY_LIMIT) begin
            fail($sformatf("%s: q_ready still low %0d cycles after the release", phase_name, READY_LIMIT));
            end_run();
        end
    end while (q_ready !== 1'b1);
    if (release_cycles < CLEAR_CYCLES)
        fail($sformatf("%s: q_ready high after %0d cycles, before the %0d-cycle clear could end",
                       phase_name, release_cycles, CLEAR_CYCLES));
endtask
